Model checking
==============

Two Murphi models check the queue protocol and the context pipeline. The
operation model, ``model/cqm_ops.m``, holds the units that exchange cells and
messages: ingress, the context pipeline taken as one whole operation at a time,
the free-list unit, the dequeue engine with egress, and the register block. The
pipeline model, ``model/cqm_pipeline.m``, holds the context pipeline cycle by
cycle with its tables, the SRAM timing and exactly the bypasses of the plan
(*Cell queue manager plan*, section Context pipeline). Both models are checked
exhaustively by Rumur at two circuits and four buffer cells, the smallest size
at which a purge behind a complete frame on one circuit (three cells) meets a
cell of the other circuit and a freed cell is reused.

Running the models
------------------

You need the Debian package ``rumur``. The command ``make -C model`` (or
``make model`` at the top) generates each verifier under ``build/model/``,
compiles it with ``cc -O2 -mcx16`` and runs it with four threads
(``THREADS``) for at most 300 seconds. It prints the state counts and exits
non-zero on an error, a time-out or a missing verdict. A model that passes
leaves ``build/model/pipeline.pass`` or ``build/model/ops.pass`` with the
run's summary. Nothing is written into the repository.

``make -C model counterexamples -j4 THREADS=1`` builds one variant of a model
for each rule or bypass that can be taken out (the boolean constants at the
top of each model) and runs it on one thread. Each variant must stop with an
error, and its trace is kept as ``build/model/<model>-<constant>.trace``. The pipeline's variants run
without symmetry reduction, so that their traces keep the circuit and cell
names.

Both models use one threshold profile with a limit of 2, an early-discard
threshold of 2 and a CLP=1 threshold of 1. The discard policy is one function,
written the same in both models, that follows *Cell queue manager interface*,
section Discard policy.

Operation model
---------------

Each rule of the operation model is one message or one step of a unit, taken
whole, in any order that the units allow. A unit that receives a message
checks that the cell is in the owner state it expects, so a message that a
state does not expect is an error.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - What the model holds
   * - Free-list unit
     - The never-used counter (held as the set of cells not yet reached, so
       that cells are symmetric), the free list threaded through the link
       memory with head, tail and length, one offered cell, and a pop that
       reads the head's link word and completes in a later step. A push FIFO
       from the enqueue engine and a return FIFO from egress, each appended
       to the free list in a step of its own.
   * - Ingress
     - One staged enqueue. An arriving cell takes the offered buffer cell, or
       none if no cell is offered, and is short of buffer then. A payload
       error makes a cell short although it holds a buffer cell.
   * - Context pipeline
     - Enqueue, dequeue and flush, each applied whole to the queue table,
       frame table and link memory. Its link write and splice take effect at
       once, its push goes into the push FIFO and its result to the dequeue
       engine.
   * - Dequeue engine and egress
     - One scheduler command at a time, then its result. Up to two cells in
       egress, read from the hub in order, each returned to the free list
       after its read.
   * - Register block
     - A flush of either circuit at any time.

Arriving cells are user data (PTI 0) with CLP 0 or 1, the last cell of a frame
(PTI 1), OAM cells (PTI 4), and user data with a payload error.

A flush frees every queued cell of its circuit. A circuit inside a frame in
accepting mode then goes to purged mode when the open frame is purgeable and to
fall-back mode when it is not, so a frame that has begun to leave still gets
its end-of-frame cell queued. Every other mode is kept (*Cell queue manager
interface*, section Context commands). Both models apply this rule.

The model checks these properties after every step:

- Every buffer cell has exactly one owner: never used, on the free list,
  offered, ingress, queued on one circuit, egress, or waiting in a FIFO to
  return. The free list and each queue are walked through the link memory and
  compared with the owner of each cell.
- Each queue, walked from its head, holds the circuit's cells in arrival
  order with the right end-of-frame bits, and while the depth exceeds the
  open-frame count the last-frame tail is the cell just before the open
  frame's cells.
