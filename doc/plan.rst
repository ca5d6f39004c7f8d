manawatu-pds plan
=================

manawatu-pds loads the input registers of a shader task and then launches its
threads. It is the programmable data sequencer and the register-file slices of
one shader core of a mobile GPU; the GPU has four shader cores, each with one
instance. A small RV32I core runs a program for each task, reads descriptors and
commands burst engines, which fetch constants and per-lane inputs over a
128-bit AXI4 read port. An align unit turns each returned beat into a
register-file row, and a write network carries the row to four register-file
slices. Each slice serves four of the core's 16 lanes and faces the execution
cluster with two operand read ports and one writeback port.

The sequencer follows the organization of a programmable DMA processor, a small
RISC control core that issues to parallel burst controllers under an arbiter
(DMA processor, master's thesis, Luleå University of Technology, 2001, section
3.2.3 and chapter 4). Its instruction set and bus are not used: the core is a
plain RV32I and the bus is AXI4.

The design is built in ASAP7 at 900 MHz (SS, 0.63 V, 100 C) with
OpenROAD-flow-scripts and our own Tcl hooks. the interface specification gives what is
seen at the ports and registers.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - cells (estimate)
     - memories
   * - pds_top
     - 1
     - 10,000 of its own
     - thermal_sensor black box
   * - pds_slice
     - u_slice0 to u_slice3
     - 20,000
     - 8 x fakeregfile_64x64, 1 x fakeregfile_128x64
   * - pds_seq
     - u_seq
     - 22,000
     - 1 x fakeram_256x64, 1 x fakeram7_256x32

One slice is hardened and placed four times; slice 0 is at the west. The cell
figures are the requirements' estimates. The first synthesis of each level
gives the real counts (section Floorplan), and the sequencer's burst-engine
count (NUM_BURST, 2 to 6, planned 4) is set to come nearest to its estimate:
it is 3.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - clk
     - ``clk``
     - 1111 ps
     - 10 ns
   * - sensor_clk
     - ``sensor_clk``
     - 10 ns, asynchronous to clk
     - 10 ns

There are two modes. In ``func`` the scan enable is 0 by case analysis. In
``shift`` every chain shifts at 100 MHz on its own domain's clock, and the
scan enable is left free, since a constant test enable stops the timer's clock
at every ASAP7 clock gate. Shift timing therefore clocks every register, times
``scan_en`` against its budget to every enable, and times the functional paths
at the shift period too.
Uncertainty is 35 ps for setup and 10 ps for hold on every clock. Cells and nets
are derated by 5% early and late, and the SRAM macros, whose Liberty views are
typical only, by 10%, which makes their read about 250 ps.

``rst_n`` resets the clk domain and ``sensor_rst_n`` the sensor_clk domain. Both
are asynchronous at the pins and pass a two-stage synchronizer in their own
domain; every other register resets synchronously, because no ASAP7 scan flop
has an asynchronous reset. The top's reset pipeline adds two stages to each
partition, which takes ``rst_n`` as a synchronous input. The sensor domain's
reset state is synchronized into clk, so that a sensor-settings packet waits
while that domain is in reset.

The only crossings are between clk and sensor_clk, in the sensor interface:
samples and settings readback travel to clk, settings to sensor_clk, each as a
request and acknowledge pair through two-stage synchronizers with the data held
stable until the acknowledge. The alarm register sits in the sensor_clk
domain, so it holds through a reset of the core.

Memories
--------

.. list-table::
   :header-rows: 1

   * - wrapper
     - macro
     - where
     - use
   * - pds_ram_64x64_1r1w
     - fakeregfile_64x64
     - slice, 8
     - two a temporary bank, lanes 0-1 and 2-3
   * - pds_ram_128x64_1r1w
     - fakeregfile_128x64
     - slice, 1
     - copy of the shared registers, two a row
   * - pds_ram_256x64_1rw
     - fakeram_256x64
     - sequencer
     - instruction store, two instructions a word
   * - pds_ram_256x32_1rw
     - fakeram7_256x32
     - sequencer
     - descriptor store, the core's data memory

The kit's behavioural models of these macros have wrong ports or OR each write
into the old word, so we use our own models (tb/models). A read of a row that is
written in the same cycle returns the old contents. Clock gates
(ICGx1_ASAP7_75t_R, test enable from ``scan_en``) and synchronizers also sit
behind wrappers.

Units
-----

Sequencer (pds_seq):

* ``seq_core``: single-issue five-stage RV32I pipeline with full bypass,
  branches resolved in execute and a 31 x 32 register file in flops. It fetches
  two instructions per instruction-store access. SB and SH are a
  read-modify-write of the descriptor store with one stall cycle, since that
  store has no byte enables.
* ``seq_mmio``: the burst command, base and launch registers. The base is added
  when the program writes BURST_GO, so queued commands hold complete addresses.
* ``seq_control``: the core, the registers and the two stores, and the intake of
  tasks and configuration items in stream order.
* ``seq_cmdq``: the burst command queue.
* ``seq_burst``: one burst engine, NUM_BURST (3) of them. An engine splits a command
  into INCR bursts of at most 16 beats that never cross 4 KB and uses its index
  as ARID.
* ``seq_arbiter``: round-robin among the engines for the AR channel.
* ``seq_align``: one residue register per engine, so interleaved R beats of
  different IDs are rotated and merged into aligned rows at one beat per cycle.
  A residue is sent early, as a partial row, only in a cycle in which no beat of
  its ID arrives and no other row needs the write network.
* ``seq_wnout``: maps each row to slice, bank and lane mask, keeps a credit
  counter for each queue of each slice (20 in all), and drives the write
  network. Each row carries its task slot.
* ``seq_launch``: launches a slot once its program has ended, the last rows of
  its commands have been sent, all their credits are back, and every earlier
  slot has launched.

Slice (pds_slice):

* ``slice_rdport`` (A and B): request register, macro read, bank and shared
  select, operand register at the pin. Bank conflicts between the ports are
  resolved with alternating priority.
* ``slice_wbpipe``: the writeback register.
* ``slice_wq``: the write-network input register and one four-entry queue per
  bank and for the shared copy; each entry written returns a credit with its
  slot.
* ``slice_arb``: gives each bank's write port to a writeback first, otherwise to
  its queue's head, and steers data and lane mask in the same cycle.

Top (pds_top):

* ``top_pkt``: decodes the task stream in stream order.
* ``top_status``: merges readback data and sensor samples onto the status
  stream.
* ``top_wnet``: the write network, with a stage at the centre and one at each
  half, and two stages for the credits back.
