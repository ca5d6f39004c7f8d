Slice hold repair at global route, release 1.0 against 1.1
===========================================================

The slice's register tree reaches the 605 registers north of the macro row
(u_rda, u_rdb and u_wbpipe, which face the execution cluster's ports) through
one leaf buffer, clkbuf_leaf_4_clk. That buffer stands at (58, 82) um, and its
feed, net clknet_1_0__leaf_clk, starts south of the row at clkbuf_1_0__f_clk.
The same net feeds five more leaf buffers south of the row, which hold about
half of the slice's registers. The tree step balances the tree and repairs
hold to the 12 ps margin (cts_hold.tcl) on a Steiner estimate of the wires,
with clock wire read on M5. The repair at global route (stage 5_1_grt) times
the same netlist on the global routes.

In release 1.1 that repair put in 1,509 hold buffers, against 486 for release
1.0's commit c7cdd88 rebuilt to its global route on this machine. The 1.1
figures below come from the confirmation build of 8fa819e, whose repair
repeats the release run's 1,509 buffers on 555 endpoints.

What we found
-------------

The extra buffers come from the route of one clock net. The global router did
not take clknet_1_0__leaf_clk across the macro row near its pins. It ran the
branch to clkbuf_leaf_4_clk east along y = 25 um, north through the gap
between g_bank[3].g_half[1] and the shared macro at x = 96 um, and back west
above the row. The route spans 72 um in x over pins 33 um apart, and its wire
reads 36.6 fF on the global-route estimate against 19.6 fF on the tree step's
estimate. In release 1.0 the same net crossed through the gap at x = 28 um and
grew from 18.1 to 26.2 fF. At the fast corner this puts the north band 39 ps
after the registers' mean (24 ps in 1.0), where the tree step had it within
about 5 ps. The larger load also delays the net's other five leaves, so the
half of the tree under clknet_1_0__leaf_clk ends 22 ps after the other half
(14 ps in 1.0).

Most of the buffers (1,087 of 1,509) went in front of data inputs behind
ports, nearly all of them u_wbpipe's behind ex_wb_data, ex_wb_addr and
ex_wb_mask. Their input delays count from the register that the tree step
found nearest the mean, and the stage's SDC names that register, so the
repair at global route still counts from it. In 1.1 this is
u_wq.g_bank[2].g_entry[1].word_q[54], which the global-route estimate puts
14.7 ps before the mean at the fast corner. Release 1.0's
reference register, u_wq.g_bank[0].g_entry[6].word_q[44], landed 6.3 ps after
it. Between the two estimates a port path into u_wbpipe therefore loses about
53 ps in 1.1 (39.1 ps later capture, 14.2 ps earlier reference) and 16 ps in
1.0. Before the repair, 235 such endpoints of 1.1 stood below -30 ps, and
none of 1.0. The scan inputs and the memory inputs lose to the same skew
between the two halves of the tree, with fewer buffers each.

On the tree step's estimate the netlist that the repair at global route
started from has no endpoint under the margin in 1.1 and 2 endpoints at
+11.9 ps in 1.0. The whole repair therefore comes from the change of estimate.

The 17 ps later mean arrival is a consequence, not the cause. Hold compares
the launch and capture clocks, and a shift of the mean moves neither against
the other. At the slow corner 6.6 ps of it was already there at the tree
(288.7 against 282.1 ps). Most of the rest is the half of the registers under
clknet_1_0__leaf_clk, whose mean grew by 39.7 ps between the estimates
against 26.0 ps in 1.0.

The memory clock gates are not on the north band's clock path. Seven of them
tap delaynet_3_clk, which starts at the clock port on its own delay buffer.
They count at the memory inputs, which took 195 buffers against 99. On
the global-route estimate the gate and its BUFx12 take 3 to 5 ps longer than
on the tree step's, and the shared and bank 3 macros are clocked about 6 ps
later against the mean, while the write-queue registers that feed them become
earlier. The gating did change the tree and the congestion at the row. In the
router's 5th congestion iteration, 1.1 listed 120 overflowing cells against
57 for 1.0, one of them with clknet_1_0__leaf_clk at (50.2, 45.0) um on the
row's southern edge. We did not establish which change sent the route around.

The detailed route kept the detour. On the final extracted slice of 1.1 the
net has 35.8 fF of wire, and u_wbpipe registers stand up to 49.9 ps after the
mean at the slow corner, the port-register skew that the 1.1 sign-off run
reported against its 55.5 ps limit.

Report lines
------------

From the repair in the 5_1_grt.log of release 1.0::

    [INFO RSZ-0046] Found 447 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -17.752 | -581.322 | u_rda.operand_q[123]$_DFF_P_/SI
        final |       0 |     486 |            0 |    +0.6% |  12.000 |   0.000 | u_wq.g_bank[3].g_entry[4].word_q[58]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 486 hold buffers.

and of release 1.1::

    [INFO RSZ-0046] Found 555 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -46.149 | -10864.313 | u_wbpipe.head_q[100]$_DFF_P_/D
        final |       0 |    1509 |            0 |    +2.0% |  12.007 |   0.000 | u_shared_ram.u_macro/wdata_in[4]
    [INFO RSZ-0032] Inserted 1509 hold buffers.

From scripts/grt_hold_probe.tcl on the 1.1 build at the fast corner::

    GRT HOLD global estimate: register mean arrival 182.2, reference register u_wq.g_bank[2].g_entry[1].word_q[54]$_DFF_P_/CLK -14.7, nearest the mean u_wq.g_bank[1].g_entry[4].word_q[39]$_DFF_P_/CLK
    GRT HOLD global estimate: worst hold -46.8 at u_wbpipe.head_q[100]$_DFF_P_/D from ex_wb_data[100]
    GRT HOLD register group u_wbpipe                       | placement n 283 mean +0.3 range -2.8 +26.7 | global n 283 mean +39.4 range +19.1 +42.0
    GRT HOLD tree net clknet_1_0__leaf_clk             wire  19.62 to  36.64 fF, latest sink   71.7 to  116.2, route 72 x 58 um over pins 33 x 57 um
    GRT HOLD placement estimate: endpoints under the 12 ps margin 0, negative slack total 0.0
    GRT HOLD global estimate: endpoints under the 12 ps margin 536, negative slack total -10065.6

The probe was run on both build folders at the fast and the slow corner::

    FLOW_HOME=/opt/orfs/flow LEVEL=pds_slice WORK=FOLDER CORNER=ff \
      openroad -no_init -no_splash -threads 4 -exit scripts/grt_hold_probe.tcl

It reads the global-route database with the stage's own SDC, counts the
buffers that the repair at global route added (holdN that the tree database
lacks), and gives each to the endpoint of the worst hold path through the
loads that it delays. It then takes those buffers out in memory, gives their
route guides to the nets that fed them, and times that netlist on the
global-route estimate and on the tree step's estimate. It stops with a FAIL
line on a missing database, report or log line, and on a global-route
database without buffers of that repair. Each of these was seen on a bad input.

Release 1.0 against 1.1
-----------------------

Fast corner unless stated. Clock offsets are against the registers' mean
arrival, first on the tree step's estimate and then on the global-route
estimate of the same netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - hold buffers of the tree step in front of endpoints
     - 2,909
     - 2,883
   * - hold buffers at global route
     - 486
     - 1,509
   * - of which before data inputs behind ports
     - 267
     - 1,087
   * - of which before scan inputs
     - 120
     - 213
   * - of which before memory inputs
     - 99
     - 195
   * - of which before data inputs behind registers
     - 0
     - 14
   * - worst hold before the repair, log (probe) (ps)
     - -17.8 (-17.3)
     - -46.1 (-46.8)
   * - endpoints under 12 ps before the repair, log (probe)
     - 447 (432)
     - 555 (536)
   * - the same, on the tree step's estimate (probe)
     - 2
     - 0
   * - clknet_1_0__leaf_clk wire (fF)
     - 18.1 to 26.2
     - 19.6 to 36.6
   * - u_wbpipe clock (ps)
     - +1.0 to +23.7
     - +0.3 to +39.4
   * - u_rda, u_rdb clock (ps)
     - +6.5, +6.2 to +22.9, +23.1
     - +5.3, +5.1 to +35.3, +34.8
   * - registers under clknet_1_0__leaf_clk and clknet_1_1__leaf_clk (ps)
     - -1.3, -0.5 to +5.1, -9.4
     - -0.7, -1.4 to +8.1, -14.0
   * - reference register of the port delays (ps)
     - -0.1 to +6.3
     - -0.5 to -14.7
   * - shared macro clock pin (ps)
     - -34.0 to -30.7
     - -27.2 to -20.9
   * - mean clock arrival, slow corner (ps)
     - 282.1 to 301.2
     - 288.7 to 318.4
   * - mean clock arrival, fast corner (ps)
     - 157.1 to 172.1
     - 160.4 to 182.2
   * - cells after global route
     - 18,064
     - 19,097

Hold slack before the repair on the global-route estimate, endpoints under
the 12 ps margin by class (probe, fast corner):

.. list-table::
   :header-rows: 1

   * - endpoint class
     - release
     - below -30
     - -30 to -20
     - -20 to -10
     - -10 to 0
     - 0 to 12
   * - data input behind a port
     - 1.0
     - 0
     - 0
     - 0
     - 129
     - 151
   * - data input behind a port
     - 1.1
     - 235
     - 39
     - 6
     - 0
     - 24
   * - scan input
     - 1.0
     - 0
     - 0
     - 5
     - 4
     - 87
   * - scan input
     - 1.1
     - 3
     - 7
     - 0
     - 29
     - 92
   * - memory input
     - 1.0
     - 0
     - 0
     - 0
     - 1
     - 55
   * - memory input
     - 1.1
     - 0
     - 1
     - 2
     - 22
     - 57
   * - data input behind a register
     - 1.1
     - 0
     - 0
     - 0
     - 2
     - 17

What a later release can do
---------------------------

The partitions stay as they are in this release. Each of these would change
the slice's flow or floorplan:

- Time the tree on global routes of the clock nets before the tree step's hold
  repair, so that the balance and the hold buffers see the route across the
  macro row.
- Give the north band a branch of its own that crosses the row at a place the
  floorplan keeps free for it, so that the crossing has a known length and
  its load stays off the leaves south of the row.
- Read the SDC again after the global-route estimate, so that the port delays
  count from the register nearest the mean there, as sign-off does. In 1.1
  that alone gives every port path 14.7 ps, roughly one BUFx2 each (an
  estimate, not run).

What was not checked
--------------------

- The netlist before the repair is rebuilt from the routed database. The
  detailed placement after the repair is not undone, so the probe's worst
  slack and endpoint count differ slightly from the log's (table above).
- Global routing was not run again, so why the router went around the east
  end of the row in 1.1 and through the gap at x = 28 um in 1.0 is open.
- None of the remedies above was tried, and the buffers they would save were
  not counted.
- The sequencer's repair at global route was not examined.
- Release 1.0 was rebuilt only to its global route, so its routed figures are
  not compared here.
