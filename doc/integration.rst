Integration notes
=================

The cell queue manager is delivered as one hard block, ``cqm``, with eight
sky130 SRAM macros inside it. It is instantiated once, between the line-side
cell hub and the uplink scheduler. Its ports and registers are specified in
*Cell queue manager interface*. The block is built with 24 profiles, and its
RTL takes no parameter at the chip level. These notes describe release 2.1,
ECO 2 on release 2.0's layout (run 108, see the README), and release 2.0, the
90 MHz speed grade that 2.1 is built on (run 93). Where they differ, the
notes say so.

Release 2.1
-----------

Release 2.1 is a change of the metal and via masks alone on release 2.0. The
chip takes it by new masks from ``mcon`` up over 2.0's base masks.

================== ====================================================================
Item               Release 2.1 against release 2.0
================== ====================================================================
Function           An OAM or RM cell with CLP=1 is also discarded once its queue
                   reaches ``EARLY_CLP1``, and counted in ``START_DISCARDS``;
                   ``INFO[31:20]`` reads revision 2 (*Cell queue manager interface*)
Masks that change  ``mcon``, ``met1``, ``via``, ``met2``, ``via2``, ``met3``, ``via3``
                   and ``met4``, with ``met4``'s fill (see the table below)
Masks that stay    Every layer below ``mcon`` (wells, diffusion and tap, implants,
                   poly, ``licon``, ``li1``), ``via4`` and ``met5``; every cell's own
                   shapes and every cell's place
Outline, pins      Unchanged: the same die and core, signal pins, layers, pin order
                   and supply straps, which ``make lef-compare`` checks
Port timing        The same budgets; the models meet them by both readings (see
                   Port timing)
Clock, power       Unchanged: 90 MHz, 90.8 mW on the sustained workload
Spare cells        Five used, 461 left (see Spare cells)
================== ====================================================================

Software that reads the revision can tell 2.1 from 2.0. The decision for
user data, the other counters and the scheduler events do not change.

``via3`` and ``met4`` change because no route tried here leaves them. A route
of the new nets on met1 to met3 still takes out the met4 wires of the two nets
that the edit rewires (run 110), and keeping those wires left the new 335 um
output no straight met3 track, 0.16 ns less setup at the ECO stage and a met4
jumper of its own (run 111; *Runs*, runs 104 to 114).

Release 2.0
-----------

Release 2.0 takes release 1.1's place in the chip at 90 MHz. For the chip it
changes these:

================== ====================================================================
Item               Release 2.0 against release 1.1
================== ====================================================================
Core clock         ``clk`` at 90 MHz (11.111 ns); release 1.1 runs at 82 MHz
Throughput         12.86 million cells a second each way; 11.71 in release 1.1
Function           Unchanged: the same register map and revision (``INFO[31:20]``
                   reads 1), the same reset values and the same cycle timing at
                   every port
Outline, pins      Unchanged: the same die and core, signal pins, layers and pin
                   order, and the same met5 supply straps, which ``make lef-compare``
                   checks against release 1.1's abstract
Port timing        The same budgets in ns, now against 11.111 ns; the models meet
                   every budget at both corners by both readings (see Port timing)
Power              90.8 mW on the sustained workload at 90 MHz (82.9 mW at 82 MHz)
Spare cells        466 spare cells in 18 clusters for later metal-only changes
                   (see Spare cells)
Views              Take release 2.0's views from ``make views-2.0`` on main; releases
                   1.0 and 1.1 rebuild from their release commits
================== ====================================================================

Software written for release 1.1 runs unchanged on release 2.0. The block
can't tell its speed grade, and releases 1.1 and 2.0 both read revision 1, so
the chip tells the grades apart.

Outline and pins
----------------

The block is 2,733.32 x 1,822.40 um (4.981 mm2), a 3:2 rectangle with its long
edge south. Its core is inset 16.10 um from the east and west edges and
10.88 um from the north and south edges. Signal pins stand on the die edge.