- Frames leave intact. A cell that continues a frame follows an open output
  frame, and only the end-of-frame cell may follow a discarded cell. An output
  frame may stay without its end-of-frame cell only when that cell found no
  buffer, or in the waived case below. So after a flush a frame that has begun
  to leave must still end with its own end-of-frame cell before the next
  frame's first cell leaves. The end-of-frame cell of a fall-back frame whose
  queued cells were all flushed before any of them left may leave on its own,
  and the receiver drops it as a one-cell frame with a bad CRC.
- A purge never removes an OAM or RM cell, and ingress never writes a cell
  that still waits for its read.
- Nothing deadlocks. Traffic may stop at any step, after which the scheduler
  asks only for queued cells and the model must reach the state in which
  every cell is free. A state without a successor is an error.

Three things were cut to keep the state space small: the CLP bit in the link
word (CLP still sets the threshold), the frame identity of a continuing cell
(the model checks that it continues an open frame, not which one), and a second
staged enqueue. The counters, profile changes, context reads, parity errors and
resets take no part in the protocol and are left out. Without the counters,
early-discard mode behaves exactly as purged mode, so the model holds it as
purged mode. This keeps the run at 7.7 million states, against 11.5 million
with the two modes apart.

A flush can still lose an end-of-frame cell, and the output check waives this
case. When a frame has begun to leave and its end-of-frame cell is already
queued, the frame is no longer open at the input, and the flush frees that cell
with the rest of the queue. The receiver then joins the frame's sent cells to
the next frame. The interface defines this outcome (*Cell queue manager
interface*, section Context commands), so the check waives it. The constant
``WAIVE_FLUSHED_QUEUED_END`` holds the waiver, and ``make -C model waivers``
runs the model without it. That run stopped after 190,402 states with this
case: A1 (0) and A2 (1) are queued, A1 leaves, a flush frees A2, and the next
frame's first cell leaves after A1.

Pipeline model
--------------

The pipeline model advances one clock edge per step. Every step the
requesters present what they want, the arbiter grants one operation (dequeue,
then enqueue, then flush), and the stages I, R, D, L and W move on. The
operation that has just written back is kept one more cycle, because its
result must be forwarded to the operation whose read lands on the same edge.

The tables are the queue and frame tables (one record a circuit, since every
operation reads and writes both words at one address in the same cycles), the
link memory and the free list. A table read is taken at the edge that starts
R, and a link read at the edge that starts L. When W writes the same word at
that edge, the read returns garbage. The model holds garbage, and every field
that no rule may use, as an undefined value, so any use of it is an error.
These fields are undefined:

- The head, its end-of-frame bit and the tail while the depth is 0.
- The last-frame tail while the depth equals the open-frame count.
- The discard mode outside a frame, and the purgeable flag outside accepting
  mode.
- The link word of a queue's tail, of a sent cell and of every free cell.

The forwards are exactly the three bypasses of the plan, each taken from a
pipeline register: at R from the operations in L, W and the one just written
back, at D from the operations in L and W, and at L from the operation in W
and from the link writes in W and just written back.

The requesters keep to these rates, each denser than the architecture's one
operation of each kind in seven cycles:

- A written cell is granted at most once in four cycles. A cell without a
  buffer cell may ask in the cycle after a written cell is granted, which
  *Cell queue manager interface*, section Where requests meet, allows.
- A dequeue command comes at most once in four cycles, and egress holds at
  most two cells.
- One flush is in flight at a time.

Free cells are reused in the order they were freed. Egress returns a sent cell
in the cycle after its write-back, earlier than any real read, so a freed cell
is reused as early as it can be.

An operation-level reference is kept inside the model. Each operation is
applied to it whole when the operation writes back, in issue order. The model
checks these properties:

- After every write-back the tables of both circuits equal the reference:
  depth, open-frame count, frame state, head and its end-of-frame bit, tail,
  last-frame tail, and every link word of each queue.