* ``top_sensor_if``: the sensor's own domain: settings, sample timer, alarm and
  the two crossings.
* ``top_reset``: the reset synchronizers and the reset pipeline.

Data layout and latency
-----------------------

Register r of a lane lives in bank r mod 4, row r div 4. Input streams are
lane-major: one aligned beat holds one register for four consecutive lanes and
becomes one row write in one bank of one slice. Consecutive registers fall in
different banks and consecutive lane groups in different slices. Constants go
to the shared copy in every slice; a 128-bit constant beat fills two 64-bit
rows, so constant streams run at one beat per two cycles.

.. list-table::
   :header-rows: 1

   * - path
     - stages (cycle after the pin event)
     - cycles
     - budget
   * - operand
     - 1 request register, 2 macro read, 3 operand register at the pin
     - 3
     - 5
   * - fabric write
     - 1 AXI input register, 2 align rotate, 3 merge and write-network output,
       4 top stage at the centre, 5 top stage at each half, 6 slice input,
       7 bank write
     - 7
     - 9
   * - 16-lane task, 16 registers a lane
     - 64 beats back to back, the last one 63 cycles after the first and
       written 7 cycles later
     - 70
     - 80

The credit round trip is the row's stages from the sequencer's output to the
bank write, one to register the credit, two top stages back and one input
register in the sequencer: about nine cycles. A lane-major stream sends a row
to one queue at most every fourth cycle (a 4-lane task) or every sixteenth (a
16-lane task), so four entries would cover it. Two cases need more.
Interleaved streams that are misaligned by one word start with a partial row
and its tail per stream. We allow for four such streams, one more than there
are engines, as a margin, which makes about eight writes into one bank queue
within eight cycles. A constant stream writes every slice's shared queue every
cycle. The bank queues are therefore eight entries deep, and the sequencer
allows ten shared rows in flight to each slice, which covers the round trip at
one write a cycle. The shared copy has no other writer, so its queue drains every cycle
and needs only two entries.

Floorplan
---------

Each partition is sized at 52% utilization (cells, taps and macros over its
area) from its first synthesis with scan flops. The four slices sit in one row
under the north edge, slice 0 at the west, with 10 um channels. The sensor's
centre lies within 15 um of the outline's centre, under the channel between
slices 1 and 2, and its 4 um halo stays clear of the slices, so the slice row
can take at most about half the outline's height. The sequencer sits east of
the sensor, 10 um below slices 2 and 3, with its AXI pins under it.

In a slice the nine macros stand upright in facing pairs, so that each bank's
two macros turn their pin edges (M4, one side) to one shared logic channel.
Read logic lies toward the north edge, where the execution ports are, and the
write queues toward the south edge, where the write network enters.

The partitions route on M1 to M6 and expose supply pins on M6. The top routes
signals on M1 to M7; one third of the M7 tracks over the whole outline is
reserved for the GPU's fabric buses by routing blockages in regular vertical
bands. M8 and M9 carry only supply. The sensor's pins are on M5 along its south
side; its halo is a placement blockage and M1 to M4 are blocked over sensor and
halo, so the write network crosses it on M5 to M7.

Sizes from the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions are sized from their synthesized netlists at the slow corner
(flow/common/report_synth.tcl and size_partition.tcl), with the area that the
scan flops add, the tap cells and the macros, at 52% utilization.

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis (estimate)
     - flops
     - cells with scan (um2)
     - macros (um2)
     - core (um)
     - die (um)
   * - pds_slice
     - 12,348 (20,000)
     - 5,497
     - 2,775
     - 2,154
     - 113.0 x 84.5
     - 115.2 x 86.7
   * - pds_seq, NUM_BURST 3
     - 22,496 (22,000)
     - 4,452
     - 3,316
     - 1,053
     - re-sized at placement
     - re-sized at placement
   * - pds_top, own logic
     - 2,920 (10,000)
     - about 1,000
     - 515
     - sensor
     - 498.6 x 198.7 less margins
     - 499.7 x 199.8

The burst-engine count sets the sequencer's size. At first synthesis it gave
22,496 cells with three engines, 23,647 with four and 25,121 with five, so
NUM_BURST is 3, nearest to the estimate of 22,000. All eleven bench runs pass
with three engines with the same figures as with four. The slice comes out at
about 60% of its estimate and the top's own logic at about 30%; neither is
padded. With four slices, one sequencer and the top, the design synthesizes to
about 75,000 cells against the estimate of 112,000.

The outline follows from the slice row: four slices of 115.182 um, three
channels of 10.098 um and a 4.32 um margin at each end give 499.662 um, and the
2.5:1 aspect gives 199.8 um (rounded to rows), so the die is 499.7 x 199.8 um,
99,833 um2. The slice row then takes 86.7 um, under half the height, which
leaves room for the sensor's centre within 15 um of the outline's centre with
its halo clear of the slices.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen. The last change came from the sequencer's first sign-off
run, whose RTL comparison found that ``u_wnout.wn_addr[0]`` differs from the
RTL: the register that held the second half of a shared row's address kept a
bit that is always 1, which synthesis turned into a constant. The register now
holds the six row bits and the 1 is added where the address is sent. The
function is unchanged (all eleven bench runs pass), and the synthesized netlist
loses no cell that it had, so the sizes below stand.

Each partition's core is its synthesized cell area with the scan flops, the tap
cells and the macros, over 52% utilization. The slice keeps the width of its
macro row (113.022 um) and takes as many 0.27 um rows as that area needs; the
sequencer takes the height that the outline leaves under the slices and as
many sites as its area needs. A 1.08 um margin on every side makes the die.

.. list-table::
   :header-rows: 1

   * - level
     - area at 52% (um2)
     - core (um)
     - die (um)
     - die area (um2)
     - utilization at sizing
   * - pds_slice
     - 4,953 / 0.52 = 9,525
     - 113.022 x 84.510
     - 115.182 x 86.670
     - 9,982.8
     - 51.9%
   * - pds_seq
     - 4,395 / 0.52 = 8,452
     - 94.014 x 89.910
     - 96.174 x 92.070
     - 8,854.7
     - 52.0%
   * - pds_top
     - partitions, channels, sensor
     - 497.502 x 197.640
     - 499.662 x 199.800
     - 99,832.5
     - 

