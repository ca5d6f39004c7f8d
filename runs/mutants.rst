Mutants and coverage
====================

``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants``
draws 30 mutants over all modules and 20 in control logic at each level. The
first draw (commit 03be699 for the top, 16350a2 for the partitions) left pds_seq
under the control bar::

    FAIL  mutants      1 of 2 items passed, 355 s
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

The survivors were answered with tests, not with design changes (commit
941a6b9): AXI error responses on chosen beats with a readback of the error
count, a program that uses all 31 core registers, a task that keeps eight or
more commands outstanding, and a case that fills the bank queues behind
writebacks.

.. list-table::
   :header-rows: 1

   * - level
     - all mutants (bar 85%)
     - control (bar 70%)
     - lines
     - branches
   * - pds_seq
     - 30 of 30
     - 16 of 20 (was 13)
     - 100%
     - 100%
   * - pds_top
     - 28 of 30
     - 20 of 20
     - 100%
     - 100%
   * - pds_slice
     - 27 of 30
     - 19 of 20
     - 100%
     - 100%

Survivors that remain, and why no test at the ports can show them:

* Port B against the second writeback slot (slice_arb.v, port_b_blocked): a
  read younger than the second writeback cannot reach its port's head while the
  first writeback is pending, because ``ex_wb_ready`` is low after a read waits.
  The tool proved the same mutant equivalent at the top.
* A credit's slot bit stuck on the path that holds it (slice_wq.v): it changes
  ``wn_credit_slot`` only in cycles without a credit, which the sequencer does
  not read.
* ``in_mask[0]`` stuck at 1 (slice_wq.v): the second write of a split row carries
  the whole row's data, so lane 0 is written with the value it already holds.
* ``port_b_bank == b`` stuck for bank 1 (slice_arb.v): it adds a read that no
  output uses.
* A shared write with an empty half mask (slice_arb.v): the sequencer never
  sends one, and an all-zero mask writes nothing; the tool set it aside.
* ``shared_open`` checking only one slice (seq_wnout.v): every shared queue drains
  every cycle at the same latency, so the four shared credit counts are equal.
* The load hazard always stalling, and the fetch buffer never valid
  (seq_core.v): programs run slower, and the specification fixes no
  instruction timing.
* The early-residue round robin (seq_align.v flush_last and flush_any) and the
  AR arbiter's priority (seq_arbiter.v): they change which engine goes first,
  whose order the specification leaves free.

On the release run of d866230 we ran the slice's mutated bench, as sign-off
built it for ``signoff run --release``, once more for the three slice
survivors that do not touch a gate (port B against the second writeback slot,
``in_mask[0]`` and ``port_b_bank == b`` for bank 1). Nine of the bench's
tests (workload, random, conflicts, constants, config, misaligned,
backpressure, launch_order and reset_core) ran with seeds 1 to 60, 1,620 runs
in all. Every run ended BENCH PASS, so no seed of the locked bench
reaches them, as the reasons above say.

That probe left out the fourth survivor of the release bar that touches no
gate, the credit's slot bit (slice_wq.v, credit_slot_q[1] stuck at 1). On the
release run of ba641c6 the slice's release bar left seven survivors: the
shared_clock_enable and read_gate enables, port B against the second
writeback slot, the credit's slot bit and ``in_mask[0]`` among all mutants
(25 of 30 caught), and ``port_b_bank == b`` for bank 1 and
``bank_clock_enable`` among the control mutants. scripts/mutant_seeds.sh runs
one mutant of the bench that the release bar built over the same nine tests
and seeds 1 to 60, and counts a run as a pass only when it prints BENCH PASS.
It ran the four that touch no gate, the credit's slot bit included: 540 runs
each, 2,160 in all, every one BENCH PASS::

    MUTANT SEEDS 3: 540 runs, 540 pass, 0 caught
    MUTANT SEEDS 11: 540 runs, 540 pass, 0 caught
    MUTANT SEEDS 19: 540 runs, 540 pass, 0 caught
    MUTANT SEEDS 100: 540 runs, 540 pass, 0 caught

On mutant 0, which the bar catches, it reported 10 of 18 runs caught (seeds
1 and 2) and exited with status 1. The three gate-enable survivors are caught
by the extra bench tests/slice_gate_tb.sv, which the release bar does not
count.