====== ====== ======================================================== ===== ========================
Edge   Layer  Ports, in order                                          Count Span along the edge
====== ====== ======================================================== ===== ========================
South  met2   ``bw_`` (88), ``br_`` (87), ``ci_`` (75), ``co_`` (75),   325   x 20 to 2,713 um
              from the west, in the hub's order
East   met3   ``sch_`` (38)                                            38    y 974 to 1,279 um
North  met2   AHB-Lite and ``irq`` (87), ``clk``, ``hclk``, ``rst_n``,  109   x 1,462 to 1,726 um
              ``hresetn`` (4), and ``scan_en``, ``test_mode``,
              ``scan_in`` and ``scan_out`` (18)
West   none                                                            0
====== ====== ======================================================== ===== ========================

The block routes its signals on met1 to met4 and its supply on met4 and met5.
Its abstract blocks every layer from met1 to met5 over the whole outline, so
the chip routes around it.

Clocks and resets
-----------------

============= ============ ===========================================================
Port          Frequency    Rule
============= ============ ===========================================================
``clk``       90 MHz       Core clock, which also clocks the hub and scheduler ports
``hclk``      50 MHz       AHB clock, asynchronous to ``clk`` in function
``rst_n``     asynchronous Asserted at any time, and its release is synchronized
                           to ``clk`` in two cycles inside the block
``hresetn``   ``hclk``     Asserted and released synchronously to ``hclk``
============= ============ ===========================================================

Each domain can be reset alone:

================================ ==============================================================
Event                            What the chip sees
================================ ==============================================================
``rst_n`` low, ``hresetn`` high  Every queue, counter and staged cell is dropped, every
                                 circuit returns to profile 0 and the thresholds to their
                                 reset values.
                                 After release the block clears its tables for 512 ``clk``
                                 cycles. Every valid and ready that it drives stays low
                                 then, except ``br_rsp_ready``, and AHB accesses end with
                                 ERROR.
``hresetn`` low, ``rst_n`` high  Only the AHB slave is reset, and queueing goes on. The
                                 slave takes a transfer in the first ``hclk`` cycle after
                                 release.
Both low                         Both of the above.
================================ ==============================================================

The hub must deliver or drop every beat of a read requested before ``rst_n``
falls by the 515th rising edge of ``clk`` after ``rst_n`` rises. Up to that
edge, through its 512 clearing cycles, the block takes and drops beats on
``br_``, so a hub that is not reset with the block can finish its reads. The
hub must also expect a cell whose beats it did not all receive on ``bw_`` to
be written again after a core reset.

Software should flush a circuit that carries traffic only when the circuit is
taken down, since a flush that removes the queued end-of-frame cell of a frame
that has begun to leave joins that frame to the next one at the receiver. A
circuit taken down inside a frame stays inside it after the flush, so the first
frame of the next connection set up on it is discarded up to its end of frame,
or all of it but that end-of-frame cell in fall-back mode.

Port timing
-----------

The block's budgets assume the surrounding logic takes the following share of
each period, counted from the mean clock arrival at the block's port
registers, with an input driver of ``sky130_fd_sc_hd__buf_4`` strength and an
output load of 20 fF. Every port is registered inside the block.

============================================== ============= ========= ==========
Ports                                          Outside delay Period    Inside
============================================== ============= ========= ==========
Hub buses (``bw_``, ``br_``, ``ci_``, ``co_``) 4.9 ns        11.111 ns 5.841 ns
Scheduler (``sch_``)                           6.1 ns        11.111 ns 4.641 ns
AHB-Lite (``h*``, ``irq``)                     9.0 ns        20 ns     10.4 ns
Scan ports in function                         4.9 ns        11.111 ns 5.841 ns
Every port in scan shift                       20 ns         50 ns     29.63 ns
============================================== ============= ========= ==========

