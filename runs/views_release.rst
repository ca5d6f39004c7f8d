Hand-off views: the release run
===============================

Release 1.2 changes no RTL and no partition layout. The partitions' timing
views are now measured from their own timing (the plan, section "Hand-off
timing views"), the top no longer derates the partition instances, and the
top was laid out again on the new views from its synthesis. The run record
"Partition views against the flat run" gives the views' comparison with flat
timing before and after.

The release run of ba641c6
--------------------------

The machine was set up anew before this run, so no earlier build folder was
at hand. On a clean clone of ba641c6, whose build inputs are those of
d706b7e and d866230 (it adds only the Makefile's release-order step), with
an empty build folder, ``make -j 3 signoff SIGNOFF_FLAGS=--record`` started
at 19:41, a minute into a session, and ran to its end without a restart. It
ended at 23:03 with status 0:

* pds_slice synthesised at 19:41 and reached its GDS at 20:45 (detailed
  route 45 min 41 s on 6 threads), pds_seq at 20:55 (47 min 38 s). Their
  sign-off runs (signoff-35 and -36) and each corner's view followed, one
  session a corner.
* The top was synthesised at 20:55 and reached its GDS at 21:45 (detailed
  route 13 min 32 s on 12 threads). Its repair after routing read +66.37 ps
  of setup slack and +5.01 ps of fast hold, as on route-29.
* The top's sign-off run (signoff-37) and the checks ran side by side from
  21:45, and make drc-nested-pins ran last, within the make.

The runs are named route-30 (pds_slice), route-31 (pds_seq) and route-32
(pds_top). Since the earlier build folders were not on this machine, the
layouts were compared with the earlier runs by their figures, not byte for
byte: every sign-off figure (runs/signoff.csv was unchanged by --record),
every own check's summary line and the lines that the run records quote are
equal to those of the runs above. scripts/handoff_sums.py now writes a
SHA-256 of each hand-off file over its content without time stamps
(runs/handoff_sums.txt, from this run), so that a later build can be
compared file by file; it stops on a GDS whose records don't parse and on a
SPEF without exactly one date line, and was seen to do both.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - signoff-35 pds_slice
     - SIGNOFF PASS, 28 passed; every figure equal to signoff-31
   * - signoff-36 pds_seq
     - SIGNOFF PASS, 28 passed; every figure equal to signoff-32
   * - signoff-37 pds_top, within the make
     - SIGNOFF OPEN on drc rule M4.W.3 alone (331 markers, the tool row), 28
       passed, levels reading both partitions' PASS; every figure equal to
       signoff-34: setup +66.4 ps at SS, hold +4.9 ps at FF, +28.0 at SS,
       +13.3 at TT; port-register skew 46.9 ps; clock-pin slew 33.1 ps; IR
       drop 0.606%; power 128.1 mW; 7,242 cells
   * - flat timing, route-30 to route-32
     - func: setup +20.1 / +212.3 / +266.8 ps at SS / TT / FF, hold +14.2 /
       +14.3 / +4.2 ps; shift: hold +29.5 / +15.3 / +4.2 ps; all PASS
   * - make view-arcs
     - PASS at every level and corner (9 views)
   * - make view-compare
     - PASS: 38,724 endpoints, -8.62 to +0.13 ps, every line equal to the
       runs above
   * - scan flush, reset X
     - PASS at every level (27 chains, 27,453 flops; RTL and netlist)
   * - layout checks, risk figures
     - CHECK PASS at every level, with the figures of the README; 127 RISK
       lines, of which every figure that the run record "Figures of the known
       risks" quotes for release 1.2 is unchanged (the other lines were not
       compared with an earlier run)
   * - make views-rebuilt
     - PASS, 39 files identical when written a second time
   * - make drc-nested-pins, within the make
     - PASS, all 331 M4.W.3 markers on the M4 pins of the 9,466 SRAM pin
       shapes inside the partitions
   * - make handoff, after the make
     - 38 files in build/handoff; their sums, without time stamps, are
       runs/handoff_sums.txt
   * - release bars, pds_slice
     - FAIL on mutants alone (83.3%, 25 of 30 by the top's bench, the tool
       row), 28 passed; 23:05 to 23:17
   * - release bars, pds_seq
     - PASS, 29 passed; 23:05 to 23:17
   * - release bars, pds_top
     - FAIL on drc rule M4.W.3 (331 markers, the tool row) and on levels, 28
       passed: levels reads the slice's release report, which fails on the
       slice's mutant tool row; 23:17 to 23:51 on 7 cores

The release bars ran only after the make had ended (make -j 2
release-bars-pds_slice release-bars-pds_seq, then make release-bars-pds_top,
then make handoff), so the top's sign-off run within the make read both
partitions' sign-off PASS. The slice's release bar left the same seven
survivors as before; scripts/mutant_seeds.sh ran the four that touch no gate
over nine tests and seeds 1 to 60 on the bench that the bar built, and none
was caught (the run record "Mutants and coverage").

The release run of d706b7e
--------------------------

The release run of d866230 below was started a second time after a race in
the Makefile. It was therefore repeated on d706b7e, whose build inputs are
those of d866230 with the Makefile fix of c6b010e. On a clean clone, with an
empty build folder, ``make -j 3 signoff SIGNOFF_FLAGS=--record`` started at
15:13, two minutes into a session, and ran to its end without a restart:

* pds_slice synthesised at 15:13 and reached its GDS at 16:23 (detailed
  route 51 min 56 s on 6 threads), pds_seq at 16:33 (53 min 31 s). Their
  sign-off runs and each corner's view followed, one session a corner.
* The top was synthesised at 16:33, once every corner's views were written,
  and reached its GDS at 17:20 (detailed route 15 min 13 s on 12 threads).
* The top's sign-off run (signoff-33) and the checks ran side by side from
  17:20. The make ended at 18:35 with status 2, from signoff-33 alone (see
  below). Since its first step failed, the make's last step, make
  drc-nested-pins, did not run. It was run on its own afterwards, on
  signoff-33's markers.

Every DEF file, netlist and partition database is byte for byte that of
the run below (route-24 to route-26) and so of route-18, route-19 and
route-23. The GDS files differ only in the time stamps of their library
and structure records. The runs are
named route-27 (pds_slice), route-28 (pds_seq) and route-29 (pds_top), and
the sign-off runs signoff-31 to -34.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - signoff-31 pds_slice
     - SIGNOFF PASS, 28 passed; every figure equal to signoff-28
   * - signoff-32 pds_seq
     - SIGNOFF PASS, 28 passed; every figure equal to signoff-29
   * - signoff-33 pds_top, within the make
     - SIGNOFF FAIL, 27 passed: levels failed on
       ``build/signoff/release-pds_slice/report.json says FAIL``, and drc rule
       M4.W.3 is open (331 markers, the tool row). Every figure equal to
       signoff-30
   * - signoff-34 pds_top, the same databases
     - SIGNOFF OPEN on drc rule M4.W.3 alone (331 markers, the tool row), 28
       passed, levels reading both partitions' PASS; every figure equal to
       signoff-30: setup +66.4 ps at SS, hold +4.9 ps at FF, +28.0 at SS,
       +13.3 at TT; port-register skew 46.9 ps; clock-pin slew 33.1 ps; IR
       drop 0.606%; power 128.1 mW; 7,242 cells. runs/signoff.csv unchanged
       by --record
   * - flat timing, route-27 to route-29
     - func: setup +20.1 / +212.3 / +266.8 ps at SS / TT / FF, hold +14.2 /
       +14.3 / +4.2 ps; shift: hold +29.5 / +15.3 / +4.2 ps; all PASS, every
       line equal to the run below
   * - make view-arcs
     - PASS at every level and corner (9 views)
   * - make view-compare
     - PASS: 38,724 endpoints, -8.62 to +0.13 ps, every line equal to the
       run below
   * - scan flush, reset X
     - PASS at every level (27 chains, 27,453 flops; RTL and netlist)
   * - layout checks, risk figures
     - PASS; every CHECK and RISK line equal to the run below
   * - make views-rebuilt
     - PASS, 39 files identical when written a second time
   * - make drc-nested-pins, after the make
     - PASS, all 331 M4.W.3 markers on the M4 pins of the 9,466 SRAM pin
       shapes inside the partitions
   * - make handoff, after the make
     - 38 files in build/handoff, each equal to the run below but for the
       time stamps of the GDS records and the SPEF header's DATE
   * - release bars, pds_slice
     - FAIL on mutants alone (83.3%, 25 of 30 by the top's bench, the tool
       row), 28 passed
   * - release bars, pds_seq
     - PASS, 29 passed
   * - release bars, pds_top
     - FAIL on drc rule M4.W.3 (331 markers, the tool row) and on levels, 28
       passed: levels reads the slice's release report, which fails on the
       slice's mutant tool row

The partitions' release bars were started at 16:45, once their sign-off runs
had ended, beside the top's layout. They write their reports under
build/signoff, and the levels check of the top's sign-off run takes a
partition's release report there when one is present. The top's run within
the make (signoff-33) thus read the slice's failing release report, which
fails on the slice's mutant tool row, and failed levels. With the two
release reports moved out of build/signoff, ``signoff run
signoff/pds_top.toml --record -j 8 --out build/signoff/pds_top-rerun`` on
the same databases (signoff-34) ended OPEN on the tool row alone. The
reports were then put back for the top's release bar. The Makefile's
release-bars targets now wait for the top's sign-off report: they stop
unless it is newer than the top's GDS (release-order, seen to stop with no
report and with a GDS newer than the report, and to pass on this run's
folder). The top's release bar ran from 18:31 to 19:05, after signoff-34,
beside the make's last checks.

