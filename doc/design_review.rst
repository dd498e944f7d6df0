Design review
=============

The plan was reviewed before any design work, by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets, and reported only faults that they
could show with a failing case. All twelve findings below are fixed in the plan
as it now stands (*Cell queue manager plan*). Each row names the test or run
that covers it, with the testbench's runs in code font.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A dequeue on a circuit holding A, B, C is read two cycles before an
       enqueue on it. At the enqueue's R the new head B is not final, so the
       enqueue writes head A back, and A is sent and freed twice.
     - Serious
     - At D, the link fields of the operation in W are forwarded. The head set
       by an enqueue into an empty queue is a decision field. The link forward
       at L includes a write that lands on the read edge.
     - Pipeline model. ``races``, with a dequeue followed one to four cycles
       later by an enqueue, a context read and a flush on the same circuit.
   * - 2
     - A single-cell frame is dequeued and freed, and a new frame in the empty
       queue reaches the limit. The purge takes its first cell from the link
       word of the old last-frame tail, which by then is a free-list pointer.
     - Serious
     - When the depth equals the open-frame count, the first cell is the head
       and no link read is made.
     - Operation model. ``discard``, draining a queue to its open frame and
       then discarding mid-frame, once just after reset.
   * - 3
     - With a limit of 3, an OAM cell queued inside an open frame is freed by
       the purge, which subtracts one cell too few and leaves a head on the
       free list. An OAM cell between frames is freed too.
     - Serious
     - Every cell queued that leaves no frame open moves the last-frame tail
       to itself. An OAM or RM cell queued inside an open frame makes it not
       purgeable.
     - ``discard``, with an OAM cell between frames and one inside an open
       frame, each followed by a partial discard.
   * - 4
     - An end-of-frame cell at the limit is freed and a separate purge is
       requested. A dequeue granted first enters the frame, the purge falls
       back, and the end-of-frame cell it must keep is gone. The purge also
       ends after its slot.
     - Serious
     - The purge is part of the discarding enqueue's own pass, decided at its
       D with every older operation merged, and written back at the fourth
       edge after its read.
     - Pipeline model. ``races``, with an end-of-frame cell at the limit
       against a dequeue one to three cycles later. An assertion in every
       bench run that each purge is written back within seven cycles of its
       enqueue's issue.
   * - 5
     - At 46% and 3:2 the core is about 2,751 um wide, and a row with a
       350 um spine needed 2,747 um, more than the core at 8 profiles. Pins of
       the mirrored row and of the outer macros faced the core edges, which
       met1 to met4 can't reach.
     - Serious
     - A 60 um channel between every macro and its neighbours and the north,
       west and east core edges. The spine takes what the outline leaves and
       is derived by the floorplan script, which fails if the row does not
       fit.
     - Floorplan script check, seen to fail on the too-small outline of
       ``tests/cases/floorplan_too_small.v``. Placed timing of run 03.
   * - 6
     - An AHB reset clears the held address and data while the core, which has
       seen the request, may still read them. A freshly reset AHB side starts
       a new request before the old acknowledge has cleared. A core reset holds
       ``hreadyout`` low for its whole length.
     - Serious
     - The core copies the command when the synchronized request rises. The
       AHB side's command registers are not reset by ``hresetn``, and a
       request starts only while the synchronized acknowledge is low. A
       synchronized core-ready level lets the slave answer ERROR by itself.
     - ``resets``, asserting each reset alone at every phase of a crossing
       access and checking that no register takes a partial value and that
       every access ends.
   * - 7
     - ``hresetn`` rises, a master's address phase is sampled at the next edge,
       and a slave still held by a release synchronizer ignores it and ends it
       with OKAY.
     - Serious
     - ``hresetn`` is released synchronously by the system, as AHB requires,
       and is used directly in the ``hclk`` domain.
     - ``resets``, with an access in the first ``hclk`` cycle after ``hresetn``
       rises and one in the first core cycle after initialization ends.
   * - 8
     - A dequeue moves the head from an end-of-frame cell to the first cell of
       the next frame, whose end-of-frame bit arrives only at L. An enqueue one
       cycle behind takes the old bit and marks the new head as ending a frame.
     - Moderate
     - The head cell's end-of-frame bit moves with the head, as a link field
       when a dequeue moves it.
     - Pipeline model. ``races``, with a dequeue across a frame boundary
       followed one and two cycles later by an enqueue.
   * - 9
     - With a limit of 0 and an early-discard threshold of 50, every first
       cell is queued, and the open-frame count passes the limit.
     - Moderate
     - A first cell is also discarded at the limit or when it is short of
       buffer.
     - ``discard``, with the limit below both thresholds.
   * - 10
     - With the clocks declared asynchronous in ``shift``, the scan path from
       the last ``hclk`` flop through the lockup latch into the first ``clk``
       flop is never timed.
     - Moderate
     - In ``shift`` both clocks come from one tester edge and are timed
       together. They are asynchronous only in ``func``.
     - Shift-mode sign-off timing. Scan shift simulation through the chain
       that holds the lockup latch.
   * - 11
     - The SRAM view's 0.04 ns transition limit on its 152 address pins is
       missed even by ``inv_8`` at the slow corner. Its typical-only timing,
       derated by 10%, hides a read that may land about 1.1 ns after the
       falling edge.
     - Moderate
     - A driver next to each address pin, the mask pins tied high, the limit
       replaced in the sign-off configuration with its reason, and the
       half-cycle budget planned with 1.1 ns of clock to data and marked as an
       estimate.
     - Placed timing at the slow corner with that budget. Sign-off electrical
       check.
   * - 12
     - Three circuits of one profile at a limit of 1,023 hold all 2,048 cells,
       which an 11-bit occupancy count can't.
     - Moderate
     - The occupancy count is 12 bits.
     - ``registers``, filling the whole buffer under one profile with the
       scheduler stalled.