Inside is the period less the outside delay and the uncertainty (0.37 ns for
``clk``, 0.6 ns for ``hclk``). The port registers' clock arrives 4.15 ns after ``clk`` at the
block's pin at ss (1.56 ns at ff), and 1.83 ns after ``hclk`` (0.70 ns at
ff). Port register skew is at most 0.168 ns on ``clk`` and 0.017 ns on
``hclk`` (release 1.1: 4.03 and 1.89 ns, 0.186 and 0.006 ns).

``make views-check`` reads the timing models back and compares their port
timing with these budgets. Setup and clock-to-output are the models' worst
figures over their slew tables, and hold is judged against the 0.05 ns hold
uncertainty. The models are written from the block's own tree, so their
figures count from the block's clock pin. There are two ways to move them to
the port registers:

* by the port registers' mean clock arrival given above, which is how the
  budgets are defined (the mean reading);
* by the end of the model's clock tree path that is worse for each check,
  the shortest path for input hold and output maximum delay and the longest
  for input setup and output minimum delay, which is all that a chip that
  knows only the models can do (the tree-end reading).

``make views-check`` fails where either reading is below 0. The table gives
the margin of the worst port of each group by both readings, for release 1.1
at 12.195 ns (run 60's views) and release 2.0 at 11.111 ns (run 93's views).
Every figure of release 2.0 is 0 or more by both readings. Release 2.1's
views (run 108) give the same figures within 0.001 ns, and their smallest
margins are +0.069 ns by the mean reading and +0.082 ns from the tree's end.

.. list-table:: Model port timing margins against the budgets, mean reading / tree-end reading (ns)
   :header-rows: 1

   * - Ports and check
     - 1.1 at ss
     - 2.0 at ss
     - 1.1 at ff
     - 2.0 at ff
   * - Hub inputs, setup
     - 0.934 / 0.879
     - 1.142 / 1.154
     - 5.155 / 5.115
     - 4.359 / 4.346
   * - Hub inputs, hold
     - 0.586 / 0.486
     - 0.571 / 0.446
     - 0.122 / 0.086
     - 0.133 / 0.083
   * - Hub outputs, clock to output
     - 4.314 / 4.214
     - 3.527 / 3.402
     - 6.030 / 5.995
     - 5.051 / 5.000
   * - Hub outputs, minimum
     - 0.695 / 0.650
     - 0.636 / 0.659
     - 0.207 / 0.171
     - 0.189 / 0.180
   * - Scheduler inputs, setup
     - 1.285 / 1.229
     - 0.479 / 0.491
     - 4.268 / 4.229
     - 3.186 / 3.173
   * - Scheduler inputs, hold
     - 0.861 / 0.761
     - 1.113 / 0.989
     - 0.239 / 0.203
     - 0.332 / 0.281
   * - Scheduler outputs, clock to output
     - 2.567 / 2.467
     - 1.442 / 1.318
     - 4.659 / 4.624
     - 3.526 / 3.475
   * - Scheduler outputs, minimum
     - 0.855 / 0.810
     - 1.755 / 1.778
     - 0.230 / 0.193
     - 0.587 / 0.578
   * - AHB inputs, setup
     - 6.083 / 6.116
     - 7.081 / 7.128
     - 9.105 / 9.124
     - 9.298 / 9.317
   * - AHB inputs, hold
     - 0.411 / 0.466
     - 0.069 / 0.181
     - 0.093 / 0.100
     - 0.069 / 0.100
   * - AHB outputs, clock to output
     - 8.852 / 8.907
     - 8.789 / 8.901
     - 9.912 / 9.919
     - 9.892 / 9.923
   * - AHB outputs, minimum
     - 0.788 / 0.832
     - 0.862 / 0.919
     - 0.212 / 0.235
     - 0.246 / 0.268
   * - Scan inputs in function, setup
     - 3.410 / 3.354
     - 2.452 / 2.464
     - 5.645 / 5.605
     - 4.626 / 4.613
   * - Scan inputs in function, hold
     - 0.616 / 0.516
     - 0.861 / 0.736
     - 0.158 / 0.122
     - 0.269 / 0.219
   * - Scan outputs in function, clock to output
     - 3.713 / 3.613
     - 3.125 / 3.000
     - 5.796 / 5.760
     - 4.918 / 4.868
   * - Scan outputs in function, minimum
     - 1.978 / 1.934
     - 1.522 / 1.545
     - 0.605 / 0.569
     - 0.461 / 0.452