- Every dequeue result (sent, cell, end-of-frame flag) equals the
  reference's, which also checks per-circuit order.
- After every edge each buffer cell has exactly one owner: free, ingress,
  queued (walked through the tables) or egress. A splice describes one chain
  from its first to its last cell.
- A frame cut by early discard, a purge or a flush leaves none of its cells
  queued, and the end-of-frame cell of a fall-back frame is queued unless it
  is short of buffer. This holds for a frame that a flush left in fall-back
  mode as well.
- An enqueue request waits at most one cycle and a flush at most three, and
  no state lacks a successor.
- No garbage value is used.

Left out, to keep the run within five minutes:

- OAM and RM cells. With them the run had reached 6.4 million states after
  240 seconds and was still growing. They change only decision fields, and the
  operation model covers them.
- CLP=1 cells, which change only the threshold.
- Context reads and set-profile commands. They change nothing, or only the
  profile of an empty queue, and merge like a flush.
- The counter events.
- The frame check at the output. The tables equal the reference, whose frames
  the operation model checks.
- The never-used counter, the free-list FIFOs and the pop timing, which the
  operation model holds.
- Dequeues closer than four cycles. The bypasses need two dequeues to be at
  least two cycles apart, and the ports keep them seven apart.

Results
-------

The run below was made with ``make -C model``, started on 2026-12-20 at 05:46
UTC, with Rumur 2025.02.02 and four threads. Both models were compiled and run
in 5 minutes in all. The times are wall-clock times on a machine that was also
running other jobs.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``cqm_pipeline.m``
     - 2,958,514
     - 12,827,814
     - 112 s
     - No error found
   * - ``cqm_ops.m``
     - 7,662,334
     - 39,402,971
     - 94 s
     - No error found

With the earlier flush rule, which always left purged mode, and its looser
output check, the models had 2,726,878 and 6,410,848 states. The present rule
adds 8% to the pipeline model and 20% to the operation model.

ECO 2's patch gives the operation model a kind of arrival of its own for an
OAM cell with CLP=1, which is discarded at ``EARLY_CLP1``, and leaves the
pipeline model as it is. On the patched copy (``make eco-model``, four
threads, 2026-12-21) the pipeline model gave 2,958,514 states in 116 s and the
operation model 9,326,550 states in 135 s, both with no error found, and
every variant and the waiver still failed as above. No variant takes the new
rule out: the model shows that the rule keeps ownership, order and the
frame rules, not that the rule is present, which the bench's ``oam_clp1``
tests show on the RTL.

The pipeline model found no case in which the plan's bypasses are not enough.

Decisions forced by the models
------------------------------

These rules follow from the models and bind the RTL.

1. The open-frame count includes OAM and RM cells queued inside the open
   frame. The queue is then always the cells up to the last-frame tail
   followed by the open-frame count of cells, and a dequeue takes a cell of
   the open frame exactly when the depth equals the open-frame count.
2. A frame that ends with a discarded end-of-frame cell sets the open-frame
   count to 0 and moves the last-frame tail to the queue's tail, so that what
   a fall-back frame left queued is kept by a later purge.
3. The head and its end-of-frame bit are decision fields only for an enqueue
   into an empty queue. For every other operation they are link fields, final
   at the end of L, also where the operation passes them on unchanged. A purge
   or flush that empties the queue leaves them undefined.
4. The undefined fields listed under Pipeline model are never used. A dequeue
   of the last cell may read the head's link word but must not use it.
5. A pop of the free list lowers the length when it is issued. When it takes
   the last free cell, the link word that returns must not move the head,
   because a push or splice may have refilled the list in the meantime.
6. Egress returns a cell only after its read. Returning it with the dequeue
   result lets ingress write the cell while the hub still has to read it.
7. Two enqueues can be one cycle apart when the second cell has no buffer
   cell. A purge by the second then takes the first cell of its frame from
   the first's link write, which is still in W or lands on the read edge. The
   third bypass covers it, and the pipeline model generates this case.
