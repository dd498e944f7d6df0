Cell queue manager interface
============================

The cell queue manager (``cqm``) keeps one linked-list queue for each of 1,024
virtual circuits in a shared buffer of 2,048 cells that lies in the hub's cell
memory. This document gives what you see at the block's ports and registers,
fully enough to build a testbench from. Internal structure is in the plan.

All ports are synchronous to ``clk`` except the AHB-Lite ports, ``irq`` and
``hresetn``, which are synchronous to ``hclk``. Every output is driven from a
register. Every bus uses valid and ready: a transfer takes place at a rising
edge of ``clk`` where both are high. A valid, once raised, is held with its data
until the transfer. A delay of n cycles after an edge ends at the rising edge
of the same clock that drives the output, n edges later. After ``rst_n``
rises, the first rising edge of ``clk`` is edge 1.

Cells and beats
---------------

A cell is 56 bytes carried as seven beats of 72 bits. Each beat holds eight
bytes. Byte ``i`` is ``data[8*i+7:8*i]`` and its parity bit is ``data[64+i]``.
Parity is odd: a byte and its parity bit hold an odd number of ones.

.. list-table:: Beat 0
   :header-rows: 1

   * - Bits
     - Field
   * - ``data[31:0]``
     - Tag. The circuit number is ``data[9:0]``. The other tag bits are carried
       unchanged.
   * - ``data[63:32]``
     - ATM header without HEC, first octet in ``data[63:56]``. PTI is
       ``data[35:33]`` and CLP is ``data[32]``.
   * - ``data[71:64]``
     - Parity of bytes 0 to 7.

Beats 1 to 6 carry the 48-byte payload. The block never changes a beat: the
seven beats of a cell leave on ``co_`` exactly as they arrived on ``ci_``,
parity bits included.

.. list-table:: Cell types by PTI
   :header-rows: 1

   * - PTI
     - Type
     - Role in frames
   * - 0, 2
     - User data, not end of frame
     - Opens a frame if none is open, else continues it
   * - 1, 3
     - User data, end of frame
     - Ends the open frame, or is a frame of one cell
   * - 4 to 7
     - OAM or resource management
     - Outside frames

Ports
-----

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 90 MHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously; its release is
       synchronized to ``clk`` inside the block
   * - ``hclk``
     - in
     - 1
     - AHB clock, 50 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - AHB reset, active low, released synchronously to ``hclk`` by the system
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - Test mode; bypasses the reset synchronizer and opens the clock gates;
       0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs

.. list-table:: Buffer write (``bw_``), to the hub's cell memory
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``bw_valid``
     - out
     - 1
     - A beat is offered
   * - ``bw_ready``
     - in
     - 1
     - The hub takes the beat
   * - ``bw_addr``
     - out
     - 14
     - Cell index in ``[13:3]``, beat number 0 to 6 in ``[2:0]``
   * - ``bw_data``
     - out
     - 72
     - The beat as received on ``ci_``

.. list-table:: Buffer read (``br_``), from the hub's cell memory
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``br_req_valid``
     - out
     - 1
     - A cell read is requested
   * - ``br_req_ready``
     - in
     - 1
     - The hub takes the request
   * - ``br_req_cell``
     - out
     - 11
     - Cell index to read
   * - ``br_rsp_valid``
     - in
     - 1
     - A beat of read data is offered
   * - ``br_rsp_ready``
     - out
     - 1
     - The block takes the beat
   * - ``br_rsp_data``
     - in
     - 72
     - Read data

The hub answers every request with the seven beats of that cell, in beat
order, and answers requests in the order they were taken.

.. list-table:: Cell in (``ci_``), from the line side
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ci_valid``
     - in
     - 1
     - A beat is offered
   * - ``ci_ready``
     - out
     - 1
     - The block takes the beat
   * - ``ci_first``
     - in
     - 1
     - The beat is beat 0 of a cell
   * - ``ci_data``
     - in
     - 72
     - The beat

