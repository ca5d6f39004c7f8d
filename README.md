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

![pds_top floorplan from route-33 to route-35: the four slices and the sequencer with their 38 SRAMs, each slice's clock trunk across its macro row, the sensor and its halo, and the M7 bands kept for the fabric](runs/floorplan.svg)

**The design as a whole is not signed off.** pds_slice and pds_seq are signed
off (SIGNOFF PASS, signoff-38 and signoff-39). pds_top ends SIGNOFF OPEN
(signoff-40): 28 checks pass and one item is open, drc rule M4.W.3, with 331
markers, all on supply-via enclosures over the SRAMs inside the partitions. The
sign-off command draws those SRAMs' LEF pins only at the level that places
them, so at the top each enclosure stands alone. The rule is listed in
tb/pending as a 'tool:' row, and our own check (`make drc-nested-pins`)
finds every marker on such a pin. At a release the slice fails its mutant bar
on the top's bench alone, another 'tool:' row. Both rows were tried again on
this release and gave the same. Release 1.3's release run missed one of our
own checks: `make view-compare` found three boundary endpoints whose view
reads hold at SS 1.03 to 1.29 ps more optimistic than flat timing, past the
band's +1 ps (the `rst_n` pins of u_seq, u_slice1 and u_slice2, with 117 to
176 ps of hold slack), so that make ended with an error. Every other own check
passes. The RTL of release 1.3 is release 1.1's.

## Targets and results