The die's width is the slice row: four slices of 115.182 um, three channels
of 10.098 um and a 4.32 um margin at each end give 499.662 um. Its height is
that width over the 2.5:1 aspect, 199.865 um, rounded down to whole 0.27 um
rows with the 1.08 um margins (732 rows of the core), which gives 199.8 um and
an aspect of 2.50. The die is therefore 499.662 x 199.800 um, 99,832.5 um2.
The sequencer's height follows from it: 199.8 less the 4.32 um strip above
the slices, the slice's 86.670 um, a 10.098 um channel and the 6.48 um strip
for the AXI port buffers leaves 92.232 um, of which whole rows give 92.070 um.

Power and clock
---------------

Inside a partition the grid is M1 and M2 followpins with M5 and M6 straps, and
M4 to M5 connections at the macros. The top adds M5 and M6 straps in its own
regions, M7 straps outside the reserved bands, and an M8 and M9 mesh fed at the
chip's bumps. We assume each rail's bumps at most 50 um apart (VDD and VSS
interleaved on a 35 um pitch), feed points over each bump's pad, and one VDD and
VSS pair over the sensor, until the chip's bump map is given.

The static IR limit of 3% is shared out between the levels, since their drops
add: 0.5% inside each partition and 2.5% at the top; the sensor's supply pins
get at most 1% at the top. The IR figures use 2 mW for a 64x64, 3 mW for a
128x64, 4 mW for a 256x64, 3 mW for a 256x32 and 1.4 mW for the sensor (2 mA at
0.7 V). SLVT cells stay at or under 28% of cells at every level.

Top grid
~~~~~~~~

The IR analysis draws a partition's whole current at one node on each of its
M6 pin straps, at the x of the partition's centre. On the first routed top that
node lay 12 um of 0.288 um M6 away from the nearest M7 strap, and about 53 of
the 82 mV at slice 2 fell in that M6. The top's grid is therefore built around
the partitions' centre lines and pin rows (flow/pds_top/pdn.tcl):

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - why
   * - M7 bands
     - 8.352 um reserved on a 25.056 um pitch, 19 whole bands
     - the pitch is a fifth of the slice pitch (125.28 um), so every slice
       centre, the sequencer's centre and both sensor pins lie in free
       windows; one third of M7 stays reserved
   * - M7
     - four 0.544 um straps (VSS VDD VSS VDD, 0.072 um apart) on the slices'
       centre line and four on the sequencer's, in every free window, and
       one strap of each net over each sensor pin
     - each centre node has a strap of its net 0.04 um away; 33% of a free
       window
   * - V6, V7
     - 0.08 um cut pitch, 21 V6 cuts at a pin crossing
     - 48 nm between cuts where the deck asks 45; 0.39 ohm at a crossing
       against 1.37 ohm with the kit's default arrays
   * - M8
     - 1.7 um straps, 1 um apart, one pair per 5.4 um pin row
     - the widest M8 with the spacing that long M8 needs; the gap lies on the
       slices' pin pair, so each pin strap is 0.3 um from its net's M8
   * - M9
     - 2.0 um straps on a quarter of the band pitch (6.264 um)
     - the widest M9, with the VDD/VSS gap over the slices' centre lines
   * - V8
     - 0.114 um cut pitch
     - 74 nm between cuts

With the loads of the requirements (65.93 mW a slice, 15.53 mW the sequencer,
1.4 mW the sensor, about 4 mW of top cells) and the assumed bumps, the solver
gives 1.32% on VDD and 1.45% on VSS at the worst node and 0.31% and 0.23% at the
sensor's pins, against 11.62% and 10.75% for the first grid read the same way
(the run record "The top's power grid"). scripts/top_grid_ir.tcl makes this
check on the placed top before global routing, and the flow routes only a grid
that passes it.

Each partition builds its own clock tree. The top's tree starts at the south
pin and drives each partition's clock pin early by that partition's insertion
delay, so that the registers on both sides of every partition boundary see the
same arrival. The memories' clock gates are tapped onto the register tree, not
onto a separate macro tree.

In the slice the clock pin is at the centre of the south edge, and the
registers north of the macro row (u_rda, u_rdb and u_wbpipe) face the
execution cluster's ports. Since release 1.3 they hang on a branch of their
own, a trunk that crosses the row in bank 2's channel, the channel nearest the
clock pin, where the register tree's own channel buffers already stand. One
buffer stands at each mouth of the channel, at sites kept free of logic from
the floorplan on, so the trunk is a straight two-pin wire of about 31 um on M5
with a double-width, double-spacing rule, which the tree step, the global
route and the detailed route all take the same way. The buffers feed every
clock load north of the row whose net started south of it, and the trunk's
feed is chosen on the tree so that the band's mean arrival comes nearest the
registers' mean at SS and FF. The memory clock gates tap no net at or below
the trunk. After the trunk the tree hook holds each port register within
20 ps of the mean at SS and FF, moving a late one up one tree level and
delaying an early one by a buffer.

While the top's clock is ideal, every stage before its tree gives the
partition clock pins a transition of 0 ps and the latencies that put each
partition's mean register level with the top's ideal registers (the
integration notes, section Ideal-clock stages). The tree step removes the
latencies.

Memory clock gating
~~~~~~~~~~~~~~~~~~~

Release 1.0 left the memories' clocks free-running. Their Liberty charges
1.345 pJ on each edge of each of a register file's two clocks, so each bank
macro drew 4.97 mW and each store 2.55 mW on the sign-off workload, 44.76 mW of
the slice's 65.98 mW (the run record "Memory clock gating: the baseline"). On
that workload a bank macro's ports are enabled in 13 to 14% of the cycles and a
store's in 5 to 8%. Since release 1.1 every memory's clock goes through its own
pds_clock_gate in the macro's wrapper, with ``scan_en`` on the test enable.

The gate's latch wants its enable before the gate's clock rises, about 100 ps
ahead of the macro pin, so the same-cycle port enables cannot feed it (the bank
write enable comes out of the grant, +58.9 ps at ``wen_in`` on the 1.0 run). The
enable is a wider condition decided from registers, and the exact enables stay
on the macro's ports, so latencies and contents are unchanged:

.. list-table::
   :header-rows: 1

   * - memory
     - gate open when
     - duty on the workload
   * - bank b, half h
     - either port's oldest request names bank b, writeback slot 0 names bank
       b with a lane of half h, or bank b's queue head has a lane of half h
     - 12.7 to 14.3%
   * - shared copy
     - either port's oldest request names the shared registers, or the
       shared queue has a head row with a lane
     - 4.2%
   * - both stores
     - the core runs, or a packet waits at the head of the intake
     - 34.6%

