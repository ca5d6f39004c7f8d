Partition views against the flat run
====================================

pds_top contains four pds_slice instances (u_slice0 to u_slice3), one pds_seq
(u_seq) and the thermal sensor. The top's own timing reads the partitions as
the Liberty views that ``write_timing_model`` wrote in build/views. This check
times the same top twice in the functional mode, once with those views and once
flat with every partition's netlist and SPEF, and compares the two endpoint by
endpoint at the boundary. It was run on the closing run's layouts (route-8,
route-9, route-10) and again on the release run's (route-11, route-12 and the
top's route-14), after the top's SDC gained a transition limit on the design
that its repair and its sign-off run now apply at the partitions' pins.

The commands, from the project's root::

    make view-compare
    make view-compare-selftest

Tables and logs go to ``build/checks/view_compare/``: one folder for each
session (``views-slow``, ``flat-slow``, ``views-fast``, ``flat-fast``) with its
``session.log`` and ``endpoints.tsv``, the flat check's own reports in
``flat/`` of each flat session, and ``differences.txt``.

How the two are compared
------------------------

- Four sta sessions at two threads, one corner each. Setup is compared at the
  slow corner (SS) and hold at the fast corner (FF).
- The views session reads the top's 6_final.v and 6_final.spef, the corner's
  standard cells, the sensor's view and pds_slice_ss.lib and pds_seq_ss.lib (or
  _ff). The flat session is built by scripts/flat_timing.tcl in the functional
  mode, which also gives its own verdict. Both read constraints/pds_top_func.sdc
  with the tree marked built and every clock propagated.
- Paths from the top's inputs and to its outputs are set false in both
  sessions, because each session counts the port budgets from the register
  nearest its own mean clock arrival. The reference registers differ:

  .. list-table::
     :header-rows: 1

     * - corner
       - views
       - flat
     * - slow
       - u_wnet.west_data[53]$_DFF_P_/CLK
       - u_slice0/u_wq.g_bank[0].g_entry[0].word_q[44]$_DFF_P_/CLK
     * - fast
       - u_wnet.east_data[45]$_DFF_P_/CLK
       - u_seq/u_control.u_core.file_row[5].value[0]$_DFF_P_/CLK

- Top registers: the worst path through any partition output to the data pin
  of each of the top's own edge-triggered registers (425 pins).
- Partition inputs: the worst path through each partition input other than clk,
  paired by the pin's name (721 pins). With the views it ends at the pin's own
  setup or hold arc. Flat it ends at the register behind the pin, such as
  u_slice0/u_wq.in_data[48]. Every pin is searched on its own, because the
  slack of the port buffer's input pin can carry the reconvergence credit of
  another launch into the same register. These searches take 9 to 10 minutes
  of each flat session.
- scripts/view_compare.py pairs the endpoints and fails when one is missing
  from either side, when a table is missing or unreadable, or when the largest
  difference exceeds 10 ps, the hold uncertainty of clk.

Inputs
------

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - parasitics
     - views
   * - pds_top (route-10)
     - results/asap7/pds_top/base/6_final.v
     - 6_final.spef
     -
   * - pds_slice (route-8)
     - results/asap7/pds_slice/base/6_final.v
     - handoff/pds_slice_ss.spef and _ff.spef
     - views/pds_slice_ss.lib and _ff.lib
   * - pds_seq (route-9)
     - results/asap7/pds_seq/base/6_final.v
     - handoff/pds_seq_ss.spef and _ff.spef
     - views/pds_seq_ss.lib and _ff.lib

Every driver of a net is annotated in all four sessions. The flat check
inside the flat sessions passes: setup +23.8 ps and hold +19.6 ps at slow, and
setup +258.9 ps and hold +4.2 ps at fast.

Results on the release run
--------------------------

The check still fails, with about half the difference::

    VIEW COMPARE: 2292 endpoints compared, largest difference +53.51 ps at slow setup u_slice0/wn_data[89]: FAIL

