# manawatu-pds

manawatu-pds is the programmable data sequencer and the register-file slices of
one shader core of a mobile GPU. Before each task launches, a small RV32I core
runs the task's program, which commands burst engines to fetch constants and
per-lane inputs over a 128-bit AXI4 read port; an align unit and a write network
carry each beat into four register-file slices of four lanes each, which serve
the execution cluster with two operand read ports and one writeback port. When a
task's loads are written, its threads are launched to the scheduler. The design
is implemented in ASAP7 at 900 MHz (SS, 0.63 V, 100 C) in three levels: pds_top,
four copies of pds_slice and one pds_seq, with a black-box thermal sensor at the
top.

![pds_top floorplan from route-36 to route-38: the four slices and the sequencer with their 38 SRAMs, each slice's clock trunk across its macro row, the sensor and its halo, and the M7 bands kept for the fabric](runs/floorplan.svg)

**The design as a whole is not signed off.** pds_slice and pds_seq are signed
off (SIGNOFF PASS, signoff-41 and signoff-42). pds_top ends SIGNOFF OPEN
(signoff-43): 28 checks pass and one item is open, drc rule M4.W.3, with 331
markers, all on supply-via enclosures over the SRAMs inside the partitions. The
sign-off command draws those SRAMs' LEF pins only at the level that places
them, so at the top each enclosure stands alone. The rule is listed in
tb/pending as a 'tool:' row, and our own check (`make drc-nested-pins`)
finds every marker on such a pin. At a release the slice fails its mutant bar
on the top's bench alone, another 'tool:' row. Both rows were tried again on
this release. Release 1.4's make passed every own check that it ran; `make
scan-enable`, added after it and run by hand on its folder, fails at the top:
hold from `scan_en` into the sensor domain's 75 scan enables is not timed
(listed in tb/pending).

## Targets and results

Release 1.4 mends the readback order on the status stream (a readback's header
now waits for its data word, and samples flow until it leaves) and makes the
shift mode time every register and `scan_en` itself. Every figure below comes
from its release run (the run record "Readback order and shift timing: the
release run"): the partitions were laid out by make at 3735bff from an empty
build folder, and `make -j 3 signoff SIGNOFF_FLAGS=--record` then ran without
a break on the same folder at 3c6e959, whose partition inputs have the same
content, so it kept their stages. It built the top (route-38), the sign-off
runs signoff-41, -42 and -43 (runs/signoff.csv from --record) and our own
checks, and ended with status 0. Slack is from the sign-off command on
extracted parasitics. Earlier releases' figures are in the section Releases.

| target | specification | measured | run |
|---|---|---|---|
| core clock 1111 ps at SS, setup | met at every level | pds_slice +33.3 ps, pds_seq +21.7 ps, pds_top +92.0 ps | signoff-41, -42, -43 |
| hold, every corner and mode | met | pds_slice +6.2 ps, pds_seq +8.8 ps, pds_top +3.5 ps (FF); shift mode now times every register and `scan_en` (below) | signoff-41, -42, -43 |
| flat timing across the levels, extracted | clean | func: setup +21.7 ps at SS, +216.6 ps at TT, +273.2 ps at FF; hold +15.4, +10.8, +6.9 ps; shift: setup +3,047.4, +4,101.0, +4,614.0 ps, hold +1.7, +10.8, +6.9 ps | make flat-timing and flat-timing-typical on route-36, -37, -38 |
| power on the sign-off workload, release 1.1 | each memory at most its gate duty times its 1.0 figure plus 10% of it; about 40 mW a slice expected | every memory within its bound in release 1.1 (its run record; the macro power is unchanged since, 25.60 mW a slice); pds_slice 27.58 mW (65.98 in 1.0), pds_seq 11.85 mW (15.07), pds_top 126.5 mW with the sensor counted once (284.6) | signoff-41, -42, -43; make memory-duty on release 1.1 |
| 16-lane task, 16 registers a lane, first beat to last row | at most 80 cycles | 70 | bench workload, every sign-off run |
| fabric stall, execution writing back every other cycle | 0 cycles | 0 in every run | bench, every sign-off run |
| operand latency, uncontended | at most 5 cycles | 3 | bench |
| fabric beat to farthest bank, uncontended | at most 9 cycles | 7 aligned, 8 misaligned | bench workload, misaligned |
| cells | about 112,000 placed | 105,361 routed: slice 17,881 a copy, sequencer 25,678, top 8,159 (105,141 in 1.3) | signoff-41, -42, -43 (route-36, -37, -38) |
| outline, fixed at RTL freeze | about 2.5:1, 52% in each partition | 499.662 x 199.800 um (2.50:1); slice 52.4%, sequencer 51.9% at sizing | layout checks; manawatu-pds plan, RTL freeze and outline |
| channels between partitions | at most 12 um | 10.10 um between slices, 9.45 um sequencer to slice 2 | layout checks, route-38 |
| sensor centre from outline centre | at most 15 um | 11.8 um | layout checks, route-38 |
| M7 tracks reserved | one third | 31.9% of tracks, 31.8% of the outline, no M7 wire in the bands, and the top's abstract leaves them open | layout checks, route-38; the top's abstract check |
| SLVT share | at most 28% of cells | slice 3.2%, sequencer 5.1%, top 4.8%, whole design 3.8% | layout checks, route-36, -37, -38 |
| static IR drop, per rail | at most 3% (0.5% a partition, 2.5% the top) | slice 0.232%, sequencer 0.227%, top 0.637% (4.46 mV, VDD) | signoff-41, -42, -43 |
| IR drop at the sensor's supply pins | at most 1% | at most 0.637% VDD (4.46 mV) and 0.603% VSS, the top's worst pins in sign-off; our grid check reads 0.33% VDD and 0.24% VSS | signoff-43; layout checks, route-38 |
| port-register skew | 5% of the period (55.5 ps) | functional: slice 48.2 ps at SS, 32.8 ps at FF; sequencer 28.1 ps; top 40.3 ps; in shift every register on a `scan_en` path counts, at most 65.9 ps (top) against 500 ps | signoff-41, -42, -43 |
| clock-pin slew at TT | at most 60 ps | slice 42.4 ps, sequencer 41.6 ps, top 34.8 ps | signoff-41, -42, -43 |
| signal slew, every pin and the partitions' pins at the top | at most 320 ps | met at every level; at most 269.9 ps at the slices' write-network pins (SS) | signoff-41, -42, -43; make risk-figures on route-38 |
| scan chains | at most 1,500 flops, each flushed | 5 x 1,100 a slice, 4 x 1,113 sequencer, 27 chains in all; every chain flushes (27,485 flops) | scan flush, route-36, -37, -38 |
| no control output unknown after reset | four-state simulation | passes at every level, RTL and netlist | reset simulation, route-36, -37, -38 |
| mutants caught, per level | 85% all, 70% control | seq 100% and 80%, top 90.0% and 100%, slice 93.3% and 100% (83.3% of all and 90% of control by the top's bench alone, a tool row at a release) | signoff-41, -42, -43 |
| line and branch coverage | 90% | 100% at every level | signoff-41, -42, -43 |

Release 1.3's own targets, against release 1.2 (the plan, section Area and
power recovery):

| item | release 1.2 | target | release 1.3 | run |
|---|---|---|---|---|
| slice hold buffers added by the repair at global route | 1,509 | at most 500 | 243 | route-33 |
| slice north band's mean against the registers' mean at FF, global-route estimate | +39 ps | within 10 ps | +0.9 ps (+1.7 ps at SS) | scripts/grt_hold_probe.tcl on route-33 |
| each partition's mean register against the top's ideal registers at the top's ideal-clock stages | -412.3 ps (slice, SS) | within 5 ps, every corner | 0.0 ps at SS on the stages' own SDC; at TT 23.9 ps and at FF 36.5 ps there, 0.0 ps with each corner's own figures (a miss, listed in tb/pending) | make ideal-probe on route-38's floorplan and placement |
| slice port-register skew, SS and FF | 49.9 ps (SS) | at most 35 ps | 44.7 ps at SS (a miss, listed in tb/pending), 29.0 ps at FF | signoff-38 |
| top SLVT share | 16.1% | at most 6% | 5.2% | layout checks, route-38 |
| power on the sign-off workload | 27.69 / 11.85 / 126.7 mW (top restated with the sensor once) | no higher at any level | 27.58 / 11.85 / 126.4 mW | signoff-38, -39, -40 |
| leakage | 1.194 / 0.296 / 1.425 mW | reported | 1.193 / 0.296 / 1.412 mW (the top's includes the sensor's 1.400 mW) | signoff-38, -39, -40 |

Release 1.4's own items (the run record "Readback order and shift timing: the
release run"):

| item | release 1.3 | release 1.4 | run |
|---|---|---|---|
| readback header and data word on the status stream | header when the packet entered the sequencer's intake, data 2 to 3 cycles later idle and after the whole program behind a task, samples held back meanwhile | header once its data word is held, data in the next cycle, samples flow until the header leaves; tests/readback_order_tb.sv fails on the old RTL | bench, coverage and mutants at every level |
| registers clocked in shift | slice 188 of 5,506, sequencer 778 of 4,454, top 930 of 1,051 (48, 77 and 5 clock gates stopped) | all, no gate stopped, no unconstrained endpoint | make shift-clocking on route-36, -37, -38 with each SDC |
| endpoints timed by sign-off | 25,206 / 18,722 / 9,490 | 30,751 / 23,251 / 10,673 | signoff-38 to -43 (timed_endpoints) |
| `scan_en` to every SE pin and test enable, setup and hold at SS and FF | not timed | slice and sequencer: every enable, hold at least +12.9 ps; top: every enable for setup, 980 of 1,055 for hold (+7.2 ps), the sensor domain's 75 untimed (a miss, listed) | make scan-enable on route-36, -37, -38 |

## Status

Release 1.4 is built from 3c6e959 and recorded (the section Releases). Its RTL
differs from release 1.3's in top_status alone: a readback's header waits there
until its data word is held, so that the two leave in consecutive cycles and
samples flow until the header leaves. The shift SDCs hold no case analysis on
`scan_en`, so that the timer clocks every register behind a clock gate and
times `scan_en` itself, and the flow repairs `scan_en`'s hold (the integration
notes say how the shift SDC must be read). The floorplan, pins and clock
structure are release 1.3's.

Closed, each with its run:

- The specification, the design review (with rows G1 to G4 on the gating, V1
  to V5 on the views and A1 to A5 on release 1.3), the reference model and
  its cases, the protocol model, the RTL and the testbench (every run passes
  at every level, with the locked bench unchanged, and the extra bench
  tests/readback_order_tb.sv in coverage and mutants). The extra bench
  tests/base_readback_tb.sv, added after release 1.4 with no change to the
  RTL, reads every bit of every base register back as 0 and as 1 (the run
  record "Mutants and coverage", section Base register readback); it runs in
  CI's coverage and mutants of pds_top and was not in release 1.4's sign-off
  runs. The extra bench tests/axi_address_tb.sv, added after release 1.4 in
  the same way, compares every AR burst, all 40 address bits, with the
  bursts that the specification gives for the queued commands (the run
  record "Mutants and coverage", section AXI read address); it runs in CI's
  coverage and mutants of pds_top and pds_seq and was not in release 1.4's
  sign-off runs.
- Shift timing of every register at every level, in sign-off and in flat
  timing (`make shift-clocking` counts the stopped gates).
- Hand-off views as in release 1.2, written one session a corner; `make
  view-arcs` and `make view-compare` pass on the release run (38,718
  endpoints within -9.24 and +0.88 ps).
- The slice's north trunk and the top's ideal-clock stages of release 1.3,
  built again (`make ideal-probe` passes).
- Memory clock gating, partition IR, top IR and the sensor's pins, clock-pin
  slew at every level, flat timing at SS, TT and FF in both modes, and the
  known risks' figures, within `make checks`.

Open:

- pds_top drc rule M4.W.3, a 'tool:' row in tb/pending, as above.
- `signoff run --release` at pds_slice fails on the mutant bar, a 'tool:' row
  in tb/pending: by the top's bench alone the slice catches 25 of 30 mutants
  (83.3%, 85 needed). Two survivors only widen a register file's gate enable,
  which sign-off sets aside for a kit RAM's pin names but not for the ASAP7
  kit's fakeregfile; the extra bench tests/slice_gate_tb.sv catches both and
  stands in. After release 1.4's make, `signoff run --release` (make
  release-bars-LEVEL) gave PASS at pds_seq, FAIL at pds_slice on this item
  alone, and FAIL at pds_top on the M4.W.3 tool row and on levels, which
  reads the slice's failing release report; the top's bar ran after the
  partitions' bars had ended (as on release 1.3).
- `make scan-enable` fails at the top: hold from `scan_en` into the sensor
  domain's 75 scan enables (u_sensor_if's flops and two clock gates on
  `sensor_clk`) is not timed, because `scan_en`'s budget is given on `clk` and
  hold between the asynchronous clocks is false-pathed. Every other enable of
  every level is timed both ways and meets (the top's worst hold +7.2 ps at
  FF). A probe with `scan_en` also budgeted on `sensor_clk` timed all 1,055
  enables and passed; it needs the top's sign-off run again. Listed in
  tb/pending.
- The slice's port-register skew at SS is 48.2 ps against release 1.3's aim
  of 35 ps (limit 55.5; 44.7 ps in 1.3). Its latest port register,
  u_rda.in_addr[7], hangs on a register-tree leaf north of the row whose feed
  buffer the tree builder put inside bank 2's channel, so the north trunk
  leaves that branch off. Listed in tb/pending.
- The top's ideal-clock offsets at TT and FF: `set_clock_latency` has no
  corner option, so the flow's two-corner stages carry the SS figures, and
  the mean register stands 24.0 ps (TT) and 36.8 ps (FF) from the ideal ones
  there. Listed in tb/pending.
- The top has 8,159 cells (7,831 in 1.3, 7,242 in 1.2): its tree step put
  1,864 hold buffers at endpoints, 626 of them at the partitions' inputs, and
  the port-register step 174 delay buffers. Not traced.
- `make view-compare` failed on release 1.3's release run (three `rst_n` hold
  endpoints at SS, +1.03 to +1.29 ps against a +1 ps band) and passes on
  release 1.4's (at most +0.88 ps, at `scan_en`). The cause of the earlier
  miss was not traced.
- The 2 ps allowance on late output groups and the second early clock margin
  are found on the view comparison, not derived as bounds (the plan).
- scan_stitch.tcl's ``::net_driver`` returns the driving pin, and
  flow/common/clock_nets.tcl's, which the tree hooks now share, returns the
  instance. No session loads both, but the name is reused; scan_reorder.tcl,
  scan_ends.tcl and clock_orphans.tcl keep copies of their own.

## Releases

A clone may carry no tags, so each release is named by the commit that its
release run built.

| release | built from | recorded in | figures |
|---|---|---|---|
| 1.0 | e0b3755 (tag v1.0) | f7f4f69, the run record "The final run" | setup +25.5 / +16.9 / +44.7 ps, hold +5.3 / +4.5 / +4.0 ps, power 65.98 / 15.07 / 284.6 mW (slice / sequencer / top), top IR 1.31% VDD; signoff-16, -17, -18 |
| 1.1 | ca8c457, with the top's port-register step of d5f8f23 (tag v1.1 on the commit that records the run) | the run record "Memory clock gating: the release run" | setup +32.2 / +20.1 / +27.2 ps, hold +4.2 / +8.4 / +5.8 ps, power 27.69 / 11.85 / 128.2 mW, top IR 0.607% VDD; signoff-22, -23, -24 |
| 1.2 | ba641c6, in one make without a break that ended with status 0 (tag v1.2 on the commit that records the run; built before from 44841c5, whose views left one endpoint 1.25 ps optimistic; from d866230, whose make was started twice; and from d706b7e, whose top run read a partition's release report written beside it; the last three have the same build inputs) | the run record "Hand-off views: the release run" | setup +32.2 / +20.1 / +66.4 ps, hold +4.2 / +8.4 / +4.9 ps, power 27.69 / 11.85 / 128.1 mW, top IR 0.606%; signoff-35, -36, -37 |
| 1.3 | e1a40a9, in one make without a break that ended with an error on `make view-compare` alone (three `rst_n` hold endpoints at SS, +1.03 to +1.29 ps) | the run record "Area and power recovery: the release run" | setup +31.2 / +21.1 / +55.9 ps, hold +9.2 / +8.7 / +5.4 ps, power 27.58 / 11.85 / 126.4 mW (the sensor once), top IR 0.603%; signoff-38, -39, -40 |
| 1.4 | 3c6e959, in one make without a break that ended with status 0, on partition stages built by make at 3735bff from the same content | the run record "Readback order and shift timing: the release run" | setup +33.3 / +21.7 / +92.0 ps, hold +6.2 / +8.8 / +3.5 ps, power 27.58 / 11.85 / 126.5 mW, top IR 0.637%; signoff-41, -42, -43 |

Each release stays buildable from its commit: check out e0b3755 (1.0),
8fa819e (1.1), or the 1.2, 1.3 or 1.4 commit above in a clone of its own, link its build/
to an empty folder of its own, and run `make -j 3 signoff`. Release 1.0's
tree stage was rebuilt so on this machine for release 1.1's baseline and gave
its hold buffer counts to the buffer, and release 1.1 was confirmed so in one
uninterrupted run (confirm-1). Release 1.2's partitions are release 1.1's,
built again from their commit's unchanged inputs. Run the release bars
(`make release-bars-LEVEL`) only after `make signoff` has ended: the top's
levels check takes a partition's release report under build/signoff when one
is there. The Makefile's release-order step stops the bars until the
top's sign-off report is newer than its GDS.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the design, one module per file |
| tb/ | the top-level testbench, unit benches and the behavioural models of the memories and the sensor |
| model/ | the Python reference model, its RV32I assembler and case generator, and the Murphi models |
| tests/ | test programs (tests/programs), the cases that the model writes (tests/cases) and the extra benches of pds_slice, pds_seq and pds_top |
| constraints/ | SDC by level and mode |
| flow/ | OpenROAD-flow-scripts configuration and our Tcl hooks, by level |
| scripts/ | our own checks: floorplan, layout, clock and supply, scan flush, four-state reset, flat timing, `scan_en` to every enable, the views against flat timing, the views written twice, the known risks' figures and the nested SRAM pins; the hand-off files' sums and the mutant seed probe |
| views/ | the thermal sensor's LEF and Liberty |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | the plan, the interface specification, the design review and the integration notes |
| runs/ | the run table, run records, layout pictures and the sign-off figures (signoff.csv) |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD with
OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog, OpenSTA, KLayout,
Python 3 and, outside CI, `rumur` for `make model`. Only SIGNOFF PASS from
`signoff` counts as signed off. Where the command cannot judge the design, the
item stands in tb/pending as a 'tool:' row with our own check beside it.
There are two such rows. The top's drc rule M4.W.3 has `make
drc-nested-pins` as its stand-in, and the slice's mutant bar at a release,
which counts the slice's own bench alone, has the extra bench
tests/slice_gate_tb.sv.

## Use

    make test          # what CI runs
    make -j 3 signoff  # every level to GDS, the sign-off command at every level, our own checks
    make handoff       # GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of every level in build/handoff
    make checks        # our own checks on the final databases
    make release-bars  # signoff run --release at every level, after make signoff has ended
    make cases         # regenerate tests/cases from the reference model
    make model         # the Murphi models of the write network

Stages rerun when the content of their inputs changes (stamps under
build/stamps), so a new checkout over a kept build folder rebuilds only what
changed. Keep build/ as a link to a folder outside the checkout. From an empty
build folder on a machine with 15 cores, `make -j 3 signoff` runs the
partitions side by side at six threads each (their GDS after 1 h 01 min and
1 h 05 min on release 1.1) and the top after them at twelve, with the
partitions' sign-off runs beside the top's layout, then the top's sign-off run
and the checks (the run records "Memory clock gating: the release run" and
"Stage times"). `make memory-duty` counts each memory's port and gate duty on
the workload, `make macro-gates-pds_slice` reports the memory clock gates at
global route, and `make view-compare` compares the partitions' views with flat
timing. `make shift-clocking` counts the registers that each level's shift SDC clocks, `make scan-enable` times `scan_en` to every enable, and `make picture-floorplan` draws the picture
above from the routed databases.
