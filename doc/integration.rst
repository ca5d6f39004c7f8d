Integration notes
=================

pds_top is one shader core's data sequencer and register-file slices, with
the thermal sensor placed inside it. Chip integration places one pds_top per
core. These notes give what that needs: the views, the outline and pins, the
clocks and supply, the sensor's measured supply drop and interface slack, and
what the blocks around pds_top must do. What is seen at the ports is specified
in the interface specification and is not repeated here.

Every figure names the run that made it. The timing views come from release
1.4's release run: route-36 (pds_slice), route-37 (pds_seq) and route-38
(pds_top), with the sign-off runs signoff-41 to signoff-43 (the run record
"Readback order and shift timing: the release run"). Release 1.3's views were
those of route-33 to route-35, and release 1.2's those of route-18, route-19
and route-23, built again as route-30 to route-32. The
IR drops and the power figures below that name release 1.1's runs come
from release 1.1: route-18 (pds_slice), route-19 (pds_seq) and route-21
(pds_top), with the sign-off runs signoff-22, signoff-23 and signoff-24 (the
run record "Memory clock gating: the release run"), and were not read again
on route-23. The other
figures come from release 1.0's release run, route-11, route-12 and route-14
with signoff-12, signoff-13 and signoff-15 (the run record "The release run"),
and were not read again on release 1.1. The
sensor's interface slack comes from the top's final timing on route-14
(flow/pds_top/final_timing.tcl, as ``make clock-pds_top`` runs it, one corner
a session). Figures that rest on a partition's abstract, on the sensor's
written views or on the typical-only SRAM models are marked as estimates.

Hand-off views
--------------

``make handoff`` collects the views into build/handoff, one folder a level.
The hand-off of release 1.4 is built from the databases of its release run,
route-36 to route-38.
runs/handoff_sums.txt lists each file's SHA-256 over its content without time
stamps, written by scripts/handoff_sums.py, so that a later build can be
compared file by file.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - LEVEL.gds
     - the layout, the top's with the partitions' layout in it
   * - LEVEL.lef
     - abstract, with every routed layer blocked over a partition (M1 to M6),
       and the top's own shapes blocked with the M7 bands left open
   * - LEVEL_ss.lib, LEVEL_tt.lib, LEVEL_ff.lib
     - timing views, each measured alone in its corner from the level's own
       timing (Timing views, below)
   * - LEVEL.v
     - the final netlist
   * - LEVEL_ss.spef, LEVEL_tt.spef, LEVEL_ff.spef
     - extracted parasitics (ASAP7 has one set of RC rules, so they differ
       only in their header)
   * - LEVEL_func.sdc, LEVEL_shift.sdc
     - the sign-off constraints of each mode
   * - thermal_sensor/
     - the sensor's LEF and Liberty at SS, TT and FF, as written from its
       figures
   * - port_budgets.txt
     - the partitions' port budgets, from their sign-off configurations

The top's abstract is written with the M7 bands taken out of its database,
so that it blocks M7 only at the top's own straps and wires and leaves every
band to the fabric buses. The flow checks each written abstract for that
(flow/pds_top/abstract_lef.tcl, which failed as it must on an abstract with
M7 blocked).

The shift SDCs hold no case analysis on ``scan_en`` and must be read as they
are. A case on ``scan_en``, or on a clock gate's test enable, stops the
timer's clock at every ASAP7 clock gate (ICGx1_ASAP7_75t_R), so every register
behind a gate would go untimed. With ``scan_en`` free, every register is
clocked in shift, ``scan_en`` is timed from its port to every scan flop's SE
pin and every clock gate's test enable against its budget (3.3 ns late at a
partition's pin, 3 ns at the top's, 0 ns early), and the scan flops'
functional inputs are timed at the 10 ns shift period as well.

Outline and pins
----------------

The die is 499.662 x 199.800 um, with the core 1.08 um inside it on every
side (layout checks on route-14). The partitions and the sensor are placed as
follows, in um from the die's lower left corner (route-14):

.. list-table::
   :header-rows: 1

   * - instance
     - lower left
     - size
   * - u_slice0 to u_slice3
     - (4.320, 108.000), (129.600, 108.000), (254.880, 108.000),
       (380.160, 108.000)
     - 115.182 x 86.670
   * - u_seq
     - (270.864, 6.480)
     - 96.174 x 92.070
   * - u_sensor
     - (240.624, 82.080)
     - 18.000 x 12.000, with a 4 um halo

