Integration notes
=================

The cell queue manager is delivered as one hard block, ``cqm``, with eight
sky130 SRAM macros inside it. It is instantiated once, between the line-side
cell hub and the uplink scheduler. Its ports and registers are specified in
*Cell queue manager interface*. The block is built with 24 profiles, and its
RTL takes no parameter at the chip level.

Clocks and resets
-----------------

============= ============ =================================================
Port          Frequency    Notes
============= ============ =================================================
``clk``       82 MHz       Core clock; also clocks the hub and scheduler ports
``hclk``      50 MHz       AHB clock, asynchronous to ``clk`` in function
``rst_n``     asynchronous Asserted asynchronously, release synchronized inside
``hresetn``   ``hclk``     Must be released synchronously to ``hclk``
============= ============ =================================================

In scan shift both clocks must come from the same tester edge at 20 MHz or
slower, with ``scan_en`` and ``test_mode`` held at 1. In function both must be
tied to 0.

Port timing
-----------

The block's budgets assume the surrounding logic takes the following share of
each period, counted from the mean clock arrival at the block's port
registers. Every port is registered inside the block.

============================================== =====================
Ports                                          Outside delay
============================================== =====================
Hub buses (``bw_``, ``br_``, ``ci_``, ``co_``) 4.9 ns of 12.195 ns
Scheduler (``sch_``)                           6.1 ns of 12.195 ns
AHB-Lite (``h*``, ``irq``)                     9.0 ns of 20 ns
Every port in scan shift                       20 ns of 50 ns
============================================== =====================

Each input is specified for a driver of ``sky130_fd_sc_hd__buf_4`` strength,
and each output for a load of 20 fF.

Pins and floorplan
------------------

The block is a 3:2 rectangle with its long edge south. The four hub buses
leave on the south edge in the hub's order from the west: buffer write,
buffer read, cell in, cell out. The scheduler port is on the east edge, level
with the channel between the two macro rows. The AHB port, the clocks, the
resets and the scan ports are on the north edge. Pins are on met2 and met3.
The block routes its signals on met1 to met4, so the chip can route over it
on met5 only.

Power
-----

The block's supply is ``VDD`` and ``VSS`` on met4 and met5 straps. The SRAMs
are counted at 4 mW each for static IR drop. The block is flat, so the whole
3% drop budget of each rail is spent between the block's supply pins and its
cells: the chip grid must bring the supply to those pins with no drop of its
own counted against the block.

Test
----

The block has eight scan chains from ``scan_in[i]`` to ``scan_out[i]``, each
of 874 or 875 flops in run 37. Chain 0 starts with the ``hclk``
flops and passes to ``clk`` flops through a lockup latch. ``test_mode``
bypasses the core reset synchronizer and opens the clock gates.

Hub and software obligations
----------------------------

The hub must deliver or drop every beat of a read requested before ``rst_n``
falls within 514 ``clk`` cycles after ``rst_n`` rises. The block takes and
drops beats during that time, so a hub that is not reset with the block can
finish its reads. Software should flush a circuit that carries traffic only
when the circuit is taken down, since a flush that removes the queued
end-of-frame cell of a frame that has begun to leave joins that frame to the
next one at the receiver.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the final layout and
the parasitics that the sign-off command extracts, so it runs after
``make signoff``.

========================== ==================================================
File                       Contents
========================== ==================================================
``cqm.gds``                Final layout with the SRAMs
``cqm.lef``                Abstract, every layer that the block uses blocked
``cqm_ss_100C_1v60.lib``   Timing model at ss, 1.60 V, 100 C
``cqm_ff_n40C_1v95.lib``   Timing model at ff, 1.95 V, -40 C
``cqm.v``                  Final netlist
``cqm_<corner>.spef``      Extracted parasitics at each corner
``cqm.sdc``                Functional constraints
========================== ==================================================

Each timing model is written in a session that loads only its own corner,
from constraints without driving cells, so that the chip adds its own. The
models leave out the bounds between ``clk`` and ``hclk`` inside the block.
The SRAMs have a typical timing view only, so every figure through an SRAM is
an estimate at both corners.
