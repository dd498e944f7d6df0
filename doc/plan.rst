Cell queue manager plan
=======================

The cell queue manager (``cqm``) keeps one linked-list queue for each of 1,024
virtual circuits. The cells stay in the hub's cell memory, a buffer of 2,048
cells of 56 bytes, and the block holds only the queue pointers and the frame
and discard state. For every arriving cell it decides whether the cell is queued
or discarded, writes it into the buffer, links it into its circuit's queue, and
hands it out again when the uplink scheduler asks for that circuit.

The block is built flat, as one level, in sky130 high-density cells with eight
SRAM macros. It runs on ``clk`` at 82 MHz (12.195 ns). A cell is seven beats of
72 bits, so every bus carries one cell in seven cycles, and the block sustains
one enqueue and one dequeue in every seven-cycle slot. The register block runs
on ``hclk`` at 50 MHz, which is asynchronous to ``clk``. The ports, the
registers and the order of events at them are specified in *Cell queue manager
interface*, and this plan does not repeat them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Unit
     - Module
     - Function
   * - Ingress staging and buffer writer
     - ``cqm_ingress``
     - Takes cells on ``ci_``, checks parity and framing, takes a free cell at
       beat 0, writes the seven beats to ``bw_`` through a two-cell staging
       buffer, then requests the enqueue operation
   * - Enqueue engine
     - ``cqm_enqueue``
     - The context pipeline with its arbiter, the queue and frame tables, the
       discard decision and the counter events
   * - Free-list and purge unit
     - ``cqm_freelist``
     - Owns the link memory and the free list, offers free cells, takes back
       returned cells and splices purged frames and flushed queues
   * - Dequeue engine, buffer reader and egress staging
     - ``cqm_dequeue``
     - Takes scheduler commands, requests dequeue operations, reads each sent
       cell on ``br_`` into a two-cell egress buffer, sends it on ``co_`` and
       returns the cell after its seventh beat has arrived
   * - AHB-Lite register block
     - ``cqm_regs``
     - AHB slave on ``hclk``, the clock crossing, the threshold profiles, the
       profile counters, context commands and the interrupt

Every unit runs on ``clk`` with the synchronized core reset, except the
``hclk`` side of ``cqm_regs``. Every output of the block is driven from a
register. The SRAMs, clock gates and synchronizers sit behind wrappers, so RTL
simulation and synthesis see the same boundary.

==================== ========================================================
Wrapper              Contents
==================== ========================================================
``cqm_sram_512x32``  ``sky130_sram_2kbyte_1rw1r_32x512_8`` as ``u_macro``,
                     port 0 write-only, port 1 read-only
``cqm_sram_1024x8``  ``sky130_sram_1kbyte_1rw1r_8x1024_8`` as ``u_macro``,
                     ported the same way
``cqm_clock_gate``   ``sky130_fd_sc_hd__sdlclkp_4``, test input on
                     ``test_mode``
``cqm_sync``         Two-flop synchronizer, reset to 0
``cqm_reset_sync``   Asynchronous assertion, two-flop synchronized release,
                     bypassed while ``test_mode`` is 1
==================== ========================================================

Context pipeline
----------------

Every operation that reads or changes a queue passes through one pipeline in
``cqm_enqueue``. There are three kinds. An enqueue comes from ingress for every
cell that reaches its circuit. A dequeue comes from the dequeue engine for every
scheduler command. A context command (read, set profile, flush or none) comes
from the register block. A purge needs no operation of its own, because it is
decided and written back within the pass of the enqueue that discards mid-frame.

The arbiter in stage I grants at most one operation a cycle, in the fixed
priority dequeue, enqueue, context command, and grants nothing until the tables
have been cleared after reset. A requester holds its request and fields until
the grant, which is combinational in the same cycle. Ingress and the dequeue
engine each request at most once in seven cycles and the register block has one
command outstanding at a time, so at most one operation of each kind is in
flight. An enqueue therefore waits at most one cycle and a command at most two.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Stage
     - Cycle
     - Work
   * - I
     - n-1
     - Arbitration. The circuit address is registered into the read ports of
       both tables at edge n.
   * - R
     - n
     - The table words land after the falling edge and are merged field by
       field with the newest results of older operations on the same circuit.
   * - D
     - n+1
     - Threshold look-up by profile and the decision: queue, discard, purge or
       fall-back, empty queue. The link-memory read address is presented for a
       dequeue, and for a purge whose open frame follows a complete frame.
   * - L
     - n+2
     - The link word lands after the falling edge and is merged with any link
       write in flight to the same cell. New pointers, counts and state are
       computed.
   * - W
     - n+3
     - Both table words are written through port 0 and stored at edge n+4.
       The operation's one link write or splice and its counter event are
       presented.

An operation is issued at the edge that ends its stage I and writes its result
at the fourth edge after that. An operation read at edge n must therefore see
the results of the four operations issued at edges n-4 to n-1. The one issued at
n-4 stores its words at edge n itself, and a read of a word that is written in
the same cycle returns wrong data, so that result must be forwarded like the
others. The three issued at n-3 to n-1 are still in the pipeline. An operation
issued at n-5 or earlier is already in the tables.

Not every field is final at the same stage, so the fields fall into two groups.

================ ========================================================= ========
Group            Fields                                                    Final at
================ ========================================================= ========
Decision fields  Depth, open-frame count, tail, last-frame tail, profile,  end of D
                 frame state (inside a frame, discard mode, not
                 purgeable). The head and the head cell's end-of-frame
                 bit when an enqueue fills an empty queue.
Link fields      The head and the head cell's end-of-frame bit when a      end of L
                 dequeue moves them. The first cell of a purged frame.
================ ========================================================= ========

Every forward is taken from a register, and these three groups are the only
bypasses:

1. At R, the decision fields of the three older operations past D and the link
   fields of the two older operations past L, including the operation whose
   write lands on the read edge.
2. At D, the decision fields of the operation one stage ahead (in L) and the
   link fields of the operation two stages ahead (in W).
3. At L, the link fields of the operation one stage ahead (in W), and the link
   word of any link write in flight to the same cell, including one that lands
   on the read edge.

The pipeline has no stalls. Some rules follow from the stage timing.

- An enqueue into an empty queue sets the head and writes no link word. The
  stale tail of an empty queue may by then be free or owned elsewhere.
- A dequeue needs the head at D. No other dequeue can be within seven cycles of
  it, and an enqueue that sets the head does so in a decision field, so the
  head is always available at D. The dequeue result leaves at the end of D.
- A purge that empties the queue, and a flush, take the head at L, because the
  head may be a link field there. Their splice is written in W.
- Only one operation is in W, so there is at most one link write or splice a
  cycle.

The context loop is the critical path. At R the merge has only the half cycle
after the table data lands. The circuit comparisons do not depend on that data,
so they can be made in stage I, leaving only the field multiplexers after the
SRAM output. At D the forward from the operation one stage ahead feeds the
threshold comparison directly and must fit, with the decision, in one cycle.

The protocol of queues, free list, purge and dequeue, and this pipeline cycle
by cycle with exactly the bypasses above, are checked by two Murphi models at
two circuits and four buffer cells before the pipeline's RTL is written. The
models, what they check, what they leave out and what their writer had to
decide are described in *Model checking*.

Memories
--------

============ ========== =================================================== =================
Memory       Words      Macros and banks                                    Address
============ ========== =================================================== =================
Queue table  1,024 x 32 ``u_enqueue.u_queue_lo`` and ``u_queue_hi``, banked  ``circuit[8:0]``
                        on circuit bit 9
Frame table  1,024 x 32 ``u_enqueue.u_frame_lo`` and ``u_frame_hi``, banked  ``circuit[8:0]``
                        on circuit bit 9
Link memory  2,048 x 16 ``u_freelist.u_link_b0_lo``, ``_b0_hi``, ``_b1_lo``   ``cell[9:0]``
                        and ``_b1_hi``, banked on cell bit 10, with byte 0
                        in ``lo`` and byte 1 in ``hi``
============ ========== =================================================== =================

The queue-table word holds the head (11 bits), the tail (11), the profile (5),
and the frame state (5): inside a frame, the discard mode (2), not purgeable,
and the head cell's end-of-frame bit. The frame-table word holds the last-frame
tail (11), the depth (11) and the cells of the open frame (10). Both are stored
with exactly the bit positions of the ``CTX_QUEUE`` and ``CTX_FRAME`` registers
(*Cell queue manager interface*, section Registers), so a context read returns
them unchanged. The two tables are read and written at the same circuit address
by every operation.

A link word points to the next cell of a queue or of the free list, and carries
that next cell's end-of-frame and CLP bits, so linking a cell takes exactly one
write. The head cell's own end-of-frame bit is kept in the queue table.

.. table:: Link word

   ============ ====== =============================================
   Byte         Bits   Field
   ============ ====== =============================================
   0 (``lo``)   7      Parity, so the byte holds an odd number of ones
   0 (``lo``)   6:0    ``next[6:0]``
   1 (``hi``)   7      Parity, so the byte holds an odd number of ones
   1 (``hi``)   6      Spare, written as 0
   1 (``hi``)   5      CLP of the next cell
   1 (``hi``)   4      End-of-frame bit of the next cell
   1 (``hi``)   3:0    ``next[10:7]``
   ============ ====== =============================================

Every macro writes on port 0 and reads on port 1. Port 0 has its write mask
held at all ones and its read output unused. A macro captures its inputs at the
rising edge, and read data is valid after the following falling edge and stays
until the next falling edge with a read. A read of a word that is written in the
same cycle returns wrong data, and the simulation models of the macros do so on
purpose, so the design never relies on it and forwards instead. A parity error
on any link read, by the pipeline or by the free list, is reported in
``IRQ_STATUS`` bit 2. The word is used as read.

After a core reset ``cqm_enqueue`` writes zero into all 512 words of the four
table macros, one word of each per cycle, and then sets ``init_done``, which
stays set until the next core reset. The link memory needs no clearing because
free cells come from a counter first.

Buffer ownership and the free list
----------------------------------

Every buffer cell has exactly one owner at a time: the free list, ingress, one
circuit's queue, or egress. A cell must never be offered to ingress while another
owner holds it.

