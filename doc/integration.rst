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
of 874 flops in the placed design of run 03. Chain 0 starts with the ``hclk``
flops and passes to ``clk`` flops through a lockup latch. ``test_mode``
bypasses the core reset synchronizer and opens the clock gates.

Hand-off views
--------------

The GDS, LEF, Liberty for each corner, the netlist, SPEF and SDC are written
by the Makefile once the block is routed. They have not been built yet: the
flow of this release stops after global placement.
