Interface specification
=======================

manawatu-pds loads the input registers of a shader task and then launches its
threads. This document gives what is seen at the ports and in the registers of
pds_top, fully enough to build a testbench from. The plan gives the
floorplan, clocking and budgets.

All numbers are decimal unless written as hex (``0x``). Bit 0 is the least
significant bit. A transfer on a valid/ready port happens in a cycle where both
are high at the rising edge of its clock. Once valid is high it stays high, with
the payload stable, until the transfer.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk``
     - in
     - core clock, 1111 ps (900 MHz) in functional mode, 10 ns in scan shift
   * - ``rst_n``
     - in
     - active low, for the clk domain, asynchronous to clk and sampled by it
   * - ``sensor_clk``
     - in
     - sensor reference clock, 10 ns, asynchronous to clk
   * - ``sensor_rst_n``
     - in
     - active low, for the sensor_clk domain, asynchronous to sensor_clk and
       sampled by it

Each reset goes through a two-stage synchronizer of its own domain, which
samples its fall as well as its rise, so the domain's clock must run while the
reset is low. Every other register resets synchronously. In the clk domain the
top's reset pipeline adds two more stages, and the top's own logic, the
sequencer and the slices all take the reset from that pipeline. The clk domain
is therefore in reset from the fourth clk edge after ``rst_n`` falls until the
fourth clk edge after it rises, and the first transfer can happen at the fifth
edge after the rise. The partitions see their reset as a synchronous input.
The sensor_clk domain is in reset from the second sensor_clk edge after
``sensor_rst_n`` falls until the second edge after it rises.

Every ready output is low in each cycle in which the logic behind it is in
reset, and every valid output is low then. The environment of the clk domain
(task sender, status receiver, scheduler, execution cluster and the AXI fabric)
is reset with ``rst_n``. All transfers outstanding at that reset are dropped on
both sides: accepted operand reads return no ``rvalid``, AXI reads in flight
return no beats, and the task stream restarts with a packet header.

What a reset of one domain alone does:

* ``rst_n`` alone clears every register of the clk domain: packets, programs
  running, queued burst commands, queued rows, task slots and pending launches.
  The instruction store, the descriptor store and the register-file macros keep
  their contents, and base registers are cleared to 0. The sensor domain runs
  on: its settings, its sampling and ``alarm`` hold through the core reset.
* ``sensor_rst_n`` alone clears the sensor settings (configuration 0, sampling
  off, interval 0, threshold 0xfff) and ``alarm``. A sample in flight to clk is
  dropped. The clk domain runs on. A sensor-settings packet or a sensor
  readback that arrives while the sensor domain is in reset (as seen through a
  synchronizer in clk) is held in the packet decoder, which is not in reset,
  and the task stream stalls behind it (section Task stream) until the sensor
  domain is out of reset and the settings are stored or read. No setting is
  lost.

Ports of pds_top
----------------

Port groups, with their edge of the outline:

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - description
   * - ``task_valid``, ``task_ready``
     - 1, 1
     - in, out
     - task and configuration stream (south)
   * - ``task_data``
     - 64
     - in
     - packet word
   * - ``status_valid``, ``status_ready``
     - 1, 1
     - out, in
     - status stream (south)
   * - ``status_data``
     - 32
     - out
     - status word
   * - ``launch_valid``, ``launch_ready``
     - 1, 1
     - out, in
     - launch port to the scheduler (east)
   * - ``launch_data``
     - 32
     - out
     - launch word
   * - ``axi_arvalid``, ``axi_arready``
     - 1, 1
     - out, in
     - AXI4 read address channel (south)
   * - ``axi_araddr``
     - 40
     - out
     - byte address, always 16-byte aligned
   * - ``axi_arlen``
     - 8
     - out
     - beats minus one, at most 15
   * - ``axi_arsize``, ``axi_arburst``
     - 3, 2
     - out
     - always 4 (16 bytes) and 1 (INCR)
   * - ``axi_arid``
     - 4
     - out
     - burst engine index, 0 to 2
   * - ``axi_rvalid``, ``axi_rready``
     - 1, 1
     - in, out
     - AXI4 read data channel (south)
   * - ``axi_rdata``
     - 128
     - in
     - beat; byte 0 of the beat is bits 7:0
   * - ``axi_rid``, ``axi_rresp``, ``axi_rlast``
     - 4, 2, 1
     - in
     - ID, response, last beat of a burst
   * - ``ex_rda_valid``, ``ex_rda_ready``
     - 4, 4
     - in, out
     - operand read port A, one bit a slice (north)
   * - ``ex_rda_addr``
     - 36
     - in
     - 9 bits a slice (bits 9s+8 to 9s for slice s)
   * - ``ex_rda_data``
     - 512
     - out
     - 128 bits a slice, lane 4s+k in bits 128s+32k+31 to 128s+32k
   * - ``ex_rda_rvalid``
     - 4
     - out
     - operand valid, one bit a slice
   * - ``ex_rdb_*``
     - as A
     -
     - operand read port B
   * - ``ex_wb_valid``, ``ex_wb_ready``
     - 4, 4
     - in, out
     - writeback port, one bit a slice (north)
   * - ``ex_wb_addr``
     - 32
     - in
     - 8-bit temporary register number a slice
   * - ``ex_wb_mask``
     - 16
     - in
     - lane mask, 4 bits a slice
   * - ``ex_wb_data``
     - 512
     - in
     - 128 bits a slice, laid out as ``ex_rda_data``
   * - ``alarm``
     - 1
     - out
     - over-temperature alarm, sensor_clk domain (west)
   * - ``scan_en``
     - 1
     - in
     - scan shift enable (west)
   * - ``scan_in``, ``scan_out``
     - 27, 27
     - in, out
     - one pair a chain: bits 5s+4 to 5s for slice s, 23 to 20 for the
       sequencer, 25 and 24 for the top's clk chains, 26 for its sensor_clk chain;
       a slice's pairs on the south edge under that slice, the sequencer's just west
       of it, the rest on the west

