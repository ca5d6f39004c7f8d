Readback order and shift timing: the release run
================================================

Release 1.4 mends one bug in pds_top's own logic and restores two parts of
the shift-mode timing that the sign-off runs had not made. Everything else
is release 1.3's.

Readback header and data
------------------------

A readback's header left top_status as soon as the packet passed into the
sequencer's intake, and its data word only when the readback took effect.
Behind a running program the status stream then carried the header, stayed
idle for the rest of the program and held back every sample. Even with the
sequencer idle the data word followed 2 to 3 cycles after its header, and an
item-5 readback's about 27 cycles after it.

top_status now holds the data word (the sequencer's word or the sensor
readout) in a register of its own, and sends the header only once that word
is held. Header and data leave in consecutive cycles, and samples go as usual
until the header leaves. An idle item-0 readback's header now comes 6 cycles
after the packet, with the data in the next cycle. top_status grew from 48 to
79 flops.

The new bench tests/readback_order_tb.sv runs as an extra bench of pds_top,
so it takes part in the coverage and mutant checks of every CI run (the
sign-off command's bench check runs pds_tb alone). On the RTL before the
mend it failed::

    ERROR cycle 82: readback data word not offered in the cycle after its header
    ERROR cycle 598: 2 sensor samples behind the status stream
    ERROR cycle 1938: item 0 header 4 cycles after the task, before its program of 400 loops can end
    ERROR cycle 3602: readback header 0x80000006 while an earlier task cannot have ended
    BENCH FAIL after 10 errors

After the mend, ``signoff run CONFIG --only lock,design,bench,coverage,mutants``
passes at all three levels. A first top run left one survivor in the new
logic (the sample select's ``!header_sent`` stuck at 1, which loses a
sample), and the bench's directed back-pressure phase now catches it.

The bench does not check readback items 3, 4, 6 and 7, resets in the middle of
a readback, or the end of a program other than by a lower bound on the wait
(the ports do not show it), and it runs one seed.

Shift mode clocks every register
--------------------------------

The shift SDCs held ``scan_en`` at 1 on the port. The timer then disables the
clock arc of every ICGx1_ASAP7_75t_R, so that no register behind a gate had
a clock in shift, and ``check_setup`` named none of them. ``make
shift-clocking`` counts them on each level's placed database of route-36 to
route-38, with the SDC of release 1.3 (commit bc510b5) and with the new one::

    SHIFT CLOCKING pds_slice: 48 clock gates stopped, 5318 of 5506 registers behind them, 188 clocked
    Warning: There are 10195 unconstrained endpoints.
    SHIFT CLOCKING pds_seq: 77 clock gates stopped, 3676 of 4454 registers behind them, 778 clocked
    Warning: There are 4852 unconstrained endpoints.
    SHIFT CLOCKING pds_top: 5 clock gates stopped, 121 of 1051 registers behind them, 930 clocked
    Warning: There are 173 unconstrained endpoints.

    SHIFT CLOCKING pds_slice: 0 clock gates stopped, 0 of 5506 registers behind them, 5506 clocked
    SHIFT CLOCKING pds_seq: 0 clock gates stopped, 0 of 4454 registers behind them, 4454 clocked
    SHIFT CLOCKING pds_top: 0 clock gates stopped, 0 of 1051 registers behind them, 1051 clocked

The stopped gates are the timer's own ``report_disabled_edges`` lines (``CLK
GCLK constant SE=1``). The counts take every cell with a clock pin, so they
include the SRAMs and, at the top, the five partitions and the sensor. Over
the whole design (four slices, the sequencer and the top) the old shift
timing clocked 2,460 of these 27,529 cells, and the new one clocks them all.

The sign-off command's own count of timed endpoints (timed_endpoints in
runs/signoff.csv) rose from 25,206 to 30,751 at the slice, from 18,722 to
23,251 at the sequencer and from 9,490 to 10,673 at the top (signoff-38 to
-40 against signoff-41 to -43), and each level lost the one exception that
the case on ``scan_en`` had been.