The channels are 10.10 um between slices and 9.45 um from the sequencer to
slice 2, and the sensor's centre is 11.8 um from the outline's (layout checks
on route-14). The pins stand on the edges as follows (route-14):

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - where (um)
   * - north
     - M5
     - ``ex_*``, 1,688 pins, each right above the slice pin that it meets
     - x 11.4 to 488.3
   * - south
     - M5
     - ``task_*`` (66), ``status_*`` (34)
     - x 152.1 to 237.6
   * - south
     - M5
     - ``clk``, ``rst_n``
     - x 249.6 and 250.1
   * - south
     - M5
     - ``axi_*`` (196), right under the sequencer's pins
     - x 277.3 to 361.5
   * - south
     - M5
     - ``scan_in`` and ``scan_out`` 0 to 19 under each slice, 20 to 23 just
       west of the sequencer
     - x 8.6 to 390.6
   * - east
     - M4
     - ``launch_*`` (34)
     - y 8.7 to 51.4
   * - west
     - M4
     - ``sensor_clk``, ``sensor_rst_n``, ``alarm``
     - y 87.4, 88.1 and 88.8
   * - west
     - M4
     - ``scan_en``, ``scan_in`` 24 to 26 above the sensor, ``scan_out`` 24 to
       26 below it
     - y 103.1, 125.0 to 168.8, 30.7 to 73.4

The supply pins of the top are its M9 straps, 2.0 um wide, each net's on a
6.264 um pitch over the whole height (route-14).

M7 bands
--------

One third of M7 over the whole outline is kept for the GPU's fabric buses, in
19 vertical bands of 8.352 um on a 25.056 um pitch, a fifth of the slice
pitch. The first band runs from x 22.903 to 31.255 um and the last from
473.911 to 482.263 um, each over the whole height (route-14). The free windows
between the bands are 16.704 um wide, with 22.903 um free at the west edge and
17.399 um at the east edge.

The bands reserve 2,489 of the 7,807 M7 tracks (31.9%) and 31.8% of the
outline, and no M7 wire of the top lies in them (layout checks on route-14).
The top uses M7 in the free windows only, for its supply straps and 77.4 um of
signal wire (signoff-15).

Layers
------

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - supply
     - pins
   * - pds_slice
     - M2 to M6, nothing above M6 (signoff-12)
     - M1 and M2 rails, M5 and M6 straps
     - signals on M5 (594), VDD and VSS on M6
   * - pds_seq
     - M2 to M6, nothing above M6 (signoff-13)
     - M1 and M2 rails, M5 and M6 straps
     - signals on M5 (406) and M4 (158), VDD and VSS on M6
   * - pds_top
     - M2 to M7, M7 in the free windows only (signoff-15)
     - M1 and M2 rails, M5 and M6 straps in the top's own regions, M7 in the
       free windows, M8 and M9 over the whole outline
     - signals on M5 and M4, VDD and VSS on M9

Timing views
------------

Every view is measured from the level's routed database and extracted
parasitics, one corner a session, and written by our own writer (the plan's
section "Hand-off timing views"). What the integrator needs to know:

- The views hold the level's own 5% early and late derates, and 10% on its
  SRAMs, in every table. An instance of pds_top, or of a partition, takes no
  further cell derate: set its derate to 1.0, as constraints/pds_top_func.sdc
  does for the partitions. Nets outside it take the chip's own.
- No clock uncertainty is in the tables. The chip adds its own.
- Inputs carry setup_rising and hold_rising against their clock over a clock
  edge of 10 to 80 ps and a data edge of 5 to 320 ps. Each input pin has a
  max_transition of 320 ps.
- Outputs carry a late and an early rising_edge group over a clock edge of 10
  to 80 ps and a load of 1 to 65 fF. The two differ in ``sdf_cond``
  ("late", "early"). A timer that shares one model among groups of equal
  pins, type and condition would read the late table for both, so keep that
  attribute. OpenSTA takes the late group in the setup analysis and the early
  one in the hold analysis (make view-arcs).
- Every late group of an output, clock-to-output or combinational, carries
  an allowance of 2 ps for the wire that the user's netlist hangs on the
  pin, which lets a timer read the table below the net's whole capacitance.
  It makes the views slower only.