============= ======== ======== ===============================================
Step          From     To       How
============= ======== ======== ===============================================
Allocation    free     ingress  Ingress takes the offered cell at beat 0
                                (``alloc_take``).
Queueing      ingress  queued   The enqueue's link write in W, or the head set
                                in an empty queue.
Discard       ingress  free     A push from the enqueue engine, for a discarded
                                cell that had a buffer cell.
Dequeue       queued   egress   The dequeue's decision at D.
Return        egress   free     A push from the dequeue engine after the cell's
                                seventh beat has been received on ``br_``.
Purge, flush  queued   free     One splice in W.
============= ======== ======== ===============================================

Free cells come first from a counter of never-used cells, which counts from 0
to 2,047, and then from the free list, which is threaded through the link memory
and kept as head, tail and length registers. A pop reads ``link[head]`` on the
read port in a cycle in which the pipeline presents no link read. Pipeline
reads take at most two cycles in seven (one dequeue, one purge), so a pop is
never held off for long. A small prefetch FIFO holds the cells that are offered
next. ``free_count`` is the sum of the never-used cells, the free list and the
prefetched cells, and is 2,048 after reset. It is read as ``FREE_CELLS``.

Pushes from the enqueue engine and from the dequeue engine each go into a small
FIFO and are appended to the free list in cycles with no pipeline link write or
splice. The pipeline's writes in W take priority and are never delayed. A splice
writes ``link[free-list tail] = splice_first``, moves the free-list tail to
``splice_last`` and adds ``splice_count`` to the length in one cycle. When the
free list is empty, the splice sets the head instead of writing a link word. A
flush splices the whole queue, from its head to its tail, and a purge the open
frame.

Ingress writes all seven beats to ``bw_`` before the enqueue is requested, so a
cell is never linked before its data is in the buffer. Egress returns a cell
only after its last beat has been read, so a freed cell can be offered again at
once and the hub sees the new write only after the old read.

Discard policy
--------------

The decision for each arriving cell is the table in *Cell queue manager
interface*, section Discard policy. This section gives the state behind it.

Each profile holds three 10-bit thresholds, so a limit is at most 1,023 cells,
half the buffer. The open-frame count never exceeds the limit and is 10 bits.
The depth is 11 bits, because the end-of-frame cell of a fall-back frame is
queued even at the limit, so the depth can reach 1,024. A profile's occupancy
is 12 bits, because three circuits of one profile at a limit of 1,023 can hold
all 2,048 cells.

The last-frame tail marks the end of what a purge must keep. Outside a frame
it is the tail, and inside a frame it stays where the tail was when the frame
began. A cell queued with no frame open after it moves the last-frame tail to
itself, and a frame that closes without queuing its end-of-frame cell moves it
to the tail, so an OAM or RM cell queued inside that frame is kept by a later
purge. The queue after a purge then ends where it ended when the open frame
began.

An open frame is purgeable until a dequeue takes one of its cells or an OAM or
RM cell is queued inside it. The first of these breaks the purge because the
frame's first cell is no longer in the queue. The second would put a cell that
must be kept among the cells to be freed. A dequeue takes a cell of the open
frame exactly when the depth equals the open-frame count.

A purge is part of the enqueue of a cell that arrives in accepting mode, inside
a purgeable frame, and finds the limit reached or is short of buffer. It is decided at that enqueue's D with every older
operation merged and is written back at the fourth edge after its read, within
the enqueue's own seven-cycle slot. The frame's first cell is the head when the
depth equals the open-frame count, and no link read is made. Otherwise it is
the next pointer of the last-frame tail, read at L. The splice returns the
cells from that first cell to the old tail, as many as the open-frame count,
the tail goes back to the last-frame tail, the depth drops by the open-frame
count, and the circuit enters purged mode unless the cell ends the frame. The
discarded cell itself goes back by a push if it had a buffer cell.

When the frame is not purgeable, the enqueue falls back. Nothing is removed,
the rest of the frame is discarded, and its end-of-frame cell is queued even at
the limit, so the queue again ends on a frame boundary. An end-of-frame cell
that is short of buffer is discarded instead, and the frame closes with its
queued cells and no end of frame, so the receiver joins them to the next frame
on the circuit.

Each operation gives at most one counter event, in W, tagged with the profile
that the decision used. The register block adds it to that profile's occupancy
and discard counters as *Cell queue manager interface*, section Counting,
specifies.

Register block and clock crossing
---------------------------------

Every register lives in the core domain. The AHB slave in the ``hclk`` domain
passes each access across with a four-phase request and acknowledge, each
through a ``cqm_sync``, and holds ``hreadyout`` low meanwhile.

1. The slave takes the transfer and loads the address, the write data and the
   command into its command registers. It raises the request only while the
   synchronized acknowledge is low.
2. The core side copies address, data and command into its own registers when
   the synchronized request rises. A register access then takes one cycle. A
   context command is requested from the pipeline and completes
   at its write-back.
3. The core side holds the read data in a register and raises the acknowledge.
4. The slave sees the synchronized acknowledge, ends the transfer with the read
   data and drops the request. The core side then drops the acknowledge.

The slave's command registers are not reset by ``hresetn``. A request cut short
by an AHB reset therefore still carries stable data if the core sees it rise,
and the core carries it out whole or not at all. A core-ready level (core out of
reset and ``init_done`` set) is synchronized to ``hclk``. While it is low the
slave answers ERROR by itself, including an access that a core reset cut short,
and the rest of the handshake is abandoned. The command, address and data
registers are held stable for at least two cycles of the receiving clock before
they are used, so the constraints bound every crossing path with a maximum delay
of one period of the receiving clock rather than cutting it.

``irq`` is the OR of the enabled ``IRQ_STATUS`` bits, computed in the core
domain, synchronized to ``hclk`` and registered.

Each profile has three 10-bit thresholds, a 12-bit occupancy count and three
32-bit saturating counters. The number of profiles is the parameter
``PROFILES``, 16 as planned, and 8 to 24 are allowed after trial synthesis. It
sets the size of the register block and of the threshold multiplexer at D, but
not the throughput, since every operation still takes one pass.

.. list-table:: What each reset does alone
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Core domain
     - ``hclk`` domain
   * - Core reset (``rst_n``)
     - Every core flop is reset, and the tables are cleared in 512 cycles
       after release, so every queue is emptied and the profiles, counters and
       staged cells are dropped. No grant and no port transfer until then.
     - Keeps running. Core-ready goes low, so every access ends with ERROR
       until the core is ready again.
   * - AHB reset (``hresetn``)
     - Queueing goes on. An access already copied is carried out and its
       answer dropped.
     - The slave, the request and the synchronizers are reset. The command
       registers keep their value. The slave takes a transfer in the first
       ``hclk`` cycle after ``hresetn`` rises.

``hresetn`` is released synchronously to ``hclk`` by the system, as AHB
requires, and is used directly. ``rst_n`` is asserted asynchronously and its
release passes through ``cqm_reset_sync``.

Clocking
--------

========== ========== ========== =============================================
Clock      ``func``   ``shift``  Sinks
========== ========== ========== =============================================
``clk``    12.195 ns  50 ns      Every core flop, the clock gates and the
                                 sixteen SRAM clock pins (``clk0`` and
                                 ``clk1`` of eight macros)
``hclk``   20 ns      50 ns      The AHB slave and its side of the crossing,
                                 about 100 flops
========== ========== ========== =============================================

In ``func`` the two clocks are asynchronous and the crossing paths are bounded
as described above. In ``shift``, with ``scan_en`` and ``test_mode`` held at 1,
both clocks come from one tester edge at 20 MHz and are timed together, so the
scan path from the ``hclk`` flops into the ``clk`` flops is checked.

Clock gates (``cqm_clock_gate``) gate the ingress and egress staging buffers and
the threshold registers of each profile. Their enables come from registers and
their test input is ``test_mode``, so every gate is open in test.

The ``clk`` tree is rooted at the ``clk`` pin on the north edge, runs down the
spine, and is balanced across all the flops and the sixteen SRAM clock pins.
The SRAM clock pins are balanced with the flops because the half-cycle read
budget assumes that a macro and the registers that capture its data see the
same edge. The
``hclk`` tree is small and stays in the north end of the spine.

Scan
----

Full scan uses eight chains. Flops are swapped for scan flops after the
floorplan, and the chains are stitched by location after global placement,
each within one flop of the same length. The ``hclk`` flops head one chain,
and a lockup latch, transparent while ``hclk`` is low, sits where that chain
passes to the ``clk`` flops. No chain ends on the first stage of a
synchronizer, because that stage would then drive ``scan_out`` directly in
functional mode. ``test_mode`` bypasses the reset synchronizer, so ``rst_n``
acts directly in test, and opens the clock gates. ``scan_en`` is distributed
by a buffer tree.

At about 5,800 flops (see Size by unit) a chain holds about 725 flops, and a
full load takes 725 x 50 ns = 36 us at 20 MHz.

Floorplan
---------

The outline is a 3:2 rectangle with its long edge south, sized from the first
synthesis so that cells and macros fill 46% of the core. With 34,000 cells of
about 0.37 mm2 and the macros of the kit's LEF views, the core is
2,751 x 1,834 um.

===================================== ===== ================= =====================
Macro                                 Count Size (um)         Area (mm2)
===================================== ===== ================= =====================
``sky130_sram_2kbyte_1rw1r_32x512_8`` 4     683.10 x 416.54   4 x 0.2845 = 1.138
``sky130_sram_1kbyte_1rw1r_8x1024_8`` 4     455.30 x 446.46   4 x 0.2033 = 0.813
===================================== ===== ================= =====================

The core area is (0.370 + 1.951) / 0.46 = 5.046 mm2, so the width is
sqrt(1.5 x 5.046) = 2.751 mm and the height 1.834 mm. The cells then use 12% of
the 3.095 mm2 outside the macros. At 8 profiles the cells take about 0.32 mm2
and the width shrinks to about 2,720 um. At 24 they take about 0.42 mm2 and the
width grows to about 2,780 um.

The macros form two rows in the northern part, in four columns.

