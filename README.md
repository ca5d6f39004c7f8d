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
off (SIGNOFF PASS, signoff-16 and signoff-17). pds_top ends SIGNOFF OPEN
(signoff-18): 28 checks pass and one item is open, drc rule M4.W.3, with 331
markers, all on supply-via enclosures over the SRAMs inside the partitions. The
sign-off command draws those SRAMs' LEF pins only at the level that places
them, so at the top each enclosure stands alone. The rule is listed in
tb/pending as a 'tool:' row, and our own check (`make drc-nested-pins`)
finds every marker on such a pin. One `make -j 3 signoff` from an empty build
folder on a clean checkout built and checked every level in 2 h 25 min (the
run record "The final run"). One listed miss remains among our own checks: the
partition views read up to 53.5 ps more setup slack than flat timing at the
slices' write-network inputs, and up to 23.5 ps more hold slack out of the
partitions (`make view-compare`). The RTL is frozen.

## Targets and results

Every figure comes from the final run (the run record "The final run"): one
`make -j 3 signoff SIGNOFF_FLAGS=--record` from an empty build folder on a
clean checkout of e0b3755, which built route-15 (pds_slice), route-16
(pds_seq) and route-17 (pds_top) and ran the sign-off runs signoff-16,
signoff-17 and signoff-18 (runs/signoff.csv) and our own checks. Slack is from
the sign-off command on extracted parasitics. Every figure equals that of the
release run of v1.0 but the slice's mutant score.

| target | specification | measured | run |
|---|---|---|---|
| core clock 1111 ps at SS, setup | met at every level | pds_slice +25.5 ps, pds_seq +16.9 ps, pds_top +44.7 ps | signoff-16, -17, -18 |
| hold, every corner and mode | met | pds_slice +5.3 ps, pds_seq +4.5 ps, pds_top +4.0 ps (FF) | signoff-16, -17, -18 |
| flat timing across the levels, extracted | clean | func: setup +23.8 ps at SS, +201.1 ps at TT and +262.8 ps at FF, hold +15.1 ps, +10.6 ps and +3.4 ps; shift: hold +15.1 ps, +10.6 ps and +2.5 ps; the partitions' views read up to 53.5 ps more setup slack than flat timing into the slices' write-network inputs (a listed miss of the view comparison) | make flat-timing, make flat-timing-typical and make view-compare on route-15, -16, -17 |
| 16-lane task, 16 registers a lane, first beat to last row | at most 80 cycles | 70 | bench workload, every sign-off run |
| fabric stall, execution writing back every other cycle | 0 cycles | 0 in every run | bench, every sign-off run |
| operand latency, uncontended | at most 5 cycles | 3 | bench |
| fabric beat to farthest bank, uncontended | at most 9 cycles | 7 aligned, 8 misaligned | bench workload, misaligned |
| cells | about 112,000 placed | 106,510 routed: slice 18,201 a copy, sequencer 25,897, top 7,809 | layout checks, route-15, -16, -17 |
| outline, fixed at RTL freeze | about 2.5:1, 52% in each partition | 499.662 x 199.800 um (2.50:1); slice 52.3%, sequencer 52.1% at sizing | layout checks; manawatu-pds plan, RTL freeze and outline |
| channels between partitions | at most 12 um | 10.10 um between slices, 9.45 um sequencer to slice 2 | layout checks, route-17 |
| sensor centre from outline centre | at most 15 um | 11.8 um | layout checks, route-17 |
| M7 tracks reserved | one third | 31.9% of tracks, 31.8% of the outline, no M7 wire in the bands, and the top's abstract leaves them open | layout checks, route-17; the top's abstract check |
| SLVT share | at most 28% of cells | slice 3.6%, sequencer 6.3%, top 5.4%, whole design 4.4% | layout checks, route-15, -16, -17 |
| static IR drop, per rail | at most 3% (0.5% a partition, 2.5% the top) | slice 0.258%, sequencer 0.237%, top 1.31% VDD (9.16 mV), 1.43% VSS (9.98 mV) | signoff-16, -17, -18 |
| IR drop at the sensor's supply pins | at most 1% | 0.62% VDD (4.31 mV), 0.45% VSS (3.16 mV) | signoff-18 |
| port-register skew | 5% of the period (55.5 ps) | slice 39.0 ps, sequencer 22.9 ps, top 46.7 ps (SS) and 30.6 ps (FF) | signoff-16, -17, -18; layout checks, route-17 |
| clock-pin slew at TT | at most 60 ps | slice 28.7 ps, sequencer 34.5 ps, top 34.6 ps | signoff-16, -17, -18 |
| signal slew, every pin and the partitions' pins at the top | at most 320 ps | met at every level; at most 264.8 ps at the slices' write-network pins (SS) | signoff-16, -17, -18 |
| scan chains | at most 1,500 flops, each flushed | 5 x 1,100 a slice, 4 x 1,113 sequencer, 27 chains in all; every chain flushes (27,453 flops) | scan flush, route-15, -16, -17 |
| no control output unknown after reset | four-state simulation | passes at every level, RTL and netlist | reset simulation, route-15, -16, -17 |
| mutants caught, per level | 85% all, 70% control | seq 100% and 80%, top 93.3% and 100%, slice 93.3% and 95% | signoff-16, -17, -18 |
| line and branch coverage | 90% | 100% at every level | signoff-16, -17, -18 |

## Status