The shift SDCs now hold no case analysis on ``scan_en``. Every register is
clocked, ``scan_en`` is timed from its port, and the scan flops' functional
inputs are timed at the 10 ns shift period as well, which adds paths and
removes none. Flat timing reads the shift SDC as it stands and no longer
moves the case to the flops' SE pins.

Scan enable timed to every enable
---------------------------------

``scan_en`` was constant in both sign-off modes and false-pathed in the flow,
so no tool timed its tree. The flow SDCs now drop only its setup, which
belongs to the 10 ns shift period, and the flow's hold repair mends it
against the 0 ps early budget. At the slice's tree step that took 62 hold
buffers in front of SE pins, and one at the sequencer's.

``make scan-enable`` times the net from the port to every scan flop's SE pin,
every clock gate's test enable and, at the top, every partition's
``scan_en`` pin, on the final database with its extracted parasitics, at SS
and FF, each in a session of its own. It fails on any enable left untimed. On
the earlier SDC it failed as it must::

    SCAN ENABLE pds_slice ss setup: 0 of 5545 enables timed
    SCAN ENABLE pds_slice ss hold: 0 of 5545 enables timed
    SCAN ENABLE pds_slice ss: FAIL (setup untimed, hold untimed)

The release run
---------------

The partitions were laid out by ``make -j 2 views-routed`` and their GDS
targets at commit 3735bff, from 15:52 with an empty build folder, while the
RTL mend was written. At 17:40 the same clone was brought to 3c6e959, whose
partition inputs have the same content, and ``make -j 3 signoff
SIGNOFF_FLAGS=--record`` ran without a restart. Its content stamps kept the
partitions' stages and views, and it built the top (synthesis on the new RTL
at 17:40, GDS at 18:40), the sign-off runs of every level and the own checks.
``make scan-enable`` came after (commit 2610c93) and ran by hand on the same
folder.

* route-36 (pds_slice): detailed route 1 h 00 min on 6 threads; 3,083 hold
  buffers at the tree step (62 of them at SE pins), 3 by its repair and 192
  at global route; 17,881 cells.
* route-37 (pds_seq): detailed route 56 min; 2,406, 8 and 24 hold buffers;
  25,678 cells.