===================================== ======= ======== ==============
Instance                              Row     Column   Orientation
===================================== ======= ======== ==============
``u_enqueue.u_queue_lo.u_macro``      north   1        MX (DEF FS)
``u_enqueue.u_frame_lo.u_macro``      north   2        MX (DEF FS)
``u_freelist.u_link_b0_lo.u_macro``   north   3        MX (DEF FS)
``u_freelist.u_link_b0_hi.u_macro``   north   4        MX (DEF FS)
``u_enqueue.u_queue_hi.u_macro``      middle  1        R0 (DEF N)
``u_enqueue.u_frame_hi.u_macro``      middle  2        R0 (DEF N)
``u_freelist.u_link_b1_lo.u_macro``   middle  3        R0 (DEF N)
``u_freelist.u_link_b1_hi.u_macro``   middle  4        R0 (DEF N)
===================================== ======= ======== ==============

Columns are counted from the west.

In R0 a macro has its read data (``dout1``) on the north face, its write data
and mask on the south face, port 0's clock, select and address on the west face
and port 1's address on the east face. The north row is mirrored so that its
read ports face south, and the middle row is not, so every read port faces the
channel between the rows. Each link bank sits in one row, so both bytes of a
link word are read side by side.

The channel between the rows is about 300 um high. It holds the context
pipeline in the west and centre, the free-list logic in the east, next to
every read port, and most of the register block. Every macro has pins on all
four faces, so every macro keeps an 80 um channel to its neighbours and to the
north, west and east core edges, and the write ports and address pins are
reached through those channels. The address-pin drivers are placed there, next
to their pins. The channel between columns 1 and 2 is the busiest: it holds the
queue tables' read-address pins and the middle frame table's write-address
pins, and carries the middle row's write data and the wires from the west of
the south band into the pipeline. At 60 um it was short of vertical tracks once
placement used the fitted wire RC (run 29).

Across a row the macros take 2 x 683.10 + 2 x 455.30 = 2,276.8 um, and the
channels at the west edge, between columns 1 and 2, between 3 and 4, and at the
east edge take 4 x 80 = 320 um, so a row needs 2,596.8 um plus the spine. The
spine is the gap between columns 2 and 3 and takes what the outline leaves:
2,701.1 - 2,596.8 = 104 um as built. The floorplan script derives it and fails
if it is narrower than the 80 um channel that the macros beside it need. Down
the height the taller link macros take 80 + 446.5 + 300 + 446.5 = 1,273 um
below the north channel, which leaves about 516 um for the south band.

The spine runs from the north edge, where the AHB, clock, reset and scan pins
enter and the ``hclk`` side of the register block sits, down to the south band.
Its upper part, between the north row's macros, holds the rest of the register
block. Its lower part, between the middle row's macros, carries the wires
between the channel and the south band, such as the cell indices for ``bw_``
and ``br_``, and holds no logic: it has a soft placement blockage. The register
block is 70% of the cells, and when the channel was 200 um high it spilled
down the lower spine into the south band, so that its own nets crowded the
point where the lower spine opens into the channel (runs 04 to 11). The taller
channel and the blockage keep it above that point (runs 17 and 22).

The south band holds the hub-bus staging under its pins, in the hub's order
from west to east: buffer writer, buffer reader, ingress staging and egress
staging. Ingress data runs west from ``ci_`` to ``bw_`` and egress data east
from ``br_`` to ``co_``, each registered at both ends. The ``sch_`` pins sit on
the east edge level with the channel.

.. table:: Pins by edge

   ====== ================================================================ =====
   Edge   Pins                                                             Count
   ====== ================================================================ =====
   South  ``bw_`` (88), ``br_`` (87), ``ci_`` (75), ``co_`` (75)            325
   East   ``sch_``                                                         38
   North  AHB-Lite and ``irq`` (87), clocks and resets (4), scan (18)      109
   West   none                                                             0
   ====== ================================================================ =====

The south edge has one pin every 2,751 / 325 = 8.5 um.

Power uses met1 rails along the cell rows, met5 straps across the whole core
every 54.4 um, which join the macros' met4 supply rings, and met4 straps that
join the rails to the met5 straps. Each met4 strap reaches every rail it
crosses through a stack of vias, which blocks the met3 tracks beside the rail,
and the channel between the rows carries 15 to 21 east-west wires a gcell at
its busiest. The met4 straps therefore stand in VDD and VSS pairs over the
middle of each macro column, where that traffic is lightest, at both ends of
the core and in each macro channel, 18 straps in all across the channel
between the rows. A strap every 27 um left global routing one track short in
23 gcells along one strap (runs 43 to 53). The rails span at most about 760 um
between pairs. At 0.26 ohm/um and the logic's estimated 0.11 uA/um of rail
that is j R L^2 / 8 = 2 mV, against the 54 mV allowed. The sign-off command
measures 5.73 mV at the worst point, at the south edge below the spine
(run 54). Signals route on met1 to met4.

Sizes and margins
-----------------

Figures that depend on SRAM timing are estimates, because the SRAM macros have
a typical-corner Liberty view only.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Budget
     - Figure
     - Derivation
   * - Core period
     - 12.195 ns
     - 1 / 82 MHz. Less 0.37 ns uncertainty and about 0.3 ns of scan-flop
       setup at ss, with the 5% derate, a flop-to-flop path has about
       (12.195 - 0.37 - 0.3) / 1.05 = 11.0 ns.
   * - SRAM read to the R and L registers (estimate)
     - about 4.1 ns
     - Half period 6.10 ns, less 0.37 ns uncertainty, 0.3 ns setup and 1.1 ns
       clock to data, with the 5% derate: (6.10 - 0.37 - 0.3 - 1.1) / 1.05.
   * - Hub port paths
     - 6.9 ns inside
     - 12.195 - 4.9 - 0.37. Every hub port is registered at the pin.
   * - Scheduler port paths
     - 5.7 ns inside
     - 12.195 - 6.1 - 0.37
   * - AHB port paths
     - 10.4 ns inside
     - 20 - 9.0 - 0.6
   * - Dequeue command to buffer read request
     - 4 cycles, none to spare
     - Edge 0 takes the command, edges 1 to 3 end I, R and D, and edge 4
       drives ``br_req_valid``, which the hub can take at edge 5. The
       specification's 5 cycles count to that edge, as the locked bench does.
   * - Enqueue event after the last ``bw_`` beat
     - 4 cycles, 5 behind a dequeue
     - The edge that takes the last beat loads the request register. I ends
       at the next edge, or one later behind a dequeue, then R and D, and the
       event leaves from L with the dequeue results.
   * - Throughput
     - 11.71 Mcells/s each way
     - 82 MHz / 7
   * - Size
     - 34,000 cells
     - Counted in the synthesized netlist, buffers and ties aside
   * - Static IR drop
     - 3% per rail
     - 54 mV at 1.80 V, with 4 mW for each SRAM

The SRAM view gives read data 0.38 to 0.53 ns after the falling edge at the
typical corner. The kit's cells are about 2.1 times slower at the slow corner,
so the plan takes 0.53 x 2.1 = 1.1 ns. Sign-off derates the typical view by
10% only, so its figure for these paths will look better than the plan's. The
view's 0.04 ns transition limit on the address and mask pins can't be met by
any cell. Each address pin gets its own driver next to the pin, the mask pins
are tied high, and the limit is replaced in the sign-off configuration with its
reason. Hold at the macro inputs rests on the same typical view and is also an
estimate.

The view's timing tables end at an input slew of 0.040 ns, and at a clock slew
of 0.040 ns, so every check at an SRAM input is read beyond them. The checks are
then extrapolated from the tables' last points. Their setup and hold values are
the same at every slew of the tables (0.103 ns and -0.056 ns at the address
pins), so the extrapolation gives those values again, but no characterized
figure stands behind them. ``make sram-pin-slew`` measures the slew on the
sign-off command's extraction. On run 54:

=============== ============ ============ ===================== =====================
Pins            ss median    ss worst     ff median             ff worst
=============== ============ ============ ===================== =====================
``addr0``       0.081 ns     0.084 ns     0.035 ns              0.037 ns
``addr1``       0.081 ns     0.085 ns     0.034 ns              0.037 ns
``din0``        0.218 ns     0.376 ns     0.096 ns              0.163 ns
``csb0, csb1``  0.242 ns     0.319 ns     0.104 ns              0.143 ns
=============== ============ ============ ===================== =====================

At ss the address pins lie up to 2.1 times beyond the tables' end, and the
data and select pins, which the view limits only to its default of 0.5 ns, up
to 9.4 times. At ff the address pins lie inside the tables. The mask and
write-enable pins are tied. What covers the extrapolation is the slack at
those pins: at least 1.685 ns of setup at ss (an ``addr1`` pin) and 0.222 ns
of hold at ff (a ``din0`` pin, 0.486 ns at the address pins), against table
values that do not move with slew at all.

The address drivers are ``buf_4`` cells held on the nearest free site beside
each pin. Left movable, they were pushed up to 134 um away in the crowded
channel and gave up to 0.242 ns at ss (run 43). A ``buf_8`` in their place
gives 0.065 ns at ss and 0.030 ns at ff (run 56), but that layout missed the
5% bound on the wire estimate of the worst paths, so the flow keeps ``buf_4``.

At 11.71 Mcells/s the block carries the two OC-48c uplinks with 3.6% to spare.
Each uplink carries 2,396.16 Mb/s of payload, or 5.651 Mcells/s of 424-bit
cells, so the two need 11.30 Mcells/s.

The 34,000 cells are the requirement's planned figure. The first synthesis of
the whole RTL gave 19,828 cells at 16 profiles, and the profile count was then
set to the allowed maximum of 24, which gives 26,136 cells (see Size by unit).
The measured 26,136 cells replace the planned 34,000 as the block's size;
nothing is added to reach the plan. The outline is derived from this synthesis
(run 03): a core of 2,700.7 x 1,800.6 um. Run 37 derives 2,701.1 x 1,800.6 um
from the synthesis of the present RTL, with a spine of 104 um.

The block is one level, so the whole 3% applies between its supply pins and its
cells. The eight SRAMs take 8 x 4 mW = 32 mW, or 17.8 mA at 1.80 V. The
standard cells' share comes from the activity of the sustained workload.