8. A flush chooses between purged and fall-back mode by the not-purgeable
   flag, which a dequeue one or two operations ahead may have just set. The
   flush takes the flag through the same bypasses as an enqueue, and the
   pipeline model checks it against a dequeue at every distance that its
   rates allow.

Counterexamples
---------------

Each rule or bypass below was taken out in a variant, and the variant stopped
with the error shown. The findings named are those of *Design review*. Each
trace is written out as a bench case in
``tests/cases/model_counterexamples.rst``. All eleven variants failed as
expected with the flush rule above. The first ten failed with the errors shown
in a run of ``make -C model counterexamples -j4 THREADS=1`` that took
3 minutes 4 seconds. ``FLUSH_KEEPS_FRAME_END`` failed after 160,523 states in a
run of its own with four threads that took 13 seconds.

.. list-table::
   :header-rows: 1
   :widths: 26 34 26 14

   * - Variant (constant set false)
     - Failing case
     - Error
     - Case
   * - Pipeline, ``BYPASS_R_RETIRED``
     - A dequeue reads an empty circuit at the edge where the write-back of a
       dequeue four cycles older lands.
     - Table word used as read, which is garbage
     - MC1
   * - Pipeline, ``BYPASS_D_LINK`` (finding 1)
     - A circuit holds two cells. A flush enters two cycles after a dequeue
       and splices from the old head.
     - Spliced chain does not end at its last cell
     - MC2
   * - Pipeline, ``BYPASS_L_LINK``
     - The same with the flush one cycle after the dequeue.
     - Spliced chain does not end at its last cell
     - MC3
   * - Pipeline, ``BYPASS_L_RETIRED_WRITE`` (finding 1)
     - A dequeue enters two cycles after the enqueue of the second cell, and
       reads the link word that this enqueue writes on the same edge.
     - Link word used as read, which is garbage
     - MC4
   * - Pipeline, ``PURGE_FIRST_FROM_HEAD`` (finding 2)
     - After reset a frame reaches the limit with only its own cells queued.
       The purge reads the link word of a last-frame tail that was never set.
     - Undefined last-frame tail used
     - MC5
   * - Pipeline, ``HEAD_EOF_MOVES_WITH_HEAD`` (finding 8)
     - The head's end-of-frame bit is forwarded as a decision field. An
       enqueue one cycle after a dequeue across a frame boundary writes the
       old bit with the new head.
     - Head end-of-frame bit differs from the reference
     - MC6
   * - Operation, ``PURGE_FIRST_FROM_HEAD`` (finding 2)
     - After reset the second cell of the first frame has no buffer cell, and
       the purge reads the link word of an unset last-frame tail.
     - Undefined last-frame tail used
     - MC7
   * - Operation, ``OAM_BLOCKS_PURGE`` (finding 3)
     - An OAM cell queued inside an open frame is removed by the purge at the
       limit.
     - Purge removes an OAM or RM cell
     - MC8
   * - Operation, ``OAM_MOVES_LAST_FRAME_TAIL`` (finding 3)
     - An OAM cell queued between frames leaves the last-frame tail behind it.
     - Undefined last-frame tail used
     - MC9
   * - Operation, ``RETURN_AFTER_READ``
     - A sent cell is returned with the dequeue result, reused, and written by
       ingress before the hub has read it.
     - Cell written again before it was read
     - MC10
   * - Operation, ``FLUSH_KEEPS_FRAME_END``
     - A1 (0) of an open frame has left. The flush leaves the circuit in
       purged mode whatever the frame's state, so the frame's end-of-frame
       cell is discarded and the next frame's first cell leaves after A1.
     - Frame left without its end-of-frame cell
     - MC11

Finding 4, a purge run as an operation of its own, is not reproduced.
Both models decide the purge within the discarding enqueue's pass, as the
plan requires, and the pipeline model checks it against a dequeue at every
distance that its rates allow.
