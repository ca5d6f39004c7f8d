Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. Each row below is a fault that was
shown with a concrete case, the fix that went into the plan or the
specification, and the bench run or flow run that covers it. Bench runs are
named by their plusargs (``test=NAME``), and every one named here passes in
the top's sign-off run of the closing run (signoff-11), whose figures are
quoted where a row has one. A second round of cases against the plan and the
requirements follows as rows S1 to S6.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With untagged credits a task's last beat counts as returned and every
       credit is home before its row has left the sequencer, so the launch
       word leaves at cycle 2 and the row is written at cycle 7. Under
       back-to-back tasks a later task's credit can complete an earlier count.
     - high
     - Every row carries its task slot and every credit returns its queue and
       slot. A slot launches only when its commands, its rows' credits and all
       earlier slots are done.
     - ``test=launch_order`` (reads every loaded register in the cycle after
       the launch transfer, last beat 20 cycles late, writebacks into the bank
       of each task's last row); the protocol models wn_messages and
       wn_pipeline, no error (the plan, section Protocol model)
   * - R2
     - ``rst_n`` alone with four bursts outstanding: stale R beats of an ARID
       reach the first burst on that ID after reset.
     - high
     - The AXI port is reset with ``rst_n`` and the fabric's end with it; reads
       outstanding at reset are dropped on both sides.
     - ``test=reset_core`` with the AXI model reset, a task in the first cycle
       after reset (its first word 5 cycles after ``rst_n`` rose), and the AXI
       protocol monitor on both channels
   * - R3
     - [task A reads base 2][base 2 := B's buffer][task B]: the base write
       lands before A's program reads it, so A fetches B's data.
     - high
     - Every packet takes effect in stream order. A configuration packet waits
       until the programs of all earlier tasks have ended.
     - ``test=config`` (that sequence, and program and descriptor loads right
       after a task, against the model)
   * - R4
     - The slice row's macros draw about 2 W/mm2; a 2% top share is out of
       reach with bumps 50 um apart on each rail.
     - high
     - Split 0.5% a partition and 2.5% at the top, each rail's bumps at most
       50 um apart with feed points over each pad and a pair over the sensor;
       the integration note states the assumption.
     - sign-off IR with those feed points: the top 1.308% on VDD and 1.425%
       on VSS, the sensor's pins 0.62% and 0.45% of 0.70 V (signoff-11), the
       slice 0.258% (signoff-8) and the sequencer 0.237% (signoff-9); our own
       sensor-pin check in the layout checks, 0.33% and 0.24% of 0.63 V
       (route-10)
   * - R5
     - One credit counter a slice lets every outstanding row land in one bank,
       so each of five queues must be a full round trip deep (about 5,500
       flops a slice).
     - medium
     - One counter a queue (20 in all), credits returned per queue, queues four
       entries deep (eight since F1), partitions sized again from their first
       synthesis.
     - first synthesis of pds_slice against the floorplan (the plan, section
       Sizes from the first synthesis); sustained workload with 4-lane tasks
       and writebacks every other cycle into one bank gives
       ``fabric_stall_cycles`` 0 (``test=workload``)
   * - R6
     - Threshold 100 C, temperature 105 C: ``rst_n`` alone drops ``alarm`` while
       the die is hot and resets the threshold.
     - medium
     - Threshold, comparison and ``alarm`` live in the sensor_clk domain and
       are reset by ``sensor_rst_n`` alone; settings readback shows the
       sensor-side values.
     - ``test=sensor`` (alarm held through ``rst_n`` alone; ``sensor_rst_n``
       alone, then settings readback)
   * - R7
     - The descriptor store has no byte enable, so ``sb`` after ``sw`` must give
       0x00005500 and a plain word write gives something else.
     - medium
     - SB and SH are a read-modify-write with one stall cycle.
     - ``test=config`` (directed SB, SH, LB, LH, LBU, LHU programs against the
       model)
   * - R8
     - A stream 8 bytes into a beat leaves half of row 0 in the residue; with a
       3-cycle RVALID gap the row is written 11 cycles after its first beat.
     - medium
     - When no beat of the same ID follows, the residue is sent as a partial
       row under its lane mask and the rest follows as a second write
       (narrowed by S1).
     - ``test=misaligned`` (3-cycle gap, row 0 read through an operand port,
       ``write_latency_cycles`` 8)
   * - R9
     - The locked cell limit is twice each estimate, so the size check allows
       three times the estimate.
     - medium
     - No change: the limit is a ceiling. The project's cell-count report
       holds each level to its estimate and NUM_BURST is set to come nearest.
     - cell counts at first synthesis (the plan, section Sizes from the first
       synthesis; the run record "Burst-engine count")

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Four interleaved streams, each misaligned by one word, never see two
       beats of one ID in a row, so every residue goes out early and each
       middle beat needs two writes: 128 writes for 68 beats, about 135 cycles
       for a 16-lane task.
     - high
     - A residue is sent early only in a cycle in which no other row needs the
       write-network output; otherwise it merges with its ID's next beat.
     - ``test=misaligned`` (four streams served ID 0, 1, 2, 3 one beat a cycle:
       ``load_cycles`` 74 against 80 and ``fabric_stall_cycles`` 0)
   * - S2
     - Two tasks of one shader load r0 to r15; the second task's loads
       overwrite registers that the first task's threads still read.
     - high
     - The task header carries a temporary and a shared register base that
       the sequencer adds to every load's destination. The task sender owns
       register allocation and may reuse a range only after the threads that
       use it have finished.
     - ``test=workload`` and the random runs load each task at its own base
   * - S3
     - ``rst_n`` after word 10 of a program load: the sender holds word 11, which
       is then decoded as a header. An operand read accepted before reset never
       gets its rvalid.
     - high
     - The task sender, status receiver, scheduler, execution cluster and AXI
       fabric are reset with ``rst_n``; outstanding transfers are dropped and
       the task stream restarts with a header.
     - ``test=reset_core`` (reset in the middle of a multi-word packet)
   * - S4
     - Port B reads r4 but waits behind port A on bank 0; a writeback to r4
       accepted meanwhile is returned to B, so B's operand depends on A's
       addresses.
     - medium
     - An accepted read never returns a later writeback: ``ex_wb_ready`` is low
       while an accepted read waits for its bank, and priority alternates
       between the ports.
     - ``test=conflicts``
   * - S5
     - A settings packet sent while ``sensor_rst_n`` is low (or during the
       synchronizer's release) is accepted and lost.
     - medium
     - The sensor domain's reset state is synchronized into clk, and the
       packet decoder holds a sensor packet while that domain is in reset, so
       ``task_ready`` falls behind it. Settings cross by a handshake that ends
       only when they are stored.
     - ``test=sensor`` (in the sensor reset the stream took one sensor packet
       and one word behind it)
   * - S6
     - A base-register packet after a task whose fifth command still waits in
       the queue changes that command's address if the base is added when the
       command starts.
     - medium
     - The base is added when the program writes BURST_GO, so the command queue
       holds complete addresses.
     - ``test=config`` (a base change while eight commands are queued)

Found since
-----------

These were found by the bench, the unit benches and the slice's first
placement after the RTL was written, and were given the same treatment.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Four interleaved streams misaligned by one word start with an early
       partial row and its tail per stream, about eight writes into one bank
       queue of slice 0 within eight cycles; with four credits a queue and a
       nine-cycle credit round trip the fabric stalled five to six cycles.
     - high
     - Bank queues eight entries deep.
     - ``test=misaligned`` (fabric_stall_cycles 0, load_cycles 74)
   * - F2
     - A constant stream writes two shared rows a beat into every slice; with
       four shared credits it ran at one beat per 4.06 cycles against the
       plan's one per two, and a misaligned constant stream with 3-cycle gaps
       was written 15 cycles after its first beat.
     - medium
     - Ten shared credits a slice. The shared copy has no other writer, so
       its queue drains every cycle and keeps two entries.
     - sequencer unit bench (1.88 cycles a beat, latency 9, the run record
       "Bank queue depth"); ``test=constants``
   * - F3
     - The slice's 6,121 flops after F1 did not fit four scan chains of at
       most 1,500.
     - medium
     - Five chains a slice; the top's scan ports grew from 23 to 27 pairs.
     - scripts/check_floorplan.tcl on the placed slice, and the scan flush of
       the closing run (route-8: five chains of 1,099 or 1,100 flops, each
       flushed)

Memory clock gating
-------------------

These came with the clock gating of every memory in release 1.1 and were
given the same treatment.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A gate enabled by a macro's own port enables misses its latch's setup:
       the gate's clock rises about 100 ps before the macro pin, and the bank
       write enable comes out of the same-cycle grant (+58.9 ps at
       ``wen_in`` on the 1.0 run), so a write in the cycle after an idle one
       would find the clock stopped.
     - high
     - The gate's enable is a wider condition decided from registers (port
       heads, writeback slot 0, queue heads; for the stores, the core's
       running flag or a waiting packet). The exact enables stay on the
       macro's ports.
     - make macro-gates-pds_slice and -pds_seq (enable setup and hold of every
       gate); setup and hold at every corner in signoff-22 and
       signoff-23; make memory-duty (no enabled port outside its gate, RTL
       enables equal to the conditions); ``slice_gate_tb``
   * - G2
     - With one gate for each clock pin, a skew between ``wclk`` and
       ``rclk`` could let a read at the edge of a write return the new row.
       Neither the Liberty nor the models check the order of the two edges,
       so sign-off and the bench would pass.
     - high
     - One gate for both pins of a register file. The tree step puts one
       buffer after it, and both pins are on the buffer's net.
     - make macro-gates-pds_slice (stops unless both pins of each macro are
       on one net, seen to fail on a database with ``wclk`` moved to a
       second buffer)
   * - G3
     - The RTL's ICGx1 cannot drive a macro's clock pins: with two pins (50
       fF) it is past its 46 fF limit, and at 26 fF its edge is about 230 ps
       against the clock-pin limit of 60 ps.
     - high
     - The floorplan sizes each memory's gate to ICGx3, and the tree step
       puts a BUFx12 after it beside the macro.
     - clock-pin slew and electrical in signoff-22 and signoff-23;
       the edge at each macro pin in make macro-gates-pds_slice
   * - G4
     - The 1.0 tree step hangs each macro's clock pins on a new buffer fed
       from the free-running tree, so that no clock gate lies in the path.
       Left as it was, it would undo the gating and fail equivalence.
     - high
     - The tree step takes each gate's clock pin off the net and taps the
       gate onto the register tree, keeping the gate's path to its macro. It
       stops if a macro clock pin is not driven by a gate (seen to fail on
       release 1.0's tree database).
     - equivalence and gate-level simulation of the final netlist in
       signoff-22 and signoff-23; the memories' power against their
       bounds (the run record "Memory clock gating: the release run"); slice_gate_tb

These came with the hand-off timing views of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A band of 10 ps either way passes a view up to 10 ps optimistic, more
       than the top's flat hold margin at FF (+4.2 ps on release 1.1), and a
       view whose arcs carry the partition's own 10 ps hold uncertainty reads
       it twice at the top.
     - high
     - The comparison passes a view at most 1 ps more optimistic and 10 ps
       more pessimistic than flat timing. The views are measured with no
       clock uncertainty, and the top adds its own.
     - make view-compare (its self-test fails a slice view shifted 2 ps
       optimistic)
   * - V2
     - One arc per output edge cannot hold both the early and the late delay.
       A comparison of SS setup and FF hold alone never sees hold at SS
       timed on late arcs.
     - high
     - A late and an early group for every output and combinational arc,
       told apart by ``sdf_cond``. The comparison covers setup and hold at
       SS, TT and FF in both modes.
     - make view-arcs (the timer takes the late group for setup and the
       early one for hold, at every output; fails on a view without
       ``sdf_cond``); make view-compare
   * - V3
     - The views' clock-tree path values come from the earliest and the
       latest register. A tree aligned on them would move the slices'
       registers away from the top's, since the slice's latest port
       register is 49.9 ps after its mean at SS.
     - medium
     - The top's tree aligns each partition's clock pin on that partition's
       mean register arrival per corner, written beside its views
       (insertion.txt), and reads the clock-tree path values nowhere.
     - the partition clock report of the tree step (4_partition_clock.txt)
       and flat timing at SS, TT and FF
   * - V4
     - The ``rst_n``-gated outputs (the slice's ``wn_credit``,
       ``ex_rda_ready``, ``ex_rdb_ready``, ``ex_wb_ready`` and read valids,
       and the sequencer's, such as ``pkt_ready`` and ``wn_valid``) are
       combinational arcs, which a writer that starts from registers drops
       without a word.
     - high
     - The view session finds every path from each input to the outputs and
       measures it edge pair by edge pair (10 arcs in the slice, 5 in the
       sequencer).
     - make view-arcs; the partition_arc endpoints of make view-compare
   * - V5
     - pds_top's own views keep release 1.1's form, written over the
       partition views without the top's derate on a clock trunk of about
       250 ps at SS, and a comparison of them against flat timing counts
       from the registers' mean, which differs between the two by up to
       18 ps at FF.
     - high
     - pds_top's views are written by the same method from the top's own
       timing with its 5% in, and compared with the flat top at its ports
       against the clock pin in both sessions.
     - the top_port endpoints of make view-compare; make view-arcs

These came with the area and power recovery of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - A latency on a partition clock pin adds to the view's clock-tree
       path, so a pin set early by the partition's mean would move its mean
       register further from the top's ideal registers. The timer also reads
       that path at the slew it computes on the pin, which before the tree
       is 2.5 to 3.2 ns on the unbuffered clock net against the tables' 80 ps
       at most, and the extrapolated path (656.1 ps for the slice at SS) is
       what put the mean register at -412.3 ps in 1.2.
     - high
     - While the clock is ideal only, every stage gives the partition clock
       pins the ideal clock's transition (0 ps), and the flow SDC sets each
       pin's late latency to the view's max_clock_tree_path less the mean
       and its early latency to min_clock_tree_path less the mean, read at
       that transition. The tree step removes both.
     - make ideal-probe (each partition's mean register within 5 ps of the
       top's ideal registers; fails on the 1.2 SDC); the top's SLVT share
   * - A2
     - The only gap near the north band's centre is the 1.15 um back gap
       between banks 1 and 2, where 1.1's global route overflowed on the
       band's clock net.
     - medium
     - The band's trunk crosses the row in bank 2's channel (5.03 um, the
       channel nearest the clock port, where the register tree already
       crosses), as a straight two-pin wire with a double-width,
       double-spacing rule between two buffers whose sites are kept free
       from the floorplan on. No macro moves. The memory clock gates tap no
       net at or below the trunk.
     - scripts/grt_hold_probe.tcl (the band's mean on both estimates, the
       trunk's route against its pins); the slice's overflow and setup at
       global route; the floorplan checks
   * - A3
     - Holding the band's mean does not bound the port-register skew: in 1.1
       u_wbpipe spanned -2.8 to +26.7 ps at FF around a band mean of +0.3 ps.
     - medium
     - The slice's tree hook moves each port register later than 20 ps at SS
       or FF up one tree level and delays each one earlier than -20 ps, and
       the repair at global route reads the SDC again, so that the budgets
       count from the register nearest the mean on that estimate.
     - the tree step's port register lines (FLW-1008); the reference
       register in scripts/grt_hold_probe.tcl; port-register skew at
       sign-off, SS and FF
   * - A4
     - The top's power carried the sensor twice, once from its Liberty and
       once as the locked limits' macro figure, and zeroing the Liberty
       would take the specification's 2 mA out of the hand-off view.
     - medium
     - The sensor's Liberty keeps the 2 mA, the locked limits drop the macro
       figure, and release 1.2's top power is restated without it.
     - the top's sign-off power report (the sensor once, at 1.4 mW); IR at
       the sensor's pins
   * - A5
     - An integrator's ideal-clock stages take pds_top's clock-tree path
       values at its pin and see the same false misses as the top did.
     - medium
     - The integration note gives pds_top's per-corner pin latencies for
       those stages, built as in A1, with the reason.
     - the integration note's table against pds_top's views and mean
       arrival on the release run
