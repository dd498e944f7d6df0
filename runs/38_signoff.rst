Run 38: the whole sign-off from a clean checkout
================================================

Run 38 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
``799e76b``, with an empty build folder. It rebuilt the block from the RTL to
the GDS, byte for byte the layout of the same commit in the working build,
and ran the sign-off command and the project's own checks. The sign-off
command passed every check::

    PASS  slack        48 of 48 items passed, 252 s
    PASS  lvs          11 of 11 items passed, 1389 s
    PASS  drc          3 of 3 items passed, 2361 s
    SIGNOFF PASS cqm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and so did the project's scripts::

    PASS  final-check: check_final: all checks passed
    PASS  scan-shift-final: scan_shift: all 8 chains shift correctly, 1.4 s
    PASS  reset-xcheck: reset_xcheck: no control output unknown after reset, 0.2 s
    PASS  clock-tree: clock_tree: all checks passed

Two earlier attempts did not count. The first, on run 37's layout, was
stopped when its crossings check failed on the synchronizer stage in front of
the lockup latch (see the commit of ``799e76b``). The other was a restart that
found files of the stopped run in its folder.

Figures
-------

======================================= ================== ===================
Figure                                  Run 38             Limit
======================================= ================== ===================
Setup slack, func, ss (clk and hclk)    +0.631 ns          0 or more
Hold slack, func, ff                    +0.073 ns          0 or more
Hold slack, func and shift, ss          +0.380 ns          0 or more
Setup slack, shift, ss                  +3.741 ns          0 or more
Static IR drop, worst rail              1.03 mV, 0.057%    3%
Power, sustained workload               82.5 mW            none
Cells in the netlist, size check        26,342             1.5 x plan
Final utilization                       50.4%              none
Wire length                             2.63 m             none
clk insertion delay, flops              3.52 to 3.96 ns    none
clk skew, flops and SRAM clock pins     0.468 ns           none
hclk skew                               0.014 ns           none
Lines and branches covered              100%, 99.7%        90%
Mutants caught, all and control         93%, 100%          85%, 70%
======================================= ================== ===================

The SRAMs have a typical timing view only, so every slack through an SRAM is
an estimate, and so are power and IR drop, which take 4 mW for each SRAM. IR
drop is static, fed at the block's own supply pins on met5. The kit's DRC deck
did not check density, and treated the SRAMs as black boxes, as LVS did.

Global routing ended with 23 tracks over the adjusted capacity on 23 gcell
edges, none short of tracks, in the channel between macro columns 1 and 2,
where run 37 had 9. The only change between the two is the order of two flops
in the scan chain, which shows how close that channel is to its capacity (see
the record of runs 12 to 37). Detailed routing converged with no violation.

Runs 39 and 40 then widened only the channel between the table columns, to
120 um with 60 um elsewhere and to 110 um with 70 um elsewhere, from a
floorplan option tried outside the committed files. Global routing ended with
12 and 17 tracks over, the tightest area now at the bottom corner of the
middle queue table, whose read-address pins face that channel. Neither
reached zero. Runs 41 and 42 kept the floorplan and had global placement
swell cells where its route estimate passed 0.9 or 0.8 of the capacity, in
place of 1.0 (-routability_target_rc_metric): 6 and 16 tracks over. The
results move by more than these changes explain, so none of them is adopted,
the flow of run 38 stays, and the overflow is left open.

The endpoint tables of run 38 are on record under ``runs/slack/38``, with its
slack on the sign-off command's extraction. Against extraction, the total
capacitance of the nets over 100 um is estimated 5.8% high after placement and
2.7% high after global routing, and the 100 worst setup paths after global
routing are at most 4.14% slow from their startpoints (2.38% at their
endpoints). No endpoint that met the 0.45 ns global-routing margin fails at
sign-off. ``make views`` then wrote the hand-off views from this run.
