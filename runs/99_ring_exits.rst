Runs 99 to 103: the SRAMs drawn at their ring exits
===================================================

Release 2.0's final run (run 93) left one supply grid item over the 54% of
the LEF's limit that the plan holds the grid to: the via4 onto the west side
of the middle queue table's ground ring at y = 734 um, at 90.3% with the
straps fed at their ends. These runs look at where the solver of ``make em``
draws an SRAM's current, add draws from the macros' own layout, and rebuild
the release from a clean checkout. Runs 99 to 102 are ``make em`` on run 93's
layout, 8 to 12 minutes each on eight threads.

Where the solver draws an SRAM's current
----------------------------------------

The solver's current tables for run 93 have a node at the middle of each met4
ring side of every SRAM (y = 724.03 um for the middle queue table, on both
its west side at x = 58.81 um and its east side at x = 737.45 um), and the
90.3% via4 lies beside the west one. A first try kept the SRAMs on the supply
with their own power set to nothing and put loads at their ring exits. It
still passed 2.6 mA through the west middle node of the middle queue table,
which then drew nothing there, so the solver's macro node also conducts
between the ring's two sides through the macro.

The SRAMs' GDS shows where their met4 ring sides really join the rest of
their supply networks, through the via3 cuts under them
(``flow/sram_ring_exits.py``)::

    sram_ring_exits: sky130_sram_1kbyte_1rw1r_8x1024_8 vccd1: 2 met4 sides, 69, 68 cuts
    sram_ring_exits: sky130_sram_1kbyte_1rw1r_8x1024_8 vssd1: 2 met4 sides, 23, 22 cuts
    sram_ring_exits: sky130_sram_2kbyte_1rw1r_32x512_8 vccd1: 2 met4 sides, 64, 66 cuts
    sram_ring_exits: sky130_sram_2kbyte_1rw1r_32x512_8 vssd1: 2 met4 sides, 21, 22 cuts

On the ground rings each side has a cluster of nine cuts at each corner,
where the met3 sides join, and three to five single cuts, none within 90 um
of the middle. The supply rings have a cut every 8 um or so along each side.

Run 99: the exits draw on the met4 ring sides
---------------------------------------------

``make em`` at commit ``5e871c9`` solves each supply four times: the
solver's macro draw as before, and the exits draw, with each SRAM taken off
the supply, its met4 ring sides added as wires of the grid and an equal share
of its current drawn at each via3 cut under them, each with the straps held
and with them fed at their ends. The report checks every solve's current
from the held pin shapes against the set power (55.54 mA each), and fails
an item of the exits draw over the plan's 54%::

    group  layer  net  feed    draw   current mA width/cuts  density   limit    used  place (um)
    grid   via    VSS  straps  exits      0.1306          1   0.1306    0.29   45.0%  (1198.43, 21.76)
    grid   via4   VSS  ends    exits      1.5600          2   0.7800    2.49   31.3%  (2139.31, 527.68)
    grid   met5   VSS  ends    exits      2.3060       1.74   1.3253   10.17   13.0%  (58.81, 908.48)
    sram   met4   VSS  straps  exits      1.1830       1.74   0.6799    6.80   10.0%  (58.81, 518.67)
    sram   via4   VSS  straps  exits      0.9005          1   0.9005    2.49   36.2%  (58.81, 1723.66)
    sram   via4   VSS  ends    exits      0.7868          1   0.7868    2.49   31.6%  (58.81, 1723.66)
    sram   via4   VSS  ends    macro      3.8540       1.71   2.2482    2.49   90.3%  (58.81, 734.08)
    Result: PASS

Every figure of the macro draw equals run 93's report. In the exits draw the
worst item is the rail via at 45.0%, as in the macro draw. The worst via4
onto a ring is the single cut where the northmost ``VSS`` strap overlaps the
north end of the west ring side of ``u_enqueue.u_queue_lo``, beside the
corner's nine exits. The worst drop with the straps fed at their ends rises from
15.4 mV to 20.9 mV on ``VSS``, at the loads of the ring exits.

This draw left out the ring's met3 sides, so that no current passed between
its two met4 sides, and gave each cut an equal share.

Runs 100 and 101: the share of each cut
---------------------------------------

The macros' layout doesn't fix each cut's share. Runs 100 and 101 are run 99
with the table of ``flow/sram_ring_exits.py`` cut down by hand in a scratch
folder: run 100 keeps only the nine-cut clusters at the ring corners (144
cuts), so that the corners draw all of each SRAM's current, and run 101 only
the other cuts (211). The worst items of the exits draw that move:

========================================= =========== =========== ===========
Item                                      Run 99      Run 100     Run 101
                                          every cut   corners     single cuts
