Runs 58 to 60: ECO 1 on the layout of release 1.0
=================================================

ECO 1 gives ``INFO[31:20]`` the revision 1, resets profile 0's thresholds to
48, 32 and 64, and gives hub input hold margin from either end of the clock
tree (*Cell queue manager plan*, section ECO 1). Each run below is
``make eco`` on release 1.0's final database, which ``make`` rebuilt here
byte for byte as run 57's (the same ``6_final.def``). The stage's own timing
comes from OpenRCX extraction in the stage (``build/eco/reports``), and the
sign-off figures from the sign-off command with ``signoff/cqm_eco1.toml``.

Two tries of the stage before run 58 stopped in the script and wrote no
layout. The first found no register for ``u_freelist.free_count[11]``,
since the database keeps register names with their brackets escaped, so the
script now indexes the registers by their names without escapes. The second
stopped when the flop swap disconnected the core reset net, which the flow
holds dont-touch (``ODB-0372``), so the script now releases that net for the
swap alone.

Run 58: the revision gates at the read register
-----------------------------------------------

The first stage placed the revision decode (two ``nor4``, a ``nor3`` and an
``a41o``) beside the read register of ``INFO[20]``. The worst setup path fell
from +0.603 to +0.558 ns in the stage's extraction. It starts at
``access_address[1]``, whose net now ran 130 um to the new ``nor4``::

    before:  0.005 pF  0.093 ns  0.721  4.899 v u_regs.access_address[1]$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
    after:   0.036 pF  0.365 ns  0.979  5.161 v u_regs.access_address[1]$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrtp_1)

The access registers also drive the register block's write decode, on the
block's longest paths, so the next run placed each decode gate at the middle
of its input drivers and only the last gate at the read register.

Run 59: the decode beside the access registers
----------------------------------------------

The stage kept the worst setup path at +0.603 ns and took the worst hold from
+0.050 to +0.109 ns. The sign-off command, run without the bench and the
decks (``--only logic,timing,layout,project``), failed two checks::

    FAIL  electrical   17 of 19 items passed, 245 s
            fail slew/func/ss_100C_1v60: 4 pins over; worst eco1_revision_low/Y 0.7569 ns (at most 0.5), eco1_revision_select/A 0.7569 ns (at most 0.5)
    FAIL  frozen       6 of 7 items passed, 397 s
            fail listed: 4 frozen.except names that match no change: u_regs.g_profile[0].early_value[4]*, ...

A ``nor4_1`` output is slow even at a short wire, so the decode was built
again from ``or4``, ``or3`` and an ``or4b`` of drive 2, which gives the
inverse of the load condition, and a ``nand2b`` at the read register. Only one
of the four swapped flops moved (``early_value[5]``), and the sign-off command
does not compare fillers, so the exceptions were narrowed to that flop. Setup
was +0.580 ns and hold +0.093 ns at sign-off.

Run 60: ECO 1 signed off
------------------------

Run 60 is ``make eco-signoff SIGNOFF_ARGS=--record``, at commit ``419bf5f``, on the rebuilt 1.0
layout, then ``make views RUN=60`` and ``make eco-em``. The stage changed::

    swapped u_regs.g_profile\[0\].early_value\[4\]$_DFFE_PN0P_: sky130_fd_sc_hd__sdfrtp_1 to sky130_fd_sc_hd__sdfstp_1
    swapped u_regs.g_profile\[0\].early_value\[5\]$_DFFE_PN0P_: sky130_fd_sc_hd__sdfrtp_2 to sky130_fd_sc_hd__sdfstp_2
    swapped u_regs.g_profile\[0\].early_clp1_value\[5\]$_DFFE_PN0P_: sky130_fd_sc_hd__sdfrtp_2 to sky130_fd_sc_hd__sdfstp_2
    swapped u_regs.g_profile\[0\].limit_value\[6\]$_DFFE_PN0P_: sky130_fd_sc_hd__sdfrtp_1 to sky130_fd_sc_hd__sdfstp_1
    added eco1_revision_low (or4_1)
    added eco1_revision_middle (or4_1)
    added eco1_revision_high (or3_1)
    added eco1_revision_select (or4b_2)
    added eco1_revision_read (nand2b_1)
    delayed br_rsp_data[47] to u_dequeue.response_data[47]$_DFF_P_/D: hold slack 0.050 ns at the fast corner, under 0.1
    39 nets routed again

