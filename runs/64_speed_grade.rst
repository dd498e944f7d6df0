Runs 64 to 79: release 2.0 at 11.111 ns
=======================================

Runs 64 to 66: release 1.1's RTL at 11.111 ns
---------------------------------------------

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

Runs 67 to 69: the RTL changes and the new base's layout
---------------------------------------------------------

Run 67 builds ``9f7c8c7``: the context loop's compares formed for both
candidates, the register block's counters and the ingress request fields
(see *Cell queue manager plan*, section Speed grade 2.0), and synthesis with
a late derate 5% over the layout's. It cut the setup misses at the source:
after the clock tree the worst endpoint is +0.436 ns against +0.043 ns in run
64, and after global routing +0.478 ns against -0.287 ns. Global routing
left one track over, at x 1,504 um and y 987 um, where the row channel meets
the middle frame table's read-port corner beside the spine. The sign-off
command's whole run on its layout (its own output folder, the configuration's
file paths pointed at a copy of the layout) is the full pass to the GDS that
the plan's order of work asks for before the RTL freeze. Every check passed but the
record check, which found no row on record under the copy's configuration
name::

    PASS  slack        48 of 48 items passed, 352 s
    PASS  gatesim      24 of 24 items passed, 975 s
    PASS  mutants      2 of 2 items passed, 1059 s
            note: survivor 10 (all): rtl/cqm_regs.sv:497: '!start_full' stuck at 1, in the logic of u_regs.g_profile[18].start_increment
    PASS  lvs          11 of 11 items passed, 1609 s
    PASS  drc          3 of 3 items passed, 2804 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for run67: run once with --record, and commit it
    figures: ... power_mw=90.86 period_ns=11.111 setup_slack_ns=0.56907 hold_slack_ns=0.075991 ...

