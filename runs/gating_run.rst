Memory clock gating: the release run
====================================

Release 1.1 clocks every memory through its own gate (the plan, section Memory
clock gating). Every level was built from an empty build folder on a clean
checkout of ca8c457 with the command below, on a machine with 15 cores that ran only
short analysis sessions beside it::

    make -j 3 signoff SIGNOFF_FLAGS=--record

The slice is route-18, the sequencer route-19 and the top route-20. The
partitions' repairs after routing (eco-14 and eco-15) had nothing to repair.
The partitions' sign-off runs said SIGNOFF PASS. The top's said SIGNOFF FAIL
on one check (clocks), with one port register, u_reset.slice_stage2[0], 63.4
ps before the registers' mean at SS against the 55.5 ps limit (the run was
stopped during its drc). The tree step had set it within 36.2 ps on estimated
wires. Commits 28cf2ff and d5f8f23 add a step to the top's repair after
routing (flow/pds_top/port_skew_eco.tcl), which sets the port registers again
on the extracted, routed tree: each one more than 30 ps early at SS gets BUFx2
delay buffers in front of its clock pin. The same make, started again in the
same build folder on d5f8f23, repeated the partitions' repairs after routing
(again nothing to repair, with the same databases and views) and their
sign-off runs, and rebuilt the top from its repair after routing (route-21).

.. list-table::
   :header-rows: 1

   * - step
     - finished (UTC)
     - after the start
   * - start, empty build folder (ca8c457)
     - 18:51:33
     -
   * - pds_slice global route (route-18)
     - 19:02:02
     - 10.5 min
   * - pds_slice GDS (route-18), detailed routing 47.0 min at six threads
     - 19:52:09
     - 1 h 01 min
   * - pds_seq GDS (route-19), detailed routing 48.9 min at six threads
     - 19:57:00
     - 1 h 05 min
   * - pds_slice and pds_seq sign-off runs (signoff-19, signoff-20), SIGNOFF PASS
     - 20:01:28 and 20:07:55
     - 1 h 10 min and 1 h 16 min
   * - first top (route-20) and its sign-off run (signoff-21): clocks failed, stopped
     - about 21:00
     - 2 h 08 min
   * - make started again on d5f8f23
     - 21:22:35
     -
   * - top's repair after routing with the port-register step, GDS (route-21)
     - about 21:40
     -
   * - pds_top sign-off run (signoff-24), SIGNOFF OPEN on the tool row alone;
       drc-nested-pins; make ends with status 0
     - 22:07:12
     - 44.6 min after the restart

The partitions' GDS came 8 and 13 minutes earlier than in release 1.0's
final run on another machine (1 h 09 min and 1 h 18 min). Release 1.0's commit
was laid out on this machine only up to its tree and global route, for the
hold figures below, so no wall time of a whole 1.0 build on this machine
stands beside these.

Results
-------

The last lines of each sign-off run::

    SIGNOFF PASS pds_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pds_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pds_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

The partitions' runs of the restarted make (signoff-22 and signoff-23) ran on
the same databases as signoff-19 and signoff-20 and gave the same figures. The
top's one open item is drc rule M4.W.3, a 'tool:' row in tb/pending, now with
357 markers (331 on release 1.0). The top's repair after routing put in::

    [INFO FLW-0972] u_reset.slice_stage2\[0\]$_DFF_P_ -63.4 ps early at SS: 2 delay buffers in front of its clock pin
    [INFO FLW-0973] 176 port registers, slow-corner offsets -63.4 to 6.5 ps from the mean 492.4 ps before the step; 2 delay buffers
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-0961] 5 nets to route again

and sign-off then read that register 27.9 ps before the mean. Our own checks,
run by the same make::

    SCAN FLUSH PASS pds_slice: 5 chains, 5497 flops, 2264 shift cycles
    SCAN FLUSH PASS pds_seq: 4 chains, 4452 flops, 2290 shift cycles
    SCAN FLUSH PASS pds_top: 27 chains, 27453 flops, 2290 shift cycles
    RESET X PASS pds_top_netlist: 11 control outputs known from the end of reset for 13 cycles
    FLAT func slow: setup 20.1 ps TNS 0.0 ps 0 failing, hold 8.8 ps TNS 0.0 ps 0 failing, 0 unannotated: PASS
    FLAT func fast: setup 271.3 ps TNS 0.0 ps 0 failing, hold 4.2 ps TNS 0.0 ps 0 failing, 0 unannotated: PASS
    FLAT shift slow: setup 3095.5 ps TNS 0.0 ps 0 failing, hold 17.0 ps TNS 0.0 ps 0 failing, 0 unannotated: PASS
    FLAT shift fast: setup 4609.7 ps TNS 0.0 ps 0 failing, hold 4.2 ps TNS 0.0 ps 0 failing, 0 unannotated: PASS
    VIEWS REBUILT: PASS (files identical: 39)
    DRC NESTED PINS PASS: all 357 M4.W.3 markers lie on the M4 pins of the 9466 SRAM pin shapes inside the partitions