In functional mode ``scan_en`` is 0, ``scan_in`` is ignored and ``scan_out``
is not specified.

Register file
-------------

Each of the 16 lanes has 256 temporary registers of 32 bits. All lanes share 256
shared registers of 32 bits. Slice s holds lanes 4s to 4s+3.

Temporary register r of a lane lives in bank ``r mod 4``, row ``r div 4``. A
bank is two 64x64 macros, the first for lanes 0 and 1 of the slice, the second
for lanes 2 and 3. The shared registers are copied in every slice in one
128x64 macro, shared register r in row ``r div 2``, bits ``32(r mod 2)+31`` to
``32(r mod 2)``.

Operand reads
~~~~~~~~~~~~~

An operand read on port A or B names a 9-bit address. With bit 8 clear, bits 7
to 0 are a temporary register, and the operand is that register of the slice's
four lanes. With bit 8 set, bits 7 to 0 are a shared register, and its value is
returned in all four lanes.

Each port keeps up to two accepted requests, in order. Its ready is high in a
cycle unless the port begins the cycle holding two requests that have not been
issued to the macros, counting one that issues in that cycle. A request
accepted in cycle t is issued at the earliest in cycle t+1, and a request
issued in cycle i returns its operand on ``ex_rd*_data`` with ``ex_rd*_rvalid``
high in cycle i+2, for one cycle. Uncontended, that is exactly 3 cycles after
the request transfer. Operands of one port return in request
order. ``ex_rd*_data`` is not specified while rvalid is low.

In each cycle the oldest request of each port is issued unless one of these
holds it:

* an older writeback to the same bank has not been written yet (see below);
* the other port's oldest request names the same bank (two temporaries with
  equal ``r mod 4``) or both name shared registers, neither is held by a
  writeback, and the other port has priority.

Priority belongs to port A after reset and passes to the other port at every
conflict, so the port that waited wins the next conflict. A held request
delays the later requests of its port by the same number of cycles.

Writebacks
~~~~~~~~~~

A writeback writes the 32-bit lanes of a temporary register that its lane mask
selects. It always wins its bank's write port over queued sequencer rows. A
slice writes its writebacks in transfer order, at most one a cycle. A writeback
accepted in cycle t is written at the end of the latest of these cycles: t+1,
the cycle after the previous writeback was written, and the cycle in which the
last read of its bank accepted in cycle t or earlier issues, so that such a
read sees the old contents. ``ex_wb_ready`` is low in a cycle that begins
with both writeback slots full or that follows a cycle in which an accepted
read was not issued, and high in every other cycle. The second case keeps a
waiting read from seeing a writeback accepted after it. A read accepted after
a writeback is held until that writeback is written.

Ordering on one register, by transfer cycle:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read accepted in a cycle after a writeback's
     - returns the writeback's lanes
   * - read and writeback accepted in the same cycle
     - returns the value before the writeback
   * - read accepted before a writeback
     - returns the value before the writeback, however long the read waited
   * - writeback and a sequencer row to one row of one bank
     - the writeback is written first, the row in a later cycle, so the lanes
       that both write end with the row's data
   * - two writebacks
     - written in transfer order

A macro read of a row that is written in the same cycle returns the row's old
contents. The models of the macros do the same.