These are weaknesses of the bench only in the sense that performance and
arbitration order are not checked where the specification leaves them open.

Base register readback
----------------------

Every case of the bench reads all eight base registers back through items 3
and 4 (Interface specification, Task stream), but only register 3 is ever
written with bit 39 set (the config case), so in the other seven the upper
bits read back are 0 in both the RTL and a readback that loses one of them.
Readback of register 2 through ``base_rows[118:80]`` (seq_mmio.v, the
readback select), which drops its bit 39, therefore passed every test of CI.

tests/base_readback_tb.sv, an extra bench of pds_top, answers it without a
change to the RTL. It reads every register back after reset (0), writes each
with a value of its own and then with its complement, so that every one of the
320 bits is read back as 0 and as 1 through both items and a value read from
the wrong register shows, then random values under random back-pressure on
the status stream, then one register alone, and last a core reset alone, after
which every register must read 0 (Interface specification, Clocks and
resets). Base packet bits 59 and 55:40 and readback index bits 7:3, which are
not fields, carry nonzero values throughout. It checks every status word and
the port rule on the status stream, and that no launch or AXI request
appears.

Run by itself under Verilator 5.046, with the kit's ICG model for the clock
gates, it printed BENCH PASS on the RTL with seeds 1, 2, 3 and 7 (96 headers,
192 words, 884 cycles), and BENCH FAIL on that fault::

    ERROR cycle 236: data word 0x00000027, expected 0x000000a7
    BENCH FAIL

It also printed BENCH FAIL on each of the other 14 faults of that kind that
were tried: for every register, its readback range one bit short at the top
(bit 39 lost) or at the bottom (the value shifted down one bit).

It shares the ports, clocks, resets and stimulus steps of pds_top with
tests/readback_order_tb.sv through tests/top_bench_ports.svh. Run by itself in
the same way with seeds 1, 2 and 3, readback_order_tb printed the same lines
on that include as before it.

With it, ``signoff run signoff/pds_top.toml --only
lock,design,bench,coverage,mutants -j 4`` on the RTL and benches of the
commit that adds it gave SIGNOFF PARTIAL with all five groups passing: lines
100% (997 of 997), branches 100% (535 of 535), mutants 90% of all (27 of 30;
86.7% by pds_tb alone) and 95% of control (19 of 20). The survivors of that
draw are the early-residue round robin (seq_align.v flush_last) and the AR
arbiter's ``!found`` (seq_arbiter.v), whose order the specification leaves
free, a slice bank's clock enable widened (pds_slice.v, bank_clock_enable),
the kind of gate mutant that the extra bench tests/slice_gate_tb.sv of
pds_slice is there for (whether it catches this one was not run), and, among
control mutants, a shared write enabled by an empty half mask (slice_arb.v),
which the sequencer never sends. The
base-register mutant above is not among the draw's 30, so the figures do not
count it; the runs of the bench by itself above are what show it caught.

The base registers as the burst engines use them, through their address
bits, are checked by the bench of the next section.

AXI read address
----------------

The testbench's AXI memory finds a beat by address bits 19:4 alone (its image
holds 1 MB), so a read whose address differs only in bits 39:20 returns the
same data, and no test compared ARADDR with the address that the
specification gives (Interface specification, Sequencer). Some cases write bit
39 into a base register, but no read could show it. A fault anywhere in the
address path above bit 19 therefore passed every test of CI, for example
register 2 taken as ``base_rows[118:82]`` in the base select of the burst
command (seq_mmio.v), which sends the third burst of the first task below to
0x0000012040 instead of 0x8000012040.

tests/axi_address_tb.sv, an extra bench of pds_top that sign-off runs in
coverage and mutants at pds_top and at pds_seq, answers it without a change to
the RTL. It answers the reads with the testbench's AXI memory and protocol
monitor as they are, and compares every burst on the AR channel in full with
the bursts that the queued commands give: a command's first burst starts at its
first beat and belongs to a command not yet started, each later burst on the
same ID starts where the one before ended, no burst has more than 16 beats or
crosses 4 KB, a command gets all its beats (one more when A is misaligned) and
no more, and the launch comes only after every beat of every command was
requested and returned. Its tasks, each a program of BURST_OFFSET,
BURST_ROWS and BURST_GO writes and a LAUNCH:

* every base register at 0x8000010000 + 0x1000 x i, offset 0x40, one row:
  bursts at 0x8000010040 to 0x8000017040;
* every register with a value of its own and then with its complement, offset
  0, one to three rows: each base bit 39:4 is in an address as 0 and as 1 from
  every register, and bits 3:2 show in the beat count;
* an offset and its complement on a zero base: each offset bit 31:4 as 0 and
  as 1;
* sums that carry from bit 20 into bit 32 (0x00fff00000 + 0x00100000) and from
  bit 4 into bit 39 (0x7ffffffff0 + 0x10), one that wraps modulo 2^40
  (0xfffffffff0 + 0x24 gives 0x0000000014), a sum with carries into bit 32
  split at 16 beats (0x0fffffff00 + 0x80000000, 17 beats), and commands split
  at 4 KB boundaries whose later bursts carry into the upper bits: 0x7ffffffff0
  then 0x8000000000 once on each of the three engines, 0x1334566fc4 in bursts of
  4, 16, 16 and 5 beats, 0xa55a5ffff8 and 0x40ffffeffc;
* three random tasks of 16 commands with random base values, offsets, rows,
  destinations and kinds, under random ARREADY, random gaps and beats of
  different IDs interleaved.

At the end every address bit 39:4 must have been seen as 0 and as 1 on every
engine. Built once with the carry task and the random tasks left out, the bench
failed on that check ("address bit 5 never 1 on engine 2" and others).

Run by itself under Verilator 5.046, with the kit's ICG model for the clock
gates, it printed BENCH PASS on the RTL with seeds 1, 2, 3 and 7 (98 to 107
bursts, 390 to 532 beats). Each of the faults below, applied alone, was built
and run in the same way with seed 1: every one gave BENCH FAIL, and every one
gave BENCH PASS in all 11 runs of pds_tb built the same way.

.. list-table::
   :header-rows: 1

   * - fault
     - first error of axi_address_tb
   * - bit 39 lost in the base select, for each register alone
       (``base_rows[38:2]``, ``[78:42]``, ... ``[318:282]``, seq_mmio.v)
     - the register's burst of the first task, at 0x0000010040 + 0x1000 x i,
       starts no queued command
   * - bits 39:24 of register 2 lost (``base_rows[103:82]``)
     - burst at 0x0000012040 starts no queued command
   * - ``{8'b1, burst_offset[31:2]}`` in command_word_address (seq_mmio.v)
     - burst at 0x8100010040 starts no queued command
   * - the sum's carry from bit 31 into bit 32 lost (seq_mmio.v)
     - burst at 0x0f7fffff00 of 16 beats starts no queued command
   * - bit 39 lost in cmd_addr (seq_mmio.v), in the command queue's word
       (pds_seq.v), in the engine's load (seq_burst.v), or at ARADDR
       (seq_arbiter.v)
     - burst at 0x0000010040 starts no queued command
   * - the engine's next burst address carrying no further than bit 23
       (seq_burst.v)
     - burst at 0x7fff000000 continues command 0 at 0x8000000000

With it, ``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage,mutants -j 4`` on the RTL and benches of the
commit that adds it gave SIGNOFF PARTIAL with all five groups passing at both
levels:

.. list-table::
   :header-rows: 1

   * - level
     - all mutants (bar 85%)
     - control (bar 70%)
     - lines
     - branches
   * - pds_top
     - 27 of 30 (90%; 86.7% by pds_tb alone)
     - 19 of 20 (95%)
     - 997 of 997
     - 535 of 535
   * - pds_seq
     - 30 of 30 (3 set aside by rule and redrawn)
     - 16 of 20 (80%)
     - 627 of 627
     - 355 of 355

The draws hold none of the faults above, so the figures do not count them.
mutants.csv names a run of pds_tb as the catcher of every caught mutant but
one at the top, which readback_order_tb caught. The survivors are those of the section above at the
top, and at pds_seq the four control survivors listed at the head of this
record (shared_open checking one slice, the load hazard always stalling, the
early-residue round robin, the fetch buffer never valid).

The packet words of pds_top (program load, task, base register, readback)
moved into tests/top_bench_ports.svh with the ports, which the three extra
benches of pds_top now share. Run by themselves in the same way with seeds 1,
2 and 3, readback_order_tb and base_readback_tb printed the same lines as
before the move.
