Integration notes
=================

The cell queue manager is delivered as one hard block, ``cqm``, with eight
sky130 SRAM macros inside it. It is instantiated once, between the line-side
cell hub and the uplink scheduler. Its ports and registers are specified in
*Cell queue manager interface*. The block is built with 24 profiles, and its
RTL takes no parameter at the chip level. These notes describe release 1.1,
the layout of ECO 1 on release 1.0 (run 60, see the README). The figures come
from run 60, or from run 54, release 1.0's closure run, where ECO 1 left them
as they were, unless a row says otherwise.

Release 1.1
-----------

ECO 1 changes the block in place: the outline, pins, pin order, clock trees,
supply grid and scan chains are those of release 1.0, and every other cell
stands where it stood. For the chip it changes these:

================== ====================================================================
Item               Release 1.1 against release 1.0
================== ====================================================================
Revision           ``INFO[31:20]`` reads 1; release 1.0 reads 0
Reset values       Profile 0's ``EARLY``, ``EARLY_CLP1`` and ``LIMIT`` reset to 48, 32
                   and 64, so that every circuit queues cells after initialization
                   before software writes a profile; release 1.0 resets them to 0 and
                   discards every cell until software writes one
Port timing        Hub input hold at ff is met by 0.086 ns or more from either reading
                   of the models (release 1.0: 0.035 ns, and -0.001 ns from the tree's
                   end); every other port figure is within 1 ps of release 1.0
Views              Take release 1.1's views from ``make views``; ``make views-1.0``
                   still writes release 1.0's
================== ====================================================================

Software written for release 1.0 runs unchanged, since it writes its
thresholds before it sends traffic. A test that expects cells to be discarded
before any profile is written now sees them queued on profile 0.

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
``clk``       82 MHz       Core clock, which also clocks the hub and scheduler ports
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
falls within 514 ``clk`` cycles after ``rst_n`` rises. The block takes and
drops beats on ``br_`` during its 512 clearing cycles, so a hub that is not
reset with the block can finish its reads. The hub must also expect a cell
whose beats it did not all receive on ``bw_`` to be written again after a
core reset.

Software should flush a circuit that carries traffic only when the circuit is
taken down, since a flush that removes the queued end-of-frame cell of a frame
that has begun to leave joins that frame to the next one at the receiver.

Port timing
-----------

The block's budgets assume the surrounding logic takes the following share of
each period, counted from the mean clock arrival at the block's port
registers, with an input driver of ``sky130_fd_sc_hd__buf_4`` strength and an
output load of 20 fF. Every port is registered inside the block.

============================================== ============= ========= ==========
Ports                                          Outside delay Period    Inside
============================================== ============= ========= ==========
Hub buses (``bw_``, ``br_``, ``ci_``, ``co_``) 4.9 ns        12.195 ns 6.925 ns
Scheduler (``sch_``)                           6.1 ns        12.195 ns 5.725 ns
AHB-Lite (``h*``, ``irq``)                     9.0 ns        20 ns     10.4 ns
Scan ports in function                         4.9 ns        12.195 ns 6.925 ns
Every port in scan shift                       20 ns         50 ns     29.63 ns
============================================== ============= ========= ==========

Inside is the period less the outside delay and the uncertainty (0.37 ns for
``clk``, 0.6 ns for ``hclk``). The port registers' clock arrives 4.03 ns after
``clk`` at the block's pin at ss (1.49 ns at ff), and 1.89 ns after ``hclk``
(0.72 ns at ff). Port register skew is at most 0.186 ns on ``clk`` and
0.006 ns on ``hclk``. These figures are the same in both releases.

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
the margin of the worst port of each group by both readings, for release 1.0
(run 57's views) and release 1.1 (run 60's views). Every figure of release 1.1
is 0 or more by both readings, while release 1.0's views fail the check at
hub input hold at ff by the tree-end reading.