Every macro's clock is gated. The gate of a register-file macro is open in a
cycle in which either port's oldest request names its bank (or the shared
registers), writeback slot 0 names its bank with a lane of its half in the mask,
or its bank's sequencer queue holds a row with a lane of its half. The read and
write clocks of a macro come from the one gate, so a read issued at the edge
where a writeback writes the same row still returns the old contents. The two
stores' gate is open while a program runs or a packet waits at the head of the
intake. A macro whose clock is stopped must behave as at an edge with every
port enable low: it keeps its contents and its read data. The models of the
macros do so (a read updates the data output only at a clock edge with the
read or chip enable high), and their Liberty views time the data output only
from the clock's rising edge, so no output changes without an edge.

Task stream
-----------

Packets arrive on the 64-bit task stream, one word a transfer. The first word
of a packet is a header; its bits 63 to 60 give the type. Every packet takes
effect in stream order. A packet other than a task (a configuration packet)
takes effect only after the programs of all earlier tasks have ended.
``task_ready`` falls at most four words after a packet that has to wait, not
counting packets of an ignored type. How many of those are taken while a
packet waits is free.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - header fields
     - words that follow
   * - 1
     - task
     - 59:52 temporary base, 51:44 shared base, 43:32 entry address (byte,
       bits 1:0 are 0), 31:0 argument
     - none
   * - 2
     - program load
     - 16:8 count N (1 to 256), 7:0 first word of the instruction store
     - N words, each two instructions (bits 31:0 at the lower address)
   * - 3
     - descriptor load
     - 16:8 count N (1 to 256), 7:0 first word of the descriptor store
     - ceil(N/2) words, each two 32-bit words (bits 31:0 first); the upper half
       of the last word is ignored when N is odd
   * - 4
     - base register
     - 58:56 index, 39:0 byte address
     - none
   * - 5
     - sensor settings
     - 3:0 configuration, 4 sampling on, 15:8 interval, 27:16 alarm threshold
     - none
   * - 6
     - readback
     - 10:8 item, 7:0 index
     - none
   * - other
     - none
     - ignored
     - none

Store addresses wrap within the store. Fields not listed are ignored.

Readback items: 0 descriptor word, 1 instruction word bits 31:0, 2 instruction
word bits 63:32, 3 base register bits 31:0, 4 base register bits 39:32 (in bits
7:0), 5 sensor settings as held in the sensor domain (in the layout of the
settings packet's bits 27:0), 6 error count (AXI beats with a response other
than OKAY, saturating at 0xffffffff), 7 reserved (returns 0). Items 3 and 4
read the base register that index bits 2:0 select.

The task sender allocates the register ranges. The sequencer adds a task's
temporary base to every temporary destination of its commands and its shared
base to every shared destination (section Sequencer), and checks no range. A
range may be given to a new task only after the threads that read it have
finished, because the new task's rows are written as they arrive.

Status stream
-------------

.. list-table::
   :header-rows: 1

   * - bits 31:30
     - word
     - fields
   * - 2
     - readback header
     - 10:8 item, 7:0 index, other bits 0; the next word is the data
   * - 1
     - sensor sample
     - 22 alarm after this sample, 21:12 voltage code, 11:0 temperature code,
       other bits 0

A readback header and its data word are sent back to back (no sample between).
The header leaves once the readback has taken effect and its data word is
ready, and the data word goes in the cycle after the header's transfer while
``status_ready`` is high. Samples flow as usual until the header leaves.
Readbacks return in packet order. One sample can wait behind the word on the
status stream, and a sample that arrives while one waits there is dropped.
After a stall, up to two samples from before it therefore come out.

Sequencer
---------

A task packet starts the sequencer's RV32I core on its program once a task slot
is free and the previous program has ended. There are four slots, used in turn
(0, 1, 2, 3, 0, ...). A slot is busy from its task's start until its launch
transfer.

The core is a plain RV32I (no CSRs; FENCE, ECALL and EBREAK execute as no
operation). At start PC is the entry address and x10 holds the argument. Other
registers keep their values from the previous program. Loads and stores must
be naturally aligned; the low address bits of a misaligned access are ignored.

.. list-table::
   :header-rows: 1

   * - byte address
     - contents
     - access
   * - 0x0000 to 0x07ff
     - instruction store, 256 words of 64 bits (instruction at PC is bits
       32(PC[2])+31 to 32(PC[2]) of word PC[10:3]; fetch ignores PC bits
       31:11)
     - fetch only; loads read 0, stores are ignored
   * - 0x1000 to 0x13ff
     - descriptor store, 256 words of 32 bits
     - LW, LH, LHU, LB, LBU, SW, SH, SB
   * - 0x2000 to 0x20ff
     - sequencer registers, word access only
     - below
   * - others
     - none
     - loads read 0, stores are ignored