.. list-table::
   :header-rows: 1

   * - corner, check
     - endpoints
     - compared
     - largest (ps)
     - mean (ps)
   * - slow, setup
     - partition inputs
     - 721
     - +53.51
     - +34.45
   * - slow, setup
     - top registers
     - 425
     - -12.49
     - -8.87
   * - fast, hold
     - partition inputs
     - 721
     - +12.76
     - +1.85
   * - fast, hold
     - top registers
     - 425
     - +23.52
     - +14.03

The slowest edge at a slice pin is now 264.8 ps at SS (u_slice0/wn_data[105],
signoff-15, electrical), against 568.5 ps flat on route-10, and the largest
setup difference fell from +92.48 to +53.51 ps, the mean from +49.70 to +34.45
ps. The twenty largest are all write-network data inputs of u_slice0, u_slice1
and u_slice3, between +50.56 and +53.51 ps. We did not trace what is left of
them. Hold out of the partitions into the top's registers is unchanged, views
up to 23.52 ps better than flat. Hold into the partitions is now up to 12.76
ps optimistic in the views, where it was pessimistic on route-10. The flat
check inside the flat sessions passes on the release run (setup +23.8 and
+262.8 ps, hold +15.1 and +3.4 ps).

Results on the closing run
--------------------------

The check fails::

    VIEW COMPARE: 2292 endpoints compared, largest difference +92.48 ps at slow setup u_slice0/wn_data[48]: FAIL

Differences are views minus flat, so a positive one means that the views
promise more slack than the flat run finds.

.. list-table::
   :header-rows: 1

   * - corner, check
     - endpoints
     - compared
     - largest (ps)
     - mean (ps)
     - over 10 ps
   * - slow, setup
     - partition inputs
     - 721
     - +92.48
     - +49.70
     - 721
   * - slow, setup
     - top registers
     - 425
     - -12.91
     - -8.86
     - 74
   * - fast, hold
     - partition inputs
     - 721
     - -18.30
     - -4.90
     - 242
   * - fast, hold
     - top registers
     - 425
     - +23.41
     - +14.14
     - 425

The ten largest differences are all slow setup into u_slice0:

.. list-table::
   :header-rows: 1

   * - partition input
     - views (ps)
     - flat (ps)
     - difference (ps)
     - register behind it
   * - u_slice0/wn_data[48]
     - 504.10
     - 411.62
     - +92.48
     - u_wq.in_data[48]
   * - u_slice0/wn_data[18]
     - 518.20
     - 426.12
     - +92.07
     - u_wq.in_data[18]
   * - u_slice0/wn_data[17]
     - 530.38
     - 439.59
     - +90.79
     - u_wq.in_data[17]
   * - u_slice0/wn_data[19]
     - 552.09
     - 462.05
     - +90.03
     - u_wq.in_data[19]
   * - u_slice0/wn_data[30]
     - 533.12
     - 443.51
     - +89.61
     - u_wq.in_data[30]
   * - u_slice0/wn_data[33]
     - 536.01
     - 447.06
     - +88.95
     - u_wq.in_data[33]
   * - u_slice0/wn_data[0]
     - 537.29
     - 448.73
     - +88.56
     - u_wq.in_data[0]
   * - u_slice0/wn_slot[1]
     - 555.93
     - 468.10
     - +87.84
     - u_wq.in_slot[1]
   * - u_slice0/wn_data[110]
     - 523.94
     - 436.78
     - +87.16
     - u_wq.in_data[110]
   * - u_slice0/wn_data[5]
     - 542.97
     - 455.89
     - +87.08
     - u_wq.in_data[5]

By partition, the slow setup difference at the inputs averages +68.8 ps on
u_slice0, +59.2 on u_slice1, +42.1 on u_slice2, +48.9 on u_slice3 and +29.0 on
u_seq. The worst slacks that either side sees:

.. list-table::
   :header-rows: 1

   * - corner, check
     - endpoint
     - views (ps)
     - flat (ps)
   * - slow, setup
     - u_slice3/rst_n
     - +168.92
     - +134.93
   * - slow, setup
     - u_pkt.head_data[8]$_DFFE_PP_/D
     - +286.73
     - +296.30
   * - fast, hold
     - u_wnet.half_credit_slot[38]$_DFF_P_/D
     - +16.20
     - +5.32
   * - fast, hold
     - u_slice2/wn_data[47]
     - +32.30
     - +23.27

Nothing fails its own check on either side. At the worst of the top's
write-network registers the flat hold margin is a third of what the views
give.

Setup into the slices
---------------------

The write network reaches the slices over long channel wires. At
u_slice0/wn_data[48] the top's ``_2559_`` (INVx4) drives 51.9 fF, and the edge
at the pin has a transition of 568.5 ps. The view's setup check for a falling
edge at the pin is one value (-57.62 ps) with no index of input transition, so
the views session takes the pin as it would a sharp edge::

    568.44  187.86  846.73 v u_slice0/wn_data[48] (pds_slice)
                     57.62 1350.83   library setup time

Flat, the slice's input buffer sees that edge and takes 88.1 ps, and the path
from the pin to u_wq.in_data[48] D takes 236.9 ps::

    568.54  187.90  846.77 v u_slice0/input247/A (BUFx2_ASAP7_75t_L)
      0.74   30.25   88.10  934.87 v u_slice0/input247/Y (BUFx2_ASAP7_75t_L)
                           1083.64   data arrival time

The 568.5 ps transition is also above the 320 ps max_transition of the ASAP7
buffer. The views session cannot flag it, since the views' pins carry no limit.

Hold out of the partitions
--------------------------

The view has one clock-to-output table for each output, used for setup and hold
alike. At FF, u_seq's pkt_idle reaches ``_3072_/D`` at 396.04 ps through the
view's arc and at 371.98 ps flat, from a clock pin that both sessions time at
about 150 ps. The flat launch is u_seq/u_control.u_mmio.held_count[1]. All 425
top registers get more hold slack from the views than flat, by +14.1 ps on
average.

In the other two cases the views are pessimistic and we did not trace them
further: setup out of the partitions (the views' clock-to-output arcs at SS
run about 10 ps longer than the flat paths) and hold into the slices (u_slice0
averages -11.7 ps).

What follows
------------

Both differences that we traced come from the form of the views. They need
setup and hold checks indexed by the input transition and separate early and
late clock-to-output tables before the top's own timing can stand in for the
flat run at the boundary. Until then the boundary is signed from the flat run.
The slow edges on the west write-network wires were the top's repair's to fix,
and the design's transition limit in the top's SDC did so on the release run.

Cause on the release run
------------------------

``make view-probe`` writes trial views from the release run's databases and
times the top on them (scripts/view_probe.tcl, 2 minutes). Its
sessions are compared with the flat tables of the release run. On the final
run (route-15, route-16, route-17) view-compare and view-probe give the same
tables to the last digit.

**Setup into the slices.** The views are written with no input transition on
the partitions' ports, so every setup and hold value is that of an ideal edge.
Written with a 320 ps transition on the data inputs (``-max``, so that the hold
values keep the ideal edge), the slow view's setup value at u_slice*/wn_data[89]
moves from -93.39 to -58.21 ps for a rising edge and from -82.64 to -34.97 ps
for a falling one. That is of the size of the whole +53.5 ps gap. The same
setting also lengthens the views' combinational arcs, such as rst_n through a
slice to the top's u_wnet.half_credit registers, which then read 57.6 ps
pessimistic, and u_seq/rst_n reads 70.7 ps pessimistic. One transition for all
inputs therefore does not bring the views within 10 ps.

**Hold out of the partitions.** write_timing_model applies no derate. The fast
views written with the late derate lowered from 1.05 to 0.95 are identical to
the release views byte for byte. Each output gets one table, taken from the
late path without derate. For u_seq/pkt_ready at the top's 4.41 fF the table
gives 224.2 ps from the clock pin. The sequencer timed alone at FF from its
clock port gives 221.7 ps late and 209.6 ps early without derate, and 232.8 ps
and 199.1 ps with the SDC's derates. At the top the view's arc takes the top's
early derate of 0.95 and reads 212.8 ps, where flat timing reads 197.6 ps. The
view thus carries the spread between the late and the early path into every
hold check out of a partition.

