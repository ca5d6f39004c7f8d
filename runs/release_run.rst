The release run
===============

Every level was built from an empty build folder on a clean checkout of
593ee2f, with one command::

    make -j 3 signoff SIGNOFF_FLAGS=--record

The partitions ran side by side at six threads each and the top after them at
twelve. The slice is route-11, the sequencer route-12 and the top route-13.
The partitions' sign-off runs are signoff-12 and signoff-13. The run changed
two things before it started, both at the top: the top's SDC sets a
transition limit of 320 ps on the design, so that the top's repair sees the
partitions' pins, and the top's sign-off run gets twelve cores.

.. list-table::
   :header-rows: 1

   * - step
     - finished (UTC)
     - after the start
   * - start, empty build folder
     - 18:55:51
     -
   * - pds_slice GDS and views (route-11)
     - 20:36
     - 1 h 40 min
   * - pds_seq GDS and views (route-12)
     - 20:45
     - 1 h 49 min
   * - pds_slice sign-off run (signoff-12), SIGNOFF PASS
     - 20:48
     - 1 h 53 min
   * - pds_seq sign-off run (signoff-13), SIGNOFF PASS
     - 20:57
     - 2 h 01 min
   * - pds_top GDS (route-13)
     - 21:14
     - 2 h 18 min
   * - make ends with an error in the checks
     - 21:20:33
     - 2 h 24 min 41 s

The run did not end as it should. Its checks started in a make of their own
beside the top's sign-off run, and drc-nested-pins, which reads the markers of
that sign-off run, started first and found none::

    DRC NESTED PINS FAIL: no marker file build/signoff/pds_top/drc/violations.txt
    make[1]: *** [scripts/layout_checks.mk:119: drc-nested-pins] Error 1

make then started nothing more, the top's sign-off run included. The Makefile
now runs the checks with -k beside the top's sign-off run and the nested-pin
check after it (bd5251e). The checks that had already started ran to their
end, and flat timing found a hold miss at the fast corner, described below.

Partitions
----------

Both partitions came out as in the closing run, figure for figure: the same
cells at every stage, the same slack at global route, the same router markers
in every iteration and the same repair after routing. Their sign-off runs give
the figures of signoff-8 and signoff-9 to the last digit, and runs/signoff.csv
did not change. Only the wall times differ, on a machine that ran nothing else.

.. list-table::
   :header-rows: 1

   * - figure
     - pds_slice (route-11)
     - pds_seq (route-12)
   * - cells after the tree / global route / final
     - 17,214 / 18,064 / 18,201
     - 25,749 / 25,882 / 25,897
   * - hold buffers in front of endpoints at the tree
     - 2,909
     - 2,327
   * - setup / hold at global route (ps, SS / FF)
     - +17.7 / +10.4
     - +6.9 / +12.0
   * - router markers by iteration
     - 9,492, 1,143, 857, 28, 2, 2, 0
     - 9,272, 1,173, 937, 33, 4, 4, 0
   * - detailed routing (6 threads)
     - 1 h 06 min, 10.2 GB
     - 1 h 24 min, 12.1 GB
   * - repair after routing
     - 137 hold buffers, 274 nets routed again, 72 markers after the first
       pass, 0 at the end
     - nothing to repair
   * - sign-off
     - signoff-12: SIGNOFF PASS, 28 passed
     - signoff-13: SIGNOFF PASS, 28 passed

The databases are not bit-identical to the closing run's: global routing
already wrote a database with another checksum from the same tree database,
and no figure that we read differs.

Top
---

The top was laid out again, since its SDC changed. With the design's
transition limit, global placement's repair found 308 slew misses, the
partitions' pins among them, which the closing run's repair could not see, and
the write network reaches them in at most 186.9 ps at global route (it reached u_slice0 in
568.5 ps flat on route-10).

.. list-table::
   :header-rows: 1

   * - figure
     - pds_top (route-13, and route-14 from its repair after routing)
   * - cells after the tree / global route / final
     - 6,960 / 7,701 / 7,701 (route-13), 7,809 (route-14)
   * - hold buffers in front of endpoints at the tree
     - 1,207
   * - port registers after the tree and after the leaf step (slow corner, from the mean)
     - -18.4 to +13.1 ps and -19.7 to +11.9 ps (-39.5 to +22.6 ps on route-10)
   * - registers moved to a nearer leaf / leaf buffers copied
     - 12 / 5 (the farthest register stood 36.0 um from its leaf)
   * - setup / hold at global route (ps, SS / FF)
     - +21.8 / +14.9
   * - global-route overflow
     - 0 (M2 3.9%, M4 5.2%, M7 0.03%)
   * - router markers by iteration
     - 2,145, 284, 177, 2, 1, 1, 0
   * - detailed routing (12 threads)
     - 13.4 min, 19.6 GB
   * - repair after routing, route-13
     - nothing to repair: setup +45.97 ps, hold +0.14 ps by its own timing
   * - repair after routing, route-14
     - 108 hold buffers, 216 nets routed again, 2 markers after the first
       pass, 0 at the end; setup +45.96 ps, hold +5.14 ps by its own timing
   * - sign-off
     - signoff-14 on route-13: stopped after its slack check failed;
       signoff-15 on route-14: SIGNOFF OPEN, 28 passed, drc open on the
       M4.W.3 tool row alone

At the partitions' pins the slowest edge is now 264.8 ps at SS
(u_slice0/wn_data[105]), and sign-off's electrical check applies the limit
there (signoff-15)::

    electrical slew/func/SS pass 0 pins over; worst u_slice0/wn_data[105] 0.2648 ns (at most 0.32)