- pds_top has no combinational arc from input to output. The partitions'
  ``rst_n``-gated handshakes are combinational arcs in their views.
- The clock pin margins assume a driver at least as strong as
  BUFx12_ASAP7_75t_L on each clock pin. pds_top's setup margins are 0.57 ps
  on ``clk`` and 2.72 ps on ``sensor_clk`` at SS (route-38, written beside
  the views as LEVEL_CORNER_margins.txt).
- Tied outputs (``axi_araddr[3:0]``, ``axi_arlen[7:4]``, ``axi_arid[3:2]``,
  ``axi_arsize`` and ``axi_arburst``) have no arc, and ``axi_rlast`` has no
  check, since nothing inside reads it.

Every figure counts from the edge at the instance's clock pin. The mean
arrival at pds_top's own registers, written beside its views, is 458.1 ps at
SS, 337.9 ps at TT and 268.8 ps at FF (route-38). The chip times each of the four instances
on the same view, with the clock at each instance's pin as its own tree
delivers it, and with nothing inside the instance to balance against: its
insertion is already in the tables. Where two cores exchange data, the
chip's tree should bring their clock pins within the skew that its own
budget allows.

Clocks
------

Each partition is timed from its clock pin, and its views carry its own
tree's insertion delay in every figure. The top drives each partition's clock
pin from a trunk of its own, early by that partition's mean register arrival,
so that registers on both sides of a boundary see the same edge. A user of
the partition views must do the same, and must not balance on the views'
clock-tree path values, which come from the earliest and the latest register.

.. list-table::
   :header-rows: 1

   * - partition
     - insertion SS (ps)
     - TT (ps)
     - FF (ps)
   * - pds_slice (route-36)
     - 227.8
     - 171.8
     - 140.0
   * - pds_seq (route-37)
     - 211.4
     - 158.6
     - 128.6

These are the mean clock arrivals at the partitions' registers, extracted,
with no driving cell on the clock port. Port budgets count from the same mean.
The views agree with flat timing within -10 to +1 ps at every boundary
endpoint on release 1.4's release run (38,718 endpoints, -9.24 to +0.88 ps,
make view-compare).

Ideal-clock stages
~~~~~~~~~~~~~~~~~~

Before its tree is built, a timer with an ideal clock takes a macro's
clock-tree path (``min_clock_tree_path`` for setup into it,
``max_clock_tree_path`` for hold) at the macro's clock pin, so it puts the
macro's earliest or latest register level with the ideal registers, not its
mean one. It also reads those tables at the slew that it computes on the pin,
which on an unbuffered clock net is far beyond the tables' 80 ps, and the
extrapolated value can be hundreds of ps off. In release 1.2 this put the
slices' mean register 412.3 ps before the top's own ideal registers at SS,
and the top's placement repair mended setup misses that the routed design
does not have (759 cells to SLVT).

For its own ideal-clock stages the top therefore gives each partition clock
pin a transition of 0 ps (``set_assigned_transition``, on every stage before
the tree) and a late latency of the view's ``max_clock_tree_path`` less the
partition's mean register arrival and an early latency of
``min_clock_tree_path`` less the mean, both read at 0 ps. The mean register
then stands level with the ideal registers. Once the tree is built no latency
is set, since a pin with a latency is timed as ideal.

A chip whose own ideal-clock stages time pds_top should do the same on each
instance's ``clk`` pin. The hand-off holds the figures, written from pds_top's
views and its mean register arrival
(pds_top/ideal_clock_latency.txt, by flow/common/ideal_latency.py):

.. list-table::
   :header-rows: 1

   * - pds_top ``clk``, release 1.4 views (route-38)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - late latency (``max_clock_tree_path`` at 0 ps less the mean)
     - +101.0
     - +85.5
     - +76.2
   * - early latency (``min_clock_tree_path`` at 0 ps less the mean)
     - -259.8
     - -186.3
     - -144.1
   * - mean register arrival
     - 458.1
     - 337.9
     - 268.8

A timer that cannot set a latency per corner should take the corner whose
setup its ideal-clock stages repair, as the top takes SS. ``sensor_clk``
reaches only the sensor domain's own few registers and needs no such figure.

