Integration notes
=================

The cell queue manager is delivered as one hard block, ``cqm``, with eight
sky130 SRAM macros inside it. It is instantiated once, between the line-side
cell hub and the uplink scheduler. Its ports and registers are specified in
*Cell queue manager interface*. The block is built with 24 profiles, and its
RTL takes no parameter at the chip level. The figures below come from run 54,
the closure run named in the README, unless a row says otherwise.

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
``rst_n`` low, ``hresetn`` high  Every queue, profile, counter and staged cell is dropped.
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
0.006 ns on ``hclk``.

``make views-check`` reads the timing models back and compares their port
timing with these budgets. Setup and clock-to-output are the models' worst
figures over their slew tables, and hold is judged against the 0.05 ns hold
uncertainty. The models are written from the block's own tree, so their
figures count from the block's clock pin. The table moves them to the port
registers' mean clock arrival given above.

.. list-table:: Model port timing against the budgets (worst port of each group, run 54)
   :header-rows: 1

   * - Ports and check
     - ss: port, model, budget, margin (ns)
     - ff: port, model, budget, margin (ns)
   * - Hub inputs, setup
     - ``ci_valid`` 5.991, 6.925, 0.934
     - ``ci_valid`` 1.770, 6.925, 5.155
   * - Hub inputs, hold
     - ``br_rsp_data[47]`` -0.356, -0.050, 0.306
     - ``br_rsp_data[47]`` -0.085, -0.050, 0.035
   * - Hub outputs, clock to output
     - ``bw_addr[1]`` 2.611, 6.925, 4.314
     - ``bw_addr[1]`` 0.895, 6.925, 6.030
   * - Hub outputs, minimum
     - ``co_data[1]`` 0.745, 0.050, 0.695
     - ``co_data[1]`` 0.257, 0.050, 0.207
   * - Scheduler inputs, setup
     - ``sch_deq_valid`` 4.440, 5.725, 1.285
     - ``sch_deq_valid`` 1.457, 5.725, 4.268
   * - Scheduler inputs, hold
     - ``sch_deq_circuit[2]`` -0.911, -0.050, 0.861
     - ``sch_deq_circuit[2]`` -0.289, -0.050, 0.239
   * - Scheduler outputs, clock to output
     - ``sch_enq_eof`` 3.158, 5.725, 2.567
     - ``sch_enq_eof`` 1.066, 5.725, 4.659
   * - Scheduler outputs, minimum
     - ``sch_res_valid`` 0.905, 0.050, 0.855
     - ``sch_res_valid`` 0.280, 0.050, 0.230
   * - AHB inputs, setup
     - ``htrans[1]`` 4.317, 10.400, 6.083
     - ``hsize[0]`` 1.295, 10.400, 9.105
   * - AHB inputs, hold
     - ``hresetn`` -0.461, -0.050, 0.411
     - ``haddr[6]`` -0.143, -0.050, 0.093
   * - AHB outputs, clock to output
     - ``hresp`` 1.548, 10.400, 8.852
     - ``hresp`` 0.488, 10.400, 9.912
   * - AHB outputs, minimum
     - ``hrdata[31]`` 0.838, 0.050, 0.788
     - ``hrdata[31]`` 0.262, 0.050, 0.212
   * - Scan inputs in function, setup
     - ``scan_in[5]`` 3.515, 6.925, 3.410
     - ``scan_in[5]`` 1.280, 6.925, 5.645
   * - Scan inputs in function, hold
     - ``scan_in[6]`` -0.666, -0.050, 0.616
     - ``scan_in[6]`` -0.208, -0.050, 0.158
   * - Scan outputs in function, clock to output
     - ``scan_out[0]`` 3.212, 6.925, 3.713
     - ``scan_out[0]`` 1.129, 6.925, 5.796
   * - Scan outputs in function, minimum
     - ``scan_out[6]`` 2.028, 0.050, 1.978
     - ``scan_out[6]`` 0.655, 0.050, 0.605

The thinnest margin is hub input hold at ff, 0.035 ns at ``br_rsp_data[47]``.
A chip that moves the models' figures by the end of their clock tree path that
is worse for each check, rather than by the mean arrival above, reads that
margin as -0.001 ns. The sign-off command's own port timing meets it, with
the block's hold slack at ff at +0.032 ns over all endpoints. The 18 AHB
inputs that the block does not read have no arc in the models, and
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
met4 straps join the met1 rails of the cell rows. The SRAMs' met4 rings join
the met5 straps directly.

The chip must join every met5 strap of both supplies. The block is signed off
against the specification's 3% static drop per rail with its met5 straps held
at the supply (ideal sources on all 33 shapes), taking 4 mW for each SRAM. Run
54 measures 0.318% (5.73 mV) on ``VDD`` and 0.276% (4.97 mV) on ``VSS`` under
those conditions. Fed from the west and east ends of its straps alone, the
straps add up to about 6 mV more. The block therefore takes at most about
0.65% of a chip's 3% per rail, and leaves the rest to the chip's grid, if the
chip joins every strap at both ends.

Test
----

================= ==========================================================
Item              Value
================= ==========================================================
Scan ports        ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``,
                  ``test_mode``, on the north edge
Chains            8: two of 875 flops and six of 874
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
views give 62.5 mW) and its IR drop. The SRAM views' timing tables end at an
input slew of 0.04 ns, which no pin of the block reaches at the slow corner,
so the checks at the SRAM inputs are extrapolated from those tables (see
*Cell queue manager plan*, section Sizes and margins).

Open at release
---------------

``signoff/pending`` lists what is open. At release it holds one row of the
project's own: global routing of run 54 ends with one gcell edge one track
over the adjusted capacity, at the middle frame table's north-west corner.
Detailed routing converges with no violation, and sign-off passes.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the final layout and
the parasitics that the sign-off command extracts, so it runs after
``make signoff``. It then reads every view back (``make views-check``).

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