The hub inputs of release 2.0 are repaired 0.3 ns tighter in setup than
their budget, and those registered at the pin 0.1 ns tighter in hold, in the
flow only (*Cell queue manager plan*, section Speed grade 2.0). Their
thinnest figure is hold at ff on ``br_req_ready``, +0.133 ns by the mean
reading and +0.083 ns from the tree's end. The thinnest of all is AHB input
hold at ff, +0.069 ns by the mean reading. ``make hub-windows`` prints each
hub input's window between hold at ff and setup at ss by both readings. The
18 AHB inputs that the block does not read have no arc in the models, and
``scan_in[0]`` is timed against ``hclk``, because chain 0 starts with the
``hclk`` flops.

Power
-----

============ ===== =================================================================
Supply       Layer Shapes
============ ===== =================================================================
``VDD``      met5  33 horizontal straps, 3.2 um wide, every 54.4 um across the
                   core
``VSS``      met5  33 straps as ``VDD``, each 27.2 um from its neighbours
============ ===== =================================================================

Inside the block the met5 straps join met4 strap pairs over the middle of each
macro column, at both ends of the core and in each macro channel, and the
met4 straps join the met1 rails of the cell rows. The pairs in the channels
between the first two and the last two macro columns run the core's height.
The SRAMs' met4 rings join the met5 straps directly. Where a strap crosses a
ring side, a met5 patch up to 44 um long runs along the ring side with as
many via4 cuts as fit above and below the strap's own two. The patches lie
inside the block over the macros and are not pins.

The chip must join every met5 strap of both supplies. The block is signed off
against the specification's 3% static drop per rail with its met5 straps held
at the supply (ideal sources on all 33 shapes), taking 4.4 mW for each SRAM.
Run 93 measures 0.308% (5.55 mV). ``make em`` solves the grid again at 1.95 V
and 100 C with the workload's activity and 4.4 mW more for each SRAM
(108.3 mW), with the straps held and with them fed only at their west and
east ends, and with each SRAM's current drawn in three ways (see
Electromigration). On run 93's layout (run 102), fed at the ends, the worst
drop is 20.5 mV on ``VSS`` (1.05% of 1.95 V) with the SRAMs drawn at their
ring corners, 20.2 mV at all their ring exits and 15.4 mV with the solver's
own macro model, against 6.3 mV with the straps held. The block therefore
takes at most about 1.1% of a chip's 3% per rail, and leaves the rest to the
chip's grid, if the chip joins every strap at both ends.

Electromigration
~~~~~~~~~~~~~~~~

``make em`` analyzed the supply grid and the signal wires of run 93's layout
(run 102) against the current limits of the technology LEF, which are stated
at 90 C. The plan holds every supply grid item to 54% of those limits: 0.68
for the derating to 100 C by Black's equation (activation energy 0.9 eV,
current exponent 2), and 25% more for what the analysis estimates. Where the
solver splits a long via into several resistors, each counts its share of the
cuts.

The currents at the SRAM rings depend on where each SRAM draws its current.
The exits draw takes it at the via3 cuts under the ring's met4 sides, where
the macro's own layout joins them to the rest of its supply network, an equal
share a cut, with the whole ring as wires of the grid. The corners draw takes
all of it at the cuts of the ring's corners, where the met3 sides join. The
54% is checked on both, and ``make em`` fails above it. The solver's own
macro draw takes the current at the middle of each ring side, where the macro
has no such cut, and passes current between the sides through the macro. It
is judged against the LEF's limit only, and the report lists its items over
the 54%.