Stage margins and layer RC
--------------------------

Before routing, the flow estimates wires with the layer RC in
``flow/layer_rc.tcl``, which ``make rc-fit`` fitted to the OpenRCX extraction
of run 11 (``runs/slack/11``). The vias, li1 and met5 keep the platform's
values.

====== ====================== ====================== ========================== ==========================
Layer  Capacitance, fitted    Capacitance, platform  Resistance, fitted         Resistance, platform
====== ====================== ====================== ========================== ==========================
met1   177.1 aF/um (+3%)      172.4 aF/um            1.219 ohm/um (+37%)        0.893 ohm/um
met2   154.4 aF/um (+13%)     136.2 aF/um            1.219 ohm/um (+37%)        0.893 ohm/um
met3   168.4 aF/um (-22%)     215.0 aF/um            0.214 ohm/um (+37%)        0.157 ohm/um
met4   140.9 aF/um (-5%)      148.1 aF/um            0.214 ohm/um (+37%)        0.157 ohm/um
====== ====================== ====================== ========================== ==========================

The fit still holds on run 54, the final run, whose figures are given below,
so it was not fitted again. ``make rc-fit`` refits it over the current run and
the runs on record. From the committed tables alone, after ``make platform``,
this writes the file again exactly::

    python3 scripts/rc_fit.py fit --runs runs/slack/11 --base build/platform/setRC.tcl \
        --out flow/layer_rc.tcl

Each stage's setup margins cover the worst shift of an endpoint's slack from
that stage to sign-off over the runs on record (``runs/slack``), rounded up to
0.05 ns, for each class of endpoint. Sign-off here is the sign-off command's
own extraction at the slow corner, with the maximum RC rules. Every routed
run since run 38 keeps its tables there: runs 54 and 56 (runs 43, 52 and 55
built the same layouts as runs 38, 54 and 56). ``make signoff-margins``
prints the table after a sign-off run, and from the committed tables alone::

    python3 scripts/stage_margins.py --records runs/slack/11 runs/slack/37 \
        runs/slack/38 runs/slack/54 runs/slack/56 --check 54

============== ============ ======= ================= =========== ===========
Stage          Endpoints    Margin  Worst shift       Run 38      Run 54
============== ============ ======= ================= =========== ===========
Placement      Data setup   4.50 ns +4.497 ns, run 11 +3.862 ns   +4.191 ns
Placement      Output ports 1.75 ns +1.732 ns, run 11 +0.831 ns   +0.942 ns
Placement      Recovery     5.20 ns +5.176 ns, run 11 +2.665 ns   +1.248 ns
Placement      SRAM inputs  2.95 ns +2.947 ns, run 38 +2.947 ns   +2.042 ns
Clock tree     Data setup   1.65 ns +1.622 ns, run 37 +1.467 ns   +1.274 ns
Clock tree     Output ports 0.40 ns +0.398 ns, run 11 +0.099 ns   +0.249 ns
Clock tree     Recovery     1.80 ns +1.770 ns, run 11 +1.220 ns   +0.350 ns
Clock tree     SRAM inputs  0.95 ns +0.946 ns, run 11 +0.678 ns   +0.428 ns
Global routing Data setup   0.30 ns +0.263 ns, run 11 +0.178 ns   +0.196 ns
Global routing Output ports 0.45 ns +0.413 ns, run 11 +0.146 ns   +0.108 ns
Global routing Recovery     0.15 ns +0.146 ns, run 11 +0.107 ns   +0.079 ns
Global routing SRAM inputs  0.25 ns +0.205 ns, run 37 +0.096 ns   +0.085 ns
============== ============ ======= ================= =========== ===========

Data setup covers the data and scan pins of flops and latches and the enables
of clock gates, and the reset synchronizer's bypass input, the one endpoint of
its own class, needs no margin at global routing. Placement is timed with
ideal clocks, so its shifts carry the core clock's 3.5 to 4 ns of insertion
delay wherever launch and capture don't see it alike: at the clock gates,
whose clock pins sit higher in the tree than the flops that feed their
enables, on the crossings between ``clk`` and ``hclk``, and on the scan chain
heads fed from ports. These shifts are gone after the clock tree, so the
data margins after the tree and after global routing are what judge data
paths.

Recovery shifted most at placement because timing repair after the clock tree
rebuilt the core reset's buffer tree two stages deeper (run 38: 5.56 ns of
data delay to the worst reset pin at placement, 7.62 ns after the tree). The
tree is now held as placement built it, and the worst recovery shift fell
from +2.665 to +1.248 ns at placement and from +1.220 to +0.350 ns after the
tree (run 54). The margins still carry run 11's shifts, which came from the
flow before that change.

An endpoint whose slack after global routing meets its class's margin, taken
from the other runs, must not fail at sign-off. Run 54 meets this, and its
estimates lie within the flow deliverables' bounds: the total capacitance of
the nets over 100 um is 3.8% over extraction after placement and 2.6% over
after global routing (bound 10%), and the 100 worst setup paths after global
routing are at most 3.97% slower than extracted from their startpoints, and
3.51% at their endpoints (bound 5%). Run 56 missed the second bound (5.48% and
5.10%), and is not the final run.

RTL freeze
----------

The RTL is frozen at commit ``33b370c``. Its synthesis gives 26,350 cells, and
the floorplan script derives from it a core of 2,701.12 x 1,800.64 um at 46.00%
utilization. The die is the outline that chip integration sees, so it is 3:2
as well. The north and south margins are 10.88 um (four rows), and the east
and west margins are widened to 16.10 um (35 sites) so that the die is
2,733.32 x 1,822.40 um, 0.28 um short of 1.5 times its height and so within
one site of 3:2, and 4.981 mm2. Equal margins gave 2,721.36 x 1,822.40 um
(1.4933) up to run 43. The layout checks test the die's aspect as well as the
core's. The outline joins the locked limits from here on, with a die area of
at most 4,982,000 um2. A later change to the RTL needs
a reason from a report, a review or a failing test, given in its commit.

Measured results
----------------

The figures below come from run 54, the whole sign-off run from a clean
checkout of commit ``208da1c`` (see ``runs/``). The testbench figures come
from its bench check, the wire estimates from ``make correlation`` on the same
layout. Figures through the SRAMs, power and IR drop rest on the SRAMs'
typical view and are estimates. The block is one level, so there is no
hierarchy to time flat: the sign-off command's timing of the flat netlist is
the block's timing.

================================================== ========================== ==============================
Figure                                             Target                     Measured
================================================== ========================== ==============================
Setup slack, ``func``, ss                          0 ns or more at 12.195 ns  +0.580 ns
Hold slack, ``func``, ff                           0 ns or more               +0.032 ns
Setup and hold slack, ``shift``, ss                0 ns or more at 50 ns      +3.425 ns, +0.346 ns
Enqueue throughput, workload                       11.7 Mcells/s or more      11.71 Mcells/s
Dequeue throughput, workload                       11.7 Mcells/s or more      11.71 Mcells/s
Dequeue command to buffer read request             4 cycles or fewer          4 cycles
Enqueue event after the last ``bw_`` beat          5 cycles or fewer          4 cycles
Standard cells, synthesized                        about 34,000               26,350 at 24 profiles
Core outline and utilization                       3:2, 46% at start          1.50, 46.00%; 50.5% final
Die                                                3:2, at most 4,982,000 um2 2,733.32 x 1,822.40 um,
                                                                              4,981,202 um2
Static IR drop, worst rail                         3% or less                 0.318% (5.73 mV), estimate
Power, sustained workload                                                     82.9 mW, estimate
Estimated capacitance, nets over 100 um            within 10% of extracted    +3.8% placed, +2.6% routed
Delay of the 100 worst paths after global routing  within 5% of extracted     at most +3.97%
Overflow after global routing                      none                       1 track on 1 gcell edge
DRC and LVS                                        clean                      clean, SRAMs as black boxes
================================================== ========================== ==============================

Cycle counts end at the edge that drives the output, as in *Cell queue
manager interface*. The specification's 5 cycles from dequeue command to read
request count to the edge at which the hub can take the request, one later, so
they are 4 in this count. The bench counts to that later edge and read 5 for
both cycle figures.

The IR drop rose from 0.057% (run 38) with the sparser met4 straps, and the
hold slack at ff fell from +0.073 ns, both within their limits.

ECO 1
-----

Release 1.0 is frozen in the chip, so its first change comes as an ECO on its
routed database. ``make`` still rebuilds the 1.0 database from the frozen RTL
and scripts. The change itself is a patch in ``eco/`` that ``make eco-src``
applies to a copy under ``build/eco/src``: the RTL, the reference model and
the bench change there. ``make eco-synth`` synthesizes that copy with the same
script, and its netlist is the reference for equivalence. ``make eco`` then
runs ``flow/eco.tcl`` on 1.0's final database and writes the ECO layout under
``build/eco/results``. The ECO has its own sign-off configuration with the
same limits, ``signoff/cqm_eco1.toml``.

ECO 1 carries one functional change and one timing fix.

* ``INFO[31:20]`` reads the revision, 1, and profile 0's thresholds reset to
  ``EARLY`` 48, ``EARLY_CLP1`` 32 and ``LIMIT`` 64, as the interface
  specification gives them.
* Hub input hold gets margin from either end of the clock tree, so that the
  block's models meet every port budget from either reading.

Reset values
~~~~~~~~~~~~

Four register bits now reset to 1: bits 4 and 5 of ``EARLY`` (48), bit 5 of
``EARLY_CLP1`` (32) and bit 6 of ``LIMIT`` (64), all in profile 0. Each was a
scan flop with an active-low reset (``sdfrtp``) and becomes the scan flop of
the same drive with an active-low set (``sdfstp``) on the same nets. The script
finds them as the registers that the patched copy's netlist builds with a set
flop and the 1.0 layout with a reset flop, so the list comes from the RTL.

