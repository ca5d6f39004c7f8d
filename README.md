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

![pds_top floorplan: the four slices and the sequencer with their 38 SRAMs, the sensor and its halo, and the M7 bands kept for the fabric](runs/floorplan.svg)

**The design as a whole is not signed off.** pds_slice and pds_seq are signed
off (SIGNOFF PASS, signoff-35 and signoff-36). pds_top ends SIGNOFF OPEN
(signoff-37): 28 checks pass and one item is open, drc rule M4.W.3, with 331
markers, all on supply-via enclosures over the SRAMs inside the partitions. The
sign-off command draws those SRAMs' LEF pins only at the level that places
them, so at the top each enclosure stands alone. The rule is listed in
tb/pending as a 'tool:' row, and our own check (`make drc-nested-pins`)
finds every marker on such a pin. At a release the slice fails its mutant bar
on the top's bench alone, another 'tool:' row. Both rows were tried again on
this release and gave the same. Every one of our own checks passes, `make
view-compare` included. The RTL of release 1.2 is release 1.1's.

## Targets and results

Release 1.2 rewrites the timing views and lays the top out again on them (the
plan, section Hand-off timing views). Every figure below comes from its
release run (the run record "Hand-off views: the release run"): `make -j 3
signoff SIGNOFF_FLAGS=--record` on a clean clone of ba641c6 with an empty
build folder on a newly set up machine, started at the start of a session
and run to its end without a break, with status 0. It built every level
(route-30, -31 and -32), the views, the sign-off runs signoff-35, -36 and -37
(runs/signoff.csv, unchanged by --record) and our own checks, and every
figure and check line equals the earlier release runs'. The partitions'
figures equal release 1.1's. Slack is from the sign-off command on extracted parasitics.
Earlier releases' figures are in the section Releases.