The reset simulation passes on the RTL and the netlist of every level, the
layout checks pass at every level, and make risk-figures wrote its figures.

The memory clock gates at the slice's and the sequencer's global route (make
macro-gates-pds_slice and make macro-gates-pds_seq, in ps, at the slow corner but for
the hold into the macro, which is the fast corner's)::

    memory                               gate_at macro_at  to_mean pin_slew ena_setup in_setup  in_hold(FF) out_setup
    g_bank[0].g_half[0].u_ram.u_macro      137.2    244.0    -44.7     48.4    296.1    154.6     27.2      598.5
    g_bank[3].g_half[0].u_ram.u_macro      134.7    240.8    -47.8     48.8    220.6    190.0     22.4      603.0
    g_bank[3].g_half[1].u_ram.u_macro      134.9    240.4    -48.3     47.9    225.3    183.3     16.5      567.3
    u_shared_ram.u_macro                   136.2    242.8    -45.9     48.6    197.1    294.1     27.0      406.5
    u_control.u_descriptor_store.u_macro   247.0    328.5    +33.9     27.5    561.6     21.8      9.0      317.5
    u_control.u_program_store.u_macro      248.2    331.6    +37.0     27.4    549.1     12.7     12.3      453.8

(the sequencer's rows are read on its tree database; the full tables are in
build/checks/macro_gates). The report stops if a macro is not clocked through a
gate or if its two clock pins are on different nets; both stops were seen on
bad inputs (release 1.0's tree database, and a global-route database with the
shared macro's ``wclk`` moved to a second buffer)::

    [ERROR FLW-0946] g_bank\[0\].g_half\[0\].u_ram.u_macro/wclk is not driven by a clock gate (net clknet_macro_0)
    [ERROR FLW-0941] u_shared_ram.u_macro has its clock pins on 2 nets: clknet_macro_8 split_wclk

Power against the baseline
--------------------------

Each memory's Liberty power in the sign-off runs, against its 1.0 figure and
its bound from the baseline (the run record "Memory clock gating: the
baseline"). 'gate %' is the share of workload edges at which the memory's gate
is enabled in the RTL, from make memory-duty on the gated RTL, which equals the
baseline's gate condition at every edge of all 38 memories ('differ 0').

.. table generated by scripts/memory_duty/power_table.py

=========== =========================================== ======= ======= ======= ======= =======
level       memory (macro instance)                     1.0 mW  gate %  bound   1.1 mW  verdict
=========== =========================================== ======= ======= ======= ======= =======
pds_seq     u_control.u_descriptor_store.u_macro          2.549    34.6   1.138   0.968 met    
pds_seq     u_control.u_program_store.u_macro             2.550    34.6   1.138   0.969 met    
pds_slice   g_bank[0].g_half[0].u_ram.u_macro             4.973    14.3   1.207   0.826 met    
pds_slice   g_bank[0].g_half[1].u_ram.u_macro             4.979    14.2   1.203   0.826 met    
pds_slice   g_bank[1].g_half[0].u_ram.u_macro             4.972    13.5   1.169   0.787 met    
pds_slice   g_bank[1].g_half[1].u_ram.u_macro             4.975    13.7   1.180   0.801 met    
pds_slice   g_bank[2].g_half[0].u_ram.u_macro             4.973    12.7   1.131   0.751 met    
pds_slice   g_bank[2].g_half[1].u_ram.u_macro             4.973    12.8   1.136   0.755 met    
pds_slice   g_bank[3].g_half[0].u_ram.u_macro             4.976    12.9   1.138   0.760 met    
pds_slice   g_bank[3].g_half[1].u_ram.u_macro             4.972    13.0   1.146   0.765 met    
pds_slice   u_shared_ram.u_macro                          4.968     4.2   0.705   0.332 met    
=========== =========================================== ======= ======= ======= ======= =======

- pds_seq: the memories' Liberty power 5.10 mW in 1.0, 1.94 mW gated, against bounds that add up to 2.28 mW.
- pds_slice: the memories' Liberty power 44.76 mW in 1.0, 6.60 mW gated, against bounds that add up to 10.02 mW.
- 0 of 11 memories over their bound.

Every memory meets its bound, with a margin of 15 to 53% of it. The measured
figure lies below the bound because the bound counts a full edge's energy for
every enabled cycle and adds 10% of the 1.0 figure; the gated macro draws its
leakage (0.129 mW) and the energy of the enabled edges alone.

.. list-table::
   :header-rows: 1

   * - level
     - power 1.0 (mW)
     - power 1.1 (mW)
     - of which memories, Liberty (mW)
     - run
   * - pds_slice
     - 65.98
     - 27.69
     - 44.76 to 6.60
     - signoff-16, signoff-22
   * - pds_seq
     - 15.07
     - 11.85
     - 5.10 to 1.94
     - signoff-17, signoff-23
   * - pds_top
     - 284.6
     - 128.2
     - the partitions at their own runs' figures
     - signoff-18, signoff-24

Against release 1.0
-------------------

The slice's and the sequencer's setup margins grew (+32.2 and +20.1 ps
against +25.5 and +16.9 ps), so no path needs explaining there. The figures
that moved:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (signoff-16, -17, -18)
     - release 1.1 (signoff-22, -23, -24)
   * - setup at SS: slice, sequencer, top (ps)
     - +25.5, +16.9, +44.7
     - +32.2, +20.1, +27.2
   * - hold at FF: slice, sequencer, top (ps)
     - +5.3, +4.5, +4.0
     - +4.2, +8.4, +5.8
   * - static IR drop: slice, sequencer (VDD)
     - 0.258%, 0.237%
     - 0.288%, 0.227%
   * - top IR drop VDD / VSS, sensor pins VDD / VSS
     - 1.31% / 1.43%, 0.62% / 0.45%
     - 0.607% / 0.605%, 0.607% / 0.443%
   * - clock-pin slew at TT: slice, sequencer, top (ps)
     - 28.7, 34.5, 34.6
     - 48.1, 41.8, 32.7
   * - port-register skew at SS: slice, sequencer, top (ps)
     - 39.0, 22.9, 46.7
     - 49.9, 27.7, 27.9
   * - cells: slice, sequencer, top
     - 18,201, 25,897, 7,809
     - 19,097, 25,676, 7,064
   * - mutants, all / control: slice, sequencer, top
     - 93.3 / 95, 100 / 80, 93.3 / 100
     - 93.3 / 100, 100 / 80, 90.0 / 100
   * - M4.W.3 markers at the top (tool row)
     - 331
     - 357

The top's grid was kept as it was sized for release 1.0's currents, and its
worst drop halved. The worst VDD node is now at the sensor's VDD pin, whose
drop comes mostly from the sensor's own 2.8 mW. The slice's worst node moved
to the root of its clock tree (clkbuf_1_0__f_clk, 2.01 mV), and its drop rose
from 0.258% to 0.288% while its power fell, since its macros no longer draw
most of the current. The slice's clock-pin slew (at
u_wq.g_shared_entry[0].word_q[70]) and port-register skew (u_wbpipe.second_q[1],
late) are register-tree figures of a new tree, 11.9 ps and 5.6 ps inside their
limits. We did not trace them further. The top's setup margin fell by 17.5 ps
and still passes; the top's tree was balanced to new partition views.

Hold buffers
------------

The tree step's hold buffers, by endpoint class, are in the plan (section
Memory clock gating): 2,883 at the slice and 2,405 at the sequencer, against
2,909 and 2,327 for release 1.0's commit c7cdd88 rebuilt to its tree on this
machine, which repeats the release run's figures. At global route, the flow's
hold repair then put in 1,509 buffers on 555 endpoints of the slice, against
486 on 447 for c7cdd88 rebuilt to its global route on this machine, so the
slice ends with 19,097 cells (18,201 in 1.0). The registers' mean clock arrival
at global route is 17 ps later than in 1.0 at SS and 10 ps at FF, and most of
the new buffers extend chains in front of scan and data inputs. We did not
trace the cause further.

Confirmation from an empty folder
---------------------------------

After release 1.1 was recorded, one uninterrupted ``make -j 3 signoff
SIGNOFF_FLAGS=--record`` ran from an empty build folder on a clean checkout of
8fa819e (tag v1.1), started at 22:19:31. It ended with status 0 after 2 h 14
min 55 s (GNU time):

.. list-table::
   :header-rows: 1

   * - step
     - finished (UTC)
     - after the start
   * - pds_slice GDS
     - 23:20:36
     - 1 h 01 min
   * - pds_seq GDS
     - 23:26:44
     - 1 h 07 min
   * - pds_slice and pds_seq sign-off runs, SIGNOFF PASS
     - 23:30:53 and 23:38:41
     - 1 h 11 min and 1 h 19 min
   * - pds_top GDS
     - 00:07:38
     - 1 h 48 min
   * - pds_top sign-off run, SIGNOFF OPEN on the tool row alone; drc-nested-pins; make ends
     - 00:34:26 (sign-off report 00:34:16)
     - 2 h 15 min

The top's repair after routing again put 2 delay buffers in front of
u_reset.slice_stage2[0]. Every sign-off verdict and every figure that
``--record`` writes equals those of signoff-22, -23 and -24 (runs/signoff.csv
did not change), and every check of make checks passed with the same figures.
The whole build is 10 minutes faster than release 1.0's final run (2 h 25 min,
on another machine of the same kind).

Checks that these runs did not make
-----------------------------------

- ``signoff run --release`` was not run on these databases. The slice's
  mutant score by its own bench alone is 83.3%, under the release bar of
  85%: the gate mutants are caught only by the extra bench slice_gate_tb,
  which the release bars do not count.
- ``make view-compare`` is not part of make checks and was not run on these
  databases. It fails on release 1.0's, as recorded in the run record
  "Partition views against the flat run".
- ``make flat-timing-typical`` was not run.