Each condition covers its enables by construction. A bank read enable is an
issued oldest request of a port for that bank. A bank write enable is either
the head writeback (slot 0, its bank, its lane mask) or a queue pop for the bank
with the queue head's lane mask. The shared copy's enables are the same with
the shared flag. A store's ``ce_in`` is the core's request while it runs and
otherwise an intake access, which is always taken from the head packet. The
workload confirms it (make memory-duty: no enabled port outside its gate, and
the RTL's enables equal to the counted conditions on all 38 memories).

One gate drives both clock pins of a register file. A read issued at the edge
where a writeback writes the same row must return the old contents, and
neither the Liberty nor the models check the order of the two edges, so the
pins share one net and one edge. Two gates of the same cell would save about
2.6 mW a slice more (the read and write conditions apart), at the price of a
skew bound between them that no check would hold.

The RTL keeps ICGx1. It cannot drive a macro's two clock pins (about 25 fF each,
past its 46 fF limit). The floorplan hook sizes each memory's gate to ICGx3 and
the tree step puts a BUFx12 of the tree's own kind beside the macro after it,
which drives both pins. At global route the gate and its buffer take 106 ps at
the slow corner and 57 ps at the fast one, and the edge at the macro pins is 48
ps (slow) and 27 ps (fast).

The tree builder would put the gates on a macro tree of their own, so the tree
step takes each gate's clock pin off the clock net before the tree and then
taps it onto the net that feeds the nearest leaf buffer of the free-running
tree, or one further up that chain. The tap is chosen so that the macro pin,
with the gate's and the buffer's delay, comes nearest to the registers' mean
arrival less MACRO_CLOCK_ADVANCE (60 ps early in the slice, 30 ps late in the
sequencer). The taps lie one tree level apart, so the slice's macros land 45
to 50 ps early at the slow corner (60 in 1.0) and the stores 34 and 37 ps late
(44 and 45 in 1.0). The step stops if a macro clock pin is not driven by a
gate, so a flow that would hang the pins on a free-running buffer cannot pass.

What this does to the paths around the macros, at the slice's global route
(make macro-gates-pds_slice):

* SRAM hold: every macro input needs 50 ps. The slice's macros are clocked 10
  to 15 ps later than in 1.0, so their inputs need a little more delay. The
  tree step put 70 hold buffers at macro inputs (51 in 1.0), and the worst
  hold slack into a macro is +16.5 ps at the fast corner.
* Operand read setup: the macro launches the read data, so a later clock
  shortens it. The worst path out of a macro has +406 ps at the slow corner.
* Write setup: the same-cycle grant and steer land at ``wen_in``,
  ``waddr_in`` and ``wdata_in``, and gain from a later macro clock. The
  worst path into a macro has +154 ps.