Sequencer registers:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x2000
     - BURST_OFFSET
     - RW, reads 31:0 as written
     - byte offset added to the base register (bits 1:0 ignored)
   * - 0x2004
     - BURST_ROWS
     - RW, reads 11:0 with 31:12 as 0
     - 11:0 rows N, 1 to 4095 (0 makes GO do nothing)
   * - 0x2008
     - BURST_GO
     - W, reads 0
     - 2:0 base index, 15:8 destination register, 16 shared, 18:17 first
       slice, 20:19 lane groups minus one; the write queues the command
   * - 0x200c
     - LAUNCH
     - W, reads 0
     - launch word; the write ends the program
   * - 0x2010
     - SLOT
     - R
     - 1:0 slot of the running task

Loads of the other words of 0x2000 to 0x20ff read 0. BURST_OFFSET and
BURST_ROWS keep their values from one program to the next until they are
written or cleared by ``rst_n``.

A write to BURST_GO adds the base register to BURST_OFFSET at that moment
(A = base + offset, each with bits 1:0 cleared, modulo 2^40), so a later
base-register packet never changes a queued command. The offset is unsigned
(zero-extended to 40 bits). The write also adds the task's temporary or shared
base to the destination, and it stalls the core while the command queue is
full. Instructions after a store to LAUNCH are not executed.

A command of N rows reads N x 16 bytes from address A. A may be misaligned by 4, 8 or 12 bytes within a beat; the command
then reads N+1 beats. Row i is bytes A+16i to A+16i+15, lane k of the row being
bytes A+16i+4k to A+16i+4k+3.

* Temporary command (shared bit 0), G = lane groups: row i goes to slice
  ``(first + i mod G) mod 4``, temporary register ``dest + i div G`` (mod 256),
  all four lanes. With G = 4 and first = 0 a task's 16 lanes are loaded
  lane-major, one register for four lanes per row.
* Shared command (shared bit 1): row i holds shared registers ``dest' + 4i``
  to ``dest' + 4i + 3`` (mod 256), where dest' is the destination after the
  shared base is added, with bits 1:0 cleared, and is written into every
  slice. First slice and groups are ignored.

Each engine splits a command into INCR bursts of at most 16 beats that never
cross a 4 KB boundary, and issues them on the AR channel in order, with its
index as ARID. Engines take commands in queue order, and an engine can take
the next command while it still runs one. Commands on different engines can
therefore start in any order, and each engine runs its own commands in queue
order. A response other than OKAY is counted (readback item 6) and the beat is
used as received.

A slot is launched when its program has written LAUNCH, every row of its
commands has been written into its bank (each row's credit has returned to the
sequencer), and every earlier slot has been launched. The launch word is the
value written to LAUNCH. Operand reads that are accepted in the cycle after
the launch transfer, or later, return the loaded data.

Sensor
------

The sensor interface runs on ``sensor_clk``. With sampling on, it pulses the
sensor's start for one cycle every 16 x (interval + 1) sensor_clk cycles. When
the sensor returns a sample (valid high for one cycle), the interface stores
the codes, sets ``alarm`` to (temperature code >= threshold), and sends the
sample to the clk domain, which puts it on the status stream. The configuration
bits drive the sensor's configuration pins directly. A settings packet is
stored in the sensor domain by a handshake, and the packet decoder holds it
until the settings are stored, so the next packet sees them. The task stream
stalls behind it as behind any packet that waits (section Task stream).

The write network
-----------------

This section is inside pds_top and is given for the partitions' tests.

The sequencer sends one row a cycle on ``wn_*``: valid, slice mask (4), shared,
address (8), lane mask (4), data (128), slot (2). For a temporary row the
address is the temporary register and the slice mask is one-hot. For a shared
row the address bits 6:0 are the shared macro row, lane mask bits 1:0 select
its two 32-bit halves, data bits 63:0 carry them, and all four slices are
selected. Each slice has one queue per bank, eight entries deep, and one for
the shared copy. The sequencer keeps a credit counter for each of the 20
queues and sends a row only with a credit: eight for a bank queue and ten for
a shared queue. The shared copy has no other writer, so its queue drains every
cycle and holds two entries; its ten credits bound the shared rows in flight,
which lets a constant stream run at one beat per two cycles. Every queue returns a credit, with the
row's slot, in the cycle after it writes the row into its macro.

Latency
-------

.. list-table::
   :header-rows: 1

   * - path
     - cycles
   * - operand request transfer to operand (uncontended)
     - 3
   * - AXI beat transfer at the pin to the row written in the farthest bank
       (uncontended; for a misaligned row, from its first beat)
     - 7 aligned, at most 9 misaligned
   * - a 16-lane task with 16 registers a lane, first beat to last row written
       (beats back to back)
     - 70 aligned, 71 misaligned

When several streams share the write network, rows wait for it. A misaligned
row of an interleaved stream is written when its second beat arrives, since its
first part is sent early only in a cycle in which the write network is
otherwise idle. Three streams, one from each engine, interleaved one beat a
cycle therefore write each row about 10 cycles after its first beat, while the
fabric keeps one beat a cycle.
