Runs 64 to 66: release 1.1's RTL at 11.111 ns
==============================================

Run 64 is ``make final`` on ``30184ab``, the first commit of the 2.0 base:
release 1.1's RTL and bench, ``clk`` at 11.111 ns in the constraints, and
release 1.0's scripts. It reached the GDS in 15 minutes on eight threads, and
the sign-off command's slack, clocks, electrical, power and IR checks passed on
it (``--only``, its own output folder)::

    PASS  slack        48 of 48 items passed, 641 s
    figures: power_mw=90.942 period_ns=11.111 setup_slack_ns=0.19889 hold_slack_ns=0.09173

The flow's own repair closes 11.111 ns by sizing cells up: after the clock
tree the worst endpoint is ``u_enqueue.splice_first[7]`` at +0.043 ns, and
the context loop's registers lead the list. Global routing ended far over
capacity, and detailed routing still converged with no violation::

    [WARNING GRT-9016] 584 gcell edges exceed the adjusted capacity by 585 tracks, and 0 have more wires than free tracks; the tightest area is near (855.6, 745.2) um.
    met2            873819        123719           14.16%             0 /  1 / 570

Of the 431 gcells in its congestion report, 420 lie in the channel between
the first two table columns of the middle row (x 779 to 859 um, y 557 to
974 um), each one met2 track over in the vertical direction. Of the 582 nets
through them, 343 run between cells of the context pipeline. As in release
1.0, about 180 of the pipeline's 494 registers sit in the south band, between
the middle row's write ports, and the rest in the row channel. At 11.111 ns
the timing-driven placer pulls the two halves harder, and their nets fill the
channel. The 100 worst setup paths after global routing came out up to 12.3%
slower than extracted from their startpoints (bound 5%), through the detours
of that overflow.

Run 64's floorplan was derived from its cells, as release 1.0's was, and its
core came out one site west of release 1.1's (15.64 against 16.10 um), which
would have moved the met5 supply pins. From ``58d8083`` on, the floorplan
keeps release 1.1's die and core, and the layout check compares them; it
fails run 64's placed DEF on exactly this.

Run 65 is run 64's flow to global routing with release 1.1's outline: the
same floorplan as release 1.1, macro for macro. It overflowed by 913 tracks
on 795 edges, the tightest area again in the same channel.

Run 66 moves the west table column 40 um into the west band, which holds no
pins and few cells, so that the channel between the tables is 120 um wide
(``FLOORPLAN_TABLE_CHANNEL_EXTRA``). The outline, pins and met5 straps stay
as they were. Global routing then ended with::

    [INFO GRT-9010] 24 gcell edges exceed the adjusted capacity by 26 tracks; all have free tracks.

and the worst setup slack after its repair rose from -0.237 to +0.247 ns.
The remaining edges are horizontal ones in the row channel, 18 of them
beside the spine's west side (x 1,477 to 1,532 um) where the register block
is densest, 4 at the top of the widened channel and 5 over the east link
columns. The layout check's keep-out rule now allows 40 um to the west core
edge.

============================================ ============ ============ ============
Figure                                       Run 64       Run 65       Run 66
============================================ ============ ============ ============
Outline                                      derived,     release 1.1  release 1.1
                                             core 1 site
                                             west
Channel between the table columns            80 um        80 um        120 um
Overflow after global routing                585 tracks   913 tracks   26 tracks
Setup after global routing and its repair    -0.237 ns    not read     +0.247 ns
Setup at sign-off                            +0.199 ns    not run      not run
============================================ ============ ============ ============
