Scan enable in the placement constraints
========================================

With ``scan_en`` a timed input in the functional mode, the worst placed paths of
both partitions ran from ``scan_en`` through the buffer tree to the scan flops'
SE pins::

    14:25 place pds_slice ok ... WNS=-18.9ps TNS=-2330ps (all scan_en->SE fanout), worst reg-to-reg positive
    15:29 place pds_slice ok ... WNS=-26.2ps TNS=-39646ps, all on scan_en->SE (6015 endpoints, 5-level tree)

The specification holds ``scan_en`` at 0 in the functional mode, and the sign-off
mode constraints set it by case analysis, so these paths are not real. With the
case analysis in the flow too, repair left the net unbuffered (57 ns slew on
6,121 SE pins). The flow now reads its own constraints (constraints/LEVEL_flow.sdc):
the functional ones with ``scan_en`` free and false-pathed, so that the net is
buffered for its slew.

The shift mode did not time the net either, although this record first said
so: its case analysis held ``scan_en`` at the port. Since release 1.4 the
shift SDCs leave ``scan_en`` free, the flow drops only its setup (so that
repair mends its hold), and ``make scan-enable`` times it to every enable
(the run record "Readback order and shift timing: the release run").

.. list-table::
   :header-rows: 1

   * - pds_slice placement
     - WNS (ps)
     - TNS (ps)
   * - scan_en timed at 1111 ps
     - -26.2
     - -39,646
   * - scan_en free and false in the flow
     - +25.4
     - 0