.. list-table:: Worst currents against the limits, straps held and fed at the ends (run 93's layout, ``make em``, run 102)
   :header-rows: 1

   * - Item
     - Exits draw
     - Corners draw
     - Macro draw
     - Limit
   * - met1 rail, worst segment
     - 8.0%, 9.0%
     - 8.0%, 9.0%
     - 8.0%, 8.8%
     - 2.8 mA/um
   * - Single-cut via from a rail towards the straps
     - **45.0%**, 41.0%
     - **45.0%**, 41.0%
     - 45.0%, 41.1%
     - 0.29 mA a cut
   * - via2 in that stack
     - 27.2%, 24.8%
     - 27.2%, 24.8%
     - 27.2%, 24.8%
     - 0.48 mA a cut
   * - met4 strap
     - 7.8%, 15.7%
     - 7.8%, 15.7%
     - 7.8%, 9.8%
     - 6.8 mA/um
   * - via4 of the core grid
     - 19.8%, 30.0%
     - 19.8%, 30.9%
     - 19.8%, 18.1%
     - 2.49 mA a cut
   * - met5 strap or patch
     - 4.4%, 14.2%
     - 5.2%, 15.0%
     - 6.8%, 32.8%
     - 10.17 mA/um
   * - SRAM ring on met4
     - 10.0%, 13.7%
     - 11.9%, 15.6%
     - 10.5%, 41.1%
     - 6.8 mA/um
   * - SRAM ring on met3, and its corner via3
     - 3.8% and 10.4% at most
     - 3.8% and 10.4% at most
     - not in the model
     - 6.8 mA/um, 0.48 mA a cut
   * - via4 onto an SRAM ring
     - 36.2%, 43.5%
     - 42.4%, 47.3%
     - 24.1%, 90.3%
     - 2.49 mA a cut
   * - Signal net, RMS bound, ``clknet_2_0_0_clk``
     - 77.0%
     -
     -
     - 0.854 mA

Every supply grid item of the exits and corners draws is within the 54%, the
highest at 45.0%, and the via4 onto an SRAM ring reaches 47.3% with the
corners drawing each SRAM's whole current. In the macro draw the via4 onto
the west side of the west column's middle SRAM's ground ring at y = 734 um
reads 90.3% with the straps fed only at their ends. It lies beside the middle
of the ring side, where the solver draws that SRAM's current (5.65 mA), and
the nearest of the resistors into which the solver splits its 12-cut column
carries 3.85 mA. Signal vias and peak currents have no limit in the LEF and
are not analyzed.

Test
----

================= ==========================================================
Item              Value
================= ==========================================================
Scan ports        ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``,
                  ``test_mode``, on the north edge
Chains            8: four of 877 flops and four of 876; no spare flop is in
                  a chain
Chain 0           Starts with the ``hclk`` flops and passes to ``clk`` flops
                  through the lockup latch ``scan_lockup_0``
Shift             20 MHz or slower, both clocks from the same tester edge,
                  ``scan_en`` and ``test_mode`` held at 1
Function          ``scan_en`` and ``test_mode`` tied to 0
``test_mode``     Bypasses the core reset synchronizer, so ``rst_n`` acts
                  directly, and opens the clock gates
================= ==========================================================

Spare cells
-----------

The block carries 466 spare cells in 18 clusters for later metal-only
changes: 12 clusters beside the register block, two in the context
pipeline's two halves and two each in the hub's write and read staging. Each
cluster holds four ``nand2_1``, four ``nor2_1``, two ``and2_1``, two
``or2_1``, four ``inv_2``, two ``buf_2``, two ``mux2_1``, two ``xor2_1`` and
two ``sdfrtp_1``, with an ``sdfstp_1`` more in the register block's clusters
and a ``dlygate4sd1_1`` more in the hub's, and one ``conb_1`` that ties every
input low and the flops' reset and set high. Outputs are open, and the spare
flops are clocked by ``clk`` and are on no scan chain. The instances are
named ``spare_<cluster>_<cell>_<n>``, and ``build/flow/reports/spare_cells.txt``
lists each with its cluster and starting place.

ECO 2 uses five of them, and 461 are left for the next change:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Used by ECO 2
     - Left
   * - ``enqueue_1``
     - ``nand2_1_0``, ``nand2_1_1``, ``inv_2_0``
     - two ``nand2_1``, three ``inv_2``, and the rest of the cluster
   * - ``regs_0``
     - ``or2_1_1``, ``buf_2_0``, and its tie low for one input of bit 20's
       gate
     - one ``or2_1``, one ``buf_2``, and the rest of the cluster
   * - Every other
     - none
     - all

A spare's drive 2 output reaches about 340 um in the row channel's pipeline
within the 0.5 ns slew limit only with three times the spacing, and the
decision logic lies 300 um or more from every cluster (*Cell queue manager
plan*, section ECO 2 (release 2.1)).

Estimates
---------

The SRAM macros have a typical timing view only (tt, 1.80 V, 25 C), which
stands in at both sign-off corners. These figures are therefore estimates:
every path that starts or ends at an SRAM, the checks at the SRAM inputs,
the block's power (90.8 mW on the sustained workload, of which the SRAMs
take 68.7 mW: 33.5 mW from their views and the 4.4 mW each that the limits
add), its IR drop and the electromigration figures. The SRAM
views' timing tables end at an input slew of 0.04 ns, which no pin of the
block reaches at the slow corner, so the checks at the SRAM inputs are
extrapolated from those tables (see *Cell queue manager plan*, section Sizes
and margins). With the SRAM reads at the plan's slow-corner estimate, 2.1
times their typical view, setup at ss is +0.540 ns (``make
sram-read-estimate``), against +0.655 ns at sign-off.