| target | specification | measured | run |
|---|---|---|---|
| core clock 1111 ps at SS, setup | met at every level | pds_slice +32.2 ps, pds_seq +20.1 ps, pds_top +66.4 ps (on the new views) | signoff-35, -36, -37 |
| hold, every corner and mode | met | pds_slice +4.2 ps, pds_seq +8.4 ps, pds_top +4.9 ps (FF) | signoff-35, -36, -37 |
| flat timing across the levels, extracted | clean | func: setup +20.1 ps at SS, +212.3 ps at TT, +266.8 ps at FF; hold +14.2, +14.3, +4.2 ps; shift: hold +29.5, +15.3, +4.2 ps | make flat-timing and flat-timing-typical on route-30, -31, -32 |
| power on the sign-off workload, release 1.1 | each memory at most its gate duty times its 1.0 figure plus 10% of it; about 40 mW a slice expected | every memory within its bound (table in the run record); pds_slice 27.69 mW (65.98 in 1.0), pds_seq 11.85 mW (15.07), pds_top 128.1 mW (284.6) | signoff-35, -36, -37; make memory-duty |
| 16-lane task, 16 registers a lane, first beat to last row | at most 80 cycles | 70 | bench workload, every sign-off run |
| fabric stall, execution writing back every other cycle | 0 cycles | 0 in every run | bench, every sign-off run |
| operand latency, uncontended | at most 5 cycles | 3 | bench |
| fabric beat to farthest bank, uncontended | at most 9 cycles | 7 aligned, 8 misaligned | bench workload, misaligned |
| cells | about 112,000 placed | 109,306 routed: slice 19,097 a copy, sequencer 25,676, top 7,242 | signoff-35, -36, -37 (route-30, -31, -32) |
| outline, fixed at RTL freeze | about 2.5:1, 52% in each partition | 499.662 x 199.800 um (2.50:1); slice 52.4%, sequencer 51.9% at sizing | layout checks; manawatu-pds plan, RTL freeze and outline |
| channels between partitions | at most 12 um | 10.10 um between slices, 9.45 um sequencer to slice 2 | layout checks, route-32 |
| sensor centre from outline centre | at most 15 um | 11.8 um | layout checks, route-32 |
| M7 tracks reserved | one third | 31.9% of tracks, 31.8% of the outline, no M7 wire in the bands, and the top's abstract leaves them open | layout checks, route-32; the top's abstract check |
| SLVT share | at most 28% of cells | slice 3.1%, sequencer 5.1%, top 16.1%, whole design 4.5% | layout checks, route-30, -31, -32 |
| static IR drop, per rail | at most 3% (0.5% a partition, 2.5% the top) | slice 0.288%, sequencer 0.227%, top 0.606% (4.24 mV) | signoff-35, -36, -37 |
| IR drop at the sensor's supply pins | at most 1% | 0.606% VDD (4.24 mV), the top's worst pin in sign-off; our grid check reads 0.33% VDD and 0.24% VSS | signoff-37; layout checks, route-32 |
| port-register skew | 5% of the period (55.5 ps) | slice 49.9 ps, sequencer 27.7 ps, top 46.9 ps | signoff-35, -36, -37 |
| clock-pin slew at TT | at most 60 ps | slice 48.1 ps, sequencer 41.8 ps, top 33.1 ps | signoff-35, -36, -37 |
| signal slew, every pin and the partitions' pins at the top | at most 320 ps | met at every level; at most 269.7 ps at the slices' write-network pins (SS) | signoff-35, -36, -37; make risk-figures on route-32 |
| scan chains | at most 1,500 flops, each flushed | 5 x 1,100 a slice, 4 x 1,113 sequencer, 27 chains in all; every chain flushes (27,453 flops) | scan flush, route-30, -31, -32 |
| no control output unknown after reset | four-state simulation | passes at every level, RTL and netlist | reset simulation, route-30, -31, -32 |
| mutants caught, per level | 85% all, 70% control | seq 100% and 80%, top 90.0% and 100%, slice 93.3% and 100% (83.3% of all and 90% of control by the top's bench alone, a tool row at a release) | signoff-35, -36, -37 |
| line and branch coverage | 90% | 100% at every level | signoff-35, -36, -37 |

## Status

Release 1.2 is built and recorded; its commit is in the section Releases. It
changes no RTL and no partition layout. The partitions' timing views, and
pds_top's own, are now measured from each level's own timing with a late and
an early group for every arc, and the top was laid out again on them. They
agree with flat timing at every boundary endpoint, in both modes, at SS, TT
and FF, within the band of -10 to +1 ps: -8.62 to +0.13 ps over 38,724
endpoints on the release run (the run record "Partition views against the
flat run"). Every late output group carries a 2 ps allowance for the top's
wire, without which one slice output read 1.25 ps optimistic at FF.

Closed, each with its run:

- The specification, the design review (with rows G1 to G4 on the gating and
  V1 to V5 on the views), the reference model and its cases, the protocol
  model, the RTL and the testbench (every run passes at every level, with the
  locked bench unchanged).
- Hand-off views: per-input setup and hold over clock and data edge, late and
  early groups per output and combinational arc, the levels' own derates, no
  uncertainty, and margins for their lumped pin capacitance (the plan, section
  Hand-off timing views). `make view-arcs` shows every figure of every view
  read back as measured, the late group in the setup analysis and the early
  one in the hold analysis. `make view-compare` passes on the release run (route-32) in both modes at
  SS, TT and FF, -8.62 to +0.13 ps.
- The top timed on the new views, with no second derate on the partitions'
  instances (SDC and `depth_derates`): route-32, with flat timing clean at
  SS, TT and FF (func setup +20.1 ps at SS, hold +4.2 ps at FF).
- Memory clock gating, partition IR, top IR and the sensor's pins, clock-pin
  slew and port-register skew at every level, as in release 1.1.
- Flat timing at SS, TT and FF in both modes (`make flat-timing`, `make
  flat-timing-typical`), and the known risks' figures (`make risk-figures`),
  within `make checks`.
- The slice's hold repair at global route (1,509 buffers against 486 in 1.0)
  is traced: the run record "Slice hold repair at global route, release 1.0
  against 1.1". The partitions are not changed for it in this release.
- The top's SLVT share (16.1%, 5.9% in 1.1) is traced: with ideal clocks the
  timer moves each partition's clock pin earlier by the view's latest
  register arrival (656.1 ps at SS), so the placement repair saw 758 setup
  misses that the layout does not have and swapped 759 cells to SLVT (the run
  record "Hand-off views: the release run"). Routed timing is unaffected; a
  mean-arrival value there is left to a later release.

Open:

- pds_top drc rule M4.W.3, a 'tool:' row in tb/pending, as above.
- `signoff run --release` at pds_slice fails on the mutant bar, a 'tool:' row
  in tb/pending: by the top's bench alone the slice catches 25 of 30 mutants
  (83.3%, 85 needed). Two survivors only widen a register file's gate enable,
  which sign-off sets aside for a kit RAM's pin names but not for the ASAP7
  kit's fakeregfile; the extra bench tests/slice_gate_tb.sv catches both and
  stands in. On the release run `signoff run --release` (make
  release-bars-LEVEL) gave PASS at pds_seq, FAIL at pds_slice on this item
  alone, and FAIL at pds_top on the M4.W.3 tool row and on levels, which
  reads the slice's failing release report. The bars ran after the
  partitions' sign-off runs, and the top's after its own sign-off run.
- The 2 ps allowance on late output groups and the second early clock margin
  are found on the view comparison, not derived as bounds (the plan).
- The sensor's power is counted twice in the top's IR and power figures (its
  Liberty's 1.4 mW and the 1.4 mW of the specification's macro figure), so
  they are on the safe side by 1.4 mW.

## Releases

A clone may carry no tags, so each release is named by the commit that its
release run built.

| release | built from | recorded in | figures |
|---|---|---|---|
| 1.0 | e0b3755 (tag v1.0) | f7f4f69, the run record "The final run" | setup +25.5 / +16.9 / +44.7 ps, hold +5.3 / +4.5 / +4.0 ps, power 65.98 / 15.07 / 284.6 mW (slice / sequencer / top), top IR 1.31% VDD; signoff-16, -17, -18 |
| 1.1 | ca8c457, with the top's port-register step of d5f8f23 (tag v1.1 on the commit that records the run) | the run record "Memory clock gating: the release run" | setup +32.2 / +20.1 / +27.2 ps, hold +4.2 / +8.4 / +5.8 ps, power 27.69 / 11.85 / 128.2 mW, top IR 0.607% VDD; signoff-22, -23, -24 |
| 1.2 | ba641c6, in one make without a break that ended with status 0 (tag v1.2 on the commit that records the run; built before from 44841c5, whose views left one endpoint 1.25 ps optimistic; from d866230, whose make was started twice; and from d706b7e, whose top run read a partition's release report written beside it; the last three have the same build inputs) | the run record "Hand-off views: the release run" | setup +32.2 / +20.1 / +66.4 ps, hold +4.2 / +8.4 / +4.9 ps, power 27.69 / 11.85 / 128.1 mW, top IR 0.606%; signoff-35, -36, -37 |

Each release stays buildable from its commit: check out e0b3755 (1.0),
8fa819e (1.1) or the 1.2 commit above in a clone of its own, link its build/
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