``clk`` and ``sensor_clk`` are asynchronous. Only the sensor interface crosses
between them, by request and acknowledge handshakes through two-stage
synchronizers with the data held until the acknowledge. The sign-off crossing
check finds 81 crossings, each under a listed scheme, and none unlisted
(signoff-15). Every crossing path is bounded to one clk period (1111 ps)
without clock latency, and hold is not checked between the clocks.

Supply
------

The partitions expose VDD and VSS as M6 straps across their whole area. The
top reaches each partition's pin straps from groups of four 0.544 um M7
straps (VSS VDD VSS VDD) on the slices' and the sequencer's centre lines,
repeated in every free window at the band pitch. M8 carries one 1.7 um VDD and
one VSS strap per 5.4 um partition pin row, and M9 the 2.0 um straps that are
the top's supply pins (the plan, section Top grid).

The IR figures assume the chip's bumps on a 35 um grid centred on the
outline, 14 columns by 6 rows from (22.331, 12.400) um, VDD and VSS alternating
like a chessboard, so that each rail's bumps are 49.5 um apart. Each bump feeds
the M9 straps of its net under its 16 um pad at three points along each strap.
One more pair stands over the sensor, VDD at (248.265, 88.080) um and VSS at
(251.397, 88.080) um. That gives 43 bumps and 361 feed points a rail. The
points are written by flow/pds_top/power_sources.tcl and listed in the top's
sign-off configuration. A different bump map changes the top's drop, not the
partitions'.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - VDD drop
     - VSS rise
     - run
   * - pds_slice
     - 0.5%
     - 0.288% (2.01 mV)
     - 0.262% (1.84 mV)
     - signoff-22
   * - pds_seq
     - 0.5%
     - 0.227% (1.59 mV)
     - 0.219% (1.54 mV)
     - signoff-23
   * - pds_top
     - 2.5%
     - 0.607% (4.25 mV, at the sensor's pin)
     - 0.605% (4.24 mV, at u_slice2)
     - signoff-24

The sign-off IR analysis runs at 0.70 V with each level's power on the workload
below. A partition is solved with ideal supplies on its M6 pin straps. The top
draws each partition's whole power at the centre of each of its pin straps,
since it sees the partition as an abstract, so the top's figures are
estimates. The partitions' and the top's drops add, and their sum stays under
3% on each rail (0.90% on VDD and 0.87% on VSS at the slices on release 1.1).

Power on the workload
---------------------

The sign-off power check runs the bench's sustained workload (``test=workload``)
at TT in the functional mode. The SRAMs have typical-only models and count with
their Liberty and the figures of the requirements, so every figure here is an
estimate.

.. list-table::
   :header-rows: 1

   * - level
     - power (mW)
     - run
   * - pds_slice, each of four
     - 27.7, of which 25.6 in its nine SRAMs (19 of that the specification's
       macro figures)
     - signoff-22
   * - pds_seq
     - 11.9, of which 8.9 in its two SRAMs
     - signoff-23
   * - pds_top, own cells
     - 2.8 (clock 1.04, registers 1.08, logic 0.69)
     - signoff-24
   * - pds_top, whole
     - 128.2, with the partitions and 2.8 for the sensor
     - signoff-24

Every memory's clock is gated since release 1.1, and the figures above are on
the same workload as release 1.0's (66.0, 15.1 and 284.6 mW).

Thermal sensor
--------------

The sensor is placed with its centre 11.8 um from the outline's centre, under
the channel between slices 1 and 2 (layout checks on route-14). Its 4 um halo
holds no cell, and M1 to M4 are blocked over it and its halo, so the write
network crosses it on M5 to M7.

Its supply pins are M5 rectangles at the ends of its south side, VSS at the
west and VDD at the east. A reserved band lies over the sensor's middle (x
248.407 to 256.759 um), and both pins lie just outside it. As built on
route-14, each pin has an M7 strap of its net straight above it. Two 0.544 um
M6 straps of each net also run from its pin along the south side, about 11 um
for VSS and 15 um for VDD, and join a group of four M7 straps in the free
window just west of the band, 0.5 to 2.9 um east of the VSS pin. The bump pair
over the sensor feeds the M9 straps above it.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
     - run
   * - static drop at the VDD pin
     - 1% of 0.70 V
     - 0.607% (4.25 mV)
     - signoff-24
   * - static rise at the VSS pin
     - 1% of 0.70 V
     - 0.443% (3.10 mV)
     - signoff-24