Open at release
---------------

Nothing is open at release 2.1 or 2.0, and the project has no
``signoff/pending``. The solver's macro draw of the SRAMs puts one via4 at
90.3% of the LEF's limit (see Electromigration), within the limit itself and
listed with the report. In 2.1 the new output into the OAM queue gate slews at
0.494 ns at ss against the 0.5 ns limit, the thinnest electrical figure of
the block.

Hand-off views
--------------

``make views`` writes release 2.1's views into ``build/views`` from the ECO
layout and the parasitics that the sign-off command extracts from it, so it
runs after ``make signoff``, and ``make views-2.0`` writes release 2.0's into
``build/views_2.0``. Each reads every view back (``make views-check``).
``make lef-compare LEF_BASE=<an earlier release's cqm.lef>`` compares the
abstract with an earlier one: release 2.1's outline, 472 signal pins with
their order along each edge, and all 33 straps of each supply equal release
2.0's and release 1.1's (run 108), as release 2.0's equal release 1.1's (run
93).

========================== ==================================================
File                       Contents
========================== ==================================================
``cqm.gds``                Final layout with the SRAMs
``cqm.lef``                Abstract, every layer from met1 to met5 blocked
``cqm_ss_100C_1v60.lib``   Timing model at ss, 1.60 V, 100 C
``cqm_ff_n40C_1v95.lib``   Timing model at ff, 1.95 V, -40 C
``cqm.v``                  Final netlist with its antenna diodes
``cqm_<corner>.spef``      Extracted parasitics at each corner
``cqm.sdc``                Functional constraints
``README.rst``             The commit and run that the views come from
========================== ==================================================

Each timing model is written in a session that loads only its own corner,
from constraints without driving cells, so that the chip adds its own. The
models leave out the bounds between ``clk`` and ``hclk`` inside the block.
