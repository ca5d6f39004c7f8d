The final run
=============

Every level was built from an empty build folder on a clean checkout of
e0b3755, the commit of release 1.0, with one command, while only short
analysis sessions of two threads or fewer ran beside it::

    make -j 3 signoff SIGNOFF_FLAGS=--record

The partitions ran side by side at six threads each and the top after them at
twelve. The slice is route-15 with its repair after routing eco-12, the
sequencer route-16 with eco-13, and the top route-17, whose repair after
routing is part of the same make. The sign-off runs are signoff-16 (pds_slice),
signoff-17 (pds_seq) and signoff-18 (pds_top). make ended with status 0.

.. list-table::
   :header-rows: 1

   * - step
     - finished (UTC)
     - after the start
   * - start, empty build folder
     - 23:21:14
     -
   * - pds_slice GDS (route-15)
     - 00:30:39
     - 1 h 09 min
   * - pds_seq GDS (route-16)
     - 00:39:43
     - 1 h 18 min
   * - pds_slice sign-off run (signoff-16), SIGNOFF PASS
     - 00:40:22
     - 1 h 19 min
   * - pds_seq sign-off run (signoff-17), SIGNOFF PASS
     - 00:51:52
     - 1 h 31 min
   * - pds_top detailed routing / repair after routing / GDS (route-17)
     - 01:05:50 / 01:16:42 / 01:21:31
     - 2 h 00 min
   * - pds_top sign-off run (signoff-18), SIGNOFF OPEN on the tool row alone
     - 01:46:05
     - 2 h 24 min
   * - drc-nested-pins, make ends
     - 01:46:14
     - 2 h 25 min 00 s

GNU time gives 2:25:00 of wall time and 20.2 GB for the largest process (the
top's detailed router, 19.1 GB in its own log). Detailed routing took 44.8 min
for the slice, 59.7 min for the sequencer and 14.9 min for the top (runs/stage_times.rst),
against 1 h 06, 1 h 24 and 13.4 min in the release run. The router reported
the same markers in every iteration in both runs, and we did not trace the
difference in wall time.

Results
-------

The last lines of each sign-off run::

    SIGNOFF PASS pds_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pds_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pds_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

The top's one open item is drc rule M4.W.3, listed in signoff/pending as a
'tool:' row, with the same 331 markers as signoff-15 under the same command
(1.6d). Our own checks, run by the same make beside the top's sign-off run::

    SCAN FLUSH PASS pds_slice: 5 chains, 5497 flops, 2264 shift cycles
    SCAN FLUSH PASS pds_seq: 4 chains, 4452 flops, 2290 shift cycles
    SCAN FLUSH PASS pds_top: 27 chains, 27453 flops, 2290 shift cycles
    RESET X PASS pds_top_netlist: 11 control outputs known from the end of reset for 13 cycles
    FLAT func slow: setup 23.8 ps TNS 0.0 ps 0 failing, hold 15.1 ps TNS 0.0 ps 0 failing, 0 unannotated: PASS
    FLAT func fast: setup 262.8 ps TNS 0.0 ps 0 failing, hold 3.4 ps TNS 0.0 ps 0 failing, 0 unannotated: PASS
    FLAT shift slow: setup 3564.0 ps TNS 0.0 ps 0 failing, hold 15.1 ps TNS 0.0 ps 0 failing, 0 unannotated: PASS
    FLAT shift fast: setup 4892.3 ps TNS 0.0 ps 0 failing, hold 2.5 ps TNS 0.0 ps 0 failing, 0 unannotated: PASS
    VIEWS REBUILT: PASS (files identical: 39)
    DRC NESTED PINS PASS: all 331 M4.W.3 markers lie on the M4 pins of the 9466 SRAM pin shapes inside the partitions

The reset simulation passes on the RTL and the netlist of every level, the
layout checks pass at every level, and make risk-figures wrote its figures.
Flat timing at the typical corner, run afterwards on the same databases with
``make flat-timing-typical`` (91d8098), passes as well::

    FLAT func typical: setup 201.1 ps TNS 0.0 ps 0 failing, hold 10.6 ps TNS 0.0 ps 0 failing, 0 unannotated: PASS
    FLAT shift typical: setup 4448.8 ps TNS 0.0 ps 0 failing, hold 10.6 ps TNS 0.0 ps 0 failing, 0 unannotated: PASS

Against the release run
-----------------------

Every level came out as in the release run, where the top's layout is route-14.
The router reported the same markers in every iteration (slice 9,492 to 0,
sequencer 9,272 to 0, top 2,145 to 0), the top's repair after routing again put
in 108 hold buffers and read +45.96 ps and +5.14 ps, and ``--record`` left
runs/signoff.csv unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - release run
     - final run
   * - setup at SS: slice, sequencer, top (ps)
     - +25.5, +16.9, +44.7
     - +25.5, +16.9, +44.7
   * - hold at FF: slice, sequencer, top (ps)
     - +5.3, +4.5, +4.0
     - +5.3, +4.5, +4.0
   * - cells: slice, sequencer, top
     - 18,201, 25,897, 7,809
     - 18,201, 25,897, 7,809
   * - top IR drop VDD / VSS, sensor pins (signoff)
     - 1.31% / 1.43%, 0.62% / 0.45%
     - 1.31% / 1.43%, 0.62% / 0.45%
   * - top power
     - 284.6 mW
     - 284.6 mW
   * - slice mutants, all / control
     - 90.0% / 95%
     - 93.3% / 95%
   * - wall time from the empty folder to the last sign-off run
     - 2 h 24 min to the top's GDS and stop, plus runs by hand
     - 2 h 25 min, one make

The slice's mutant score is the one figure that moved. Mutant 2 of the draw
(slice_arb.v, port_b_blocked inverted) survived in signoff-12 and was proved
equivalent in signoff-16. The run record "Mutants and coverage" explains why
no test at the ports shows it, and the tool had already proved it equivalent
at the top. The other survivors are the same.

Release bars and the view comparison
------------------------------------

After make ended, ``signoff run --release`` ran on the same databases, each
level with its own --out::

    SIGNOFF PASS pds_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pds_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL pds_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

The top's release bars allow no open item, so the M4.W.3 tool row fails there,
as on the release run. ``make view-compare``, which is not part of make
signoff, fails with the release run's tables to the last digit (largest
difference +53.51 ps, the run record "Partition views against the flat run").

``make handoff`` then ran on this build folder from a checkout of the
documents' commit, in 2 s (452 MB). It rebuilt no stage, since no input of the
flow has changed since e0b3755.