* Gate enable setup: the gate's clock arrives about 150 ps before the
  registers' mean, which the enable must meet from the registers that decide
  it. The worst enable has +197 ps (the shared macro's).

In the sequencer the store address is the tightest path into a macro, as in
1.0. The stores now land 7 to 8 ps earlier, and that path has +12.7 ps at the
tree stage.

Hold buffers at the tree, by the endpoint that each delays (tree stage of
release 1.0's commit rebuilt on this machine, and of release 1.1):

.. list-table::
   :header-rows: 1

   * - endpoint class
     - slice 1.0
     - slice 1.1
     - sequencer 1.0
     - sequencer 1.1
   * - scan input (SI)
     - 861
     - 785
     - 541
     - 540
   * - register data (D)
     - 516
     - 558
     - 502
     - 536
   * - macro input
     - 51
     - 70
     - 75
     - 55
   * - further buffers in chains
     - 1,481
     - 1,470
     - 1,209
     - 1,274
   * - total
     - 2,909
     - 2,883
     - 2,327
     - 2,405

The repair at global route then added 1,509 hold buffers to the slice
against 486 in release 1.0. The run record "Slice hold repair at global
route, release 1.0 against 1.1" traces them to the global route of one clock
net, which detours round the macro row's east end, and to port delays that
still count from the tree step's reference register. The partitions are not
changed for it in release 1.2.

The gates are checked at the macros' pins. A gate that opens wider than its
condition leaves every register and output unchanged, so no bench that sees
only the ports can tell it from a correct one. tests/slice_gate_tb.sv checks
each macro's clock edges per transfer, and sign-off runs it as an extra
bench, which counts in every run but not at a release. The release counts
the slice's own bench, the top's pds_tb, which sign-off does not allow to
bind into the slice or name a path inside it. By that bench alone the slice
catches 25 of its 30 drawn mutants (83.3% against the release bar of 85%).
Two of the five survivors open a bank or the shared gate wider than its
condition. Sign-off sets such a change aside for macros with a kit RAM's pin
names (fakeram, OpenRAM, IHP) but not for the ASAP7 kit's fakeregfile, so the
item stands as a tool row in tb/pending, with slice_gate_tb as its stand-in.
With those two set aside the bench would catch 25 of 28 (89.3%). A third
survivor changes ``wn_credit_slot`` while ``wn_credit`` is low, which the
sequencer ignores. The other two (the port B read against writeback slot 1,
and lane 0 of a queued word's mask) were not caught by 48 runs of six tests
with seeds 1 to 8, and tb/ is locked.

Timing budgets
--------------

Port budgets at the top are the specification's: ``ex_*`` 390 ps, ``task_*``,
``status_*`` and ``launch_*`` 500 ps, ``axi_*`` 610 ps, and 500 ps for ``alarm``
and the test ports in ``func``. In ``shift`` every port gets 3 ns. They count from
the mean clock arrival at the registers. Every partition port is registered
inside the partition, and a partition's budget is the time outside it: the
top's budget plus the top-level buffer and wire between the top pin and the
partition pin, or for an inner port the top's share of the period. The
figures, as external delays in ps (functional, shift):

.. list-table::
   :header-rows: 1

   * - partition ports
     - functional
     - shift
     - derivation
   * - slice ``ex_*``
     - 420
     - 3,030
     - the top's 390 (3,000) plus 30 for the port buffer and the 5 um strip
       above the slices
   * - sequencer ``axi_*``
     - 640
     - 3,030
     - the top's 610 (3,000) plus 30 for the port buffer on the south strip
   * - sequencer ``launch_*``
     - 600
     - 3,100
     - the top's 500 (3,000) plus 100 for about 100 um of wire to the east
       edge, since the top has no launch stage
   * - ``wn_*``, ``pkt_*``, ``rb_*``
     - 700
     - 6,300
     - the top's register and wire keep 63% of the period, the partition's
       input or output register the rest
   * - ``rst_n``
     - 200
     - 1,800
     - the top's last reset stage sits at each partition's pin
   * - scan ports and the rest
     - 800
     - 3,300
     - the top's 500 (3,000) plus 300 of wire to the farthest partition

The partitions' sign-off configurations (signoff/pds_slice.toml and
signoff/pds_seq.toml) hold their constraints to these figures.

Hand-off timing views
~~~~~~~~~~~~~~~~~~~~~

The top is timed and signed off on the partitions' Liberty views, and the
chip times each shader core on pds_top's own view, so a view must never read
more slack than the layout has. We write every view from the level's own
timing rather than with write_timing_model, which takes one input edge, one
table per output and no derate. Each corner is measured in a session of its
own on the routed database with its extracted parasitics
(flow/common/views_model.tcl), and the tables are then written as Liberty
(flow/common/views_liberty.py).

The measuring session reads the clocks, derates and case analysis of the
level's functional SDC and none of its port delays, drivers, loads,
uncertainty or crossing bounds, since the reading level adds its own.
``scan_en`` is left free, so one view serves both modes. Every figure counts
from the edge at the level's clock pin with its own tree propagated, and
holds the level's 5% early and late derates (10% on the SRAMs).

.. list-table::
   :header-rows: 1

   * - pin
     - tables
     - how each is measured
   * - input
     - setup_rising and hold_rising against its clock, over the clock's
       transition (10 to 80 ps, 6 points) and the input's (5 to 320 ps,
       10 points, up to the limit that the top holds at every partition pin)
     - input delay 0 at the clock port and no output delay, so the worst
       slack through the port is that of its register and macro checks;
       setup is the period less the setup slack, hold the hold slack negated
   * - output
     - two rising_edge groups, late and early, each with its delay and
       transition, over the clock's transition and a load of 1 to 65 fF
       (10 points)
     - output delay 0 and no input delay, so only register launches reach
       the port; late is the period less the setup slack, early the hold
       slack
   * - input to output
     - two combinational groups, late and early, over the input's transition
       and the load, positive or negative unate where only those edge pairs
       pass
     - every path from each input to the outputs, measured edge pair by edge
       pair
   * - clock
     - min_clock_tree_path and max_clock_tree_path from the earliest and the
       latest register, over the clock's transition
     - arrival at every register's clock pin

The points lie densest where the top's pins are, since a timer interpolates
linearly between them. The first views, with five points a table, read
setup into the slices up to 3 ps optimistic from the curvature alone. A load
set after the first timing update is timed on the old parasitic reduction
until the SPEF is read again, so the session reads it again after every
change of load. Without that, pds_top's ``launch_data[18]`` read the same
delay at 1 fF and at 10 fF, and 36 ps short at 10 fF.

An input's capacitance is its net's extracted wire and pin capacitance, and
an output's is 0, since its net inside the level is in the tables. The late
and the early group of an arc differ only in ``sdf_cond`` ("late", "early"),
which no timer evaluates. OpenSTA shares one model among timing groups that
match in pins, type and condition, and with that attribute left out both
groups read the late table. With two groups the timer takes the larger delay
in the setup analysis and the smaller in the hold analysis, as it does for
conditional arcs. The combinational groups carry the partitions'
``rst_n``-gated handshakes (10 arcs in the slice, such as ``rst_n`` to
``wn_credit[0]``, and 5 in the sequencer), which a writer that starts only
from registers would drop without a word. An input that drives nothing
(the sequencer's ``axi_rlast``) keeps its pin and gets no check, and the
sequencer's 15 tied request bits get no arc, as the top's SDC holds them by
case analysis.

The top sets the derate of the partition instances to 1.0 in both modes and
keeps 5% on its own cells and nets, since the views already hold the
partitions' own (the reason stands in the SDC and as ``depth_derates`` in
signoff/pds_top.toml). The top's tree still aligns each partition's clock
pin on that partition's mean register arrival per corner, which the view
session writes beside the view. The clock-tree path values serve only stages
with ideal clocks: the slice's latest port register is about 50 ps after its
mean at SS, so a tree aligned on them would move the slices' registers away
from the top's.

A lumped capacitance makes the driver outside slower than the RC net that it
stands for, whose resistance shields part of the wire. On a clock pin that
puts the level's whole clock late. On the slice at SS it read setup into the
slices 2 ps optimistic, and with the pins' capacitance alone 4.4 ps
pessimistic. The writer therefore takes a margin for each clock pin, the
delay of a BUFx12_ASAP7_75t_L (the top's partition-pin driver) into the
net's whole capacitance less its delay into the pins' alone, at a 20 ps
input edge. The margin bounds the error, since the real effective
capacitance lies between the two. It is added to every setup check against
that clock and taken off every early clock-to-output delay. The early delays
take it a second time, as an allowance for the top's own wire, which lets a
partition's output buffer switch sooner than into the lumped loads of the
tables (3.8 ps on the slice's ``rst_n`` to ``wn_credit[4]`` at SS, 6.7 ps on
a sequencer ``wn_data`` output). That allowance rests on the view comparison,
not on a bound. An input with a combinational arc takes the clock margin and
a BUFx2_ASAP7_75t_R's margin into its own net off its early arcs.

The same shielding works the other way at an output. The timer reads an
output's table at the effective capacitance that the top's wire leaves,
while in the flat top the partition's output buffer drives its own wire and
the top's as one net. On route-23 that read one slice output 1.25 ps
optimistic at FF: setup into ``u_wnet.half_credit_slot[37]`` from
``u_slice3/wn_credit_slot[7]``, whose top net ends in a 94 ps transition
(the run record "Partition views against the flat run"). Every late group
of an output, clock-to-output and combinational, therefore takes an
allowance of 2 ps at every corner (``LATE_ALLOWANCE`` in
flow/common/views_liberty.py). Like the second early margin it rests on the
view comparison, not on a bound, and it only makes a view slower. Each
view's margins are written beside it (LEVEL_CORNER_margins.txt).

.. list-table::
   :header-rows: 1

   * - level
     - clock pin margin SS / TT / FF (ps)
   * - pds_slice
     - 3.85 / 2.62 / 1.85
   * - pds_seq
     - 4.82 / 3.28 / 2.32
   * - pds_top
     - clk 0.55 / 0.38 / 0.27, sensor_clk 2.73 / 1.86 / 1.31

pds_top's own views are written by the same two sessions from the top's own
timing, with the partitions read through their new views and the top's 5%
on its own cells and nets. They count from pds_top's clock pins, as the
chip sees them.

Three checks hold the views:

* ``make view-arcs`` times each view alone in a wrapper at an inner point of
  its grid and requires every setup, hold, late and early figure to equal
  its measurement, with the margins, within 0.01 ps. It failed, as it must,
  on the slice's view with the ``sdf_cond`` lines taken out (582 figures
  off) and on a model table with one figure moved by 2 ps.
* ``make views-liberty-selftest`` feeds the writer four bad copies of the
  slice's tables (cut short, a word for a number, a grid point missing, an
  early delay above the late one), each of which fails for its own reason.
