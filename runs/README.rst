Runs
====

Each row is one run of the flow. For runs 01 to 03 the slack figures are
the flow's own check after global placement (``build/flow/reports/3_check_timing.rpt``)
at the slow corner with ideal clocks, placement parasitics, 5% derates and the
specified uncertainties, and hold there is before any hold repair.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Die (mm2)
   * - 01
     - ``e25285b``, 16 profiles
     - global placement
     - 19,828
     - -3.476
     - -78.6
     - -0.068
     -
     -
     - 4.9
   * - 02
     - ``e29d586`` before its constraint change, 24 profiles
     - global placement
     - 26,136
     - -5.534
     - -659.0
     - -0.041
     -
     -
     - 4.96
   * - 03
     - ``e29d586``, 24 profiles
     - global placement
     - 26,136
     - -0.465
     - -0.465
     - -0.373
     -
     -
     - 4.96
   * - 04
     - run 03 through repair, trees and global routing
     - global routing
     - 26,136
     - 0.905
     - 0
     - 0.102
     - 1,698
     -
     - 4.96
   * - 05
     - soft blockage over the spine
     - global routing
     - 26,136
     - -19.952 (placed)
     - -855.6 (placed)
     - -0.052 (placed)
     - 7,632
     -
     - 4.96
   * - 06
     - soft blockage over the spine's mouth
     - global routing
     - 26,136
     - 0.118
     - 0
     - 0.102
     - 2,982
     -
     - 4.96
   * - 07
     - global routing adjustments lowered
     - GDS
     - 26,136
     - 1.327
     - 0
     - 0.092
     - 31
     - 0
     - 4.96
   * - 08
     - repair of slew after hold repair
     - GDS
     - 26,136
     - 1.199
     - 0
     - 0.096
     -
     - 0
     - 4.96
   * - 09
     - hold repair with delay cells in the hook
     - GDS
     - 26,136
     - 1.213
     - 0
     - 0.066
     -
     - 0
     - 4.96
   * - 10
     - tree from clkbuf_8 and clkbuf_16
     - GDS
     - 26,136
     - 1.271
     - 0
     - 0.090
     -
     - 0
     - 4.96
   * - 11
     - hold between the clocks kept in the flow
     - GDS
     - 26,136
     - 1.071
     - 0
     - 0.086
     -
     - 0
     - 4.96

Runs 01 to 03 give the flow's own check after global placement. From run 04
on, WNS and hold are those of the global routing step (run 04 to 06) or of
the sign-off command on the extracted layout (runs 07 to 11: setup in func at
the slow corner, hold in func at the fast corner); the DRC column is the
router's own check. The kit's DRC deck passed on the GDS of run 10 and of a
build from the committed files that wrote run 11's DEF. Runs 07 to 11 started
detailed routing with about 20 to 33 tracks of global-routing overflow left
at the spine's mouth, against the rule of starting only with none; the
router ended each with no violation. Cells are
counted in the synthesized netlist, buffers and ties aside.

The records below give the cause and fix of each run that decided something.

- ``01_profile_count.rst``: size at the first full synthesis, and the
  register read tree.
- ``02_scan_enable_budget.rst``: the scan-enable budget in the flow's
  constraints, and the context pipeline's decision stage.
- ``03_ci_checks.rst``: the CI checks from a clean checkout, with excerpts of
  the sign-off command's reports.
- ``04_spine_mouth.rst``: routing congestion where the spine opens into the
  channel (runs 04 to 07).
- ``07_first_signoff.rst``: the first routed layouts at sign-off, scan input
  buffers, hold in shift mode and the clock tree's cells (runs 07 to 11).
