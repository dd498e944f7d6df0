Runs 80 to 98: release 2.0's open items
=======================================

Release 2.0's first final run (run 71) left three targets open: 7 tracks of
global routing overflow, a wire estimate up to 7.76% off on the worst paths,
and three supply grid items over the 54% of the LEF's limit that the plan
holds the grid to. These runs close the first two on one layout, and leave
one supply grid item open. Runs 80 to 92 and 94 to 97 are the flow through
the GDS, about four minutes each on eight threads; runs 81 to 85, 87 to 92
and 94 to 97 ran in scratch worktrees of main.

Runs 80 to 86: the overflow and the supply grid
-----------------------------------------------

Run 80 takes run 79's lead, a 347 um row channel with the middle row moved
41 um into the south band (``FLOORPLAN_ROW_CHANNEL`` 345), and holds the
``sch_`` pins at release 1.1's span (``PINS_EAST_SPAN``), which the floorplan
script would otherwise move with the channel. It also changes the supply
grid for electromigration. Met4 strap pairs now run the core's height down
the channels between the first two and the last two macro columns, which
halves the south band's rail spans, and the met5 patches over the SRAM ring
sides grow from 16 to 44 um, with as many via4 cuts as fit. The solver of
``make em`` takes each SRAM's current into its ring at one point level with
the macro's middle, up to 27 um from the nearest strap of its supply, and
the longer patches reach past that point.

Global routing's last full route, after the repairs, left one track over, at
the middle frame table's north-west corner, where the channel between the
table columns opens into the row channel. Runs 81 to 85 looked for the cause:

===== ================================================ ============ ============ ==============
Run   Change from run 80                               First route  Last route   Setup after
                                                                                 global routing
===== ================================================ ============ ============ ==============
80    none                                             9 tracks     1 track      +0.851 ns
81    without the new strap pairs                      2 tracks     1 track      +1.011 ns
82    the table channel's top mouth kept clear, 20 um  none         1 track      +0.993 ns
83    half density over that mouth; detailed           not reached  not reached  not reached
      placement failed (DPL-0033)
84    both of its mouths kept clear, 20 um             1 track      none         +0.838 ns
85    84 and both mouths of the lower spine            2 tracks     1 track      +0.788 ns
===== ================================================ ============ ============ ==============

Run 81 showed that the strap pairs do not cause it. The overflowing gcell's
nets (``make congestion-nets`` on a report of the last route) were the
context pipeline's, fanning out from the channel's top mouth. With that
mouth clear (run 82) the first route ended with none, and the last one left
a track at the bottom mouth, where the north frame table's write data runs
down into the south band. With both mouths clear (run 84) the last route
ends with none::

    [WARNING GRT-1279] This global route stored no congestion markers. ...
    Total          2532129        383342           15.14%             0 /  0 /  0

Clearing the lower spine's mouths as well (run 85) did worse, so only the
table channel's mouths are kept clear (``flow/macros.tcl``). Run 86 is run
84's flow on main (``b3466f5`` and ``e958b69``), and its ``final.def`` equals
run 84's byte for byte.

With the straps held at their pins, the solver's vias into met5 carry
current up and down again between the longer patches and the rings, so their
sum no longer equals the set power, and ``make em``'s own check failed on run
80 (63.46 mA against 55.82 mA). ``flow/em.tcl`` now writes the pin shapes
that held the supply, and ``scripts/em_report.py`` sums the current through
the resistors with one node on them. ``tests/cases/em_report_feed_bad`` is
seen to fail on a short feed. On run 80's layout, with its own extraction
and activity (``signoff run --only`` in a folder of its own), the worst grid
items fell well under the 54% held::

    grid   via    VDD  straps      0.1144          1   0.1144    0.29   39.4%  (1874.79, 13.60)
    grid   met5   VSS  ends        5.8300       1.74   3.3506   10.17   32.9%  (58.81, 1506.88)
    sram   met4   VSS  ends        4.8750       1.74   2.8017    6.80   41.2%  (58.81, 1514.88)
    sram   via4   VDD  ends        1.9290          2   0.9645    2.49   38.7%  (62.21, 718.08)

Runs 87 to 92: the wire estimate
--------------------------------

``make correlation`` on run 84 put the 100 worst paths after global routing
up to 9.39% slower estimated than extracted from their startpoints. The
nets' table shows why. Global routing laid long wires of those paths on met1
and met2, while detailed routing took met3 and met4 for many of them, which
have a sixth of the resistance. On the worst path, to ``addr1[6]`` of the
north-east link table, the twelve repeated wires of 150 to 400 um had up to
five times their extracted resistance in the estimate. Over all nets of 400
um and more the two routers' layers agree within a few points, so the
difference lies in a few nets, and the worst paths collect them.