* ``make view-compare`` compares the top timed on the views with the flat
  top at every boundary endpoint (run record "Partition views against the
  flat run").

Scan
----

Full scan at every level. Scan flops are swapped in by an odb script after
floorplanning and stitched by location after placement, one chain set per clock
domain and no chain ending on a synchronizer's first stage. Partitions declare
their scan ports in the RTL with outputs tied low until insertion, so LEF and
RTL agree. No chain is longer than 1,500 flops.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - scan_in and scan_out bits at the top
   * - pds_slice
     - 5 in clk
     - 5s to 5s+4 for slice s
   * - pds_seq
     - 4 in clk
     - 20 to 23
   * - pds_top
     - 2 in clk, 1 in sensor_clk
     - 24, 25 and 26

Verification
------------

The specification comes first: this plan and the interface specification. A Python
reference model (model/pds_model.py) with its own RV32I assembler writes the
test cases (programs, memory images, expected rows, launch words and readback
words) into tests/cases/. A self-checking SystemVerilog testbench (tb/pds_tb.sv),
written from the specification, replays them against pds_top with an AXI memory
of variable latency, interleaving and back-pressure, an execution-cluster model
on the operand and writeback ports, a scheduler on the launch port and a status
receiver, and an AXI protocol monitor on both channels. The partitions are
tested where they stand, in the top's bench.

The bench's AXI memory finds a beat by address bits 19:4 alone (its image holds
1 MB), so it cannot tell apart addresses that differ only above bit 19. The
extra bench tests/axi_address_tb.sv answers AXI reads itself and compares
every burst on the AR channel in full with the bursts that the queued commands
give (Interface specification, Sequencer): every base register with bit 39 set
and with each bit 39:4 as 0 and as 1 (bits 3:2 show in the beat count),
offsets with each bit 31:4 as 0 and as 1, sums that carry into bits 39:20 and
one that wraps modulo 2^40, and commands split at 4 KB boundaries whose later
bursts carry into the upper bits, on each of the three engines. Sign-off runs
it in coverage and mutants at pds_top and pds_seq.

The write network's credits, per-bank queues with writeback priority, task
slots and launch ordering are model-checked in Murphi (``make model``); the
section Protocol model below gives the result.

Protocol model
--------------

The write network's flow control was model-checked in Murphi (Rumur) before its
RTL: the 20 credit counters of seq_wnout, the per-bank and shared queues of
slice_wq with writeback priority in slice_arb, the slot carried by every row and
credit, and the launch order of seq_launch. There are two models in ``model/``.
``make model`` builds and runs both outside CI and fails if either finds an
error.

* ``wn_messages.m`` holds the messages. The sequencer sends rows with a slot
  against per-queue credit counters, rows wait in their slice's queue, a
  writeback in slice_wbpipe holds the bank's write port, a written row returns a
  credit naming its queue and slot, and a slot is launched once its program has
  ended, all its rows are sent and credited, and every earlier slot has been
  launched. Every event is a separate step in any order, and a message that its
  receiver does not expect is an error.
* ``wn_pipeline.m`` holds the same protocol cycle by cycle. One rule is one
  clock edge, every register loads from the values before the edge, and the
  environment chooses the row offered to seq_wnout, the writeback of each slice,
  the end of the running program and launch_ready. It has only the stalls and
  the bypass that the plan states.

Pipeline registers, counted from the edge that loads a row into seq_wnout's
output (stage 3 of the fabric write path in the plan):

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - 0
     - wn output of seq_wnout, counter decremented, slot's write count raised
   * - 1
     - top centre stage
   * - 2
     - top half stage
   * - 3
     - slice input register
   * - 4
     - bank write (queue empty, no writeback), credit into the slice's output register
   * - 5
     - credit in the top half stage
   * - 6
     - credit in the top centre stage
   * - 7
     - counter and slot's write count updated in pds_seq
   * - 8
     - earliest send that can use the returned credit

The credit round trip is therefore 8 cycles, and a queue accepts at most
QUEUE_DEPTH rows in 8 cycles.

Sizes and results
~~~~~~~~~~~~~~~~~

The sizes are constants at the top of each model. Both runs used two threads.

.. list-table::
   :header-rows: 1

   * - model
     - slices
     - banks a slice
     - entries and credits a queue
     - slots
     - rows a task
     - tasks
     - states
     - run time
     - result
   * - wn_messages
     - 2
     - 1 and the shared copy
     - 2
     - 2
     - 3
     - 3
     - 891,936
     - 52 s
     - no error
   * - wn_pipeline
     - 2
     - 1 and the shared copy
     - 2
     - 2
     - 2
     - 3
     - 200,383
     - 70 s
     - no error

These are the smallest sizes at which requests collide. Three tasks in two
slots reuse a slot. Two slices make a shared row take credits in both. The
shared copy is a second queue in each slice, so two queues of one slice write
and return credits in the same cycle while a writeback holds the bank, and two
rows fit in one queue. A second temporary bank adds no new collision, and the
larger sizes run past five minutes: with two banks the message model passed 15
million states before its liveness pass, which did not finish, and the pipeline model reached 1,669,023 states in 275 s
without the liveness pass. The pipeline model with three rows a task passed 6.5
million states in five minutes without finishing.

Both models check the same properties:

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - invariant: for every queue, the counter plus the rows on their way plus
       the credits returning equals its credits; errors for a row into a full
       queue, a credit to a full counter, and a credit naming a free slot or
       more credits than the slot's count
   * - data
     - at the launch, no row or credit of the slot is anywhere in the network,
       its count is zero and it has no row left to send; invariant: each busy
       slot's count equals its writes on their way and credits returning
   * - order
     - each row carries a ghost count of the older rows of its queue still on
       their way and must be written with a count of 0; launches go in slot
       order; no row is written after its slot's launch
   * - deadlock
     - liveness: from every reachable state, a state in which every task has
       been launched can be reached
   * - shared copy (pipeline only)
     - invariant: the shared queue never holds a row