Second review
-------------

A second review read the plan against the requirements and worked five cases
through it. Three held, and were fixed in the interface, the RTL and the
reference model. The other two were already handled: the AHB slave never
raises a new request while the old one or its acknowledge is high, since the
request is not reset by ``hresetn``, and an end-of-frame cell that meets the
limit in a frame that is not purgeable is queued by the fall-back rule. Both
have a directed test (``resets`` and ``discard``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - Circuit 7 holds one cell. A dequeue empties it, and an enqueue on
       circuit 7 enters the pipeline one cycle later. Its event and the
       dequeue's "queue now empty" result pulse in the same cycle, and a
       scheduler that takes the event first marks the circuit idle while it
       holds a cell.
     - Serious
     - Enqueue events leave from the same stage as dequeue results, in
       operation order, so the two never pulse together.
     - ``races``, an enqueue swept from 3 cycles before to 9 after the
       emptying dequeue. Every run checks the order and a port-order count.
   * - 14
     - ``rst_n`` alone falls while three of seven beats of a read have been
       received. The hub is not reset and offers the other four after
       initialization, where they become the first beats of the next cell.
     - Serious
     - ``br_rsp_ready`` is high during the 512 clearing cycles and the beats
       taken then are dropped. The hub must finish or drop every earlier read
       by then.
     - ``resets``, with a hub that offers the rest of one or two reads at
       delays up to 507 cycles after the release, or drops them.
   * - 15
     - A frame's first cell has been sent and two more are queued when the
       circuit is flushed. The flush leaves purged mode, so the frame's
       end-of-frame cell is discarded, and the receiver joins the sent cell to
       the next frame.
     - Moderate
     - A flush leaves an accepting frame in fall-back mode when it is not
       purgeable, so its end-of-frame cell is still queued. The case in which
       the end-of-frame cell was already queued when the flush came is
       specified as a loss of both frames.
     - ``discard``, a flush in each discard mode. Operation model, variant
       ``FLUSH_KEEPS_FRAME_END``.


Review of the 90 MHz speed grade
--------------------------------

The plan for release 2.0, the 90 MHz drop-in for release 1.1 on a new base
with a locked testbench, was reviewed in one round against the requirements,
the architecture and the limits. Its five findings are numbered as that
review numbers them, and each is fixed in the plan (*Cell queue manager plan*,
section Speed grade 2.0).

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - Once ``tb/`` holds release 1.1's bench, a rebuild of ``bea46e3`` with
       the lock present fails the lock check on three bench files and the
       missing 90 MHz limits. On main, ECO 1's patch no longer applies, and
       its stage would swap flops that 2.0 already builds as set-type flops.
     - Serious
     - ECO 1's patch and stage leave main's build and CI. A rebuild of
       release 1.x is judged by its layout, byte for byte against its run on
       record, and the README says that its lock check fails for that reason
       alone.
     - CI on main after the merge. The README's section on rebuilding
       releases 1.0 and 1.1.
   * - 14
     - At 11.111 ns the context loop's decision and head registers read about
       -0.29 ns. The loop is a one-cycle recurrence through its bypasses, so
       another stage only moves it. A stage on the dequeue side breaks the
       five-cycle read bound, which the locked bench measures at exactly 5,
       and puts a fifth operation in flight.
     - Serious
     - The loop's logic is shortened within its cycle: the compares are made
       against each forwarded depth in parallel and selected late, budgeted
       at 11.111 ns in the plan before the RTL work.
     - Placed timing at ss of the loop's class. The pipeline model. The
       locked bench.
   * - 15
     - Release 1.1's views give hub input setup 0.934 and 0.879 ns (mean and
       tree-end readings) at 12.195 ns, so about -0.15 and -0.21 ns at
       11.111 ns. The sign-off command's port check, with its ``buf_4``
       driver, doesn't show it, and the RTL can't reach these pin-to-register
       paths.
     - Serious
     - A class of its own: each hub input's window between hold at ff and
       setup at ss is derived by both readings before the first run, and
       fixed at its cause.
     - The views check, by both readings, on 2.0's views.
   * - 16
     - The via4 cuts where a met5 strap crosses an SRAM ring carry 94.4% of
       the LEF's 90 C limit in release 1.1 with the straps fed at their ends,
       about 104% at 90 MHz, before any derating to 100 C. Only one column of
       two cuts fits across the ring's 1.74 um side, and the plan had frozen
       the met5 straps.
     - Serious
     - Extra or locally wider met5 over the macro columns, leaving the pins
       that the chip joins as they are. The LEF comparison covers the
       outline, the signal pins and those supply pins.
     - ``make em`` on 2.0's layout. The LEF comparison with release 1.1.
   * - 17
     - Stage margins taken from 2.0's few runs alone could fall below the
       0.30 ns at global routing that release 1.0's runs already showed, so
       an endpoint that meets its margin there could still fail at sign-off.
     - Serious
     - The margins are taken over every run on record, release 1.0's tables
       and 2.0's runs together.
     - ``make signoff-margins`` on 2.0's final run.