Setup at the top's own registers is +44.7 ps, 9.3 ps more than on route-10,
and the top's port registers lie within 46.7 ps of their mean at SS (52.0 ps
on route-10).

Hold at the fast corner
-----------------------

The checks that had started before make stopped included flat timing, which
failed at the fast corner on route-13::

    FLAT func fast: setup 262.8 ps TNS 0.0 ps 0 failing, hold -1.3 ps TNS -12.0 ps 19 failing, 0 unannotated: FAIL (hold)

All 19 endpoints are in u_slice3's writeback pipeline (u_wbpipe.head_q and
second_q), reached from the top's ex_wb_addr and ex_wb_data inputs through the
top's input buffers and the slice's own hold buffers. The top's sign-off run on
route-13 (signoff-14, started by hand) found the same paths with its views, and
was stopped once its slack check had failed::

    fail hold/func/FF: -0.00097 ns (at least 0), ex_wb_addr[30] to u_slice3/ex_wb_addr[6]; 12 of 3514 endpoints miss, by 0.005533 ns in all

The top's repair after routing had read the same worst hold at +0.14 ps with
its own extraction and timer, and repaired nothing, since it repaired hold only
below zero. It now also repairs hold below ECO_HOLD_TRIGGER, 5 ps at the top
and 0 at the partitions (3a233d6). Run again on route-13's routed database, it
put 108 hold buffers in front of the endpoints under 5 ps, and that layout is
route-14. The partitions' databases were kept, with make's -o, since their
repair is unchanged at a trigger of 0.

.. list-table::
   :header-rows: 1

   * - check
     - route-13
     - route-14
   * - sign-off hold at FF (top)
     - -0.97 ps, 12 endpoints
     - +4.0 ps
   * - flat timing, func FF hold
     - -1.3 ps, 19 endpoints
     - +3.4 ps
   * - flat timing, shift FF hold
     - not run
     - +2.5 ps
   * - sign-off setup at SS (top)
     - passed (the stopped run kept no figure)
     - +44.7 ps

Our own checks, run with make on route-11, route-12 and route-14 beside
signoff-15::

    SCAN FLUSH PASS pds_top: 27 chains, 27453 flops, 2290 shift cycles
    RESET X PASS pds_top_netlist: 11 control outputs known from the end of reset for 13 cycles
    FLAT func slow: setup 23.8 ps TNS 0.0 ps 0 failing, hold 15.1 ps TNS 0.0 ps 0 failing, 0 unannotated: PASS
    FLAT func fast: setup 262.8 ps TNS 0.0 ps 0 failing, hold 3.4 ps TNS 0.0 ps 0 failing, 0 unannotated: PASS
    FLAT shift slow: setup 3564.0 ps TNS 0.0 ps 0 failing, hold 15.1 ps TNS 0.0 ps 0 failing, 0 unannotated: PASS
    FLAT shift fast: setup 4892.3 ps TNS 0.0 ps 0 failing, hold 2.5 ps TNS 0.0 ps 0 failing, 0 unannotated: PASS
    VIEWS REBUILT: PASS (files identical: 39)
    DRC NESTED PINS PASS: all 331 M4.W.3 markers lie on the M4 pins of the 9466 SRAM pin shapes inside the partitions

The layout checks pass at every level (SLVT 4.4% of the hierarchy's 106,510
cells, channels, outline, sensor, M7 bands, port registers within 46.7 ps at
SS and 30.6 ps at FF, and the sensor's pins at 0.33% and 0.24% of 0.63 V by our
own analysis). make risk-figures wrote the figures of the plan's section Known
risks in the layout. make view-compare fails, as listed (the run record
"Partition views against the flat run").

Partitions' repair after routing, run again
-------------------------------------------

The partitions' databases were first kept with make's -o while the top's
repair was run again, since flow/common/route_eco.tcl had changed. Once the
sign-off runs were done, ``make -j 2 views-routed`` ran both partitions'
repair after routing again with the final script (trigger 0), and the stages
after it. Every output is byte for byte the one signed off: 5_4_eco.odb,
6_final.odb, 6_final.def, 6_final.v, the views (LEF and Liberty), the
hand-off figures, and the SPEFs but for ``*DATE``. The slice's repair again
put in 137 hold buffers and routed from 72 markers to 0. The top's stages
depend on the views' content, so none of them ran again.

A fresh clone over this build folder then ran ``make handoff`` as the README
gives it, in 15 s. It streamed the partitions' GDS again, since their final
databases were newer, and strmcmp finds each identical to the one signed off
(only the GDS timestamps differ).

Release bars
------------

``signoff run --release`` ran on the same databases, each level with its own
--out::

    SIGNOFF PASS pds_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pds_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL pds_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

The record check against runs/signoff.csv passes at every level. The top's
release bars allow no open item, so its drc rule M4.W.3, a 'tool:' row in the
other runs, fails there with the same 331 markers.

What was not done
-----------------

- No single uninterrupted ``make signoff`` has run on the final commit. The
  release run stopped in its checks, the top's repair after routing was run
  again by hand with its new trigger, and the top's sign-off run and the checks
  were then made with make in the same build folder. That run came later, on
  e0b3755 (the run record "The final run").
- signoff-14 was stopped after four minutes, so drc, lvs, IR and the rest
  were not run on route-13.
- Flat timing at the typical corner was not run in this run. It passes on
  these databases (the run record "Flat timing across the hierarchy", section
  The typical corner).