Each check was seen to fail on a changed copy of its model. A launch without
its credits fails the launch checks, a send without a credit overflows a queue,
swapped queue entries and an input register written ahead of its queue fail
the order check, a launch that also waits for the next task's start fails the
liveness check, and the same-cycle counter bug below fails the ownership
invariant.

Rules decided while writing the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification was silent on these points. Each is a rule that the RTL and
the testbench must follow.

* A row is charged to its queue at the edge that loads it into the wn output
  register, and only when the registered count is non-zero. A returning credit
  is counted at the edge at which it reaches pds_seq and is first used by the
  next cycle's send, with no bypass. When a send and a returning credit meet on
  one counter in one cycle, both are applied.
* A shared row waits until the shared queue of every slice has a credit and
  then takes one from each. Each slice returns its own credit.
* seq_launch counts writes, not rows. A temporary row adds 1 to its slot's
  count, a shared row adds one for each slice, and a row sent as a partial row
  and its rest (design review R8) adds 2. Every returning credit subtracts 1,
  and all the credits naming one slot in one cycle (up to 20) are subtracted in
  that cycle.
* "All its bursts have returned" means that every row of the slot's commands
  has left seq_wnout, and it becomes true at the same edge at which the last
  write is added to the count. If it is taken from the AXI last beat, a slot
  can show a zero count while its last row is still in the align unit, which is
  the first case of design review R1.
* launch_valid is loaded only for the oldest busy slot and only from
  registered state: program ended, no row left to send, count zero. The slot
  is free from its launch transfer. The next slot's launch_valid, and a new task
  in the freed slot, can load at the next edge at the earliest.
* A credit naming a free slot, more credits for a slot than its count, and a
  credit to a counter already at its reset value are errors. The RTL asserts
  against them.
* The slice input register writes its bank at the next edge when that bank's
  queue is empty and slice_wbpipe holds no writeback for the bank. Otherwise it
  joins the tail of the queue, whose head goes first. This is the only bypass,
  and it gives the 7-cycle write latency.
* A queue's credits equal its entries, and the counters reset to QUEUE_DEPTH.
  The top stages and the slice input register need no credit because the
  network never stalls, and a queue writes at most one row a cycle, so one
  credit bit a queue is enough.
* Rows for one queue are written in send order whatever their slots, so two
  rows to one register are always written in send order. Rows for different
  queues, and so for different banks or slices, may be written in any order.
* A writeback always takes its bank's port, and a queue moves only in cycles
  without a writeback to its bank. The tasks finish only if the execution
  cluster leaves each bank a free cycle now and then, which the requirement of
  at most one writeback every other cycle gives. The models check that every
  task can still finish from every state once writebacks pause, not how long a
  row waits.
* The shared copy has no other writer, so its rows never wait in its queue.

The 8-cycle round trip has a consequence for constants. A constant beat is two
shared rows into the same shared queue of every slice, so the plan's rate of
one constant beat every two cycles needs 8 credits on the shared queue. With 4
credits, constants load at one beat every four cycles. Because the shared queue
never holds a row, its counters can start at 8 without adding entries: the
pipeline model with the shared credits at twice the queue's entries found no
error (213,463 states, 88 s). We propose this for the plan.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Data values, resets, operand reads, the AXI port, the burst engines and the
  align unit. The align unit's output is a free choice of the next row of any
  busy slot, or none, in each cycle.
* In the message model the network and the queue form one FIFO a queue: a row
  joins its queue when it is sent, and the full-queue check is made there. This
  is stricter than the design.
* In the pipeline model each slice has its own top half stage, where the design
  shares one between two slices. With no stall this changes only the wiring.
  A writeback is chosen only for a bank with a row waiting, because elsewhere it
  changes nothing, and a task starts as soon as its slot is free and the
  previous program has ended.
* Neither model bounds latency or throughput, and deadlock freedom is shown as
  reachability of the end, not as a bound on waiting.

Counterexamples
~~~~~~~~~~~~~~~

The models as written found no error. Two planted bugs show what the checks
find. Each trace is the shortest one, and each should become a bench case.

.. list-table::
   :header-rows: 1

   * - planted bug
     - check that fails, and the trace
     - bench case
   * - credits untagged (design review R1): seq_launch ignores a credit's slot
       and charges the oldest slot that is waiting
     - launch before all writes of its slot, after 11 steps. Slot 0 sends two
       rows to slice 0 bank 0 and one to slice 1 bank 0, and slot 1 sends one
       to slice 1 bank 0. Slice 1 writes both its rows and slice 0 one. Slot
       1's credit completes slot 0's count, and slot 0 is launched with a row
       still in slice 0's queue.
     - back-to-back tasks with writebacks every cycle into the bank of each
       task's last row, the next task's rows going to other banks; the
       scheduler reads every input register in the cycle after each launch
       transfer and must get the loaded data
   * - counter update: a returning credit wins over a send on the same
       counter in the same cycle
     - credits conserved, at edge 10. A row to slice 1 bank 0 is sent at edge
       3, its credit reaches the counter at edge 10 while the next row to that
       queue is sent, and the counter ends at 2 with one row on its way.
     - a constant stream of 32 shared rows, which sends into the shared queue
       in the cycles its credits return, and a 4-lane task whose rows reach
       one bank under writebacks; an assertion on slice_wq that no queue holds
       more than QUEUE_DEPTH rows, and every loaded register checked through
       an operand read

Known risks in the layout
-------------------------

The requirements name five risks. Each is answered here from release 1.2's
routed layouts: the slice of route-18 and the sequencer of route-19, both
unchanged since release 1.1, and the top of route-23 (the run record "Hand-off
views: the release run"). scripts/risk_figures.tcl measures them (``make
risk-figures``, the run record "Figures of the known risks"). The slice's
timing is read alone with its hand-off parasitics, and the write network's flat
across the hierarchy with every level's parasitics, both in the functional
mode, setup at SS and hold at FF. Figures on SRAM pins rest on the
typical-only SRAM views and are estimates.

Pin density and macros
~~~~~~~~~~~~~~~~~~~~~~

