Runs 07 to 11: the first routed layouts at sign-off
===================================================

Run 07 was the first layout taken to GDS (see the record of runs 04 to 07 for
its routing). Sign-off was run on it for slack, clocks, electrical,
placement, routing and antennas. Functional timing passed at every corner
(setup 1.327 ns at the slow corner, hold 0.092 ns at the fast one), and so did
placement, routing and antennas. Two checks failed::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
    fail hold/shift/ss_100C_1v60: -1.3918 ns (at least 0), u_regs.request$_DFFE_PP_/Q to
         u_regs.u_request_sync.first_stage$_DFF_PN0_/D; 29 of 14362 endpoints miss

Scan inputs
-----------

The scan chains are stitched to their ports after the port buffers are placed,
so no scan input has a buffer of its own. Repair had buffered the other seven
on their long wires, but ``scan_in[0]`` runs a few microns to its flop. The
repair after placement now puts a held ``buf_4`` on every scan input that
reaches a flop directly. The repairs remove such a buffer when it is not held.

Hold in shift mode
------------------

In shift, ``clk`` and ``hclk`` come from one tester edge and are timed
together. The flow's constraints keep the two clocks asynchronous for hold
outside shift, so the flow never repairs the 29 paths from ``hclk`` registers
into ``clk`` registers (the request into its synchronizer and the crossing
data into the core's access registers). The ``hclk`` tree is 2.0 ns deep and
the ``clk`` tree about 4 ns, so these paths miss hold by up to 1.4 ns. The
constraints are not part of this work and were left as they are. Run 11 shows
the fix: with the two ``set_false_path -hold`` lines between the clocks made
to apply in ``func`` alone, the flow repairs these paths as well.

That experiment first ran on run 07's scripts. Slack then passed in both
modes, but the flow's repair on global routes had ended with hold buffers of
drive 1 on 280 um wires (1.35 ns of slew at the slow corner). Run 08 therefore
repairs slew and load again after the hold repair on global routes.

Repair on global routes and the clock tree
------------------------------------------

Run 08 built the layout from a clean folder. The flow's hold repair on global
routes, which may not use the delay cells, had put in 718 buffers. Run 09 does
that repair in the hook instead, with the delay cells freed for hold alone.
It put in 401, but the port registers of ``clk`` then spread by 0.504 ns
around their mean at the slow corner, over the limit of 0.5 ns::

    fail port_skew/func/ss_100C_1v60/clk: 0.50401 ns (at most 0.5), u_dequeue.deq_circuit[7]$_DFFE_PN0P_/CLK at 4.811, mean 4.307

The tree had been built from ``clkbuf_2`` to ``clkbuf_16``, with 362 ps of
skew by the tree builder's own estimate and 0.77 ns at sign-off. Run 10
builds it from ``clkbuf_8`` and ``clkbuf_16`` alone. Its skew fell to 177 ps
by the estimate, the hold repair on global routes needed 143 cells, and
every check but shift hold passed.

Run 11 is run 10 with the constraint change described above, made in a copy
of the constraints under the build folder and given to the flow from
synthesis on. The change alters only the flow's own mode, since ``func``
keeps the false paths and ``shift`` never had them, so sign-off times the
same constraints either way. Hold repair after the tree took 218 endpoints in
place of 188, and all six checks passed::

    PASS  slack        48 of 48 items passed
    SIGNOFF PARTIAL cqm (not signed off): 6 passed

A later build from the committed constraints, which now hold the change,
wrote the same DEF as run 11, byte for byte.

======  ======  =======  ==========  ==========  ==========  =========  ======  =================
Run     Setup   Hold     Hold shift  Port skew   Clock skew  Hold       Router  Fails
        (ns)    (ns)     (ns)        (ns)        (ns)        cells      DRC
======  ======  =======  ==========  ==========  ==========  =========  ======  =================
07      1.327   0.092    -1.392      0.329       0.646       59 + 307   0       slack, electrical
08      1.199   0.096    -1.444      0.495       0.756       89 + 718   0       slack
09      1.213   0.066    -1.428      0.504       0.769       89 + 401   0       slack, clocks
10      1.271   0.090    -1.132      0.272       0.493       61 + 143   0       slack
11      1.071   0.086    0.347       0.276       0.497       128 + 153  0       none
======  ======  =======  ==========  ==========  ==========  =========  ======  =================

All figures are sign-off's, on extracted parasitics: setup in ``func`` at the
slow corner, hold in ``func`` at the fast corner and in ``shift`` at the slow
one. Hold cells are those that hold repair put in after the tree and on
global routes. Die area is 4.96 mm2 and cell area 0.44 mm2 (50% of the core
with the macros) in every run.

Not checked
-----------

The sign-off command's DRC check passed on run 10's GDS (38 minutes) and
again on the GDS of the later build from the committed constraints, whose DEF
is run 11's (35 minutes)::

    PASS  drc          3 of 3 items passed, 2063 s
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_8x1024_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
            note: density was not checked

Beyond that, only slack, clocks, electrical, placement, routing and antennas
were run. LVS of the GDS, equivalence of the routed netlist, the power grid and IR
drop at sign-off, and crossings were not run on these layouts. Every SRAM
figure rests on the typical-only view and is an estimate.
