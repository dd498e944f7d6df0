Runs 04 to 07: congestion at the spine's mouth
==============================================

Run 04 took run 03's placement through repair, the clock trees and global
routing, with the global routing layer adjustments of 0.45, 0.35, 0.1 and 0.1
on met1 to met4. Timing was met at global routing, but the router ended with
overflow, all of it where the spine opens into the channel between the macro
rows::

    [INFO GRT-9010] 1138 gcell edges exceed the adjusted capacity by 1698 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1531.8, 1076.4) (1559.4, 1104.0) um: 121% of what detailed routing can fill; 0.6% of the die is above 100%.

The die uses 17% of its routing, so this is a local shortage. About 585 nets
cross the spine's mouth (y = 1,098 um) within its 183 um, which is about the
number of met2 and met4 tracks there. Most of them are short nets of the
register block, whose cells fill the spine and the channel next to it, and
repeater chains of its counters. The wires, not the cells in the mouth, set
the demand.

Three placements were tried against it, each with the stage inputs otherwise
unchanged.

- Run 05: a soft blockage over the whole spine between the middle macros. The
  placer moved the register block into the channel, which then overflowed
  along its length (7,632 tracks at the first route), and placement timing
  fell to -19.95 ns.
- Run 06: a soft blockage over the mouth alone, one channel width (60 um)
  deep. Overflow rose to 2,982 tracks, still at the mouth, since the wires
  pass through it anyway.
- A 30% density limit over the spine. Detailed placement stopped, because the
  tap cells under a blockage that is not soft are illegal (DPL-0033).

None was kept, and the placement stays as in run 03. Run 07 instead lowered
the layer adjustments to 0.3, 0.05, 0.05 and 0 (run 04 had also tried 0.2 on
met2 and 0.05 on met4, which left 241 tracks). Global routing then ended with
31 tracks over the adjusted capacity on 31 edges, all with free tracks, and
the tightest area at 124%. Detailed routing was started on that, although
some overflow remained, to see whether the mouth routes. It converged in
seven iterations and 24 s, with no violation left::

    [INFO DRT-0199]   Number of violations = 3445.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 135.      (iteration 5)
    [INFO DRT-0199]   Number of violations = 0.        (iteration 6)

The router laid 38% of the wire off the design's tracks. Sign-off's routing
check passed on that layout.

======  ============================  =========  ========  =========  ========  ==========
Run     Change                        WNS (ns)   TNS (ns)  Hold (ns)  Overflow  Tightest
======  ============================  =========  ========  =========  ========  ==========
04      none, adjustments of run 03   0.905      0         0.102      1,698     121%
05      soft blockage, whole spine    -19.952 p  -855.6 p  -0.052 p   7,632     143%
06      soft blockage, mouth only     0.118      0         0.102      2,982     116%
07      adjustments lowered           1.307      0         0.103      31        124%
======  ============================  =========  ========  =========  ========  ==========

Slack is at global routing after repair, at the flow's corners, except where
marked p (after global placement, before repair). Overflow is in tracks over
the adjusted capacity. The congestion still needs a change of floorplan or
placement (a wider spine, or the register block kept off the mouth) if the
margin at the mouth is to be restored; that was not tried.