Every slice pin of the execution cluster is on the north edge, on M5, at one
pin every five tracks, so four of every five M5 tracks along the edge stay
free. The nine macros stand in one row 13.31 um below that edge, and the read
logic in the band above the row is less dense than the write queues below it.
M4 is the fullest layer of the band, at about a third of its tracks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - north pins of a slice / of the four slices
     - 422 / 1,688 (south 172, east and west none)
     - route-18
   * - north pins of the top, over 499.7 um
     - 1,688, 3.38 per um
     - route-23
   * - north pins per um of the slice's edge
     - 3.66
     - route-18
   * - pin pitch against the M5 track pitch
     - 0.240 um between every two pins, five tracks of 0.048 um
     - route-18
   * - M5 tracks of the slice that hold a pin
     - 17.6% of 2,400
     - route-18
   * - macro row: width, distance to the north edge, share of the core
     - 99.94 um of the 115.18 um die, 13.31 um, 22.5%
     - route-18
   * - channel between each bank's facing macros
     - 5.03 um, with 15.2% to 28.5% of its 140.9 um2 in cells
     - route-18
   * - cell area in the band above the row / below the row
     - 43.3% of 1,382.3 um2 / 56.1% of 4,272.2 um2
     - route-18
   * - signal track use in the band above the row, M2 to M6
     - 24.2%, 21.9%, 35.0%, 6.4%, 15.5% (whole slice 14.0%, 25.3%, 23.3%,
       13.3%, 15.7%)
     - route-18

The slice's global route ended with no overflow on any layer (route-18, as
route-11 before it).

Operand path
~~~~~~~~~~~~

The operand path keeps 287 ps of setup or more in each of its three stages.
Three registers lie between the request pins and the operand pins of the top,
so the uncontended latency is 3 cycles, as the testbench measures, against a
limit of 5.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - run
   * - request registers through the arbiter to the macros' read pins
     - +287.6 (u_rda.hold_valid to raddr_in of bank 0)
     - +68.2
     - route-18
   * - macro read through the bank crossbar to the operand registers
     - +383.8 (u_shared_ram rdata_out to u_rdb.operand_q[90])
     - +111.0
     - route-18
   * - operand registers to the operand pins (420 ps output delay)
     - +434.3
     - +74.8
     - route-18
   * - registers from ``ex_rd*_addr`` to ``ex_rd*_data`` at the top's pins
     - 3
     -
     - route-18 to route-23, flat

Bank write
~~~~~~~~~~

The grant and steering into the write ports are the tightest of the paths
measured here, with 52.3 ps of setup. On release 1.0 the slice's worst path of
all kept 25.5 ps (signoff-12), a figure not measured again here. The worst
write path starts at the second writeback slot's valid bit
(u_wbpipe.valid_q[1]) and ends at bank 0's write enable. Hold is tightest on
the shared macro's data pins, where only the shared queue's head select lies
between its entries and the macro.

.. list-table::
   :header-rows: 1

   * - paths into the macros' write pins
     - setup at SS (ps)
     - hold at FF (ps)
     - run
   * - write enable
     - +52.3
     - +28.6
     - route-18
   * - address
     - +66.8
     - +21.2
     - route-18
   * - data
     - +89.0
     - +11.6
     - route-18
   * - mask
     - +146.9
     - +21.2
     - route-18
   * - from the read ports' registers
     - +213.4
     - +108.2
     - route-18
   * - from the writeback slots
     - +52.3
     - +54.0
     - route-18
   * - from the queue heads
     - +66.8
     - +11.6
     - route-18

Write network
~~~~~~~~~~~~~

Seven registers lie between the AXI pins and the bank write pins of every
slice, so a row is written 7 cycles after its beat, as the testbench measures,
against a limit of 9. Every hop keeps at least 447 ps of setup. The longest hop
is the west half stage to slice 0, 236.9 um, and it has the least setup. The
slowest edge at a slice pin is 269.7 ps (u_slice0/wn_data[33]), under the
320 ps that the top's SDC sets on the design. Before that limit, on route-10,
the same hop reached u_slice0/wn_data[48] in 596.7 ps. The hop from the
centre stage to the half stages has the least hold, with the credit hop
between the two top stages close behind.

.. list-table::
   :header-rows: 1

   * - hop (flat, route-18 to route-23)
     - setup at SS (ps)
     - hold at FF (ps)
   * - sequencer to the centre stage (4.7 um)
     - +675.6
     - +42.6
   * - centre stage to the half stages (10.5 um west, 6.8 um east)
     - +873.7
     - +13.8
   * - west half stage into u_slice0 (236.9 um) / u_slice1 (111.6 um)
     - +447.9 / +514.7
     - +130.4 / +86.3
   * - east half stage into u_slice2 (11.4 um) / u_slice3 (136.7 um)
     - +617.4 / +535.0
     - +39.0 / +80.9
   * - slices' credits into the half credit stage
     - +596.6
     - +50.0
   * - half credit stage to the centre credit stage
     - +816.2
     - +15.7
   * - centre credit stage into the sequencer
     - +473.4
     - +56.7

The network uses no M7 and hardly any of the channels between the slices. It
crosses to the west below the slice row (see the centre-line figures under
Sensor placement), and the channel between the sequencer and slices 2 and 3 is
the fullest channel.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - channels between the slices
     - 10.10 um, at most 0.1% of their M2 to M7 tracks used
     - route-23
   * - channel between the sequencer and slices 2 and 3
     - 9.45 um, 20.6% of its M2 to M7 tracks used, M4 44.7%
     - route-23
   * - M7 tracks outside the reserved bands
     - 5,318 of 7,807
     - route-23
   * - M7 signal wire
     - 3.9 um in all, none of it the write network's
     - route-23
   * - M7 supply straps
     - 32.0% of the area outside the bands
     - route-23

Sensor placement
~~~~~~~~~~~~~~~~

No bus crosses the sensor. The write network passes the outline's north-south
centre line on M2, M4 and M6 beneath the slices and around the keep-out. Apart
from the sensor's own nets, only wires on M5 and M6 pass over the keep-out,
nine nets on M5 and two on M6. Among them are the clock trunk, scan_in[10] and
[11], and buffered nets of the scan enable (net3851), scan_in[25] (net3634) and
the core reset (net3592).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - sensor centre from the outline's centre
     - 11.8 um
     - route-23
   * - instances, and M1 to M4 shapes, in the sensor and its halo
     - none
     - route-23
   * - nets crossing the sensor and halo without a pin on it, M5 / M6 / M7
     - 9 (clk_trunk_root_net, net3592, net3634, net3851, scan_in[10],
       scan_in[11] and three the script does not name) / 2 (clk_trunk_root_net,
       net3851) / none; no write-network net
     - route-23
   * - signal track use over the sensor and halo, M5 / M6 / M7
     - 2.6% / 0.1% / 0.0%
     - route-23
   * - write-network wires across the centre line below the slices, M2 / M4 / M6
     - 65 / 64 / 39, of 202 / 177 / 42 signal wires on 2,281 / 1,833 / 1,688
       tracks
     - route-23