.. list-table:: Cell out (``co_``), to the uplink
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``co_valid``
     - out
     - 1
     - A beat is offered
   * - ``co_ready``
     - in
     - 1
     - The uplink takes the beat
   * - ``co_first``
     - out
     - 1
     - The beat is beat 0 of a cell
   * - ``co_data``
     - out
     - 72
     - The beat

.. list-table:: Scheduler (``sch_``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``sch_enq_valid``
     - out
     - 1
     - One-cycle pulse: a cell was queued
   * - ``sch_enq_circuit``
     - out
     - 10
     - Its circuit
   * - ``sch_enq_eof``
     - out
     - 1
     - The cell ends a frame (PTI 1 or 3)
   * - ``sch_deq_valid``
     - in
     - 1
     - Dequeue command
   * - ``sch_deq_ready``
     - out
     - 1
     - The block takes the command
   * - ``sch_deq_circuit``
     - in
     - 10
     - Circuit to dequeue from
   * - ``sch_res_valid``
     - out
     - 1
     - One-cycle pulse: the result of the oldest unanswered command
   * - ``sch_res_circuit``
     - out
     - 10
     - The command's circuit
   * - ``sch_res_sent``
     - out
     - 1
     - 1: a cell was taken and will leave on ``co_``; 0: the queue was empty
   * - ``sch_res_eof``
     - out
     - 1
     - The cell taken ends a frame (0 when nothing was sent)
   * - ``sch_res_empty``
     - out
     - 1
     - The queue is empty after this command

``sch_enq_valid`` and ``sch_res_valid`` have no ready: the scheduler must take
every pulse.

.. list-table:: AHB-Lite slave and interrupt
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``hsel``
     - in
     - 1
     - Slave select
   * - ``haddr``
     - in
     - 12
     - Byte address
   * - ``htrans``
     - in
     - 2
     - Transfer type; NONSEQ and SEQ start a transfer
   * - ``hwrite``
     - in
     - 1
     - Write
   * - ``hsize``
     - in
     - 3
     - Transfer size; only 2 (word) is accepted
   * - ``hready``
     - in
     - 1
     - The previous transfer on the bus has ended
   * - ``hwdata``
     - in
     - 32
     - Write data
   * - ``hrdata``
     - out
     - 32
     - Read data
   * - ``hreadyout``
     - out
     - 1
     - The slave ends its transfer
   * - ``hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR
   * - ``irq``
     - out
     - 1
     - Level interrupt, synchronous to ``hclk``

Queueing
--------

Cell in
~~~~~~~

The block takes beats on ``ci_`` and counts them from 0 to 6. It stages each
cell in one of two slots. A cell takes a slot from its beat 0 until its enqueue
is requested, after its last beat on ``bw_``, or on ``ci_`` for a cell that is
not written. A cell dropped for a header error takes none. After
initialization ``ci_ready`` is low only before beat 0 of a cell, while both
slots are taken, and rises at the edge after the request that frees one. From
idle with ``bw_ready`` low the block therefore takes exactly 14 beats. While
the hub keeps ``bw_ready`` high the block takes a cell every seven cycles
without a gap.

At beat 0 the block checks the beat's parity and ``ci_first``:

- If either is wrong (a parity error, or ``ci_first`` low), the cell is
  dropped. Its seven beats are taken and nothing of it is written to
  ``bw_``, no context changes, ``HEADER_ERRORS`` counts one and ``IRQ_STATUS``
  bit 0 is set.
- Otherwise the block takes a free cell index for it. If none is free, the
  beats are taken and not written, ``IRQ_STATUS`` bit 3 is set, and the cell
  goes to its circuit as a discard for lack of buffer.
- Otherwise the seven beats are written to ``bw_`` at that cell index, in beat
  order.

A beat 1 to 6 with a parity error, or with ``ci_first`` high, sets
``IRQ_STATUS`` bit 0 and makes the whole cell a discard, decided like a cell
that found no free buffer cell. It is still written to ``bw_``, and its buffer
cell is freed again.

A cell is offered to its circuit only after all seven beats have been taken on
``bw_``, so a cell is never queued before its data is in the buffer. Cells are
decided in arrival order.

Discard policy
~~~~~~~~~~~~~~

Each circuit has a profile. Each profile has three 10-bit thresholds: the
early-discard threshold ``EARLY``, a lower one for CLP=1 cells ``EARLY_CLP1``,
and the queue limit ``LIMIT``. ``depth`` is the number of cells queued on the
circuit when the cell is decided. A cell is *short of buffer* when it found no
free buffer cell or has a payload error.

A circuit is either outside a frame or inside one. Inside a frame it is in one
of four discard modes: accepting, early discard, purged, or fall-back.

.. list-table:: Decision for each arriving cell
   :header-rows: 1

   * - State
     - Cell
     - Condition
     - Outcome
   * - Outside a frame
     - User data
     - Short of buffer, or ``depth >= LIMIT``, or ``depth >= EARLY``
       (``EARLY_CLP1`` when CLP=1)
     - Early discard. Unless the cell ends its frame, the circuit enters a
       frame in early-discard mode.
   * - Outside a frame
     - User data
     - Otherwise
     - Queued. Unless the cell ends its frame, the circuit enters a frame in
       accepting mode.
   * - Accepting
     - User data
     - Not short of buffer and ``depth < LIMIT``
     - Queued; an end-of-frame cell closes the frame.
   * - Accepting
     - User data
     - Short of buffer or ``depth >= LIMIT``, and the open frame is purgeable
     - Partial discard with purge: the cell is discarded, and the open frame's
       queued cells are removed from the queue and freed. An end-of-frame cell
       closes the frame, any other puts the circuit in purged mode.
   * - Accepting
     - User data
     - Short of buffer or ``depth >= LIMIT``, the open frame is not purgeable
     - Fall-back. An end-of-frame cell that is not short of buffer is queued
       even at the limit and closes the frame. Any other cell is discarded, and
       the circuit enters fall-back mode, or closes the frame if the cell ends
       it.
   * - Early discard or purged
     - User data
     - Any
     - Discarded; an end-of-frame cell closes the frame.
   * - Fall-back
     - User data
     - Any
     - An end-of-frame cell is queued if it is not short of buffer, at the
       limit too, and is discarded otherwise; either way it closes the frame.
       Other cells are discarded.
   * - Any
     - OAM or RM
     - Short of buffer, or ``depth >= LIMIT``, or CLP=1 and
       ``depth >= EARLY_CLP1``
     - Discarded; the frame state is unchanged.
   * - Any
     - OAM or RM
     - Otherwise
     - Queued. Inside a frame in accepting mode it makes the open frame not
       purgeable.

The open frame is purgeable while every cell queued since the frame opened is
a cell of that frame and none of them has been dequeued. A dequeue that takes a
cell of the open frame, and an OAM or RM cell queued while the circuit is in
accepting mode, make it not purgeable. A purge removes exactly the cells of the
open frame, so the queue afterwards ends where it ended when the open frame
began.

A fall-back frame whose end-of-frame cell is short of buffer closes without it,
so the receiver joins the frame's queued cells to the next frame on the
circuit.

A flush command (see ``CMD``) inside a frame in accepting mode leaves the
circuit in purged or fall-back mode, as described under context commands.

The thresholds are compared as unsigned numbers. A limit of 0 discards every
cell of the circuit except the end-of-frame cell that a frame in fall-back
keeps. ``depth`` never exceeds ``LIMIT`` except by the end-of-frame cells that
fall-back keeps, one for each frame.

Counting
~~~~~~~~

Every arriving cell that reaches its circuit (that is, every cell but those
dropped for a header error) is counted once, in its circuit's profile at the
time of the decision.

.. list-table:: Profile counters
   :header-rows: 1

   * - Counter
     - Counts
   * - ``OCCUPANCY``
     - Cells queued on circuits of the profile: up one for each queued cell,
       down one for each dequeued cell, down by the number of cells removed by a
       purge or a flush. 12 bits; it can reach 2,048.
   * - ``START_DISCARDS``
     - Cells discarded in early-discard mode or by the early-discard decision,
       and every discarded OAM and RM cell
   * - ``MID_DISCARDS``
     - Cells discarded by a partial discard, in purged mode or in fall-back mode
   * - ``PURGED``
     - Cells removed from a queue by a purge (not by a flush)

The three discard counters are 32 bits and saturate at all ones.

Scheduler events
~~~~~~~~~~~~~~~~

Every queued cell gives one ``sch_enq_valid`` pulse, in the order the cells are
queued. The pulse comes four cycles after the edge that took the cell's last
beat on ``bw_``, or five when a dequeue enters the context pipeline in the
cycle in which the cell's enqueue asks to enter (see Where requests meet).

A dequeue command is taken when ``sch_deq_valid`` and ``sch_deq_ready`` are
high at an edge. Each edge drives ``sch_deq_ready`` from the state in the
cycle before it: high while the block is initialized, fewer than three
commands are owed, and the egress buffer, with the beat in its ``br_`` input
register, holds at most one cell's seven beats. A command is owed from the
edge that took it until the edge that drives its result, when the queue was
empty, and otherwise until the edge that drives its cell's last beat on
``co_``. The edge that takes a command and the five edges after it drive
``sch_deq_ready`` low, so commands are at least seven cycles apart.

Each command gets exactly one ``sch_res_valid`` pulse, four cycles after the
edge that took it, in command order. When the circuit's queue held a cell, its
head cell is taken: ``sch_res_sent`` is 1 and ``sch_res_eof`` is that cell's
end-of-frame flag. A request for the cell is raised on ``br_req_valid`` at the
same edge as the result, provided the hub has taken every earlier request by
that edge; otherwise it follows them in order. When the queue was empty,
``sch_res_sent`` is 0 and nothing is read. ``sch_res_empty`` tells whether the
queue is empty after the command. A result means that the cell has left the
queue, not that it has been sent on ``co_``.

Enqueue events and dequeue results leave the block from one stage of the
context pipeline, in the order in which their operations entered it, so
``sch_enq_valid`` and ``sch_res_valid`` are never high in the same cycle. The
result of a dequeue that empties a queue therefore comes before the event of
any cell queued on that circuit after it, and a scheduler that applies them in
the order it sees them never marks a circuit idle while it holds a cell. A
purge or a flush removes cells without an event, so a count kept from the
events alone can exceed the depth until the next result's ``sch_res_empty``.

Cell out
~~~~~~~~

The block reads each sent cell with one request on ``br_`` and sends its seven
beats on ``co_`` with ``co_first`` on beat 0, in the order the commands were
taken. It holds ``br_rsp_ready`` high while its two-cell egress buffer has room.
A parity error in any beat received on ``br_`` sets ``IRQ_STATUS`` bit 1; the
beat is still sent unchanged. A buffer cell is freed only after its seventh
beat has been received on ``br_``, and can then be given to a new arriving
cell.

Throughput
~~~~~~~~~~

With ``bw_ready``, ``br_req_ready`` and ``co_ready`` held high and read data
returned within three cycles of each request, the block sustains one queued
cell and one sent cell every seven cycles: 12.86 million cells a second each
way at 90 MHz.

Registers
---------

The registers are reached over AHB-Lite with word accesses (``hsize`` = 2) at
word-aligned addresses. Every register lives in the core domain, so each access
crosses into it while the slave holds ``hreadyout`` low. An access ends at the
rising edge of ``hclk`` at which ``hreadyout`` is high. While the core is
ready, a register access ends at most six ``hclk`` cycles and eight ``clk``
cycles after the edge that took its address phase. A context command waits
for its turn in the context pipeline and ends at most six ``hclk`` cycles and
15 ``clk`` cycles after it. Both bounds include the wait of an access right
behind another until the previous acknowledge has crossed back. After an AHB
reset, the first access can also wait first until an access that the reset cut
short has finished in the core, which for a context command is that command's
whole time.

The slave answers ERROR (two cycles, as AHB-Lite requires) for an access with
another ``hsize``, and for any access while the core is not ready (in reset or
still clearing its tables). An address that no register uses reads as 0 and
ignores writes, with an OKAY response. Reserved bits read as 0.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``INFO``
     - RO
     - see fields
     - ``[7:0]`` number of profiles (24), ``[19:8]`` buffer cells (2048),
       ``[31:20]`` revision of the register map and function (2)
   * - 0x004
     - ``FREE_CELLS``
     - RO
     - 2048
     - ``[11:0]`` buffer cells that are free
   * - 0x008
     - ``IRQ_STATUS``
     - W1C
     - 0
     - ``[0]`` cell-in parity or framing error, ``[1]`` buffer-read parity
       error, ``[2]`` link memory parity error, ``[3]`` a cell found no free
       buffer cell
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - ``[3:0]`` enables of the ``IRQ_STATUS`` bits
   * - 0x010
     - ``HEADER_ERRORS``
     - RO, write clears
     - 0
     - ``[15:0]`` cells dropped for a header error, saturating
   * - 0x020
     - ``CMD``
     - RW
     - 0
     - ``[9:0]`` circuit, ``[20:16]`` profile, ``[25:24]`` operation:
       0 read context, 1 set profile, 2 flush, 3 reserved (acts as read
       context). A write runs the command.
   * - 0x024
     - ``CMD_STATUS``
     - RO
     - 0
     - ``[0]`` the last set-profile command was rejected
   * - 0x028
     - ``CTX_QUEUE``
     - RO
     - 0
     - Queue-table word of the last command's circuit, as it stood before the
       command
   * - 0x02C
     - ``CTX_FRAME``
     - RO
     - 0
     - Frame-table word of the last command's circuit, as it stood before the
       command
   * - 0x100 + 0x20 p
     - ``EARLY`` (p)
     - RW
     - 48 (p = 0), 0
     - ``[9:0]`` early-discard threshold of profile p
   * - 0x104 + 0x20 p
     - ``EARLY_CLP1`` (p)
     - RW
     - 32 (p = 0), 0
     - ``[9:0]`` early-discard threshold for CLP=1 cells
   * - 0x108 + 0x20 p
     - ``LIMIT`` (p)
     - RW
     - 64 (p = 0), 0
     - ``[9:0]`` queue limit
   * - 0x10C + 0x20 p
     - ``OCCUPANCY`` (p)
     - RO
     - 0
     - ``[11:0]`` cells queued under the profile
   * - 0x110 + 0x20 p
     - ``START_DISCARDS`` (p)
     - RO, write clears
     - 0
     - 32-bit saturating count
   * - 0x114 + 0x20 p
     - ``MID_DISCARDS`` (p)
     - RO, write clears
     - 0
     - 32-bit saturating count
   * - 0x118 + 0x20 p
     - ``PURGED`` (p)
     - RO, write clears
     - 0
     - 32-bit saturating count

Profiles are numbered from 0 to one less than ``INFO[7:0]`` (24 profiles as
built). Profile registers of higher numbers read as 0. A set-profile command
with a profile number of ``INFO[7:0]`` or more is refused like one on a queue
that is not empty. ``irq`` is high while any bit of ``IRQ_STATUS`` is set with
its enable, about three ``hclk`` cycles after the event or the register write.

Profile 0 resets to bring-up thresholds and every other profile to 0. Since
initialization puts every circuit in profile 0, the block queues cells on every
circuit as soon as initialization ends, before software has written a profile,
as a power-on loopback test needs. Software that wants other thresholds writes
them before it sends traffic.

.. note::

   Release 1.0 reads 0 in ``INFO[31:20]`` and resets the thresholds of every
   profile to 0, so it discards every cell until software writes a profile.

.. note::

   Releases 1.1 (82 MHz) and 2.0 (90 MHz) read revision 1. They discard an OAM
   or RM cell only when it is short of buffer or at the limit, whatever its
   CLP, and count only those cells in ``START_DISCARDS``.

The revision field gives the register map and the function but not the speed
grade. The block can't tell its grade, so the chip that holds it tells the
grades apart.

.. list-table:: ``CTX_QUEUE`` fields
   :header-rows: 1

   * - Bits
     - Field
   * - ``[10:0]``
     - Head cell (meaningful while depth is not 0)
   * - ``[21:11]``
     - Tail cell (meaningful while depth is not 0)
   * - ``[26:22]``
     - Profile
   * - ``[27]``
     - Inside a frame
   * - ``[29:28]``
     - Discard mode: 0 accepting, 1 early discard, 2 purged, 3 fall-back
       (meaningful inside a frame)
   * - ``[30]``
     - The open frame is not purgeable (meaningful inside a frame in accepting
       mode)
   * - ``[31]``
     - End-of-frame flag of the head cell (meaningful while depth is not 0)

.. list-table:: ``CTX_FRAME`` fields
   :header-rows: 1

   * - Bits
     - Field
   * - ``[10:0]``
     - Last-frame tail: the queue's tail when the open frame began, or the
       tail outside a frame (meaningful while depth exceeds the open-frame
       count)
   * - ``[21:11]``
     - Depth
   * - ``[31:22]``
     - Open-frame count: cells queued since the open frame began, OAM and RM
       cells among them, less those dequeued since, and 0 outside a frame

Context commands
~~~~~~~~~~~~~~~~

A write to ``CMD`` runs one command on one circuit through the same pipeline as
the traffic, and the write ends once the command has been written back. Read
context changes nothing. Set profile changes the circuit's profile only while
its depth is 0; otherwise nothing changes and ``CMD_STATUS[0]`` is set. Flush
frees every queued cell of the circuit, sets its depth and open-frame count to
0, and lowers the profile's ``OCCUPANCY`` by that depth. A circuit inside a
frame in accepting mode then goes on as a partial discard would leave it: in
purged mode when the open frame is purgeable, so the rest of the frame is
discarded, and in fall-back mode when it is not, so the frame's end-of-frame
cell is still queued and the receiver does not join the frame's sent cells to
the next frame. A circuit in early-discard, purged or fall-back mode keeps its
mode. Flush counts no discard and no purged cell. Only an end-of-frame cell or
a core reset brings a circuit outside a frame, so a circuit flushed inside a
frame, as when it is taken down, discards the first frame of the next
connection set up on it up to its end of frame, or in fall-back mode all of it
but that end-of-frame cell, which is queued alone.

A flush also frees the queued end-of-frame cell of a frame that has begun to
leave once that frame has fully arrived, since the circuit is then outside a
frame. The receiver then joins the frame's sent cells to the next frame sent on
the circuit, and its CRC check discards both. To avoid losing that next frame,
flush a circuit that carries traffic only when it is taken down.

Where requests meet
-------------------

Operations on one circuit
  Enqueues, dequeues and context commands on one circuit are applied one at a
  time in the order they enter the context pipeline, each seeing the complete
  result of every earlier one, however close together they are. At most one
  operation enters in a cycle, and the order is fixed by port events:

  - a dequeue enters in the cycle after the edge that took its command;
  - an enqueue asks to enter in the cycle after the edge that took its cell's
    last beat on ``bw_`` (for a cell that is not written, the later of the
    edge that took its last beat on ``ci_`` and the edge at which the previous
    cell's enqueue entered), and enters then unless a dequeue enters in that
    cycle, in which case it enters one cycle later;
  - a context command enters in a cycle that neither of the others uses.

A purge against a dequeue
  Whether a partial discard purges or falls back is decided with every earlier
  dequeue applied. A dequeue that enters the pipeline before the discarding
  enqueue and takes a cell of the open frame turns the purge into a fall-back,
  and the end-of-frame cell is then kept. A dequeue that enters after it sees
  the queue already purged.

A profile change against traffic
  Set profile is refused while the circuit's depth is not 0. Once accepted,
  every later cell of the circuit is judged and counted under the new profile.

A threshold write against traffic
  A cell decided in the cycle that a threshold register is written uses either
  the old or the new value, never a mix; which one is free.

A counter read while it counts
  A read returns the counter's value at one clock edge of ``clk``. A count in
  the same cycle as a write that clears the counter is kept: the counter then
  reads 1.

An interrupt event against a write that clears its bit
  A bit of ``IRQ_STATUS`` that an event sets in the cycle of a write that
  clears it stays set.

A buffer cell freed and taken again
  A cell freed by a discard, purge, flush or after its read can be given to a
  new arriving cell at once. The hub sees the write of the new cell only after
  the last read beat of the old one.

Resets
------

A core reset (``rst_n`` low) alone empties every queue, returns every circuit
to profile 0 and the thresholds to their reset values, and clears the
occupancies, the counters, ``IRQ_STATUS``, ``IRQ_ENABLE``, ``HEADER_ERRORS``
and the command registers, and drops every cell in the staging buffers,
including a cell half received or half sent. After ``rst_n`` rises, the
release is synchronized at edges 1 and 2, and the block then clears its queue
and frame tables at edges 3 to 514. ``ci_ready`` and ``sch_deq_ready`` are
first driven high at edge 515, so the first beat and the first command can be
taken at edge 516. In test mode, with the synchronizer bypassed, the tables
are cleared at edges 1 to 512 and the two readies are first driven high at
edge 513. Until then ``bw_valid``, ``br_req_valid``, ``co_valid``,
``sch_enq_valid`` and ``sch_res_valid`` stay low too, and AHB accesses end
with ERROR.

``br_rsp_ready`` is low while ``rst_n`` is low and is driven high at edge 3
(edge 1 in test mode). Beats taken on ``br_`` up to edge 515 (edge 513 in test
mode) belong to reads requested before the reset, and are discarded and set no
``IRQ_STATUS`` bit, so a hub that is not reset with the block can finish the
responses it had started. The hub must deliver or drop every beat of a read
requested before ``rst_n`` fell by that edge. The AHB slave learns of the end
of initialization through a synchronizer, so it holds an access whose core is
not ready for up to three ``hclk`` cycles before answering ERROR. An access
whose address phase falls within those three ``hclk`` cycles before
initialization ends can therefore end with either response, and one that ends
OKAY is carried out whole. The hub must expect a cell whose beats it did not
all receive on ``bw_`` to be written again later.

An AHB reset (``hresetn`` low) alone resets only the AHB slave and its side of
the crossing. Queueing goes on, and the thresholds, counters and command
registers keep their values. An access that was crossing when ``hresetn``
fell is either carried out whole in the core domain or not at all, and its
answer is dropped. The slave takes a transfer in the first ``hclk`` cycle after
``hresetn`` rises.

A core reset while an AHB access is crossing ends that access with ERROR within
seven ``hclk`` cycles of the later of the edge that took its address phase and
the fall of ``rst_n``, and a write that it carried is either carried out whole
or not at all. An access that the core had already answered when ``rst_n``
fell can end OKAY instead, within three ``hclk`` cycles of the fall, and a read
then returns the register's value from before the reset.

In test mode (``test_mode`` high) the reset synchronizer is bypassed, so
``rst_n`` acts directly, and the clock gates are open. The clock gates take
``test_mode``, like their own enables, only while ``clk`` is low, so every
register still changes only at a rising edge of ``clk``. While ``rst_n`` is
high, a pulse of ``test_mode`` that contains no rising edge of ``clk`` changes
nothing.
