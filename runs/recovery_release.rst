Area and power recovery: the release run
========================================

Release 1.3 keeps the RTL, the outline, the pins and the views' form of
release 1.2. It removes two estimates that disagreed with the layout and cost
cells and leakage without making the design faster: the slice's north band
was clocked through a net that the global router took round the macro row,
and the top's ideal-clock stages read the partitions' registers hundreds of
ps early. It also counts the sensor's power once. The plan's section "Area and
power recovery (release 1.3)" and the design review's rows A1 to A5 give the
design; this record gives the runs.

The slice's north band
----------------------

In release 1.2 the 605 registers north of the macro row hung on one leaf
(clkbuf_leaf_4_clk) of a net that started south of the row and also fed five
southern leaves. The global router took it round the row's east end, the
band landed 39 ps after the registers' mean at FF, and the repair at global
route put in 1,509 hold buffers (the run record "Slice hold repair at global
route, release 1.0 against 1.1").

The band now has a trunk of its own (flow/pds_slice/north_trunk.tcl, run
from the slice's tree hook):

* It crosses the row in bank 2's channel, 5.03 um wide, the channel nearest
  the clock pin, where the register tree's own channel buffers already
  stood in 1.2. Release 1.2's global route had no overflow there or
  anywhere, while the 1.15 um back gap between banks 1 and 2, the only gap
  nearer the band's centre, is where 1.1's route overflowed. No macro moved.
* Two sites, 2 um by four rows at the channel's mouths, are kept free by
  placement blockages from the floorplan (set after the tap cells, which
  otherwise cut the rows at them) and freed for the trunk's two BUFx12.
  Set before the tap cells, the same blockages left 18 end caps outside
  the rows and stopped detailed placement (DPL-0033).
* The trunk is a straight two-pin net between the two buffers, with a
  double-width, double-spacing rule (``create_ndr``, ``assign_ndr``). We did
  not pre-route it: the router has no per-net guide, and fixed wires stall
  it. The straight line is what every estimate takes as long as the
  column is free, and the global-route probe reads the trunk's route
  against its pins on every run.
* The trunk feeds every clock load north of the row whose net starts south
  of it (on these layouts, clkbuf_leaf_4_clk, and in route-30's placement
  also clkbuf_3_4_0_clk_regs). Its feed is chosen on the tree: each net from
  the old feed up to the clock port, with none, one or two BUFx2 in front
  of the south buffer, and the setting whose band mean lies nearest the
  registers' mean (average of SS and FF) is built.
* The memory clock gates tap no net at or below the trunk: the tree hook's
  leaf search stops at the trunk's nets. A first trial without that rule
  tapped all nine gates on the clock port's net, which the gates' load then
  slowed by 140 ps, with 3,367 hold buffers at the tree.

From the tree step of the release run (route-33)::

    [INFO FLW-1005] north trunk at x 62.284 um in a 5.03 um channel, 1 loads, feed clknet_1_0__leaf_clk
    [INFO FLW-1006] north trunk fed from clknet_1_0__leaf_clk through 0 delay buffers: band against mean +38.2 ps slow, +22.8 ps fast
    [INFO FLW-1006] north trunk fed from clknet_0_clk through 0 delay buffers: band against mean +9.9 ps slow, +7.1 ps fast
    [INFO FLW-1006] north trunk fed from clk through 0 delay buffers: band against mean -12.4 ps slow, -6.4 ps fast
    [INFO FLW-1006] north trunk fed from clk through 1 delay buffers: band against mean +1.3 ps slow, +1.5 ps fast
    [INFO FLW-1007] north trunk fed from clk through 1 delay buffers: band against mean +1.5 ps slow, +1.6 ps fast

The first line of each try is the old feed, which 1.2 used. Three trials led
to this setting (runs/runs.rst, grt-8 to grt-10). On route-30's placement
the first chooser, which only moved the feed up the chain, left the band at
+4.9 and +4.2 ps; on the new floorplan with the reserved sites the same
chooser stopped at +9.9 and +7.1 ps, and the global route put the band at
+10.1 ps at FF, past the 10 ps aim, with the trunk routed 13 um wide. The
finer chooser (grt-10) gave +0.9 ps at FF on the global route with the trunk
routed straight, and the release run repeated grt-10 exactly (the same
database checksum at global route).

Port budgets from the mean
--------------------------

The port budgets count from the register nearest the registers' mean
(``at_mean_arrival``). Until now the tree step chose that register and the
global route's SDC kept it by name, 14.7 ps before the mean at FF in 1.1.
Both partitions' global-route stage now reads the SDC again on the
global-route parasitics before its repair
(flow/common/route_global_pre.tcl), as the repair after routing already did.
From the release run::

    [INFO FLW-1009] port budgets at global route count from clk,u_wq.g_bank[0].g_entry[6].word_q[131]$_DFF_P_/CLK
    GRT HOLD global estimate: register mean arrival 163.1, reference register u_wq.g_bank[0].g_entry[6].word_q[131]$_DFF_P_/CLK -0.1

Holding the band's mean does not bound its spread, so the slice's tree hook
also has the top's port-register step, now shared
(flow/common/port_registers.tcl): a port register later than 20 ps at SS or
FF moves up one tree level, an earlier one gets a BUFx2 in front of its
clock pin. The top's tree step and its routed port-register step use the
same register search.

The top's ideal-clock stages
----------------------------

Release 1.2 put the slices' mean register 412.3 ps before the top's ideal
registers at SS and traced it to the views' latest register arrival (656.1
ps). That cause was wrong, and so was the plan's fix, as design review row
A1 warned. A setup check into a partition takes the view's
``min_clock_tree_path`` (the earliest register), a hold check the
``max_clock_tree_path``, and the timer reads both tables at the slew that
it computes on the partition's clock pin. Before the tree that pin hangs on
the port's unbuffered net behind the SDC's driving cell, and the slew there
is 2,468 ps early and 3,202 ps late, against the tables' 80 ps at most. The
656.1 ps is the earliest-register table extrapolated that far. No SDC
command changes that slew (``set_clock_transition``,
``set_input_transition``, ``set_drive 0`` and ``set_ideal_network`` were
tried), so a fixed latency alone would not place the mean register:

* flow/pds_top/ideal_pins.tcl gives the partition clock pins a transition of
  0 ps, the ideal clock's own, with ``set_assigned_transition`` for each
  scene. It is an annotation, not SDC, so the hooks of every stage that
  times the ideal clock set it again (floorplan, global placement, resize).
* The flow SDC sets each pin's late latency to ``max_clock_tree_path`` at
  0 ps less the partition's mean register arrival and its early latency to
  ``min_clock_tree_path`` less the mean (flow/common/ideal_latency.py writes
  the figures from the views and the means beside them). ``set_clock_latency``
  has no corner option and the stages before the tree repair setup at the
  slow corner, so with both corners loaded both figures are the slow
  corner's. The tree step removes the latencies (flow/pds_top/cts.tcl).

``make ideal-probe`` times the top's floorplan and placed databases one
corner a session and reads, from the timer's own paths, where each
partition's mean register stands against the ideal registers. On the
placed top of place-9 (release 1.2's views), with the stage's own SDC::

    IDEAL PROBE ss u_slice0  early pin latency   -89.5 tree   154.3 mean  243.8 register offset    -0.0
    IDEAL PROBE ss u_slice0  late  pin latency    71.5 tree   315.3 mean  243.8 register offset     0.0
    IDEAL PROBE stage ss PASS: worst partition register offset 0.0 ps (bound 5 ps)
    IDEAL PROBE stage tt FAIL: worst partition register offset 20.4 ps (bound 5 ps)
    IDEAL PROBE stage ff FAIL: worst partition register offset 32.3 ps (bound 5 ps)

With each corner's own figures (the flow SDC read with one corner loaded)
every corner reads 0.0 ps. On release 1.2's placed SDC the probe fails::

    IDEAL PROBE release-1.2 ss FAIL: worst partition register offset 89.5 ps (bound 5 ps)

(with the 0 ps transition that the probe sets; without it the worst offset
was 676.3 ps). The slew alone (place-8) already took the placement repair
from 758 endpoints to none, and the SLVT share after placement from 21.5%
to 7.4%.

The sensor's power
------------------

The locked pds_top limits no longer carry a macro figure for the sensor, so
sign-off counts it once, from its Liberty's 2 mA at 0.7 V. In signoff-40 the
top's macro power is 123.58 mW, the four slices' 110.33 mW, the sequencer's
11.85 mW and the sensor's 1.40 mW, and the power report lists u_sensor once
at 1.4000 mW. Release 1.2's 128.1 mW (signoff-37) restated on the same basis
is 128.08 - 1.40 = 126.68 mW.

The release run of e1a40a9
--------------------------

On a clean clone of e1a40a9 with an empty build folder,
``make -j 3 signoff SIGNOFF_FLAGS=--record`` started at 01:07 and ran
without a restart:

* pds_slice reached its GDS at 02:20 (detailed route 45 min 53 s on 6
  threads) and pds_seq at 02:32 (54 min 40 s). Their sign-off runs
  signoff-38 and -39 ended with SIGNOFF PASS at 02:34 and 02:53.
* The top was synthesised at 02:40, on the new views, and reached its GDS at
  03:29 (detailed route 14 min 17 s on 12 threads). signoff-40 ended at 04:07
  with SIGNOFF OPEN on drc rule M4.W.3 alone (331 markers, the tool row), 28
  passed, levels reading both partitions' PASS.
* Our own checks ran beside it. ``make view-compare`` failed on three
  endpoints (below), so the make ended with an error and did not reach
  ``make drc-nested-pins``, which ran by hand afterwards on the same folder.

The runs are route-33 (pds_slice), route-34 (pds_seq) and route-35
(pds_top). The slice's databases up to global route equal grt-10's (the same
checksum of 5_1_grt.odb). runs/pds_slice.png, runs/pds_seq.png and runs/pds_top.png
show their GDS; the slice's picture outlines the trunk's column in bank 2's
channel in red, and runs/floorplan.svg draws each slice's trunk.

.. list-table::
   :header-rows: 1

   * - run or check
     - result
   * - signoff-38 pds_slice
     - SIGNOFF PASS, 28 passed; setup +31.2 ps, hold +9.2 ps at FF
   * - signoff-39 pds_seq
     - SIGNOFF PASS, 28 passed; setup +21.1 ps, hold +8.7 ps at FF
   * - signoff-40 pds_top
     - SIGNOFF OPEN on M4.W.3 alone; setup +55.9 ps, hold +5.4 ps at FF,
       +20.5 at SS, +13.0 at TT; IR drop 0.603%; clock-pin slew 37.0 ps
   * - flat timing, route-33 to route-35
     - func: setup +21.1 / +215.2 / +271.5 ps at SS / TT / FF, hold +9.4 /
       +10.1 / +5.4 ps; shift: hold +20.5 / +13.0 / +5.4 ps; all PASS
   * - make view-arcs
     - PASS on all nine views
   * - make view-compare
     - FAIL: 38,724 endpoints, -8.81 to +1.29 ps; three over +1 ps, all
       hold at SS (below)
   * - make ideal-probe
     - PASS: 0.0 ps at SS on the floorplan's and the placement's SDC, 0.0 ps
       at every corner with that corner's figures; 23.9 ps at TT and 36.5 ps
       at FF on the stages' SDC (reported, listed in tb/pending)
   * - scan flush, reset X, layout checks, risk figures
     - PASS (27 chains, 27,453 flops; SLVT 3.2% / 5.1% / 5.2%, 3.8% of the
       whole design; channels, sensor, M7 bands as in 1.2)

The view comparison's three endpoints, from
build/checks/view_compare/differences.txt (view slack, flat slack, view less
flat, flat endpoint)::

    func  slow    hold  partition_input u_seq/rst_n       119.01    117.72       +1.29  u_seq/u_control.u_mmio.held_count[0]$_SDFF_PN0_/D
    func  slow    hold  partition_input u_slice1/rst_n    175.88    174.76       +1.12  u_slice1/u_rdb.hold_addr[4]$_SDFFE_PN0P_/D
    func  slow    hold  partition_input u_slice2/rst_n    172.31    171.28       +1.03  u_slice2/u_rdb.hold_addr[4]$_SDFFE_PN0P_/D

The shift mode gives the same rows. Release 1.2's largest SS hold difference
was +0.12 ps. We have not traced why ``rst_n`` moved past the band on the
new layouts; the hold slack there is over 100 ps at every corner.

Before and after
----------------

Release 1.2 is its release run (route-30 to route-32, signoff-35 to -37),
release 1.3 this one. Hold buffers are counted at the tree step (in front of
endpoints, then by its repair), at global route and after routing.

.. list-table::
   :header-rows: 1

   * - figure
     - pds_slice 1.2
     - pds_slice 1.3
     - pds_seq 1.2
     - pds_seq 1.3
     - pds_top 1.2
     - pds_top 1.3
   * - hold buffers, tree step
     - 2,883 + 9
     - 3,014 + 4
     - 2,405 + 8
     - 2,405 + 8
     - 1,210 + 44
     - 1,577 + 50
   * - hold buffers, global route
     - 1,509
     - 243
     - 23
     - 21
     - 283
     - 298
   * - hold buffers, after routing
     - 0
     - 0
     - 0
     - 0
     - 38
     - 33
   * - north band against the mean, FF, global route
     - +39 ps (1.1's trace)
     - +0.9 ps
     - no such band
     - no such band
     - no such band
     - no such band
   * - port-register skew, SS / FF
     - 49.9 / 43.0 ps
     - 44.7 / 29.0 ps
     - 27.7 ps
     - 29.1 ps
     - 46.9 ps
     - 38.7 / 35.1 ps
   * - SLVT share
     - 3.1%
     - 3.2%
     - 5.1%
     - 5.1%
     - 16.1%
     - 5.2%
   * - leakage
     - 1.194 mW
     - 1.193 mW
     - 0.296 mW
     - 0.296 mW
     - 1.425 mW
     - 1.412 mW
   * - power on the workload
     - 27.69 mW
     - 27.58 mW
     - 11.85 mW
     - 11.85 mW
     - 126.68 mW restated
     - 126.45 mW
   * - cells
     - 19,097
     - 17,909
     - 25,676
     - 25,674
     - 7,242
     - 7,831
   * - cell area
     - 3,448.2 um2
     - 3,356.6 um2
     - 3,663.1 um2
     - 3,662.9 um2
     - 909.7 um2
     - 924.3 um2
   * - wire length
     - 203,301 um
     - 199,800 um
     - 137,130 um
     - 137,174 um
     - 118,314 um
     - 119,564 um

The whole design has 105,141 cells against 109,306. The top gained 589 cells:
its tree step put 367 more hold buffers at endpoints, 326 of them more at the
partitions' inputs (364 against 38), and its port-register step, now shared
with the slice, put delay buffers in front of 175 port registers where
release 1.2's put none. The same step on release 1.2's views (cts-4) also put
in 175, so the change follows the top's new placement, not the views; we have
not traced it further. The top's leakage includes the sensor's 1.400 mW; its
own cells' fell from 0.025 to 0.012 mW with the SLVT share.

Release bars and hand-off
-------------------------

After the make, ``make release-bars`` ran the partitions' bars side by side
(04:50 to 05:03) and the top's after them (05:07 to 05:48, 7 cores; a first
start beside the partitions' bars was stopped, so that the top's levels check
would read finished partition reports):

* pds_seq: SIGNOFF PASS, 29 passed.
* pds_slice: SIGNOFF FAIL on mutants alone, 83.3% (25 of 30) by its own
  bench, the tool row in tb/pending, as on every release run.
* pds_top: SIGNOFF FAIL on drc rule M4.W.3 (331 markers, the tool row) and
  on levels, which reads the slice's release FAIL.

``make drc-nested-pins``, which the failing make did not reach, ran by hand
on the same folder: all 331 markers lie on the M4 pins of the SRAMs inside
the partitions. ``make handoff`` wrote 39 files, pds_top's ideal-clock
latencies among them (pds_top/ideal_clock_latency.txt), and
runs/handoff_sums.txt now lists this hand-off.

What failed or was not checked
------------------------------

* ``make view-compare`` failed on the three ``rst_n`` endpoints above, so
  the release run did not end with status 0.
* The slice's port-register skew at SS (44.7 ps) misses the release's 35 ps.
  Its latest port register, u_rda.in_addr[7], hangs on the register-tree
  leaf clkbuf_4_8__f_clk_regs north of the row, whose feed
  clkbuf_3_4_0_clk_regs the tree builder put inside bank 2's channel
  (y 69.9 um, under the row's top edge at 73.36 um). The trunk takes only
  loads north of the row on nets that start south of it, so this branch
  stayed on the register tree. In route-30's placement that buffer stood at
  y 74.5 um and went on the trunk (grt-8).
* The top's ideal-clock offsets at TT and FF on the stages' own SDC (23.9 and
  36.5 ps) miss the 5 ps aim, since the flow's stages load both corners.
* The trunk's route after detailed routing was not measured by a check of
  its own; the extracted sign-off timing covers it.