Review of the 2.0 changes
-------------------------

The plan's section Speed grade 2.0, with the changes it describes, was then
reviewed against the requirements and the 90 MHz limits alone, in the same
way. Of six findings, three were fixed, two held on the layout, and one was
a wording fault of the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - A clearing write and a partial-discard event for the same profile land
       in one cycle. If the clear were applied after the sum, the count would
       read 0 where release 1.1 reads 1.
     - Serious
     - None needed in the RTL: the clear selects the event's own count in
       place of the sum, as release 1.1 does. The plan's wording was
       corrected.
     - ``registers``, a discard swept against a clear of its counter over 16
       cycle offsets.
   * - 19
     - At 11.111 ns the half cycle from SRAM read data to the R and L
       registers is 3.61 ns with the plan's 1.1 ns slow-corner read, while
       sign-off reads the typical view with a 10% derate (0.58 ns). The link
       memory's paths to ``l_head`` and ``splice_first`` could miss by the
       plan's estimate while sign-off passes.
     - Serious
     - The 3.61 ns budget is stated, and a check of the project's own times
       the final layout with the SRAMs at 2.1 times their typical view.
     - ``make sram-read-estimate`` in ``make signoff`` (run 71:
       +0.357 ns, and +0.219 ns on run 69's layout).
   * - 20
     - A saturation test forces a discard counter to all ones. Its lower
       half's flag register, which the force does not touch, stays 0, and the
       next discard gives 0xFFFF_0000.
     - Moderate
     - The flag register is taken out; the upper half takes the lower half's
       carry from an all-ones test beside the lower increment.
     - The discard counter bench, which forces counters near all ones.
   * - 21
     - The 120 um channel takes 40 um from the west band, where each queue
       table's write port puts its clock, select and address pins with their
       drivers, half the 80 um that the keep-out rule asked for.
     - Moderate
     - The plan states the 40 um band and what it holds, and the layout check
       allows 40 um at the west edge alone. The patches over the west
       column's rings lie over the macros.
     - The sign-off command's routing, antenna and DRC checks, and
       ``make lef-compare`` against release 1.1.
   * - 22
     - ECO 1's reset-value change repeated on 2.0 as a metal-only change
       finds only reset-type spare flops, and its port hold fix finds no
       delay cell in the hub staging clusters.
     - Moderate
     - Each register block cluster adds an ``sdfstp_1`` and each hub staging
       cluster a ``dlygate4sd1_1``.
     - The spare cell list of the final layout.
   * - 23
     - Run 67's loop is at +0.436 ns after the tree, under the 1.65 ns margin
       after the tree, and the plan did not say which margin judges closure.
     - Moderate
     - Closure is judged at the global routing margins and at sign-off, over
       every run on record with 2.0's runs added; the margins after the tree
       guide the work.
     - ``make signoff-margins`` on 2.0's final run.

Changes after run 79
--------------------

The changes that closed the overflow and the wire estimates (from commit
``b3466f5`` to ``c622a2d``) were read in full against the requirements, and
scripts on run 93's layout measured the met5 spacing of the patches, the pins
against release 1.1's abstract and the nets that carry the scheduler's
spacing rule. The met5 spacing (1.66 um between the supplies' patches, 3.6 um
to the other supply's straps), the via4 enclosures and the 474 pins were
found as planned. Of nine findings, seven were fixed and two are stated where
they bear.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - The solver splits a 12-cut via4 column into about seven resistors, and
       the electromigration report divided each one's current by all 12
       cuts. The via4 beside an SRAM's drawing point read 38.3% where its
       resistor's share of the cuts carries 90.3%.
     - Serious
     - The report gives each resistor its share of the via's cuts. The
       90.3% stays open in ``signoff/pending``.
     - ``tests/cases/em_report_split_bad``, and ``make em`` on run 93.
   * - 25
     - The report checked the current leaving the held pin shapes against the
       set power only for the straps held, not for the feed at the strap
       ends, which gives most of the worst items.
     - Moderate
     - ``flow/em.tcl`` writes the strap ends of the second solve, and both
       solves are checked.
     - ``tests/cases/em_report_bad``, and run 93's report (55.54 mA in both
       solves).
   * - 26
     - The 44 um patches are sized to reach the one node where the solver
       draws each SRAM's current, so their gain rests on that model.
     - Moderate
     - The plan and the integration notes say so, and give the remaining
       via4 figure as the model's worst case.
     - None beyond the documents.
   * - 27
     - With no overflow, the last global route's congestion report held an
       earlier route's markers (GRT-1279), which would send an engineer
       after nets that no longer overflow.
     - Minor
     - The last global route names no report file.
     - The route log's final congestion table, quoted in the run record.
   * - 28
     - The scheduler outputs' spacing rule is set once before global routing
       and checked by nothing after it. The detailed router leaves it at 3
       places, and a later repair or ECO that splits one of those nets would
       leave a net without it.
     - Moderate
     - The plan says so, and that a later ECO must give the rule to its new
       nets. On run 93 all 252 nets carry it.
     - None in the flow.
   * - 29
     - The nets held to met3 and met4 were not listed, and an empty selection
       passed silently.
     - Minor
     - The route writes them to ``reports/route_layers_nets.txt`` and fails
       on an empty list.
     - Run 93 (520 nets).
   * - 30
     - A ``PINS_EAST_SPAN`` that is not two numbers fell back to the row
       channel, which would move the ``sch_`` pins.
     - Minor
     - The pin step fails on it.
     - ``make lef-compare`` against release 1.1's abstract.
   * - 31
     - The strap pairs down the table channels are placed from the middle
       row's macros alone, and would cross a north macro if the rows'
       columns ever differed.
     - Minor
     - The grid step fails if they differ.
     - The grid step of every run.
   * - 32
     - A comment credited the closed overflow to run 79, a global routing
       try, and the refit's message named its runs loosely; the refit's
       +0.2% on run 88 was measured on a run in the fit.
     - Minor
     - The comment cites run 84. The run record lists the refit's runs, and
       gives the final run's figures, measured on run 93, which the fit did
       not read.
     - ``runs/80_closing.rst``.

Changes after run 93
--------------------

Row 33 comes from the solver's current tables of run 93, and rows 34 to 42
from a read in full of the change that answered it (run 99, ``flow/em.tcl``,
``flow/sram_ring_exits.py`` and ``scripts/em_report.py``) against the
requirements. Scripts mapped each of run 99's 1,420 loads back onto its ring
side in the solver's tables, compared the macro draw's tables with run 93's
byte for byte, ran the report's error paths, and solved the grid again with
the ring's met3 sides and with all of the current at the corners. All ten
were fixed, and run 102 measured the result.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 33
     - The solver draws an SRAM's current at the middle of each of its pin
       shapes, where the macro's layout has no cut to the ring, and passes
       current between the ring's met4 sides through the macro. Its 90.3%
       at one via4 rests on that.
     - Serious
     - ``make em`` also draws each SRAM's current at the via3 cuts under its
       met4 ring sides, read from its GDS, and checks the 54% bar on that
       draw. The macro draw is judged against the limit and listed.
     - ``tests/cases/sram_ring_exits_bad``, ``em_report_bar_bad``, and
       run 102.
   * - 34
     - The exits draw left out the ring's met3 sides, which the macro joins
       to both met4 sides at each corner. Fed at the ends, the worst ring
       via4 then read 31.6% where the full ring reads 43.5%.
     - Moderate
     - The exits draw takes every supply pin shape of the SRAM as a wire and
       joins the sides at each corner with the cuts of the table there.
     - ``tests/cases/em_ring_exits_bad`` (``no_corner.tsv``), and run 102
       (43.5%).
   * - 35
     - The equal share a cut has no bound. The corner clusters hold 18 of the
       43 to 45 cuts of a ground ring, and a macro that draws more there
       loads the via4 at the ring's ends.
     - Moderate
     - A third draw takes all of each SRAM's current at the ring's corners,
       and the bar judges it too.
     - Run 102 (47.3%).
   * - 36
     - The report passed with a bar that named a draw it had not read, and
       with a bar given as a percent, which disabled it.
     - Minor
     - Both stop the report with a usage error.
     - ``tests/cases/em_report_bar_bad`` (its README's two commands).
   * - 37
     - The report showed the macro draw's 90.3% beside a pass with no word
       on it.
     - Minor
     - The report lists each item of a draw that only the limit judges and
       that is over the bar.
     - ``tests/cases/em_report_bar_bad``.
   * - 38
     - A comment credited the 2.6 mA through the macro node to run 99, which
       the run record gives to a try before it.
     - Minor
     - The comment names no run.
     - None beyond the record.
   * - 39
     - Two bad cases named no command that writes their generated files.
     - Minor
     - Their READMEs give the commands. The generated GDS repeats byte for
       byte.
     - ``tests/cases/sram_ring_exits_bad``, ``em_report_bar_bad``.
   * - 40
     - The new checks of ``flow/em.tcl`` on the ring exit table had no bad
       input.
     - Minor
     - Four hand-written tables, each run once and seen to fail. The
       orientation check has none, since no layout rotates an SRAM.
     - ``tests/cases/em_ring_exits_bad``.
   * - 41
     - The log no longer said how many pin shapes and strap ends fed each
       supply.
     - Minor
     - It says so again.
     - The log of ``make em``.
   * - 42
     - The new comments referred to the plan and strung facts with colons
       and semicolons, and one progress line was built from nested
       conditionals.
     - Minor
     - Rewritten.
     - None beyond the files.

Review of the ECO 2 plan
------------------------

The plan for ECO 2 (release 2.1), a metal-only change on release 2.0's
routed database, was reviewed in one round against the requirements, the
architecture, the specification, the RTL of the decision and the register
read, and 2.0's netlist and placement. The review found the function change
sound against the decision table, the counters, the purge and fall-back rules
and the revision read. Its three findings are numbered after the project's
own rows, and each is fixed in the plan (*Cell queue manager plan*, section
ECO 2 (release 2.1)).

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 43
     - The limit compare is one ``nand2_4`` net that an ``inv_8`` carries
       400 um to the decision gates, and the early compare a ``nand2_2``
       beside it. With only 1x spares, ``limit | (oam & clp & early)`` ahead
       of the inverter costs about 0.7 ns on the limit path and 1.1 ns from
       the early compare, against +1.18 ns at the loop's worst endpoint, and
       an ``or2_1`` driving back to the ``inv_8`` slews at 0.53 ns.
     - Serious
     - The plan times every candidate on 2.0's extracted wires with the
       spares where they are before any routing (``make eco-estimate``). The
       review's place reads -0.21 ns, so the change enters at the OAM queue
       gate's limit input, which has 1.5 ns of slack, and the limit compare
       keeps its gates. The OAM and CLP flags stay off the loop.
     - Runs 104 to 108: sign-off setup +0.448 ns, slew 0.494 ns at the new
       output (run 108), after the slew limit failed in runs 104, 106 and
       107.
   * - 44
     - Release 2.0 needed 31 antenna diodes. A spare's input may take only
       about 60 um of met3 or met4 alone, the new nets run 110 to 540 um,
       and ECO 1's stage repaired antennas with diodes and detailed
       placement, which would fail ``cells_added = 0`` and the base layers.
     - Serious
     - Antennas are cured by bridges to another layer alone, every other net
       is held while the touched nets are routed, and the stage fails on any
       cell added, removed or changed.
     - The sign-off command's antenna check, ``base_layers`` and
       ``cells_added`` (run 108: one bridge, 0 cells).
   * - 45
     - If a tool update moved one repair buffer, the rebuilt 2.0, the ECO and
       the frozen check would agree with each other, yet 2.1's metal masks
       would not fit the base masks cut from run 93's GDS.
     - Serious
     - ``make eco-base`` stops the ECO unless 2.0's ``final.def`` has run
       93's SHA-256, and ``make eco`` runs it first.
     - ``make eco-base-case``, a copy with one line added, seen to stop; the
       clean-checkout rebuilds of release 2.1, whose 2.0 ``final.def`` equals
       run 93's (runs 109 and 114).