* route-38 (pds_top): detailed route 18 min on 12 threads; 1,864 hold buffers
  at the tree step (626 at the partitions' inputs), 40 by its repair, 319 at
  global route and 6 after routing, and 174 port delay buffers; 8,159 cells.
* signoff-41 and signoff-42 (pds_slice, pds_seq): SIGNOFF PASS, 28 passed.
* signoff-43 (pds_top): SIGNOFF OPEN on drc rule M4.W.3 alone (331 markers,
  the tool row), 28 passed, levels reading both partitions' PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (signoff-38 to -40)
     - release 1.4 (signoff-41 to -43)
   * - setup at SS, slice / sequencer / top (ps)
     - +31.2 / +21.1 / +55.9
     - +33.3 / +21.7 / +92.0
   * - hold at FF, functional (ps)
     - +9.2 / +8.7 / +5.4
     - +6.2 / +8.8 / +3.5
   * - shift setup at SS (ps)
     - ungated registers only
     - +1,722.3 / +1,722.1 / +3,037.9
   * - shift hold, worst corner (ps)
     - ungated registers only
     - +6.2 / +8.8 / +3.5 (FF); top +9.6 at SS
   * - port-register skew, functional, SS (ps)
     - 44.7 / 29.1 / 38.7
     - 48.2 / 28.1 / 40.3
   * - power on the workload (mW)
     - 27.58 / 11.85 / 126.45
     - 27.58 / 11.85 / 126.53
   * - cells
     - 17,909 / 25,674 / 7,831 (105,141 in all)
     - 17,881 / 25,678 / 8,159 (105,361 in all)
   * - top IR drop, worst rail
     - 0.603% (VSS)
     - 0.637% (VDD, 4.46 mV)

Over the whole design shift timing now checks the port-register skew of every
register on a path from ``scan_en``, against 5% of the 10 ns shift period. The
sign-off figure port_skew_ns takes the larger mode, so at the top it reads
65.9 ps (shift, u_wnet.half_credit_slot[4] against the mean, limit 500 ps);
the functional figures in the table stay within 55.5 ps.

``make scan-enable`` on the release folder::

    SCAN ENABLE pds_slice ss setup: 5545 of 5545 enables timed, worst slack 4367.2 ps at u_rdb.operand_q[117]$_DFF_P_/SE
    SCAN ENABLE pds_slice ss hold: 5545 of 5545 enables timed, worst slack 35.9 ps at u_wq.g_bank[0].g_entry[7].word_q[87]$_DFF_P_/SE
    SCAN ENABLE pds_slice ff hold: 5545 of 5545 enables timed, worst slack 12.9 ps at u_wq.in_data[1]$_DFF_P_/SE
    SCAN ENABLE pds_seq ss hold: 4529 of 4529 enables timed, worst slack 46.0 ps at g_burst[0].u_burst.g_context[1].command[19]$_DFF_P_/SE
    SCAN ENABLE pds_seq ff hold: 4529 of 4529 enables timed, worst slack 19.3 ps at g_burst[0].u_burst.g_context[1].command[19]$_DFF_P_/SE
    SCAN ENABLE pds_top ss setup: 1055 of 1055 enables timed, worst slack 3037.9 ps at u_slice3/scan_en
    SCAN ENABLE pds_top ss hold: 980 of 1055 enables timed, worst slack 9.6 ps at u_reset.slice_stage1[1]$_DFF_P_/SE
    SCAN ENABLE pds_top ss: FAIL (hold: 75 enables untimed)
    SCAN ENABLE pds_top ff hold: 980 of 1055 enables timed, worst slack 7.2 ps at u_reset.slice_stage1[1]$_DFF_P_/SE

Both partitions pass at SS and FF. At the top every enable is timed for
setup, but the 75 enables of the sensor domain (u_sensor_if's flops and two
clock gates on ``sensor_clk``) have no hold check: ``scan_en``'s budget is
given on ``clk``, and hold between the asynchronous clocks is false-pathed.
The check fails there and the miss is listed in tb/pending
(pds_top.scan_en_sensor_hold). A probe on the same database with ``scan_en``
also budgeted on ``sensor_clk`` (``set_input_delay -add_delay``, 3,000 ps late
and 0 ps early, in a scratch copy of the SDC) timed all 1,055 enables both
ways and passed at SS and FF, the worst hold still +7.2 ps at FF at a
``clk``-domain enable. The change is not in release 1.4's shift SDC, because
it needs the top's sign-off run again. At the top the partitions' ``scan_en`` pins are timed through their
views, which are written with ``scan_en`` free.

After the make, ``make -j 2 release-bars-pds_slice release-bars-pds_seq``
(19:50 to 20:06, beside the make's last two checks, which write nothing that
the bars read) and then ``make release-bars-pds_top`` (20:06 to 20:44) gave
pds_seq PASS (29 passed), pds_slice FAIL on its mutant bar alone (83.3%, the
tool row in tb/pending, as in every earlier release), and pds_top FAIL on drc
rule M4.W.3 (the other tool row) and on levels, which reads the slice's
failing release report. ``make handoff`` then wrote the 39 hand-off files
(runs/handoff_sums.txt).

Not checked
-----------

- Hold from ``scan_en`` into the sensor domain's 75 enables (above).
- The readback bench's gaps (above).
- The three-stream latency figure of the interface specification (10 cycles)
  is derived from the align unit's merge rule, not measured by a bench run.

