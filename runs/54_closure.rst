Run 54: the closure run from a clean checkout
=============================================

Run 54 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
``208da1c``, with an empty build folder. It holds the 3:2 die, the met4
strap pairs, the held core reset tree and the held SRAM address drivers, and
rebuilt byte for byte the layout of run 52 (the same ``final.def``). The
sign-off command passed every check::

    PASS  slack        48 of 48 items passed, 394 s
    PASS  ir           2 of 2 items passed, 754 s
    PASS  lvs          11 of 11 items passed, 1382 s
    PASS  drc          3 of 3 items passed, 2438 s
    SIGNOFF PASS cqm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and so did the project's scripts::

    PASS  final-check: check_final: all checks passed
    PASS  scan-shift-final: scan_shift: all 8 chains shift correctly, 1.4 s
    PASS  reset-xcheck: reset_xcheck: no control output unknown after reset, 0.2 s
    PASS  clock-tree: clock_tree: all checks passed
    PASS  sram-pin-slew: sram_pin_slew: the SRAM views are typical only, so these tables stand in at every corner

Then ``make correlation RUN=54``, ``make signoff-margins RUN=54`` and
``make record-slack RUN=54`` wrote its endpoint tables to ``runs/slack/54``,
and ``make views RUN=54``, with the scripts of ``b29ac67``, wrote the views
and read every one of them back (all eight parts pass, smallest port budget
margin 0.035 ns). The SRAM slew report there was run with the same scripts.

Before and after
----------------

=================================================== ========================== ==============================
Figure                                              Run 38                     Run 54
=================================================== ========================== ==============================
Die                                                 2,721.36 x 1,822.40 um,    2,733.32 x 1,822.40 um,
                                                    1.4933:1, 4.959 mm2        1.49985:1, 4.981 mm2
Die aspect in the layout checks                     not tested                 tested, within one site
Overflow after global routing                       23 tracks on 23 edges      1 track on 1 edge
met4 straps across the row channel                  99                         18
Worst recovery shift, placement to sign-off         +2.665 ns                  +1.248 ns
Worst recovery shift, clock tree to sign-off        +1.220 ns                  +0.350 ns
Stage margins                                       one for each stage         one for each stage and class
Address pin slew at ss, worst                       0.242 ns (run 43)          0.085 ns
Address pin slew at ff, worst                       0.100 ns (run 43)          0.037 ns
Mutants caught, all                                 28 of 30                   29 of 30
Setup slack, func, ss                               +0.631 ns                  +0.580 ns
Hold slack, func, ff                                +0.073 ns                  +0.032 ns
Static IR drop, worst rail                          0.057%                     0.318%
Power, sustained workload                           82.5 mW                    82.9 mW
Capacitance of nets over 100 um, placed and routed  +5.8%, +2.7%               +3.8%, +2.6%
100 worst paths after global routing, worst         +4.14%                     +3.97%
=================================================== ========================== ==============================

The two address-slew figures before the change come from run 43, the repeat
of run 38's flow, because run 38 did not measure them. The hold slack at ff
and the IR drop moved the wrong way: the hold repair after global routing
stopped at +0.067 ns against its margin of 0.1 ns, and the rails now span up
to about 760 um between met4 strap pairs. Both stay within their limits.

Run 56
------

Run 56 is the same from a clean checkout of ``0c24976``, which put ``buf_8``
address drivers in place of ``buf_4`` (run 55 was the trial build of it). It
signed off with every check passing and every script too, with setup
+0.571 ns, hold +0.091 ns at ff, and the address pins at most 0.065 ns at ss
and 0.030 ns at ff. But its 100 worst setup paths after global routing are up
to 5.48% slower when extracted than estimated from their startpoints (5.10% at
their endpoints)::

    100 worst setup paths after global routing, estimate vs extracted (0 start or end at an SRAM, whose view is typical only, so their delays are estimates):
      arrival at the endpoint: worst +5.10%, mean +2.79%
      from the startpoint:     worst +5.48%, mean +2.27%

That is over the 5% that the flow deliverables allow on the final run, so
``b29ac67`` returns to run 54's drivers, and run 54 stays the final run. The
tables of run 56 are kept in ``runs/slack/56`` and count in the stage margins.

Left open
---------

Global routing of run 54 ends with one track over the adjusted capacity::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

It is in the gcell at x 897.0 to 903.9 um and y 972.9 to 979.8 um, where the
row channel meets the middle frame table's top edge next to its north-west
corner, and its nets are the enqueue engine's decision registers and the
frame table's write data (see ``43_overflow_cause.rst``). Detailed routing
converged with no violation. It stays in ``signoff/pending``.

The discard counter's saturation is still a survivor of the sign-off
command's mutant check (29 of 30 caught), because that check can't run the
bench that presets the counters (``make counters``), which catches it. The
SRAMs have a typical timing view only, so slack through them, power and IR
drop are estimates, and the checks at their inputs are extrapolated beyond
the view's slew tables (see *Cell queue manager plan*, section Sizes and
margins). The kit's DRC deck did not check density, and treated the SRAMs as
black boxes, as LVS did.