===== =================================================== ============= ============ =========== ==========
Run   Change                                              From the      At the       Capacitance Last route
                                                          startpoint    endpoint     after GR
===== =================================================== ============= ============ =========== ==========
84    none (both mouths clear)                            +9.39%        +6.47%       +2.8%       none
87    84, long late nets held to met3 and met4            -9.53%        +2.87%       +2.4%       none
89    87, layer RC refitted over run 88 and the record    -6.24%        -2.51%       +0.1%       none
90    89, twice the spacing on every port net, all        not measured                           1 track
      layers
91    89, enqueue event registers of their own, moved     not measured                           9 tracks
      to the pins (RTL)
92    89, twice met3's spacing on the enqueue and         -4.36%        +1.80%       +0.2%       none
      result outputs
===== =================================================== ============= ============ =========== ==========

Run 87 holds the nets of 100 um or more whose driver has under 1.5 ns of
setup slack on the placement estimate (521 nets) to met3 and met4 in both
routers (``flow/route.tcl``, through the tools' hook). The worst path at the
endpoint fell to +2.87%. From the startpoint the worst became a short output
path, ``sch_res_circuit[1]``, estimated 9.5% faster than extracted: its ten
bits run from the dequeue logic to the east edge as repeated met3 wires side
by side, and extraction gives them up to a quarter more capacitance than the
estimate, which does not see the coupling.

Run 88 was ``make signoff SIGNOFF_ARGS=--record`` on ``9821581`` (run 87's
layout). It was stopped in the kit's DRC deck, once the next change was
known, and its figures are not used. Its layout's tables, recorded in
``runs/slack/88``, took part in the refit of the layer RC (``make rc-fit``,
``e44e548``), which moved met3's capacitance from 1.68e-4 to 1.65e-4 pF/um
and met2's from 1.54e-4 to 1.43e-4. Run 89 is run 87 with the refitted
values: the worst from the startpoint became two ``sch_enq_circuit`` outputs
at -6.2% and -5.7%, for the same reason as in run 87.

Two fixes at that cause were tried and dropped. Twice the spacing on every
layer for all 329 nets of the scheduler port (run 90) brought back a track
of overflow. Registers of their own for ``sch_enq_circuit`` and
``sch_enq_eof``, moved beside their pins after global placement (run 91),
changed the RTL after its freeze and left 9 tracks of overflow; it was not
kept, and the RTL stays at its freeze. Run 92 gives the 252 nets from each
``sch_enq_`` and ``sch_res_`` output pin back to its register twice met3's
spacing only, and every flow deliverable then holds on it::

    global            330.13     +0.2%     2008.6     -2.7%
    100 worst setup paths after global routing, estimate vs extracted (16 start or end at an SRAM, whose view is typical only, so their delays are estimates):
      arrival at the endpoint: worst +1.80%, mean +0.70%
      from the startpoint:     worst -4.36%, mean +1.04%

Run 93: the final run
---------------------

Run 93 is ``make signoff SIGNOFF_ARGS=--record`` on ``c622a2d``, whose
``final.def`` equals run 92's byte for byte. Every part passed::

    SIGNOFF PASS cqm_90mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  final-check: check_final: all checks passed
    PASS  scan-shift-final: scan_shift: all 8 chains shift correctly, 1.2 s
    PASS  reset-xcheck: reset_xcheck: no control output unknown after reset, 0.2 s
    PASS  clock-tree: clock_tree: all checks passed
    PASS  sram-pin-slew: sram_pin_slew: the SRAM views are typical only, so these tables stand in at every corner
    PASS  sram-read-estimate: sram_estimate: PASS
    PASS  em: Result: PASS

    figures: ... power_mw=90.798 period_ns=11.111 setup_slack_ns=0.65547 hold_slack_ns=0.095632 ...
    sram_estimate: setup at ss +0.656 ns with the SRAMs as sign-off reads them, +0.540 ns with their read at 2.1 times the typical view

The kit's DRC deck passed the 44 um patches (2,498 s). ``make views RUN=93``
read every view back (smallest port budget margin +0.069 ns, AHB input hold
at ff; +0.083 ns from the tree's end, hub input hold at ff), and ``make
lef-compare`` against release 1.1's abstract from run 61 passed every item.
``make correlation``, ``make signoff-margins`` and ``make record-slack`` put
its tables in ``runs/slack/93``::

    global            330.13     +0.2%     2008.6     -2.7%
      arrival at the endpoint: worst +1.80%, mean +0.70%
      from the startpoint:     worst -4.36%, mean +1.04%
    Check on run 93 with the global-routing margin of each class from runs 11, 37, 38, 54, 56, 64, 71, 88
      Data setup: margin 0.30 ns, 14076 of 14076 endpoints met it after global routing, 0 of those fail at sign-off

Run 93's layout took no part in the refit, so these are its estimates out of
sample. Global routing ended with none over, after its first route and after
the full route that follows the repairs::

    Total          2532191        377276           14.90%             0 /  0 /  0

The detailed router logged that it kept the scheduler outputs' spacing rule
everywhere but at 3 places, and wrote 450 um of those nets as taper near
pins::

    [WARNING DRT-9920] The spacing of a non-default rule is not kept at 3 places; wire there that is no wider than the default is written as TAPER.
    [INFO DRT-9922] 450 um of the wire of nets with a non-default rule are written as TAPER.

Runs 94 to 97: the electromigration report corrected
----------------------------------------------------

A read of these changes found that the solver splits each via4 column of 12
cuts into about seven resistors, while ``make em``'s report divided each
one's current by all 12 cuts. The report now gives each resistor its share of
the cuts (``tests/cases/em_report_split_bad``), and also checks the current
that enters from the strap ends in the second solve. ``make em`` on run 93
with the corrected report::

    A via that the solver splits into several resistors gives each its share of the cuts.
    grid   via    VSS  straps      0.1306          1   0.1306    0.29   45.0%  (1198.43, 21.76)
    grid   met5   VSS  ends        5.8120       1.74   3.3402   10.17   32.8%  (58.81, 1506.88)
    sram   met4   VSS  ends        4.8600       1.74   2.7931    6.80   41.1%  (58.81, 1514.88)
    sram   via4   VSS  straps      1.0280       1.71   0.5997    2.49   24.1%  (58.81, 734.08)
    sram   via4   VSS  ends        3.8540       1.71   2.2482    2.49   90.3%  (58.81, 734.08)
    Result: PASS

That via4 lies beside the node where the solver draws the middle queue
table's whole current (5.65 mA), the middle of its ring's west side, and the
nearest of its column's resistors carries 3.85 mA. Four scratch runs tried
building each column of vias of at most four cuts, which the solver takes
whole. The cuts and the metal stay the same; only the solver's division of
them changes.

===== =================================================== ============ ============================
Run   Change from run 93                                  Last route   Result
===== =================================================== ============ ============================
94    columns of vias of four cuts                        2 tracks     over at the spine beside the
                                                                       row channel
95    94, with a met4 rectangle of the old via's outline  3 tracks     that via4 at 46.2%; detailed
      over each column                                                 placement moved 33,651 of
                                                                       80,032 cells
96    94, with a 361 um row channel                       none         worst path after global
                                                                       routing -5.47%
97    only the ring vias' names changed                   none         ``final.def`` equal to run
                                                                       93's
===== =================================================== ============ ============================

Run 95's figure comes from its own extraction at the typical corner standing
in for the slow one. Run 97 shows that the layout follows the vias' shapes,
not the database's contents: any change to them moves the placement, and so
the overflow and the estimates, which runs 84 and 92 had closed at small
margins. The grouped columns were not taken, and the via4 at 90.3% stays open
as the solver's worst case.

Run 98: release 2.0 from a clean checkout
-----------------------------------------

Run 98 is ``make signoff`` and then ``make views RUN=98`` on a fresh clone of
the release commit ``691b3e6`` with an empty build folder. It rebuilt run
93's layout byte for byte::

    763792aa2b4fc526f6e72124f1218f3619fdd9f09874807d9de682bd72d6cbd2  build/flow/results/final.def

and every verdict and figure agreed with run 93 and with the README::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2599 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cqm_90mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  em: Result: PASS
    PASS  budgets: liberty_ports: PASS: smallest margin 0.069 ns, AHB input hold at ff_n40C_1v95; at the tree's end 0.083 ns, hub input hold at ff_n40C_1v95

All nine parts of ``make signoff`` and all eight view read-back parts passed.
Its electromigration report (with the corrected count of cuts, 90.3% at the
one via4), its models' port budget table and its abstract equal run 93's,
and ``make lef-compare`` against release 1.1's abstract passed again. It took
57 minutes on eight threads.