Release 1.1 (every memory clock gated, for power) is under way. Its baseline stands
in the run record "Memory clock gating: the baseline" (make memory-duty): the
memories' power bounds add up to 10.0 mW a slice (44.76 mW in 1.0) and 2.3 mW in
the sequencer (5.10 mW). No RTL, flow or layout of release 1.1 is committed yet;
every figure below is release 1.0's.

Closed, each with its run:

- The specification, the design review, the reference model and its cases,
  the protocol model, the RTL (frozen; manawatu-pds plan, RTL freeze and
  outline) and the testbench (every run passes at every level).
- Hold repair volume (the run record "Hold repair at the clock tree"),
  detailed routing in 44.8 min and 59.7 min at six threads for the
  partitions and 14.9 min at twelve for the top, and the repair after routing
  (the run records "The release run" and "The final run").
- The full rebuild: one `make -j 3 signoff` from an empty build folder on a
  clean checkout of e0b3755 ended with status 0 in 2 h 25 min, with both
  partitions signed off, the top open on the tool row alone and every check
  of `make checks` passing (the run record "The final run").
- Electrical and port buffers at every level. The top's SDC now sets a
  transition limit of 320 ps on the design, so that the top's repair and its
  sign-off run apply it at the partitions' pins, which their views leave
  without one. The write network reached u_slice0 with a 568.5 ps edge in flat
  timing on route-10; on the final run the slowest edge at a partition pin
  is 264.8 ps.
- Hold at the top after routing: the top's repair after routing now repairs
  hold under 5 ps as well, since sign-off read the top's hold 1.1 ps lower
  than the repair's own timer (signoff-14, -0.97 ps at FF).
- Partition IR, top IR and the sensor's pins; clock-pin slew and port-register
  skew at every level; flat timing across the hierarchy at SS, TT and FF, func
  and shift.
- The known risks of the specification, answered from the layout (the plan,
  section Known risks in the layout; `make risk-figures`).
- The hand-off views: `make handoff` builds them from the built layouts, the
  top's abstract leaves the M7 bands open (checked when it is written), and
  every view written a second time from the same databases is identical to
  the first (`make views-rebuilt`, 39 files).

Open:

- pds_top drc rule M4.W.3, a 'tool:' row in tb/pending, as above. It was
  tried again on signoff-18 with the same command (1.6d) and gave the same 331
  markers.
- The partitions' Liberty views against flat timing (`make view-compare`
  fails): up to +53.5 ps of setup at the slices' write-network inputs, mean
  +34.5 ps, and hold out of the partitions up to 23.5 ps better in the views.
  The cause is the form of the views that write_timing_model writes. Their
  setup and hold values are those of an ideal input edge, and each output has
  one table, the late path's without derate, for setup and hold alike (the
  run record "Partition views against the flat run", `make view-probe`). An
  early derate of 0.90 on the partitions at the top would bring the hold
  difference to +10.8 ps; it belongs to the top's next layout. Flat timing
  passes, and the boundary is signed from it.
- `signoff run --release` on the final run's databases: SIGNOFF PASS at
  pds_slice and pds_seq (29 passed, the record check included), SIGNOFF FAIL at
  pds_top, whose release bars allow no open item: 29 passed, drc failed on the
  M4.W.3 tool row alone. The release run of v1.0 gave the same verdicts, and
  release 1.0 goes out with the top not signed off.
- The sensor's power is counted twice in the top's IR and power figures (its
  Liberty's 1.4 mW and the 1.4 mW of the specification's macro figure), so
  they are on the safe side by 1.4 mW.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the design, one module per file |
| tb/ | the top-level testbench, unit benches and the behavioural models of the memories and the sensor |
| model/ | the Python reference model, its RV32I assembler and case generator, and the Murphi models |
| tests/ | test programs (tests/programs) and the cases that the model writes (tests/cases) |
| constraints/ | SDC by level and mode |
| flow/ | OpenROAD-flow-scripts configuration and our Tcl hooks, by level |
| scripts/ | our own checks: floorplan, layout, clock and supply, scan flush, four-state reset, flat timing, the views against flat timing, the views written twice, the known risks' figures and the nested SRAM pins |
| views/ | the thermal sensor's LEF and Liberty |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | the plan, the interface specification, the design review and the integration notes |
| runs/ | the run table, run records, layout pictures and the sign-off figures (signoff.csv) |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD with
OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog, OpenSTA, KLayout,
Python 3 and, outside CI, `rumur` for `make model`. Only SIGNOFF PASS from
`signoff` counts as signed off. Where the command cannot judge the design, the
item stands in tb/pending as a 'tool:' row with our own check beside it:
the top's drc rule M4.W.3, for which `make drc-nested-pins` stands in.

## Use

    make test          # what CI runs
    make -j 3 signoff  # every level to GDS, the sign-off command at every level, our own checks
    make handoff       # GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of every level in build/handoff
    make checks        # our own checks on the final databases
    make cases         # regenerate tests/cases from the reference model
    make model         # the Murphi models of the write network

Stages rerun when the content of their inputs changes (stamps under
build/stamps), so a new checkout over a kept build folder rebuilds only what
changed. Keep build/ as a link to a folder outside the checkout. From an empty
build folder, `make -j 3 signoff` runs the partitions side by side at six
threads each (about 1 h 45 min) and the top after them at twelve (about 30
minutes), with the partitions' sign-off runs beside the top's layout, then the
top's sign-off run and the checks (the run records "The release run" and
"Stage times"). `make view-compare` compares the partitions' views with flat
timing and fails, as listed above. `make picture-floorplan` draws the picture
above from the routed databases.
