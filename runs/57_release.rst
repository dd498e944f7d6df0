Run 57: release 1.0 rebuilt from a clean checkout
=================================================

Run 57 is ``make signoff SIGNOFF_ARGS=--record`` and then ``make views
RUN=57`` on a fresh clone of the release commit ``b1f5a65``, with an empty
build folder. Its flow files are those of run 54's commit ``208da1c``, and it
rebuilt run 54's layout byte for byte (the same ``final.def``). The sign-off
command passed every check, with the same figures as run 54, and its record
left ``runs/signoff.csv`` unchanged::

    PASS  lvs          11 of 11 items passed, 1396 s
    SIGNOFF PASS cqm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... cell_area_um2=4.5852e+05 wire_length_um=2.7738e+06 power_mw=82.943 period_ns=12.195 setup_slack_ns=0.57953 hold_slack_ns=0.03203 ...

The project's scripts passed::

    PASS  final-check: check_final: all checks passed
    PASS  scan-shift-final: scan_shift: all 8 chains shift correctly, 1.3 s
    PASS  reset-xcheck: reset_xcheck: no control output unknown after reset, 0.2 s
    PASS  clock-tree: clock_tree: all checks passed
    PASS  sram-pin-slew: sram_pin_slew: the SRAM views are typical only, so these tables stand in at every corner

Views read back
---------------

``make views RUN=57`` wrote the views with ``README.rst`` naming commit
``b1f5a65`` and run 57, and read each one back in a session of its own. What
was read, and what each part printed:

============ ============================================================ ==========================================================
Part         Read                                                         Printed
============ ============================================================ ==========================================================
top          ``cqm.v``, to write a top that only instantiates the block   472 port bits, 18 inputs unconnected
model, ss    the technology LEF, ``cqm.lef``, ``cqm_ss_100C_1v60.lib``,   2733.320 x 1822.400 um, 472 pins, 205 inputs and 245
             the top, linked in OpenROAD                                  outputs timed
model, ff    the same with ``cqm_ff_n40C_1v95.lib``                       the same
sdc          ``cqm.sdc`` on ``cqm.v`` with the kit's ss Liberty, in       2 clocks, 444 input and 490 output delays, no
             OpenSTA                                                      unconstrained endpoint
gds          ``cqm.gds`` in KLayout, against ``cqm.lef``                  top cqm, 2733.320 x 1822.400 um, 8 SRAMs
spef, ss     ``cqm_ss_100C_1v60.spef`` with ``cqm.v``                     44190 nets, every loaded driver annotated
spef, ff     ``cqm_ff_n40C_1v95.spef`` with ``cqm.v``                     44190 nets, every loaded driver annotated
budgets      both models and ``cqm.sdc``, with the sign-off report's      smallest margin 0.035 ns, hub input hold at ff
             mean clock arrivals
============ ============================================================ ==========================================================

Against the README
------------------

Every figure and verdict of the README's table of targets is run 54's, and
run 57 gives the same: setup +0.580 ns, hold +0.032 ns at ff, IR drop
0.318%, power 82.9 mW, the same die, one track of overflow after global
routing, 29 of 30 mutants, and the same port budget margins. ``make correlation
RUN=57`` and ``make signoff-margins RUN=57`` give the same wire estimates as
run 54 (capacitance of the nets over 100 um +3.8% placed and +2.6% after
global routing, the 100 worst paths at most +3.97% from their startpoints and
+3.51% at their endpoints), and no endpoint that met its class's
global-routing margin fails at sign-off. Its tables are not kept apart in
``runs/slack``, since they are run 54's.