.. list-table:: make view-probe on the release run
   :header-rows: 1

   * - views and top settings
     - slow setup, inputs (ps)
     - slow setup, top registers (ps)
     - fast hold, inputs (ps)
     - fast hold, top registers (ps)
   * - release views (view-compare)
     - +53.51 (mean +34.45)
     - -12.49 (-8.87)
     - +12.76 (+1.85)
     - +23.52 (+14.03)
   * - 320 ps input transition, fast views with late derate 0.95, no derate at
       the top on the partitions
     - -70.66 (-12.27)
     - -57.56 (-2.47)
     - +12.76 (+1.85)
     - +36.21 (+24.83)
   * - release views, early derate 0.90 on the partitions at the top
     - as released
     - as released
     - +12.76 (+1.85)
     - +10.83 (+3.22)

An early derate of 0.90 on the partitions' cells at the top takes up most of
the late-to-early spread, and the hold check out of the partitions then comes
within 0.83 ps of the 10 ps threshold. The design and its final run keep the
0.95 of the release. A changed derate would change the top's constraints, so it
belongs to the top's next layout, with its sign-off and flat runs. The input
side needs a transition value per port group, such as the write network's
inputs alone, which have no combinational arc through the slice.

Self-test
---------

``view-compare-selftest`` compares a views session at slow with itself, which
must pass with no difference, and then feeds bad inputs that must fail for
their own reason. It took 47 s.

.. list-table::
   :header-rows: 1

   * - input
     - finding
     - result line
   * - the same table on both sides
     - none
     - 1146 endpoints compared, largest difference +0.00 ps: PASS
   * - the slice's SS view with every delay and check 5% larger
     - largest difference over 10 ps
     - largest difference +22.28 ps at slow setup
       u_wnet.half_credit_slot[34]$_DFF_P_/D: FAIL
   * - one top-register endpoint taken out
     - 1 slow setup endpoints missing from one_missing.tsv, such as
       u_pkt.addr[0]$_DFFE_PP_/D
     - 1145 endpoints compared: FAIL
   * - a table that doesn't exist
     - unreadable input: No such file or directory
     - nothing compared: FAIL
   * - a slack of ``n/a``
     - unreadable input: line 433: slack 'n/a' is not a number
     - nothing compared: FAIL

Runs
----

On the release run the four sessions ran side by side, by
``make -j 4 view-compare-views-slow view-compare-flat-slow view-compare-views-fast view-compare-flat-fast``
and then scripts/view_compare.py as view-compare calls it, in about 16
minutes. On the closing run ``make view-compare`` took 23 min 8 s on the shared machine: under a minute
for each views session and about 11 minutes for each flat session. A first run
read the top as the repair after routing first wrote it, with each of its 15
AXI port buffers looped on its port (15 loops in ``check_setup``, 30 drivers
with partial parasitics and no timed path). The repair was changed and the top
written again. The second run, on that database, is the one reported here. No
compared slack moved by more than 0.3 ps between the two.

Not compared
------------

- Paths from and to the top's ports, since the two sessions count the port
  budgets from different registers. That leaves out 811 of the 1,532 partition
  data inputs: the execution-cluster inputs of the slices, the sequencer's AXI
  read inputs and launch_ready, which the ports drive, and scan_en and
  scan_in, which only the shift mode times.
- One clock-gate enable behind a partition output,
  u_sensor_if.u_cmd_data_gate.u_icg/ENA, which is not a register pin.
- Setup at fast, hold at slow, the typical corner and the shift mode.
- Paths that start and end inside one partition.
- Slew, capacitance and fanout limits.
- Figures on paths that end at an SRAM pin (u_slice3/rst_n ends at a write
  enable) rest on the typical-only SRAM views and are estimates.