The sign-off command counts 46 nets rerouted, the 39 and seven that the
router moved to make way. The detailed router ended with no violation and no antenna violation. The
global router's incremental route stored no congestion marker of its own
(GRT-1279); its report lists only release 1.0's gcell edge, one track over
at the middle frame table's north-west corner. That report was added to the
stage after run 60, and was read from the same stage on the same layout in a
build folder of its own.

The sign-off command passed every check::

    PASS  frozen       7 of 7 items passed, 588 s
            note: placement: frozen.except allows 1 changes
    PASS  rtl          6 of 6 items passed, 804 s
    PASS  equiv        6 of 6 items passed, 1129 s
    PASS  drc          3 of 3 items passed, 2659 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS cqm_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

and so did the project's scripts on the ECO layout::

    PASS  eco-final-check: check_final: all checks passed
    PASS  eco-scan-shift: scan_shift: all 8 chains shift correctly, 1.9 s
    PASS  eco-reset-xcheck: reset_xcheck: no control output unknown after reset, 0.3 s
    PASS  eco-clock-tree: clock_tree: all checks passed
    PASS  eco-sram-pin-slew: sram_pin_slew: the SRAM views are typical only, so these tables stand in at every corner

The chains are 875, 875 and six of 874 flops, as in release 1.0, and the four
swapped flops keep their places in them. ``make views RUN=60`` passed all
eight read-back parts, with the smallest margin 0.093 ns (AHB input hold at
ff). ``make eco-em`` passed (see *Integration notes*, section Power).

Runs 62 and 63: the timing repair path
--------------------------------------

The stage repairs timing only where the routed edit leaves a miss, which ECO 1
does not. To see that path work, the stage was run twice more in scratch build
folders, after run 60 and before run 61, with a setup target of 0.62 ns, above
the block's slack. Run 62 repaired with clock inverters and drive-16 cells
outside the tree, which the cell list forbids, because the stage had not
barred the platform's dont-use and tree cells::

    eco: repair: rebuffer3927 (sky130_fd_sc_hd__clkinv_8)
    eco: repair: rebuffer26682 (sky130_fd_sc_hd__inv_16)
    eco: repair: 11 cells, 21 nets routed again

The stage now bars them before any edit. Run 63 repaired with allowed cells
(9 cells, 23 nets routed again) and reached +0.659 ns. With the target at 0,
as committed, the stage rebuilt run 60's layout byte for byte. Neither run was
signed off.

Before and after
----------------

Release 1.0's figures are run 57's. The ECO's targets were set in the plan
before run 58.

=============================================== ================= =================
Figure                                          Release 1.0       ECO 1, run 60
=============================================== ================= =================
Setup slack, ``func``, ss                       +0.580 ns         +0.580 ns
Hold slack, ``func``, ff                        +0.032 ns         +0.093 ns
Setup and hold slack, ``shift``, ss             +3.425, +0.346 ns +3.424, +0.437 ns
Hub input hold at ff, mean arrival and tree end +0.035, -0.001 ns +0.122, +0.086 ns
``br_rsp_data[47]`` hold at ff, tree end        -0.001 ns         +0.114 ns
Smallest port budget margin, either reading     -0.001 ns         +0.086 ns
Static IR drop, worst rail                      0.318%            0.318%
Power, sustained workload                       82.9 mW           82.9 mW
Placed cells, the sign-off command's count      43,556            43,562
Cells added, target at most 60                                    6
Cells removed, at most 60                                         0
Cells resized, at most 8                                          4
Cells moved, at most 8                                            1
Nets rerouted, at most 150                                        46
Router violations, antenna violations           0, 0              0, 0
Overflow after global routing                   1 track           no new marker
=============================================== ================= =================

Left unchecked
--------------

The kit's DRC deck does not check density, and the SRAMs are black boxes in
DRC and LVS, as in release 1.0. The discard counter's saturation mutant
survives the sign-off command's mutant check on the patched copy too. The
patched copy's counter bench (``make eco-counters``) passes, and fails with 48
errors on a scratch copy of the patched RTL with that mutant
(``&start_base[p]`` held at 0 in ``cqm_regs.sv``, line 475 of the copy). The figures through the SRAMs, power and IR drop are
estimates, since the SRAMs have a typical view only.