========================================= =========== =========== ===========
via4 onto an SRAM ring, straps held       36.2%       42.4%       13.8%
via4 onto an SRAM ring, fed at the ends   31.6%       35.2%       25.9%
SRAM ring on met4                         10.0%       11.9%       8.8%
via4 of the core grid, fed at the ends    31.3%       32.2%       27.7%
met5, fed at the ends                     13.0%       13.9%       12.9%
Worst drop on ``VSS``, fed at the ends    20.9 mV     21.2 mV     20.5 mV
========================================= =========== =========== ===========

The corners load the ring's via4 more than an equal share does, and the
single cuts less.

Run 102: the whole ring, and the corners draw
---------------------------------------------

A read of the change found that the ring's met3 sides, which the macro joins
to both met4 sides with nine cuts at each corner, carry current from one
side to the other, and that an equal share has no bound. At commit
``81de9ce`` the exits draw takes every supply pin shape of each SRAM as a
wire of the grid, joined at each corner by the cuts of the table there, and
a third draw, the corners draw, takes all of each SRAM's current at those
corner cuts. The bar judges both. ``make em`` on run 93's layout solves each
supply six times, and each solve's current from the held pin shapes equals
the set power (55.54 mA)::

    em: 1420 exit loads and 576 corner loads on 8 SRAMs
    group  layer  net  feed    draw    current mA width/cuts  density   limit    used  place (um)
    grid   via    VSS  straps  exits       0.1306          1   0.1306    0.29   45.0%  (1198.43, 21.76)
    grid   via4   VSS  ends    corners     1.5400          2   0.7700    2.49   30.9%  (2139.31, 527.68)
    grid   met5   VSS  ends    corners     2.6600       1.74   1.5287   10.17   15.0%  (58.81, 908.48)
    sram   met3   VSS  ends    exits       0.4490       1.74   0.2580    6.80    3.8%  (228.47, 930.07)
    sram   via3   VSS  ends    exits       0.4490          9   0.0499    0.48   10.4%  (58.81, 930.07)
    sram   met4   VSS  ends    corners     1.8470       1.74   1.0615    6.80   15.6%  (58.81, 1312.17)
    sram   via4   VSS  ends    exits       1.0840          1   1.0840    2.49   43.5%  (58.81, 1723.66)
    sram   via4   VSS  straps  corners     1.0550          1   1.0550    2.49   42.4%  (58.81, 1723.66)
    sram   via4   VSS  ends    corners     1.1780          1   1.1780    2.49   47.3%  (58.81, 1723.66)
    Listed, over the bar in a draw that is judged against the limit only:
      sram via4 (ends, macro): 90.3% of the limit, over the bar, judged against the limit only
    Result: PASS

A first start of this run stopped with a Tcl error after its last solve,
while writing the shape table, because ``flow/em.tcl`` was edited while the
run read it; it decided nothing, and run 102 is its second start with the
file left alone.

The met3 sides pass 0.45 mA from one met4 side to the other, and with the
straps fed at their ends they raise the worst via4 onto a ring from 31.6% to
43.5%. The corners draw adds 3.8 points to that. The worst drop with the
straps fed at their ends is 20.2 mV in the exits draw and 20.5 mV in the
corners draw. The macro draw's figures equal run 93's. The four tables of
``tests/cases/em_ring_exits_bad`` each stopped ``make em`` with its failure::

    em: FAIL: unparsed line in unparsed.tsv: sky130_sram_2kbyte_1rw1r_32x512_8    vssd1    GROUND    0    1.36    1.36    3.1    415.18    2.2
    em: FAIL: empty.tsv lists no cuts
    em: FAIL: other_macro.tsv has no cuts of sky130_sram_2kbyte_1rw1r_32x512_8 vccd1
    em: FAIL: sky130_sram_2kbyte_1rw1r_32x512_8 vccd1 has no via3 cut where its met3 and met4 sides meet

Run 103: release 2.0 from a clean checkout
------------------------------------------

Run 103 is ``make signoff`` and then ``make views RUN=103`` on a fresh clone
of the release commit ``d2aae70`` with an empty build folder. It rebuilt run
93's layout byte for byte::

    763792aa2b4fc526f6e72124f1218f3619fdd9f09874807d9de682bd72d6cbd2  build/flow/results/final.def

and every verdict and figure agreed with runs 93 and 102 and with the
README::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2823 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cqm_90mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  em: Result: PASS
    PASS  budgets: liberty_ports: PASS: smallest margin 0.069 ns, AHB input hold at ff_n40C_1v95; at the tree's end 0.083 ns, hub input hold at ff_n40C_1v95

All nine parts of ``make signoff`` and all eight view read-back parts passed.
Its electromigration report equals run 102's in every line, with the same
drops, and its abstract equals run 98's. ``make lef-compare`` against release
1.1's abstract passed again. It took 68 minutes on eight threads. A CI run of
``.ci/run`` on another fresh clone of ``d2aae70`` with an empty home folder
passed in 11 minutes.

