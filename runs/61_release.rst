Run 61: release 1.1 rebuilt from a clean checkout
=================================================

Run 61 is ``make signoff``, then ``make views RUN=61`` and ``make views-1.0
RUN=61``, on a fresh clone of the release commit ``bea46e3``, with an empty
build folder. It rebuilt release 1.0's layout byte for byte as runs 54 and 57
did, and ECO 1's layout byte for byte as run 60 did (the same ``final.def``
in both). Both sign-off configurations passed every check, and the record
check found every figure as ``runs/signoff.csv`` holds it::

    PASS  drc          3 of 3 items passed, 2124 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cqm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 418 s
    PASS  drc          3 of 3 items passed, 3241 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cqm_eco1: 31 passed; not applicable: rebuilt, levels, faults

Every part of ``make signoff`` passed::

    PASS  signoff-command: SIGNOFF PASS cqm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  final-check: check_final: all checks passed
    PASS  scan-shift-final: scan_shift: all 8 chains shift correctly, 1.1 s
    PASS  reset-xcheck: reset_xcheck: no control output unknown after reset, 0.2 s
    PASS  clock-tree: clock_tree: all checks passed
    PASS  sram-pin-slew: sram_pin_slew: the SRAM views are typical only, so these tables stand in at every corner
    PASS  eco-signoff-command: SIGNOFF PASS cqm_eco1: 31 passed; not applicable: rebuilt, levels, faults
    PASS  eco-final-check: check_final: all checks passed
    PASS  eco-scan-shift: scan_shift: all 8 chains shift correctly, 7.1 s
    PASS  eco-reset-xcheck: reset_xcheck: no control output unknown after reset, 0.5 s
    PASS  eco-clock-tree: clock_tree: all checks passed
    PASS  eco-sram-pin-slew: sram_pin_slew: the SRAM views are typical only, so these tables stand in at every corner

The ECO's figures equal run 60's: setup +0.580 ns at ss, hold +0.093 ns at
ff, IR drop 0.318%, power 82.9 mW, 6 cells added, none removed, 4 resized,
1 moved and 46 nets rerouted.

Views read back
---------------

``make views RUN=61`` wrote release 1.1's views and passed all eight
read-back parts::

    PASS  spef-ff_n40C_1v95: view_check_spef: PASS: 44196 nets, every loaded driver annotated, worst setup 3.851 ns and hold 0.084 ns for reference
    PASS  budgets: liberty_ports: PASS: smallest margin 0.093 ns, AHB input hold at ff_n40C_1v95; at the tree's end 0.086 ns, hub input hold at ff_n40C_1v95

Its table of port margins equals run 60's, line for line. ``make views-1.0
RUN=61`` wrote release 1.0's views, and seven of the eight parts passed. The
budgets part failed, as it should, on the miss that ECO 1 mends::

    hub        ff_n40C_1v95   input hold         150 clk   br_rsp_data[47]     -0.085  -0.050   0.035   -0.001  MISS at the tree's end
    FAIL  budgets: liberty_ports: FAIL: 1 budgets missed

Release 1.0's views are thus the faulty input on which the check's tree-end
rule is seen to fail.

Against the README
------------------

Every figure and verdict of the README's table of targets for release 1.1 is
run 60's, and run 61 gives the same. The release 1.0 column is run 54's, which
run 61 gives again with the record check passing.
