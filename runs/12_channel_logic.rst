Runs 12 to 37: the register block above the spine's mouth
==========================================================

Runs 04 to 11 routed only with the global routing adjustments lowered to 0.3,
0.05, 0.05 and 0, and even so about 20 to 33 tracks stayed over the adjusted
capacity where the lower spine opens into the channel. Counting the nets of
run 11's placement that cross y = 1,100 um, just below the channel, gave 858,
most of them between cells of the register block on both sides: 87,000 um2 of
its 210,000 um2 had been placed in the south band and 24,000 um2 in the lower
spine, because the 200 um channel and the upper spine could not hold it at the
placement density. Every run below keeps the lowered adjustments, and all use
the RTL of ``33b370c`` (26,350 cells, die 4.96 mm2).

The first step, a 300 um channel (run 12), brought the register block's share
in the south band down to 34,000 um2, but the mouth stayed the tightest area.
A region that holds the register block (run 13) is exclusive to the global
placer, which then pushed the context pipeline out of the channel (-9.75 ns
placed). Putting the pipeline and the free list in the region as well (run 14)
spread all three along the channel and lengthened the wiring by 35%, and
global routing failed. A soft blockage over the lower spine with a density of
0.55 (run 17) kept the block out of the south band (1,800 um2 left there), and
one site of padding on each side of every cell (run 22) spread its densest
part next to the spine. Run 22 ended global routing with 6 edges one track
over, and reached a GDS with no routing violation.

Run 29 added the layer RC fitted to run 11's extraction. Global routing then
overflowed by 108 tracks in the 60 um channel between macro columns 1 and 2.
That channel holds the queue tables' read-address pins and the middle frame
table's write-address pins, and carries the write data of the middle row and
the wires from the ingress into the pipeline. About 150 pipeline cells had
been placed below the middle row, next to the ingress, and their nets and
repeater chains ran up the channel. Run 32 repeated run 22 with the
platform's values and gave 6 tracks again, so the fitted RC moved the
placement. Channels of 80 um (run 33) brought it to 9 tracks. At 70 um
(run 34), without timing-driven placement (runs 30 and 35) and at other
densities (runs 28 and 36) it was worse, and a blockage in the south band under
the tables (run 31) failed.

Run 37 is run 33 from the committed files. Global routing ends with::

    [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (841.8, 703.8) (869.4, 731.4) um: 115% of what detailed routing can fill; 0.7% of the die is above 100%.

Detailed routing converged in 10 s with no violation. Against run 11, the
register block now sits in the channel and the upper spine, the lower spine
holds no logic, and the setup slack after global routing is 0.536 ns against
1.005 ns, with hold at 0.102 ns.

======================================= ============= =============
Figure                                  Run 11        Run 37
======================================= ============= =============
Nets across y = 1,100 um near the spine 858           not counted
Overflow after global routing           21 tracks     9 tracks
Tightest area                           122%, mouth   115%, column
                                                      1 to 2 channel
Wire length after global routing        3.14 m        3.44 m
Setup slack after global routing        1.005 ns      0.536 ns
======================================= ============= =============

Left open: the 9 edges over the adjusted capacity, which still break the rule
of starting detailed routing with no overflow, although none is short of
physical tracks. The results swing widely with small changes (runs 33 to 36),
which points at the channel between columns 1 and 2 as the part of the
floorplan with the least room. Moving the pipeline's input stage closer to the
ingress, or the ingress's requests through a register near the channel, was
not tried.