Release 1.3 recovers area and power (the plan, section Area and power
recovery): the slice's north band has its own clock trunk across the macro
row, the port budgets count from the mean at every stage, and the top's
ideal-clock stages see the partitions' registers where the tree will put them.
Every figure below comes from its release run (the run record "Area and power
recovery: the release run"): `make -j 3 signoff SIGNOFF_FLAGS=--record` on a
clean clone of e1a40a9 with an empty build folder, run without a break. It
built every level (route-33, -34 and -35), the views, the sign-off runs
signoff-38, -39 and -40 (runs/signoff.csv from --record) and our own checks,
and ended with an error on `make view-compare` alone. Slack is from the
sign-off command on extracted parasitics.
Earlier releases' figures are in the section Releases.

| target | specification | measured | run |
|---|---|---|---|
| core clock 1111 ps at SS, setup | met at every level | pds_slice +31.2 ps, pds_seq +21.1 ps, pds_top +55.9 ps | signoff-38, -39, -40 |
| hold, every corner and mode | met | pds_slice +9.2 ps, pds_seq +8.7 ps, pds_top +5.4 ps (FF) | signoff-38, -39, -40 |
| flat timing across the levels, extracted | clean | func: setup +21.1 ps at SS, +215.2 ps at TT, +271.5 ps at FF; hold +9.4, +10.1, +5.4 ps; shift: hold +20.5, +13.0, +5.4 ps | make flat-timing and flat-timing-typical on route-33, -34, -35 |
| power on the sign-off workload, release 1.1 | each memory at most its gate duty times its 1.0 figure plus 10% of it; about 40 mW a slice expected | every memory within its bound in release 1.1 (its run record; the macro power is unchanged since, 25.60 mW a slice); pds_slice 27.58 mW (65.98 in 1.0), pds_seq 11.85 mW (15.07), pds_top 126.4 mW with the sensor counted once (284.6) | signoff-38, -39, -40; make memory-duty on release 1.1 |
| 16-lane task, 16 registers a lane, first beat to last row | at most 80 cycles | 70 | bench workload, every sign-off run |
| fabric stall, execution writing back every other cycle | 0 cycles | 0 in every run | bench, every sign-off run |
| operand latency, uncontended | at most 5 cycles | 3 | bench |
| fabric beat to farthest bank, uncontended | at most 9 cycles | 7 aligned, 8 misaligned | bench workload, misaligned |
| cells | about 112,000 placed | 105,141 routed: slice 17,909 a copy, sequencer 25,674, top 7,831 (109,306 in 1.2, the difference being hold buffers the slice no longer needs) | signoff-38, -39, -40 (route-33, -34, -35) |
| outline, fixed at RTL freeze | about 2.5:1, 52% in each partition | 499.662 x 199.800 um (2.50:1); slice 52.4%, sequencer 51.9% at sizing | layout checks; manawatu-pds plan, RTL freeze and outline |
| channels between partitions | at most 12 um | 10.10 um between slices, 9.45 um sequencer to slice 2 | layout checks, route-35 |
| sensor centre from outline centre | at most 15 um | 11.8 um | layout checks, route-35 |
| M7 tracks reserved | one third | 31.9% of tracks, 31.8% of the outline, no M7 wire in the bands, and the top's abstract leaves them open | layout checks, route-35; the top's abstract check |
| SLVT share | at most 28% of cells | slice 3.2%, sequencer 5.1%, top 5.2%, whole design 3.8% | layout checks, route-33, -34, -35 |
| static IR drop, per rail | at most 3% (0.5% a partition, 2.5% the top) | slice 0.232%, sequencer 0.227%, top 0.603% (4.22 mV) | signoff-38, -39, -40 |
| IR drop at the sensor's supply pins | at most 1% | 0.603% VSS (4.22 mV), the top's worst pin in sign-off; our grid check reads 0.33% VDD and 0.24% VSS | signoff-40; layout checks, route-35 |
| port-register skew | 5% of the period (55.5 ps) | slice 44.7 ps at SS, 29.0 ps at FF; sequencer 29.1 ps; top 38.7 ps | signoff-38, -39, -40 |
| clock-pin slew at TT | at most 60 ps | slice 40.8 ps, sequencer 45.3 ps, top 37.0 ps | signoff-38, -39, -40 |
| signal slew, every pin and the partitions' pins at the top | at most 320 ps | met at every level; at most 269.9 ps at the slices' write-network pins (SS) | signoff-38, -39, -40; make risk-figures on route-35 |
| scan chains | at most 1,500 flops, each flushed | 5 x 1,100 a slice, 4 x 1,113 sequencer, 27 chains in all; every chain flushes (27,453 flops) | scan flush, route-33, -34, -35 |
| no control output unknown after reset | four-state simulation | passes at every level, RTL and netlist | reset simulation, route-33, -34, -35 |
| mutants caught, per level | 85% all, 70% control | seq 100% and 80%, top 90.0% and 95.0%, slice 93.3% and 100% (83.3% of all and 90% of control by the top's bench alone, a tool row at a release) | signoff-38, -39, -40 |
| line and branch coverage | 90% | 100% at every level | signoff-38, -39, -40 |

Release 1.3's own targets, against release 1.2 (the plan, section Area and
power recovery):

| item | release 1.2 | target | release 1.3 | run |
|---|---|---|---|---|
| slice hold buffers added by the repair at global route | 1,509 | at most 500 | 243 | route-33 |
| slice north band's mean against the registers' mean at FF, global-route estimate | +39 ps | within 10 ps | +0.9 ps (+1.7 ps at SS) | scripts/grt_hold_probe.tcl on route-33 |
| each partition's mean register against the top's ideal registers at the top's ideal-clock stages | -412.3 ps (slice, SS) | within 5 ps, every corner | 0.0 ps at SS on the stages' own SDC; at TT 23.9 ps and at FF 36.5 ps there, 0.0 ps with each corner's own figures (a miss, listed in tb/pending) | make ideal-probe on route-35's floorplan and placement |
| slice port-register skew, SS and FF | 49.9 ps (SS) | at most 35 ps | 44.7 ps at SS (a miss, listed in tb/pending), 29.0 ps at FF | signoff-38 |
| top SLVT share | 16.1% | at most 6% | 5.2% | layout checks, route-35 |
| power on the sign-off workload | 27.69 / 11.85 / 126.7 mW (top restated with the sensor once) | no higher at any level | 27.58 / 11.85 / 126.4 mW | signoff-38, -39, -40 |
| leakage | 1.194 / 0.296 / 1.425 mW | reported | 1.193 / 0.296 / 1.412 mW (the top's includes the sensor's 1.400 mW) | signoff-38, -39, -40 |

## Status

Release 1.3 is built from e1a40a9 and recorded (the section Releases). It
changes no RTL, outline or pin. In the slice the registers north of the macro
row hang on a clock trunk of their own that crosses the row in bank 2's
channel, between two buffers whose sites are kept free from the floorplan on,
and the tree hook holds the port registers near the mean. The partitions'
global route counts the port budgets from the register nearest the mean on
its own estimate. The top's stages before its tree give the partition clock
pins the ideal clock's transition and a latency that puts each partition's
mean register level with the top's ideal registers (the integration notes,
section Ideal-clock stages). The slice's repair at global route now adds 243
hold buffers against 1,509, the slice has 1,188 cells fewer, and the top's
SLVT share is 5.2% against 16.1%. The sensor's power is counted once, from
its Liberty, in the top's power and IR figures, since the locked limits no
longer add a macro figure for it.