The analysis runs on the grid and feed points above, with every level at its
power on the workload. That run loaded the sensor with 2.8 mW, the 1.4 mW
leakage of its TT Liberty and the 1.4 mW of the top's sign-off configuration
added together, twice its stated 2 mA at 0.70 V, so the drop at its pins was
on the safe side. Since release 1.3 the sign-off configuration adds nothing,
and the sensor is loaded once with its Liberty's 2 mA: signoff-43 reads
0.637% (4.46 mV) on VDD and 0.603% (4.22 mV) on VSS at the top's worst pins. These are estimates for the same reason as the top's drop. Our own
analysis of route-14 (layout checks), at 0.63 V with the cells at the timer's
default activity and 145 mW in all, reads 0.33% (2.05 mV) at the VDD pin and
0.24% (1.48 mV) at the VSS pin.

The interface slack below is that of the paths into the sensor's inputs and out
of its outputs, and of the sensor domain's own ports, from the top's final
timing on route-14. The sensor's Liberty is written from its figures, with one
clock-to-out at each corner (1.5 ns at SS, 0.8 ns at TT, 0.2 ns at FF), setup
0.5 ns and hold 0.2 ns. The figures rest on that view and are estimates of the
real macro's paths. ``alarm`` and ``sensor_rst_n`` are timed with 500 ps
outside the block against ``sensor_clk`` (100 MHz).

.. list-table::
   :header-rows: 1

   * - path (ps)
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - into the sensor's inputs
     - +8,873.8
     - +233.4
     - +9,074.2
     - +90.0
     - +9,185.3
     - +6.9
   * - out of the sensor's outputs
     - +8,127.8
     - +1,388.8
     - +8,944.3
     - +734.8
     - +9,618.1
     - +166.5
   * - ``alarm`` to the power manager
     - +9,167.8
     - +249.1
     - +9,240.5
     - +182.1
     - +9,284.3
     - +143.1
   * - ``sensor_rst_n`` to its synchronizer
     - +9,225.9
     - +112.2
     - +9,290.5
     - +83.9
     - +9,324.3
     - +65.2
   * - crossings, clk to sensor_clk (bound 1,111)
     - +886.9
     - not checked
     - +958.9
     - not checked
     - +1,000.8
     - not checked
   * - crossings, sensor_clk into clk (bound 1,111)
     - +922.2
     - not checked
     - +988.0
     - not checked
     - +1,022.4
     - not checked

The table is written by ``make clock-pds_top`` (flow/pds_top/final_timing.tcl,
one corner a session). The tightest path is the hold into the sensor's inputs
at FF. The fastest clock-to-out (0.2 ns) is timed for hold at FF only. At SS
with 0.2 ns the hold out of the sensor would be about 1.3 ns less, about +89
ps. That case was not run. The worst crossing into clk is the settings
readback (``u_sensor_if.cfg[3]`` to ``readout_data[3]``), and the worst
into the sensor domain is the command flag at the settings clock gate
(``u_sensor_if.cmd_write_q``).

The power manager receives ``alarm`` from a register in the ``sensor_clk``
domain (``u_sensor_if.alarm``) through an inverter and buffers only. It must
synchronize ``alarm`` into its own clock unless it runs on ``sensor_clk``.

Surrounding blocks
------------------

- The task sender, status receiver, scheduler, execution cluster and AXI
  fabric are reset with ``rst_n`` and drop their outstanding transfers, and
  the task stream restarts with a packet header. ``clk`` must run while
  ``rst_n`` is low (the interface specification, section Clocks and resets).
- The task sender allocates the temporary and shared register ranges, through
  the bases in each task header (the interface specification, section Task
  stream).
- ``sensor_rst_n`` resets the sensor domain alone, with ``sensor_clk``
  running. It clears the sensor settings and ``alarm``, so the sender must send
  the settings again after it, and the task stream stalls on a sensor packet
  while that domain is in reset (the interface specification, sections Clocks
  and resets and Sensor).
- The chip's bump map must be at least as dense as the one assumed above, or
  the top's IR drop must be analysed again with the real bumps.

Not done
--------

- Hold out of the sensor at SS with the fastest clock-to-out.