Set-type flops add no logic and keep each bit the same register, with the same
polarity, in the same place on its scan chain. Inverted storage would put an
inverter on each bit's data and output and invert its scan data, and a mux on
the reset would put logic on the reset net. The cost is width: an
``sdfstp`` is 0.92 um wider than the ``sdfrtp`` of the same drive. Three of the
four found that room free beside them, and one moved to the nearest free
sites. The chain order and the eight chain lengths
do not change, and the equivalence checks compare each bit with its new reset
value. The thresholds feed the enqueue decision, but their paths keep their
slack: the worst setup path at sign-off is the same before and after, at
+0.580 ns (run 60).

Revision field
~~~~~~~~~~~~~~

Only bit 20 of the revision reads 1. Synthesis reduced the read select of
``INFO`` to the bits that were not constant 0, so the read register of bit 20
has no input from address 0, and a tie cell alone cannot add one. The register
loads its word when ``access`` is high and ``access_write`` low, so its new
data input is the old one ORed with that load condition at address 0. Five
gates build it. Two ``or4`` and an ``or3`` find a set address bit or a write,
and an ``or4b`` of drive 2 adds ``access`` low, which gives the inverse of the
load condition at address 0 and drives it 150 um to the read register. These
four stand beside the access registers, whose nets also carry the register
block's write decode on the block's longest paths, so that those nets gain
only a short stub. A ``nand2b`` beside the read
register joins the old data. The first try placed the gates at the read
register, 130 um from the access registers, and the longer
``access_address[1]`` net cost the worst setup path 0.41 ns. A ``nor4``
decode in their place broke the 0.5 ns slew limit (0.757 ns).

Hub input hold
~~~~~~~~~~~~~~

Release 1.0's models meet hub input hold at ff (``br_rsp_data[47]``) by
0.035 ns from the port registers' mean clock arrival, and miss by 0.001 ns
from the early end of the clock tree. The cause is one port path. Its register
is clocked 0.146 ns after the mean arrival that the port delays count from.
Hold repair, which aims at the flow's 0.1 ns margin on estimated wires, gave
it only a ``buf_1``, and it kept 0.032 ns once extracted. It is the block's
worst hold path at sign-off. The next input reads 0.086 ns from the tree's end.

The ECO script times the start on extracted wires and gives every input whose
hold slack at the fast corner is under 0.1 ns, the flow's own hold margin, a
``dlygate4sd1`` before its register. That covers the 0.036 ns between the two
readings with 0.064 ns to spare. On 1.0 only ``br_rsp_data[47]`` is under the
margin. Its setup slack at ss is 4.94 ns with the delay cell in run 60.

Place and route
~~~~~~~~~~~~~~~

The script takes out the fillers and the metal fill and holds every other cell
where it stands. It places the new and swapped cells with the detailed placer,
takes the wires off every net whose pins changed or moved, routes those nets
again with incremental global routing and the detailed router, repairs any
antenna violation, and lays fillers and metal fill again. It times the start,
the routed edit and the result on extracted wires (``build/eco/reports``).
Where the routed edit misses setup or hold, timing repair runs on the
extracted wires with the unchanged cells held, and the nets of the cells that
it adds or resizes are routed again. ECO 1 misses nothing, so its layout has
no repair; the path was run once with a setup target of 0.62 ns, above the
block's slack, to see it work (9 cells, 23 nets).

The ``[frozen]`` table of the ECO's configuration starts from 1.0's final DEF
and keeps the ports, pin shapes, pin order, outline, clock tree and start
placement. Three of the swapped flops fit where they stood, and the one that
moves is excepted from the placement by name. The sign-off command leaves
fillers out of the comparison. Logic and netlist are not kept, since the ECO
changes function.

The ECO's targets were derived before its first run, and stand as goals in its
configuration.

========================= ======= ====================================================
Figure                    Maximum Derivation
========================= ======= ====================================================
``cells_added``           60      5 revision gates, up to 4 delay cells and 4 antenna
                                  diodes, and up to 48 fillers in the rows that change
``cells_removed``         60      the fillers that make way
``cells_resized``         8       the 4 swapped flops, with room for 4 repair sizings
``cells_moved``           8       the 4 swapped flops, with room for 4 more
``nets_rerouted``         150     about 45 nets whose pins change or move (6 on each
                                  swapped flop, 12 access registers, the read data and
                                  the delayed port), and up to twice that again for
                                  neighbours that the router moves
========================= ======= ====================================================

Run 60 signed the ECO off with 6 cells added, none removed, 4 resized, 1 moved
and 46 nets rerouted. Setup at ss stayed at +0.580 ns, hold at ff rose from
+0.032 to +0.093 ns, and the smallest port budget margin of the models became
+0.086 ns from the tree's end (``runs/58_eco1.rst``).

Speed grade 2.0
---------------

