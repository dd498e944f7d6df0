Runs 43 to 53: the global routing overflow and the met4 straps
===============================================================

Run 43 is run 38's flow, repeated on this machine from commit ``aaa1e88``. Its
global routing ends exactly as run 38's did::

    [INFO GRT-9010] 23 gcell edges exceed the adjusted capacity by 23 tracks; all have free tracks.

``make congestion-nets`` lists the nets through each gcell of the router's
congestion report, traced through the repair buffers to their logic, with
the gcell's tracks and the nearest vertical supply strap. On run 43 all 21
reported gcells overflow horizontally (met1 11 tracks, met3 14), at two places
on one gcell column, x 848.7 to 855.6 um: at the bottom of the row channel
(y 973 to 1,076 um), and below the middle frame table's south-west corner
(y 510 to 558 um). The 281 distinct nets are mostly local to the register
block (67) and the enqueue engine (55), with the write data and addresses of
the middle frame table (about 15) among them. 138 are east-west nets shorter
than 300 um and 49 lie within 60 um, so the demand is the row channel's own
east-west traffic and the logic at the mouth of the channel between macro
columns 1 and 2.

The supply side explains why that one column overflows. 16 of the 21 gcells
hold a met4 strap (x 850.66 to 852.26 um) and four lie beside it::

    gcell 848.7000 1000.5000 855.6000 1007.4000 Horizontal: capacity 15, usage 17, over 2
      supply met1  HORIZONTAL  20 tracks,   0% under macros,  21% under supply wires
      supply met4  VERTICAL     8 tracks,   0% under macros,  23% under supply wires

Each met4 strap joins every rail it crosses through a stack of vias, whose
met2 and met3 pads block the met3 tracks beside each rail. The grid had a VDD
or VSS strap every 27.14 um, so about one gcell column in four had lost
those tracks. Counted from the global route's guides, the row channel carries
6 to 14 east-west wires a gcell edge on average between x 420 and 2,220 um,
and 15 to 21 at its busiest rows, the highest at the boundaries of the macro
columns and the lowest over the middle of each column.

Attempts
--------

Run 44 takes the 3:2 die (2,733.32 x 1,822.40 um). The macros move 5.98 um
east, and the overflow moves with the straps: 9 gcells, all along the strap at
x 911 um. Run 45 mirrors the frame table column, so that both tables' read
addresses face the channel between them and the frame table's write port
faces the spine. The spine then carries the frame tables' write ports and the
link memory's, and 787 gcells overflow vertically there (653 edges after
repair, setup -0.55 ns), so the orientation stays.

Runs 46 to 49 and 51 change the straps. A strap every 54 um (run 46) leaves 3,
via stacks with met2 and met3 at their minimum width (run 47) leave 1, both
together (run 48) 12, run 48 with the held reset tree of the next record
(run 49) 7, and a strap every 108 um (run 51) 6. Each of them still has a strap
at x 911 um, beside the densest part of the enqueue engine, and every gcell
left over lies against it.

Run 50 puts the met4 straps in pairs over the middle of each macro column and
at the core's two ends, where the traffic is lightest, and pdngen adds a pair
in each macro channel. The rails then span at most about 760 um between pairs,
about 2 mV of drop at the logic's estimated current. One edge is left, one
track over, in the gcell at x 897.0 to 903.9 um and y 972.9 to 979.8 um, 75 um
from the nearest strap, where the gcell meets the middle frame table's top
edge and 12% of it lies under the macro. Its nets are the enqueue engine's
decision registers and the write data of the middle frame table, which run
round the table's north-west corner to its south face. Run 52 also holds the
SRAM address drivers beside their pins and the whole core reset tree, and ends
the same way. Run 53, run 52
with routability-driven placement, gives a database identical to run 52's.
The placer's own routing estimate puts its busiest 5% of bins at 0.98 of the
target horizontally, so it swells no cell::

    [INFO GPL-0047] Routing estimate: top 1% at 1.108 of the target, top 5% 0.980 horizontal, 0.718 vertical, wire 2495492 um.

============================================== ======== ======== ======== ========
Figure                                         Run 43   Run 44   Run 45   Run 52
============================================== ======== ======== ======== ========
met4 straps across the row channel             99       99       99       18
Edges over the adjusted capacity               23       9        653      1
Tracks over                                    23       9        657      1
Setup slack after global routing repair (ns)   0.608    0.528    -0.550   0.500
Hold slack after global routing repair (ns)    0.099    0.106    0.055    0.067
Cell area after global routing (mm2)           2.449    2.454    2.466    2.456
============================================== ======== ======== ======== ========

Left open: the one track of run 52, which still breaks the rule of starting
detailed routing with no overflow; it stays in ``signoff/pending`` with its
cause. It is local to the enqueue engine's densest part at the frame table's
corner. Spreading that logic, or moving the frame table's write data onto a
register near the table's south face, was not tried.