Closed, each with its run:

- The specification, the design review (with rows G1 to G4 on the gating, V1
  to V5 on the views and A1 to A5 on this release), the reference model and
  its cases, the protocol model, the RTL and the testbench (every run passes
  at every level, with the locked bench unchanged).
- Hand-off views as in release 1.2, written one session a corner; `make
  view-arcs` passes on every view of the release run.
- The slice's north band: +0.9 ps from the registers' mean at FF and +1.7 ps
  at SS on the global route (+39 ps at FF in 1.2), with the trunk routed
  straight (1 x 31 um over pins 1 x 31 um, 5.35 fF), no overflow anywhere,
  and 243 hold buffers at global route.
- The top's ideal-clock stages: no setup miss at the floorplan or the
  placement repair (734 and 758 in 1.2), and `make ideal-probe` places each
  partition's mean register within 0.0 ps of the top's ideal registers at SS
  on the stages' own SDC, and at every corner with that corner's figures; it
  fails on release 1.2's SDC. The cause in release 1.2's record (the view's
  latest register) was wrong: the timer read the earliest register's table
  at a computed pin slew of 2.5 ns (the run record "Area and power recovery:
  the release run").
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
  stands in. After release 1.3's make, `signoff run --release` (make
  release-bars-LEVEL) gave PASS at pds_seq, FAIL at pds_slice on this item
  alone, and FAIL at pds_top on the M4.W.3 tool row and on levels, which
  reads the slice's failing release report; the top's bar ran after the
  partitions' bars had ended.
- `make view-compare` fails on release 1.3's release run: at SS the views of
  u_seq, u_slice1 and u_slice2 read hold at ``rst_n`` 1.29, 1.12 and 1.03 ps
  more optimistic than flat timing (band +1 ps; 117 to 176 ps of hold slack
  there). Every other endpoint of the 38,724 lies within -8.81 and +1 ps. The
  cause is not traced.
- The slice's port-register skew at SS is 44.7 ps against the release's
  35 ps (limit 55.5). Its latest port register, u_rda.in_addr[7], hangs on a
  register-tree leaf north of the row whose feed buffer the tree builder put
  inside bank 2's channel, under the row's top edge, so the trunk's rule
  (loads north of the row on nets that start south of it) left that branch
  off the trunk. Listed in tb/pending after one attempt.
- The top's ideal-clock offsets at TT and FF: `set_clock_latency` has no
  corner option, so the flow's two-corner stages carry the SS figures, and
  the mean register stands 23.9 ps (TT) and 36.5 ps (FF) from the ideal ones
  there. Listed in tb/pending.
- The top has 589 cells more than in 1.2 (7,831): the tree step put 1,577
  hold buffers at endpoints against 1,210, 364 of them at the partitions'
  inputs against 38, and the port-register step 175 delay buffers against
  none. Not traced in this release.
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

Each release stays buildable from its commit: check out e0b3755 (1.0),
8fa819e (1.1), or the 1.2 or 1.3 commit above in a clone of its own, link its build/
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
| tests/ | test programs (tests/programs) and the cases that the model writes (tests/cases) |
| constraints/ | SDC by level and mode |
| flow/ | OpenROAD-flow-scripts configuration and our Tcl hooks, by level |
| scripts/ | our own checks: floorplan, layout, clock and supply, scan flush, four-state reset, flat timing, the views against flat timing, the views written twice, the known risks' figures and the nested SRAM pins; the hand-off files' sums and the mutant seed probe |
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
timing. `make picture-floorplan` draws the picture
above from the routed databases.