.. list-table:: Model port timing margins against the budgets, mean reading / tree-end reading (ns)
   :header-rows: 1

   * - Ports and check
     - 1.0 at ss
     - 1.1 at ss
     - 1.0 at ff
     - 1.1 at ff
   * - Hub inputs, setup
     - 0.934 / 0.879
     - 0.934 / 0.879
     - 5.155 / 5.115
     - 5.155 / 5.115
   * - Hub inputs, hold
     - 0.306 / 0.206
     - 0.586 / 0.486
     - **0.035 / -0.001**
     - 0.122 / 0.086
   * - Hub outputs, clock to output
     - 4.314 / 4.214
     - 4.314 / 4.214
     - 6.030 / 5.995
     - 6.030 / 5.995
   * - Hub outputs, minimum
     - 0.695 / 0.650
     - 0.695 / 0.650
     - 0.207 / 0.171
     - 0.207 / 0.171
   * - Scheduler inputs, setup
     - 1.285 / 1.229
     - 1.285 / 1.229
     - 4.268 / 4.229
     - 4.268 / 4.229
   * - Scheduler inputs, hold
     - 0.861 / 0.761
     - 0.861 / 0.761
     - 0.239 / 0.203
     - 0.239 / 0.203
   * - Scheduler outputs, clock to output
     - 2.567 / 2.467
     - 2.567 / 2.467
     - 4.659 / 4.624
     - 4.659 / 4.624
   * - Scheduler outputs, minimum
     - 0.855 / 0.810
     - 0.855 / 0.810
     - 0.230 / 0.193
     - 0.230 / 0.193
   * - AHB inputs, setup
     - 6.083 / 6.116
     - 6.083 / 6.116
     - 9.105 / 9.124
     - 9.105 / 9.124
   * - AHB inputs, hold
     - 0.411 / 0.466
     - 0.411 / 0.466
     - 0.093 / 0.100
     - 0.093 / 0.100
   * - AHB outputs, clock to output
     - 8.852 / 8.907
     - 8.852 / 8.907
     - 9.912 / 9.919
     - 9.912 / 9.919
   * - AHB outputs, minimum
     - 0.788 / 0.832
     - 0.788 / 0.832
     - 0.212 / 0.235
     - 0.212 / 0.235
   * - Scan inputs in function, setup
     - 3.410 / 3.354
     - 3.410 / 3.354
     - 5.645 / 5.605
     - 5.645 / 5.605
   * - Scan inputs in function, hold
     - 0.616 / 0.516
     - 0.616 / 0.516
     - 0.158 / 0.122
     - 0.158 / 0.122
   * - Scan outputs in function, clock to output
     - 3.713 / 3.613
     - 3.713 / 3.613
     - 5.796 / 5.760
     - 5.796 / 5.760
   * - Scan outputs in function, minimum
     - 1.978 / 1.934
     - 1.978 / 1.934
     - 0.605 / 0.569
     - 0.605 / 0.569

In release 1.0 the thinnest margin was hub input hold at ff on
``br_rsp_data[47]``, whose register is clocked 0.146 ns after the mean
arrival and had only a small buffer in front of it. Release 1.1 adds a delay
cell there, which takes that port from -0.001 to +0.114 ns by the tree-end
reading at ff (+0.550 ns at ss). The worst hub input is now
``br_rsp_data[66]``. The block's hold slack at ff over all endpoints rose from
+0.032 to +0.093 ns. The 18 AHB inputs that the block does not read have no
arc in the models, and ``scan_in[0]`` is timed against ``hclk``, because
chain 0 starts with the ``hclk`` flops.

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
met4 straps join the met1 rails of the cell rows. The SRAMs' met4 rings join
the met5 straps directly.

The chip must join every met5 strap of both supplies. The block is signed off
against the specification's 3% static drop per rail with its met5 straps held
at the supply (ideal sources on all 33 shapes), taking 4 mW for each SRAM. Run
60 measures 0.318% (5.72 mV) on ``VDD`` under those conditions, as run 54
did, and run 54 measures 0.276% (4.97 mV) on ``VSS``. ``make em`` solves the
grid again at 1.95 V and 100 C with the workload's activity and 4 mW more for
each SRAM (99.0 mW), once with the straps held and once fed only at their west
and east ends. Fed at the ends, the worst drop is 16.5 mV on ``VDD`` (0.85% of
1.95 V) against 6.5 mV with the straps held. The block therefore takes at most
about 0.85% of a chip's 3% per rail, and leaves the rest to the chip's grid,
if the chip joins every strap at both ends.

Electromigration
~~~~~~~~~~~~~~~~