Run 68 adds the spare cells, the met5 patches over the SRAM rings and the hub
inputs' repair targets. Global routing again left one track over in the same
corner. Its log shows where it came from: the first route ended with none,
and the incremental updates after each repair kept the untouched nets' routes
and left the edge over::

    [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 1. Rerouting them with the nets around the congestion, in up to 3 passes.
    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

Run 69 routes every net again after the repairs, before the antenna repair,
and global routing then ends with none::

    Total          2533133        410737           16.21%             0 /  0 /  0

Runs 70 and 71: the review's changes and the final run
-------------------------------------------------------

Run 70 was ``make signoff`` on run 69's layout. The review of the 2.0 changes
then showed that a value forced into a discard counter left its flag register
stale, and asked for set-type flops and delay cells among the spares and a
check of the SRAM reads at the plan's slow-corner estimate. Run 70 was
stopped in the sign-off command, and its figures are not used.

Run 71 is ``make signoff SIGNOFF_ARGS=--record`` on ``9216498``, with the
flag taken out (``dbd65b3``, the RTL freeze), the new spare mix and the new
check. Every part passed::

    SIGNOFF PASS cqm_90mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  final-check: check_final: all checks passed
    PASS  scan-shift-final: scan_shift: all 8 chains shift correctly, 1.0 s
    PASS  reset-xcheck: reset_xcheck: no control output unknown after reset, 0.1 s
    PASS  clock-tree: clock_tree: all checks passed
    PASS  sram-pin-slew: sram_pin_slew: the SRAM views are typical only, so these tables stand in at every corner
    PASS  sram-read-estimate: sram_estimate: PASS
    PASS  em: Result: PASS

    figures: ... power_mw=91.409 period_ns=11.111 setup_slack_ns=0.7403 hold_slack_ns=0.094311 ...
    sram_estimate: setup at ss +0.740 ns with the SRAMs as sign-off reads them, +0.357 ns with their read at 2.1 times the typical view

The SRAM estimate check was seen to fail on run 69's layout with a derate of
6 (-1.321 ns). ``make views RUN=71`` read every view back (smallest port
budget margin +0.068 ns, +0.027 ns from the tree's end, hub input hold at
ff), and ``make lef-compare`` against release 1.1's abstract from run 61
passed every item::

    PASS  signal pins: direction, use, layer and rectangles of 472 pins; changed: none
    PASS  supply VDD: 33 rectangles of the earlier release kept: 33; extra met5 over the macro columns: 0; other extra shapes: 0
    PASS  supply VSS: 33 rectangles of the earlier release kept: 33; extra met5 over the macro columns: 0; other extra shapes: 0

The met5 patches do not appear in the abstract, which blocks every layer
over the block. ``make correlation``, ``make signoff-margins`` and ``make
record-slack`` put its tables in ``runs/slack/71``::

    global            389.79     +1.7%     2205.4     +3.5%
    100 worst setup paths after global routing, estimate vs extracted (15 start or end at an SRAM, whose view is typical only, so their delays are estimates):
      arrival at the endpoint: worst +6.29%, mean +2.07%
      from the startpoint:     worst +7.76%, mean +1.86%
    Check on run 71 with the global-routing margin of each class from runs 11, 37, 38, 54, 56, 64
      Data setup: margin 0.30 ns, 14076 of 14076 endpoints met it after global routing, 0 of those fail at sign-off

Left open on run 71: global routing's first route ended with 7 tracks over
the adjusted capacity, and the full route after the repairs kept them::

    [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.

They lie at the middle tables' read-port corners and where the row channel
crosses the spine. Global routes of run 71's database (run 73) with less met1 to met3
reserve (0.2 to 0.25 on met1, 0 on met2 and met3), 100 rounds, no timing
weight, or the spine straps' via stacks in the row channel removed, left 1 to
6 tracks. Two placement tries in a scratch worktree did worse (runs 74 and 75): a soft
blockage 7 um deep along every table's read edge (7 tracks), and the
pipeline's cells held in a region of the row channel (global routing failed
with 14,622 tracks over, as the pipeline's links to the south band then
crossed the lower spine). Neither was kept. After run 72, two more
placement tries on the release commit did no better (runs 76 and 77): routability-driven
global placement (7 tracks), and the register block held in a region above
the middle row (global routing failed with 73,007 tracks over, as release
1.0's run 13 found for a register block region).

Since the overflow lies on horizontal edges of the row channel, two tries in
the same scratch worktree (runs 78 and 79) then made the row channel taller by moving the
middle row down into the south band, taken to global routing only:

==================================== ============ ============ ============
Figure                               Run 71       Row channel  Row channel
                                                  326 um       347 um
==================================== ============ ============ ============
South band                           516 um       496 um       475 um
First route, overflow                7 tracks     not read     2 tracks
After the repairs and the full route 7 tracks     2 tracks     none
Die above 100% of what detailed      1.6%         0.3%         0.7%
routing can fill
Setup after global routing           +0.718 ns    +0.657 ns    +0.762 ns
==================================== ============ ============ ============

The 347 um channel is the lead for closing the overflow. It was not taken
into the release, since it moves the middle row and needs a whole run, the
layout checks' row channel target and a clean-checkout rebuild of its own,
and its tightest area moves to the south band's mouth below the table
channel (116%). The two worst paths after global
routing are estimated up to 7.76% slower than extracted, to two bits of
``u_regs.g_profile[17].mid_value``. That counter's flops lie from y 528 um
in the south band up the lower spine to y 1,020 um in the row channel, and
the worst path after global routing starts at bit 25 and crosses four
repeaters on long wires past the spine's mouth (0.046, 0.077, 0.047 and
0.102 pF estimated), which extraction finds lighter. ``make em``
puts the rail via at 55.7% of the LEF's limit with the straps held, and the
west column's SRAM ring at 72.5% (via4 59.3%) fed at the strap ends, over
the plan's 54%.

=============================================== =========== =========== ===========
Figure                                          Run 64      Run 69      Run 71
=============================================== =========== =========== ===========
Setup at sign-off, ss                           +0.199 ns   not run     +0.740 ns
Hold at sign-off, ff                            +0.092 ns   not run     +0.094 ns
Setup after the tree                            +0.043 ns   +0.322 ns   +0.801 ns
Overflow after global routing                   585 tracks  none        7 tracks
100 worst paths after global routing            +12.31%     not run     +7.76%
Power, workload                                 90.9 mW     not run     91.4 mW
Spare cells                                     none        450         466
=============================================== =========== =========== ===========

Run 72: release 2.0 from a clean checkout
-----------------------------------------

Run 72 is ``make signoff`` and then ``make views RUN=72`` on a fresh clone of
the release commit ``462b209`` with an empty build folder. It rebuilt run
71's layout byte for byte::

    2751e35f15b79c3a65096ee0f04c03b1d3c5a69bc6d36f1508fe81ff1b9d2f48  build/flow/results/final.def

and every verdict and figure agreed with run 71 and with the README::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cqm_90mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  em: Result: PASS
    PASS  budgets: liberty_ports: PASS: smallest margin 0.068 ns, AHB input hold at ff_n40C_1v95; at the tree's end 0.027 ns, hub input hold at ff_n40C_1v95

All nine parts of ``make signoff`` and all eight view read-back parts
passed. Its electromigration report, its models' port budget table and its
abstract equal run 71's, and ``make lef-compare`` against release 1.1's
abstract passed again. Global routing ended with the same 7 tracks over the
adjusted capacity. The GDS has the same 15,367,208 records as run 71's, and
differs only in the 525 that carry the library's and the structures' dates
(BGNLIB and BGNSTR); ``final.def`` is the layout compared here, as for
release 1.x.
