Runs
====

Each row is one run of the flow from a clean ``build/flow``. Slack figures are
the flow's own check after global placement (``build/flow/reports/3_check_timing.rpt``)
at the slow corner with ideal clocks, placement parasitics, 5% derates and the
specified uncertainties. Hold is before any hold repair. Overflow and DRC
count come only from routed runs, so they are empty here.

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

Cells are counted in the synthesized netlist, buffers and ties aside.
The records below give the cause and fix of each run that decided something.

- ``01_profile_count.rst``: size at the first full synthesis, and the
  register read tree.
- ``02_scan_enable_budget.rst``: the scan-enable budget in the flow's
  constraints, and the context pipeline's decision stage.
- ``03_ci_checks.rst``: the CI checks from a clean checkout, with excerpts of
  the sign-off command's reports.