Release 2.0 is the 90 MHz speed grade of the block, built as a new base
layout on the main line. It keeps release 1.1's function, register map
(``INFO`` reads revision 1), port cycle timing, outline, signal pins, pin
order, port budgets in ns and the met5 supply straps that the chip joins, so
that it drops into release 1.1's place. Only ``clk`` changes, to 11.111 ns. A
slot of seven cycles then takes 77.8 ns, so the block sustains 12.86 million
cells a second each way. The limits are release 1.0's with the period, the
throughput bars (12.8 Mcells/s), the SRAMs' power for the IR drop (4.4 mW
each, 4 mW scaled with the access rate) and the die (at most 4,982,000 um2,
release 1.1's outline) changed, and the testbench of release 1.1 is locked.
The sign-off configuration is ``signoff/cqm_90mhz.toml``.

Base
~~~~

ECO 1 is merged into the sources: the revision and the reset values are in
``rtl/cqm_regs.sv``, and the bench, the reference model and the counter bench
are release 1.1's. The patch in ``eco/``, the ECO stage and the ECO's
configuration leave the build. The stage would swap flops that 2.0 already
builds as set-type flops, and the patch no longer applies. Releases 1.0 and
1.1 rebuild from their release commits, and the method of ECO 1's stage
(``flow/eco.tcl`` at ``bea46e3``) is the starting point for 2.0's later ECOs.

Order of work
~~~~~~~~~~~~~

The work follows the order that closed release 1.0:

1. Placed timing at ss, with scan flops, clock gates, OCV and uncertainty,
   within 5% of 11.111 ns (-0.556 ns) before the first route.
2. A full pass to the GDS and the sign-off command on ``cqm_90mhz``.
3. RTL freeze for 2.0, named here with its commit.
4. Closure by class of endpoint to ``SIGNOFF PASS``.

RTL freeze
~~~~~~~~~~

Run 64 met the first step after the clock tree (+0.043 ns at ss with
scan flops, clock gates, OCV and uncertainty), before its first route; its
timing after placement alone is taken with ideal clocks, which misstate every
path behind a clock gate by the tree's insertion delay. Run 67 is the full
pass to the GDS, with the sign-off command's whole run on its layout. The RTL
of release 2.0 is frozen at commit ``dbd65b3``, which takes out the counter
flag that the review of this section found. Closure by class followed on
that RTL.

Timing at 90 MHz
~~~~~~~~~~~~~~~~

Run 54's sign-off table, taken 1.084 ns tighter, gives the classes that miss
at 11.111 ns. The first 2.0 run (run 64, release 1.1's RTL at 11.111 ns)
shows how far the flow's own repair takes them.

============================================= ========= =========== =========== ===========
Class                                         Endpoints Run 54 less Run 64,     Run 64,
                                                        1.084 ns    clock tree  global
                                                                                routing
============================================= ========= =========== =========== ===========
Register block occupancy counters             45        -0.507 ns   +0.203 ns   +1.073 ns
Context loop, decision, head and link regs    27        -0.285 ns   +0.043 ns   -0.287 ns
Register block discard counters               6         -0.101 ns   +0.611 ns   +1.069 ns
Free-list head and link reads                 2         -0.200 ns   +0.716 ns   +0.978 ns
Ingress circuit register                      4         -0.106 ns   +0.854 ns   +1.149 ns
============================================= ========= =========== =========== ===========

Run 64 meets setup at sign-off (+0.199 ns at ss), but only because timing
repair sized the loop's cells up. It leaves the loop at +0.043 ns after the
clock tree and at -0.287 ns after global routing (``l_head``, from the link
memory's read data), and the occupancy counters at +0.203 ns after the tree. The stage margins below ask for 1.65 ns of data setup margin
after the tree and 0.30 ns after global routing, so each class is fixed at its
cause. Logic depth is fixed in the RTL and distance in the floorplan.

Context loop
~~~~~~~~~~~~

The context loop is the recurrence of stage D. It forwards the decision
fields of the operation one stage ahead, compares the depth with the
thresholds, decides, and writes the next fields back into the same registers
in one cycle. Another stage would only move the loop. A stage on the dequeue
side would also break the five-cycle bound from dequeue command to buffer read
request, which the locked bench measures at exactly 5, and put a fifth
operation in flight. The loop is therefore shortened within its cycle.

Run 64's worst loop path, from ``r_ahead`` to ``d_decision``, after the clock
tree at ss:

============================================================ ==============
Part                                                         Delay (ns)
============================================================ ==============
Clock-to-Q of ``r_ahead``                                    0.79
Forward select of 52 decision bits, with its fan-out         2.08
Threshold compares of the selected depth                     4.31
Decision                                                     0.72
Fan-out of the decision                                      0.58
Next-field select and final multiplexer                      1.33
Data path, late derate included                              9.80
Clock skew, library setup and uncertainty (0.37)             1.18
Slack at 11.111 ns                                           +0.13
============================================================ ==============

The compares do not depend on which candidate is forwarded, so they move
ahead of the select. Both candidates, the table's word in ``r_decision`` and
the forwarded ``d_decision``, are compared with their own profile's
thresholds straight from registers, and the depth and count arithmetic
(depth plus or minus one, depth less the open-frame count, the count plus or
minus one, the kept tail and depth) is formed for both. ``r_ahead`` then
selects a few results late, and the decision and the field multiplexers take
candidates that are already formed. The budget for the restructured loop:

============================================================ ==============
Part                                                         Budget (ns)
============================================================ ==============
Clock-to-Q                                                   0.80
Threshold look-up of the forwarded profile                   1.0
Threshold compares from registers                            2.0 to 2.5
Late select by ``r_ahead``                                   0.35
Decision                                                     0.72
Decision fan-out and next-field select                       1.6
Data path                                                    6.5 to 7.0
Clock skew, library setup and uncertainty                    1.18
Slack at 11.111 ns, before repair                            +2.9 to +3.4
============================================================ ==============

The registers and their next-state functions stay as they are, so the merge with up to four operations in flight on one circuit,
the purge racing a dequeue within its slot and every bypass keep their cycle
behaviour. The change is proved equivalent to release 1.1's module by the
equivalence checker, and the pipeline model, whose rules are the cycle
behaviour, holds unchanged. The merge at R and the link-word select at L get
the same treatment: the five sources of the merge are selected by one-hot
terms decoded from the circuit compares, and the head and the purged frame's
first cell share one select of the link word.

The budget was not reached. Synthesis shares the two candidates' compares
and subtractions again, with multiplexed inputs, which puts the forward
select back in front of them (2.0 ns of select and 4.7 ns of compare on the
worst path). Keeping the candidates apart by force cost 853 cells and was
slower, because synthesis then built the sums as ripple chains of full
adders where its ideal-clock estimate showed slack. The restructured module
gains 0.2 to 0.7 ns on the loop's registers after the tree on the same
floorplan (``d_decision`` +0.59 to +0.77 ns, ``l_head`` +0.30 to +0.46 ns,
``splice_first`` +0.36 to +0.58 ns), and synthesis now keeps a late derate
5% above the layout's as room for what layout loses.

Register block and ingress
~~~~~~~~~~~~~~~~~~~~~~~~~~

The register block's counters missed through logic depth. The occupancy
count decoded the event's profile (about 3.3 ns with its repeaters) and then
added a 12-bit delta as a ripple of full adders. The profile is now decoded
in front of the event register, which was already there, so the count
register sees only its adder, and the adder is split into two 6-bit halves
with the upper half formed for either carry. The discard counters decoded a
clearing write, tested 32 bits for all ones and then incremented all 32. A
clearing write now selects the event's own count (0 or 1) in place of the
sum, so the adders start from the registers alone and a count in the cycle of
the clear is still kept. The upper half takes the lower half's carry from an
all-ones test that runs beside the lower increment. Every counter event
still lands in the cycle in which it did, and the counters hold no state
beyond their count. A first version kept the lower half's all-ones test in a
flag register. The review of this section showed that a value forced into a
counter, as a saturation test does, left the flag stale and broke saturation,
so the flag was taken out.

The ingress circuit register took ``ci_valid`` and ``bw_ready``, which
arrive 4.9 ns into the cycle, through the request-load logic into the load
enable of all 27 request fields. The fields now copy the request slot in
every cycle in which no request is held, and the enqueue engine reads them
only while ``enq_req`` is high, so only ``enq_req`` still sees those ports.

The free-list head misses through distance. ``list_head`` sits near the
ingress, about 1,000 um from the link macros, and the link word reaches it
through two gates and 13 repeaters after the falling edge. It keeps its RTL.

The half cycle from an SRAM's read data to the R and L registers and to
``list_head`` shrinks with the period. With the plan's slow-corner read of
1.1 ns (see Sizes and margins) it is (5.556 - 0.37 - 0.3 - 1.1) / 1.05 =
3.61 ns at 11.111 ns, against 4.1 ns at 12.195 ns. Sign-off reads the
SRAMs' typical view with a 10% derate, about 0.58 ns, so its slack on these
paths is 0.5 ns better than the plan's. ``make sram-read-estimate``, a part of
``make signoff``, therefore times the final layout at ss with the SRAMs'
late derate at 2.1, the kit cells' own ratio of slow to typical, and fails
below 0.

Closure is judged where the flow deliverables judge it: at the margins after
global routing and at sign-off. The margins after the tree guide the work
before routing and do not bar a run.

Run 67 takes the three changes together with the wider channel and the
synthesis derate. The classes, timed by ``make endpoint-slack`` at ss:

============================================= ========== ========== ========== ==========
Class                                         Run 64,    Run 67,    Run 64,    Run 67,
                                              clock tree clock tree global     global
                                                                    routing    routing
============================================= ========== ========== ========== ==========
Occupancy counters                            +0.203 ns  +0.631 ns  +1.073 ns  +0.763 ns
Discard counters (start and mid)              +0.611 ns  +1.121 ns  +1.069 ns  +0.885 ns
Context loop                                  +0.043 ns  +0.436 ns  -0.287 ns  +0.471 ns
Free-list head                                +0.716 ns  +0.736 ns  +0.978 ns  +0.630 ns
Ingress circuit register                      +0.854 ns  +2.936 ns  +1.149 ns  +2.720 ns
Whole design                                  +0.043 ns  +0.436 ns  -0.287 ns  +0.471 ns
============================================= ========== ========== ========== ==========

Hub inputs in the block's models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip times the block by its models, which read each input pin at any
slew up to the end of their tables (0.5 ns) and from either the mean clock
arrival at the port registers or the end of the model's clock tree. The
sign-off command and the flow time the same pins behind a ``buf_4`` from the
mean arrival. Release 1.1's views, taken at 11.111 ns, give each hub input a
window between hold at ff and setup at ss (``make hub-windows`` prints it for
every bit):

======================== ==== ================== =============== =======================================
Inputs                   Bits Setup at ss,       Hold at ff,     What sets the tight side
                              mean / tree end    mean / tree end
======================== ==== ================== =============== =======================================
``ci_valid``             1    -0.150 / -0.205 ns 0.262 / 0.227   4.80 ns of request logic to
                                                                 ``enq_circuit``, clocked 0.10 ns early
``bw_ready``,            3    0.837 / 0.782 ns   0.180 / 0.144   request and read logic
``co_ready``,                 and more           and more
``br_req_ready``
``br_rsp_data[*]``       72   2.804 / 2.748 ns   0.122 / 0.086   hold: the short path to the register,
                                                                 with only the flow's 0.1 ns target
``ci_data[*]``,          74   3.040 / 2.985 ns   0.199 / 0.163   the same
``ci_first``,
``br_rsp_valid``
======================== ==== ================== =============== =======================================

Setup is tight only where an input feeds logic, and the RTL change to the
ingress request above takes ``ci_valid`` off the 27 request fields. Hold is
tight only on the inputs registered at the pin, whose setup room is nearly
3 ns. The models read the pins 0.04 to 0.27 ns worse in setup than the flow
and sign-off do (the slower pin edge and the tree's end), and hold repair
stops at the flow's 0.1 ns target on estimated wires. So the flow's repair,
and only the flow's, takes every hub input 0.3 ns tighter in setup and the
inputs registered at the pin 0.1 ns tighter in hold. The inputs that feed
logic keep the flow's hold target, because their delay cells would land on
the net that the logic shares: given to all 150 inputs, it put 0.73 ns of
delay cells on ``ci_valid``'s net. The sign-off command and the views read
the budgets as the constraints set them. Run 93's views give the hub inputs
+1.142 / +1.154 ns of setup at ss and +0.133 / +0.083 ns of hold at ff by the
mean and tree-end readings (run 71's: +1.367 / +1.277 and +0.094 / +0.027 ns),
against -0.150 / -0.205 and +0.122 / +0.086 ns in release 1.1's views taken
at 11.111 ns.

Floorplan and routing
~~~~~~~~~~~~~~~~~~~~~

The die and core are release 1.1's, given to the floorplan script in place of
being derived from the cells, so the met5 straps and the pins stand where
release 1.1's do. The first run at 11.111 ns (run 64) derived its core from
the cells as release 1.0 did, and it came out one site west of release 1.1's.

At 11.111 ns global routing overflowed in the channel between the two table
columns of the middle row (585 tracks in run 64, 913 in run 65 on release
1.1's floorplan). The context pipeline sits half in the row channel and half
in the south band, between the middle row's write ports, as in release 1.0,
and its nets between the halves fill that channel's met2 tracks. The west
table column therefore moves 40 um into the west band, and the channel
between the tables becomes 120 um wide. The west band holds no block pins
and few cells, but the west face of each queue table carries its write port's
clock, select and address pins (22 pins on each table) with the address
drivers held beside them. At 40 um it keeps room for those drivers and their
wires, and the layout check's keep-out rule allows 40 um there and 80 um
everywhere else. The routing, antenna and DRC checks of the sign-off command
judge the band. The met5 patches over the west column's rings move with it,
and lie over the macros as the abstract comparison allows. Run 66 overflowed
by 26 tracks with the wider channel, and run 67 by one.

That track came from the repairs after global routing. The first route ended
with none, and the incremental updates after each repair kept the routes of
the nets that they did not touch. The flow therefore routes every net again
once the repairs are done, and run 69 ends global routing with no overflow.

The RTL changes after run 69 brought back 7 tracks (run 71), at the middle
tables' read-port corners and where the row channel crosses the spine. The
final layout takes two more changes against them. The middle row moves 41 um
down into the south band, so that the row channel is 347 um
(``FLOORPLAN_ROW_CHANNEL`` 345) and the south band 475 um. Soft blockages
keep 20 um of both mouths of the channel between the table columns free of
logic: the pipeline's nets fan out of its top mouth into the row channel, and
the north frame table's write data runs through its bottom mouth into the
south band. With logic placed up to the mouths, global routing kept a track
over at one mouth or the other (runs 80 to 82), and with both clear it ends
with none (run 84). The ``sch_`` pins stay at release 1.1's span
(``PINS_EAST_SPAN``, y 973.70 to 1,279.34 um), inside the taller channel.

Wire estimates
~~~~~~~~~~~~~~

The flow deliverables bound the wire estimates on the final run. On run 84
the 100 worst paths after global routing were up to 9.4% slower estimated
than extracted. Global routing laid long wires of those paths on met1 and
met2, where detailed routing took met3 and met4, with a sixth of the
resistance. Before global routing the flow therefore holds the nets of 100 um
or more whose driver has under 1.5 ns of setup slack on the placement
estimate to met3 and met4 in both routers (520 nets in the final run, listed
in ``reports/route_layers_nets.txt``). The router's own command for that is
in the tools' hook. The layer RC is fitted again over run 88 and the runs on
record (``make rc-fit``).

The ``sch_enq_`` and ``sch_res_`` outputs leave registers in the pipeline and
the dequeue logic, and their repeated wires run to the east edge side by side
on met3. Their coupling, which the estimate does not foresee, made two of
those paths 6.2% and 5.7% faster estimated than extracted (run 89). The 252
nets from each such pin back to its register get a non-default rule with
twice met3's spacing, and the final run's worst path is then within 4.4%. The
detailed router leaves the rule at 3 places and writes 450 um of those nets
as taper near pins, and the sign-off command's routing check holds them to
the LEF's spacing. Nothing checks the rule after a repair that would split
one of these nets, so a later ECO on them must give the rule to its new nets.

Spare cells
~~~~~~~~~~~

Release 2.0 is a new base layer, so it carries spare cells for later
metal-only changes. Changes are likely where release 1.x changed or was
tight: the register block (ECO 1's reset values and revision, its counters),
the context pipeline (the loop) and the hub staging (the port registers of
ECO 1's hold fix). A cluster of spares serves a change within a few hundred
um, so each of these units gets one cluster for about every 1,500 of its
cells.

================= ======== ========================================================
Unit              Clusters Reason
================= ======== ========================================================
``u_regs``        12       18,000 cells over the row channel and the upper spine
``u_enqueue``     2        the row channel's part and the south band's part
``u_ingress``     2        the hub's write side, two staging slots
``u_dequeue``     2        the hub's read side, two staging slots
``u_freelist``    none     its 650 cells lie among the register block's clusters
================= ======== ========================================================

Each cluster holds 24 cells, enough for a small state machine change or a
decode of a few terms: four ``nand2_1``, four ``nor2_1``, two ``and2_1``, two
``or2_1``, four ``inv_2``, two ``buf_2``, two ``mux2_1``, two ``xor2_1`` and
two ``sdfrtp_1`` scan flops, with one ``conb_1`` whose low output ties every
input (its high output holds the flops' reset and set off). Each register
block cluster adds an ``sdfstp_1``, a set-type flop for a reset value that
changes to 1, and each hub staging cluster a ``dlygate4sd1_1`` for a port's
hold, the cells that ECO 1 used. Outputs are left open. That is 448 cells,
1.7% of the synthesized cells, and 18 tie cells.

The spares serve a change that adds logic beside a register: a reset value
(a spare ``sdfstp_1`` takes the bit's data and clock-gate nets and its old
flop's output net), a decode term, or a delay cell before a port register. A
spare flop joins no scan chain, so a bit moved onto one drops out of scan,
and a change to a clock-gated bank must take that bank's gated clock net. They are
added after the scan chains are stitched, at the placed cell nearest each
cluster's centre, so no spare flop joins a chain, and the detailed placer
legalizes them. The spare flops are clocked by ``clk`` from their cluster, so
the clock tree reaches them, and every other spare is held from later
repair. They stay in every check of the sign-off command, and the layout
checks fail if one of them joins a chain.

Power grid and electromigration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The technology LEF gives its current limits at 90 C, and the block runs at
up to 100 C. By Black's equation, with a current exponent of 2 and an
activation energy of 0.9 eV, the upper end for aluminium-copper lines, the
same lifetime at 100 C allows exp(-(0.9 eV / 2k)(1/363.15 K - 1/373.15 K)) =
0.68 of the current at 90 C. A further 25% covers what the analysis only
estimates: one workload, the SRAMs' typical-only views and their power scaled
to 90 MHz. Every item of the supply grid is therefore held to 0.68 / 1.25 =
54% of the LEF's limit, with the straps held at their pins and with the
straps fed only at their ends.

In release 1.1 the two via4 cuts where a 3.2 um met5 strap crosses an SRAM's
1.74 um met4 ring side carry 94.4% of the limit fed at the ends, and about
104% at 90 MHz. Only one column of two cuts fits across the ring side. The
core straps are the block's supply pins and stay as they are, so a met5 patch
runs along the ring side at each crossing, with a column of cuts above and
below the strap's own two. pdngen cuts its straps around any other met5 that
it finds, so the patches and their vias are added after the grid is built
(``flow/pdn_ring_vias.tcl``). The patches are not pins, and the abstract
comparison with release 1.1 lists them as the extra met5 over the macros that
the outline allows.

The final layout's patches are 44 um long, with as many cuts as fit, and keep
3.6 um from the other supply's straps and the 1.66 um between the ring sides
from the other supply's patches, over met5's 1.6 um spacing. Met4 strap pairs
now also run the core's height down the channels between the first two and
the last two macro columns, which halves the south band's rail spans beside
them.

Where an SRAM draws its current decides the via4 currents at its ring, and
``make em`` solves the grid for three models of it. In the solver's own model
(the macro draw) each SRAM's current enters its pin shapes at the middle of
each shape, and those middles also pass current from one met4 ring side to
the other through the macro. The macro's own layout differs. Its met4 ring
sides join the rest of its supply network only through via3 cuts under them,
which ``flow/sram_ring_exits.py`` lists from its GDS. On both SRAMs' ground
rings these are a cluster of nine at each corner, where the met3 sides join,
and three to five single cuts a side, none within 90 um of the middle. The
supply rings have a cut every 8 um or so. In the exits draw each SRAM is
taken off the supply, its pin shapes on both met3 and met4 become wires of
the grid, joined at each corner by the cuts there, and every cut under a met4
side draws an equal share of its current. The corners draw puts all of its
current on the corner cuts, which bounds a macro that draws more there than
an equal share. The 54% bar is checked on both (``make em`` fails above it),
and the macro draw against the LEF's limit only.

``make em`` on run 93's layout (run 102) reads at most 45.0% in the exits and
corners draws, at the rail vias of the south band with the straps held, the
same as in the macro draw. The via4 onto an SRAM ring reads 43.5% in the
exits draw and 47.3% in the corners draw, with the straps fed at their ends,
at the single cut where the northmost ``VSS`` strap overlaps the end of the
west ring side of the west column's north SRAM. In the macro draw the via4
beside the middle of the west column's middle SRAM's ground ring reads 90.3%
fed at the ends (24.1% held): the nearest of the resistors into which the
solver splits that 12-cut column carries 3.85 mA of the SRAM's 5.65 mA. The
report lists that figure, since the draw that causes it lies where the
macro's layout has no cut.

Columns built of vias of four cuts, which the solver takes whole, read 46.2%
in the macro draw on a trial layout (run 95). They change no metal, only how
the solver divides the same cuts, and they moved the placement and reopened
the overflow, so they were not taken.

Measured results of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 93, ``make signoff SIGNOFF_ARGS=--record`` on commit ``c622a2d``, is the
final run. Its layout rebuilds byte for byte from the later commits, which
change checks, reports and documents only. Figures through the SRAMs, power,
IR drop and the currents are estimates.

================================================== ========================== ==============================
Figure                                             Target                     Run 93
================================================== ========================== ==============================
Setup slack, ``func``, ss                          0 ns or more at 11.111 ns  +0.655 ns
Setup slack at ss, SRAM reads at the estimate      0 ns or more               +0.540 ns
Hold slack, ``func``, ff                           0 ns or more               +0.096 ns
Setup and hold slack, ``shift``                    0 ns or more at 50 ns      +3.543 ns, +0.096 ns
Enqueue and dequeue throughput, workload           12.8 Mcells/s or more      12.86 Mcells/s each way
Dequeue command to buffer read request             4 cycles or fewer          4 cycles
Port budgets in the models, both readings          0 ns or more               +0.069 ns, +0.083 ns
Standard cells, synthesized                        at most 68,000             26,135
Outline                                            release 1.1's              the same, 46.09% at the
                                                                              floorplan, 50.5% routed
Static IR drop, worst rail                         3% or less                 0.308% (5.55 mV)
Power, sustained workload                                                     90.8 mW
Supply grid currents, SRAMs at ring exits          54% of the LEF's limit     45.0% (run 102); 90.3% at
                                                                              one via4 in the solver's macro
                                                                              draw
Estimated capacitance, nets over 100 um            within 10% of extracted    +3.3% placed, +0.2% routed
Delay of the 100 worst paths after global routing  within 5% of extracted     -4.36% from the startpoint,
                                                                              +1.80% at the endpoint
Overflow after global routing                      none                       none
DRC and LVS                                        clean                      clean, SRAMs as black boxes
================================================== ========================== ==============================

Every target of this section is met. Runs 80 to 92 closed the overflow and
the wire estimates (``runs/80_closing.rst``), and runs 99 to 102 the supply
grid currents with the SRAMs drawn at their ring exits
(``runs/99_ring_exits.rst``). The supply grid figures come from ``make em`` on
run 93's layout (run 102), the others from run 93. The read request figure is
counted as in Measured results above, and the bench read 5 to the edge that
samples it.

ECO 2 (release 2.1)
-------------------

Release 2.0 is the base layout of the next chip, and release 2.1 changes it
by metal and vias alone. An OAM or RM cell with CLP=1 is then also discarded
at ``EARLY_CLP1``, and ``INFO`` reads revision 2 (*Cell queue manager
interface*, sections Discard decision and Registers). The chip takes 2.1 by
new metal masks over 2.0's base masks, so the change is made with the spare
cells that 2.0 placed, and no cell is added, removed, resized or moved.

``make`` still builds release 2.0 byte for byte as run 93, and ECO 2 runs on
that database, as ECO 1 did on release 1.0's:

* ``make eco-src`` applies ``eco/2_oam_clp1.patch`` to a copy of the RTL, the
  bench, the reference model and the Murphi models under
  ``build/eco/src``, and ``make eco-synth`` synthesizes the copy, the
  reference for the equivalence checks.
* ``make eco-base`` stops unless 2.0's ``final.def`` has run 93's SHA-256
  (``763792aa...``), because 2.1's metal masks must land on the base masks cut
  from that layout, not on a rebuild that a tool update has moved.
* ``make eco-estimate`` times the edit on 2.0's extracted wires before any
  routing, and ``make eco`` runs ``flow/eco2.tcl`` on 2.0's final database and
  writes the ECO layout under ``build/eco/results``.
* ``signoff/cqm_eco2.toml`` signs it off against the locked 90 MHz limits
  unchanged, with a ``[frozen]`` table from 2.0's final DEF that keeps the
  ports, pins, pin order, outline, clock tree and base layers.

Where the change meets the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The nets of 2.0's final netlist were found by simulating the logic cones
that feed them against the RTL's expressions, from random register values,
and each candidate edit was then proved equal to the patched RTL by the
equivalence checker before any routing. The decision meets the change in
four places, all at the east end of the row channel's pipeline, and every
figure below is from the sign-off command's extraction of run 93 at ss.

================================= ======================= =========================================
Net                               Cells                   In run 93
================================= ======================= =========================================
Limit compare (1 at the limit or  ``nand2_4`` at (1394.7,  +1.191 ns on its compare input, the
short of buffer)                  1044.5), then an        loop's worst endpoint
                                  ``inv_8`` that carries
                                  it 400 um west
Early compare (threshold chosen   ``nand2_2``, ``inv_6``  arrives at 11.374 ns, 0.7 ns after the
by CLP)                           at (1459.6, 1047.2),    limit compare, +1.185 ns
                                  ``inv_8`` at (1209.8,
                                  1049.9)
OAM queue term, NAND of the       ``nand2_2`` at (986.7,  +1.484 ns
inverted limit compare and the    1001.0)
OAM flag
OAM and CLP flags                 repeater trees from the arrive near 6.4 ns, +1.8 to +6.1 ns
                                  R stage in the south
                                  band
================================= ======================= =========================================

Every OAM and RM decision passes through the OAM queue term, so only that
gate needs the new rule: its input from the limit compare becomes
``!limit & !(clp & early)``, while the OAM flag on its other input keeps user
data out of the change. The early compare and the CLP flag both pass the
``u_enqueue`` cluster beside the loop, where the term can be formed, but the
gate lies 340 um west of it, and of any cluster.

The candidates below were each applied to 2.0's database and timed with
``make eco-estimate``, in which the touched nets take the spanning tree of
their pins at the flow's signal wire capacitance (0.192 fF/um) and every other
net keeps its extraction. The slew limit is the constraints' 0.5 ns.

=== ============================================================ ============= ==================
    Edit                                                         Setup at ss   Worst slew
=== ============================================================ ============= ==================
a   Limit compare's second input through a ``mux2_1`` that the   -0.813 ns     0.82 ns
    early compare's last input selects
b   As a, the select from the early compare's ``inv_6``          -0.643 ns     0.45 ns
c   Ahead of the ``inv_8`` (the review's place): the limit       -0.211 ns     0.66 ns
    inverted, then NANDed with ``!(oam & clp & early)``
d   OAM gate's flag input: two ``nor2_1`` and a ``buf_2`` from   +0.094 ns     0.55 ns
    the early compare's ``inv_8``
e   OAM gate's flag input: ``nand2(clp, early)``,                +0.432 ns     0.51 ns
    ``nand2(oam, ...)``, ``inv_2``, the flag from its tree
f   OAM gate's limit input: ``nand2(clp, early)``,               +0.445 ns     0.51 ns
    ``nand2(!limit, ...)``, ``inv_2``
g   The early compare's ``inv_8`` fed ``early & !(oam & !clp)``, +0.138 ns     0.51 ns
    the OAM gate's limit input from the existing
    ``!(limit | early)`` gate
h   f with a relay ``inv_2`` from a ``u_regs`` cluster halfway   +0.012 ns     0.47 ns
=== ============================================================ ============= ==================

A mux select costs 1.1 ns at ss, and the early compare arrives too late for
any gate on the limit compare's path (a to c). The OAM gate has 1.5 ns of
slack on its limit input, so its edits keep the loop. Edit e was chosen
first (run 104) and missed the slew limit twice, on its 340 um output and on
the OAM flag's tree, which it loaded with 400 um more. Edit f needs no flag
from the west and replaced it (run 106). Its output, an ``inv_2`` driving
340 um, is the one item near the limit: the channel's coupling gave
0.2 fF/um in place of the estimate's 0.192, and the stage therefore routes it
first with three times the spacing (``runs/104_eco2.rst``).

The revision bits are constants of the read word at address 0. Bit 20 is set
there through input C1 of an ``a211o_1``, which the address-0 decode drives,
and that input moves to a tie low. Bit 21 reaches its read register through a
chain of four inverters and is 0 at address 0, so an ``or2_1`` adds the
decode at the chain's first inverter. The ``or2_1`` alone would drive the
150 um back at 0.53 ns, so a ``buf_2`` follows it. The read path has 3.8 ns
of slack.

Spare cells and nets
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Spare
     - Cluster
     - Place (um)
     - Inputs, from
     - Output, to
   * - ``nand2_1_0``
     - ``enqueue_1``
     - 1287.5, 1060.8
     - CLP, ``inv_4`` at 1262.2, 1066.2; early compare, the ``inv_6``'s wire
       passing the cluster
     - ``eco2_not_clp1_early``, 8 um
   * - ``nand2_1_1``
     - ``enqueue_1``
     - 1284.3, 1052.6
     - inverted limit, ``inv_8`` at 1398.9, 1044.5 (115 um)
     - ``eco2_oam_discard``, 5 um
   * - ``inv_2_0``
     - ``enqueue_1``
     - 1280.2, 1049.9
     -
     - ``eco2_oam_accept``, the OAM gate's limit input, 340 um
   * - ``or2_1_1``
     - ``regs_0``
     - 749.8, 1074.4
     - bit 21's first inverter (140 um); address-0 decode, ``and2_4``
       (190 um)
     - ``eco2_revision_21_gate``, 8 um
   * - ``buf_2_0``
     - ``regs_0``
     - 742.0, 1079.8
     -
     - ``eco2_revision_21``, bit 21's second inverter, 150 um
   * - tie low
     - ``regs_0``
     -
     -
     - bit 20's ``a211o_1`` input C1

The edit touches 12 nets: the five new ones above, the early compare, the
inverted limit, CLP, bit 21's first inverter output, the address-0 decode,
and the tie nets of both clusters. The ECO's goals are 0 cells added,
removed, resized and moved, and at most 20 nets rerouted, the 12 with a
margin of 8. With the estimate (setup +0.445 ns, the loop's worst endpoint
from +1.191 ns) the ECO was expected to meet 90 MHz. The OAM and CLP flags
stay off the loop, and the late input of each new gate is the early compare.

The stage
~~~~~~~~~

``flow/eco2.tcl`` records every cell, takes out the metal fill, and opens an
edit session of the global router, in which ``flow/eco2_edit.tcl`` finds each
object by name, checks it against the table above and reconnects the spares.
It then holds every other routed net: each becomes a special net with its
shapes copied as special wires, which the router routes around and never
moves. The touched nets of 100 um or more are held to met3 and met4, as the
flow holds long late nets, and are routed first, the spares' long outputs
with three times the spacing. An antenna is cured only by a bridge to another
layer. The held nets are then released, and the stage fails on a routing
violation, a held net whose wire changed, or any cell added, removed or
changed. The fill goes back except where it lies within the fill rules' 3 um
of a new wire, and the layout is timed on extracted wires and written.

``make eco-masks`` compares 2.1's GDS with 2.0's with ``scripts/mask_compare.py``
(``tests/cases/mask_compare_bad`` holds its bad cases). Every layer below
``mcon`` and every cell's own shapes must be the same, so a new via's
``li1`` pad counts only where it leaves the cell's own ``li1``, and each metal
or via layer that differs is listed with its area.

Measured results of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 108, ``make eco-signoff SIGNOFF_ARGS=--record`` on run 93's rebuilt
layout, is the ECO run (``runs/104_eco2.rst``). Figures through the SRAMs,
power, IR drop and the currents are estimates.

================================================== ========================== ==============================
Figure                                             Target                     Run 108
================================================== ========================== ==============================
Setup slack, ``func``, ss                          0 ns or more at 11.111 ns  +0.448 ns (estimate +0.445 ns)
Hold slack, ``func`` at ff and ``shift`` at ss     0 ns or more               +0.096 ns, +0.182 ns
Slew at the new output into the OAM queue gate     0.5 ns or less             0.494 ns (estimate 0.508 ns)
Cells added, removed, resized, moved               0                          0, 0, 0, 0
Nets rerouted                                      at most 20                 13 (12 DEF entries differ)
Base layers, cells' own shapes                     release 2.0's              the same
Masks that change                                                             ``mcon`` to ``met4``, eight
Port budgets in the models, both readings          0 ns or more               +0.069 ns, +0.082 ns
Supply grid currents, SRAMs at ring exits          54% of the LEF's limit     45.0%, as release 2.0
================================================== ========================== ==============================

The stage's own last slack, +0.433 ns on its extraction, is 15 ps from
sign-off's on the same path. Every other figure of release 2.0's table holds
for 2.1 unchanged.

Size by unit
------------

The planned flops are counted from the registers this plan describes, at 16
profiles. The cells and registers are counted in the synthesized netlist of
run 38 (the frozen RTL) at 24 profiles, buffers and ties aside, and the area
is the cells' area from the slow library.

================= ============== ======== ========== ============
Unit              Planned flops  Cells    Registers  Area (mm2)
================= ============== ======== ========== ============
``cqm_ingress``   about 1,230    2,372    1,276      0.035
``cqm_enqueue``   about 600      2,457    498        0.026
``cqm_freelist``  about 200      650      125        0.007
``cqm_dequeue``   about 1,230    2,355    1,275      0.035
``cqm_regs``      about 2,500    18,501   3,826      0.183
Top level                        15       2          0.0002
Total             about 5,800    26,350   7,002      0.286
================= ============== ======== ========== ============

The areas of ``cqm_enqueue`` and ``cqm_freelist`` leave out their SRAM macros
(1.16 and 0.82 mm2 with them).

Each staging unit holds a two-cell buffer of 2 x 7 x 72 = 1,008 flops and its
pin registers. The register block holds 30 + 12 + 96 = 138 flops for each
profile, 2,208 at 16 profiles, so each profile added or removed changes the
count by 138 flops.