The release run of d866230
--------------------------

Release 1.2 was built from d866230, which added the late groups' allowance
(the plan, "Hand-off timing views"). On a clean clone of it, with an empty
build folder, ``make -j 3 signoff SIGNOFF_FLAGS=--record`` started at 08:32,
23 minutes into a session:

* pds_slice synthesised at 08:32 and reached its GDS at 09:38 (detailed
  route 41 min 48 s on 6 threads); pds_seq at 09:50 (43 min 54 s). Their
  sign-off runs and views followed.
* The first make stopped at 09:56 in the top's synthesis, which could not
  read ``build/views/pds_seq_ff.lib``: the top's synthesis waited for the
  SS views alone, and each corner's view is written in a session of its own,
  so it started while pds_seq's FF view was still being written. The
  Makefile now waits for every corner (c6b010e, which changes nothing else).
* The same make, in the same clone and folder, started again at 11:47 (the
  session was held up in between). The stamps left every partition stage
  as it was, and the views were complete. The top was synthesised at 11:47
  and reached its GDS at 12:28.

The partitions' and the top's DEF files are byte for byte those of route-18,
route-19 and route-23: the 2 ps allowance moved no decision of the top's
flow. The runs are named route-24 (pds_slice), route-25 (pds_seq) and
route-26 (pds_top), and the sign-off runs signoff-28 to -30.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - signoff-28 pds_slice
     - SIGNOFF PASS, 28 passed; every figure equal to signoff-25
   * - signoff-29 pds_seq
     - SIGNOFF PASS, 28 passed; every figure equal to signoff-26
   * - signoff-30 pds_top
     - SIGNOFF OPEN on drc rule M4.W.3 alone (331 markers, the tool row), 28
       passed; every figure equal to signoff-27: setup +66.4 ps at SS, hold
       +4.9 ps at FF, +28.0 at SS, +13.3 at TT; port-register skew 46.9 ps;
       clock-pin slew 33.1 ps; IR drop 0.606%; power 128.1 mW; 7,242 cells.
       runs/signoff.csv unchanged by --record
   * - flat timing, route-24 to route-26
     - func: setup +20.1 / +212.3 / +266.8 ps at SS / TT / FF, hold +14.2 /
       +14.3 / +4.2 ps; shift: hold +29.5 / +15.3 / +4.2 ps; all PASS
   * - make view-arcs
     - PASS at every level and corner (9 views)
   * - make view-compare
     - PASS: 38,724 endpoints, -8.62 to +0.13 ps (the run record "Partition
       views against the flat run")
   * - scan flush, reset X
     - PASS at every level (27 chains, 27,453 flops; RTL and netlist)
   * - layout checks, risk figures
     - PASS; the risk figures equal route-23's line for line (only the
       sessions' times differ)
   * - make views-rebuilt
     - PASS, 39 files identical when written a second time
   * - make drc-nested-pins
     - PASS, all 331 M4.W.3 markers on the M4 pins of the SRAMs inside the
       partitions. The make ended with status 0 at 13:44
   * - release bars, pds_slice
     - FAIL on mutants alone (83.3% by the top's bench, the tool row), 28
       passed
   * - release bars, pds_seq
     - PASS, 29 passed
   * - release bars, pds_top
     - FAIL on drc rule M4.W.3 (the tool row) and on levels, 28 passed:
       levels reads the slice's release report, which fails on the slice's
       mutant tool row

The release bars ran beside the make, one level a run (``make
release-bars-pds_slice``, ``-pds_seq`` and ``-pds_top``), on the same
databases. The slice's bar counts the top's bench alone, as in tb/pending.

The first release run
---------------------

Release 1.2 was first built from 44841c5. Its partitions were built from an
empty build folder on a clean checkout of dddf4e5 (release 1.1's inputs, 01:14 to 02:33). ``make -j 3 signoff
SIGNOFF_FLAGS=--record`` then ran in the same folder on each later commit.
The stamps left every partition stage as it was and reran their views, both
partitions' sign-off runs and the whole top.

.. list-table::
   :header-rows: 1

   * - commit
     - what happened
   * - 25225d4
     - views of every level; the top through routing (route-22, no router
       marker); the repair after routing stopped in the router on
       ``u_pkt.skid_data[3]/SE`` (DRT-1231, a pin without an access point)
   * - 0622c70
     - the nets beside the 41 changed cells routed again: the same stop
   * - 9381d35
     - the nets around the pin routed again after the stop: the router
       finished, with 6 markers between ``clk_port_eco_3_net`` and
       ``u_wnet.half_credit_slot[9]`` (M2) and a short on M5
   * - 38fba53, 5f63b49
     - the markers' 4 nets, then 40 and 77 nets around them, routed again:
       the same 6 markers each round
   * - 37d6bdf
     - two free sites either side of each of the port-register step's delay
       buffers: the buffer was legalized into the same gap, and the router
       ended with 7 markers
   * - 44841c5
     - the port-register step aims at 50 ps from the mean, not 30 ps: one
       delay buffer (``u_reset.slice_stage2[0]``, -57.0 ps before the step),
       38 hold buffers; the router stopped once on the same pin, routed the
       75 nets around it again and finished with 0 markers (route-23)

The six markers stood where the port-register step's third delay buffer, in
front of ``u_wnet.seq_credit_slot[11]`` (-46.9 ps from the mean at SS), had
been legalized into a 0.32 um gap between fillers beside
``u_wnet.seq_credit_slot[14]``. No reroute moved them, since they came from
the cells' own pins, and padding did not move the buffer. The aim of the
step was a choice within the limit of 55.5 ps, so that register now keeps
its place. We did not find why that gap gives the router no legal route.

Its results
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - signoff-25 pds_slice
     - SIGNOFF PASS, every figure equal to signoff-22; runs/signoff.csv
       unchanged by --record
   * - signoff-26 pds_seq
     - SIGNOFF PASS, every figure equal to signoff-23
   * - release bars, pds_slice
     - FAIL on mutants alone (83.3%, the tool row)
   * - release bars, pds_seq
     - PASS, 29 passed
   * - signoff-27 pds_top
     - SIGNOFF OPEN on drc rule M4.W.3 alone (331 markers, the tool row);
       setup +66.4 ps at SS (+27.2 on signoff-24), hold +4.9 ps at FF (+5.8),
       +28.0 at SS and +13.3 at TT; port-register skew 46.9 ps (27.9);
       clock-pin slew 33.1 ps; IR drop 0.606%; power 128.1 mW; 7,242 cells
       (7,064)
   * - flat timing, route-18 to route-23
     - func: setup +20.1 / +212.3 / +266.8 ps at SS / TT / FF, hold +14.2 /
       +14.3 / +4.2 ps; shift: hold +29.5 / +15.3 / +4.2 ps; all PASS
   * - make view-arcs
     - PASS at every level and corner (9 views)
   * - make view-compare
     - FAIL at one endpoint of 38,724: +1.25 ps at FF setup (the run record
       "Partition views against the flat run"), listed in tb/pending
   * - scan flush, reset X, layout checks, risk figures
     - PASS at every level (27 chains, 27,453 flops)
   * - make views-rebuilt
     - PASS, 39 files identical when written a second time
   * - make drc-nested-pins
     - PASS, all 331 M4.W.3 markers on SRAM pins inside the partitions (run
       by hand after the make, which stops before it when a check fails)
   * - release bars, pds_top
     - FAIL on drc rule M4.W.3 alone (the tool row), 29 passed

The make ended with status 2 at 07:55, on view-compare alone.

What moved at the top
---------------------

The top's setup slack at SS rose from +27.2 to +66.4 ps, because the
partitions' instances are no longer derated on top of the views, whose late
tables already hold their 5%. Hold at FF fell
from +5.8 to +4.9 ps; the early groups read the partitions' launches earlier
than the old late-only tables did, and the tree step put in 1,210 hold
buffers against 1,041 on release 1.1. The port-register step aims at 50 ps
from the mean since route-23, so the top's port-register skew is 46.9 ps
(limit 55.5), against 27.9 ps on release 1.1. The top's SLVT share rose from
5.9% to 16.1% of its cells (4.5% of the whole design, limit 28%); the next
section traces it.

The top's SLVT share, traced
----------------------------

scripts/ideal_clock_probe.tcl times a placed top with ideal clocks at SS, as
the floorplan and placement stages do, and counts its cells by threshold
voltage. On release 1.1's top (build of 1.1) and on route-23, before and after
the placement stage's repair (3_3_place_gp and 3_4_place_resized)::

    1.1  3_3   u_slice0/clk   -162.7   macro clock tree delay   slack +177.1   tns max -136.0
    1.1  3_4                                                    slack +247.4   5442 cells, SLVT 402 (7.4%)
    1.2  3_3   u_slice0/clk   -656.1   macro clock tree delay   slack -444.7   tns max -77958.3
    1.2  3_4                                                    slack -239.3   5389 cells, SLVT 1160 (21.5%)

(excerpts, one line per probe). With ideal clocks, OpenSTA moves a
partition's clock pin earlier by the view's max_clock_tree_path, so that the
partition's registers clock at the ideal edge. The new views give there the
latest register's arrival, 656.1 ps at SS in the slice, against 162.7 ps in
release 1.1's views, while the setup into ``rst_n`` holds the arrival of the
register that binds it. Placement repair then sees setup misses that are not
in the layout: 758 endpoints, worst at the slices' ``rst_n``, and resizes
2,023 gates, 759 of them from LVT to SLVT (3_4_place_resized.log). After the
tree the clocks are propagated and the values serve nothing, so the routed
timing holds (route-23: setup +66.4 ps at SS), but the swaps stay. The SLVT
share of the top's cells was 17.0% after synthesis on both releases, 7.3%
(1.1) and 7.6% (route-23) after global placement, and 7.4% and 21.5% after
the placement repair.

The views' clock-tree values follow the plan's section on hand-off timing
views (earliest and latest register). The mean register arrival, which the
top's tree aligns on, would serve the ideal stages better; that is left to a
later release, since this one keeps the views' form and the partitions as
they are.

Correction (release 1.3): the 656.1 ps above is not the latest register's
arrival. The setup check into a partition takes ``min_clock_tree_path``,
and the timer reads it at the slew that it computes on the partition's clock
pin, 2,468 ps early and 3,202 ps late on the unbuffered ideal clock net,
against the tables' 80 ps at most. The slice's tables give 154.3 ps
(earliest) and 315.3 ps (latest) at 0 ps. The run record "Area and power
recovery: the release run" gives the fix.