Electromigration of the supply grid and of the signal wires was analyzed on
release 1.1's layout with ``make eco-em`` (``make em`` for release 1.0, which
gives the same figures to within 1%), against the current limits of the
technology LEF, which are stated at 90 C. Every figure is within its limit.

.. list-table:: Worst currents against the limits (run 60's layout, ``make eco-em``)
   :header-rows: 1

   * - Item
     - Current
     - Density
     - Limit
     - Used
   * - met1 rail, worst segment, fed at the ends
     - 0.101 mA
     - 0.210 mA/um
     - 2.8 mA/um
     - 7.5%
   * - met1 rail in the longest span between straps (763 um)
     - 0.096 mA
     - 0.199 mA/um
     - 2.8 mA/um
     - 7.1%
   * - Single-cut via from a rail towards the straps
     - 0.132 mA
     - 0.132 mA a cut
     - 0.29 mA a cut
     - 45.6%
   * - met4 strap, fed at the ends
     - 1.16 mA
     - 0.724 mA/um
     - 6.8 mA/um
     - 10.6%
   * - met5 strap, fed at the ends
     - 5.25 mA
     - 1.64 mA/um
     - 10.17 mA/um
     - 16.1%
   * - SRAM ring on met4, fed at the ends
     - 6.55 mA
     - 3.76 mA/um
     - 6.8 mA/um
     - 55.3%
   * - via4 onto an SRAM ring, fed at the ends
     - 4.70 mA
     - 2.35 mA a cut
     - 2.49 mA a cut
     - 94.4%
   * - Signal net, RMS bound, ``clknet_7_5_0_clk``
     - 0.620 mA
     -
     - 0.854 mA
     - 72.6%

The worst met1 rail segment lies on ``VSS`` at y = 32.64 um beside the strap
at x = 1,198 um. The signal bound takes each net's whole charge through every
segment, as a triangular pulse as long as its driver's fastest slew, at a
transition every half period, against the lowest limit of a default-width
wire. These were not analyzed: derating from 90 C to 100 C, which the kit does
not give (the grid's tightest margin is the single-cut via at 2.2 times its
current), the SRAMs' own rings and grid, which the solver ties to their
sides (so the via4 figure at the ring is overstated), vias on signal nets and
peak currents, for which the LEF gives no limit, and glitches.

Test
----

================= ==========================================================
Item              Value
================= ==========================================================
Scan ports        ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``,
                  ``test_mode``, on the north edge
Chains            8: two of 875 flops and six of 874, the same in both
                  releases
Chain 0           Starts with the ``hclk`` flops and passes to ``clk`` flops
                  through the lockup latch ``scan_lockup_0``
Shift             20 MHz or slower, both clocks from the same tester edge,
                  ``scan_en`` and ``test_mode`` held at 1
Function          ``scan_en`` and ``test_mode`` tied to 0
``test_mode``     Bypasses the core reset synchronizer, so ``rst_n`` acts
                  directly, and opens the clock gates
================= ==========================================================

Estimates
---------

The SRAM macros have a typical timing view only (tt, 1.80 V, 25 C), which
stands in at both sign-off corners. These figures are therefore estimates:
every path that starts or ends at an SRAM, the checks at the SRAM inputs,
the block's power (82.9 mW on the sustained workload, of which the SRAMs'
views give 62.5 mW), its IR drop and the electromigration figures. The SRAM views' timing tables end at an
input slew of 0.04 ns, which no pin of the block reaches at the slow corner,
so the checks at the SRAM inputs are extrapolated from those tables (see
*Cell queue manager plan*, section Sizes and margins).

Open at release
---------------

``signoff/pending`` lists what is open. At release 1.1 it holds one row of
the project's own: global routing of run 54 ends with one gcell edge one track
over the adjusted capacity, at the middle frame table's north-west corner.
Release 1.1 keeps those wires, and its incremental route added no overflow.
Detailed routing converges with no violation, and sign-off passes for both
releases.

Hand-off views
--------------

``make views`` writes release 1.1's views into ``build/views`` from the ECO
layout and the parasitics that the sign-off command extracts from it, so it
runs after ``make signoff``. It then reads every view back
(``make views-check``). ``make views-1.0`` writes release 1.0's views into
``build/views_1.0`` in the same way.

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
