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

Runs 12 to 37 tried floorplan and placement changes against the congestion
at the spine's mouth, each taken to global routing or further, and run 38 is
the whole sign-off. Runs 39 to 42 tried wider channels and a lower routing
target for placement after it. Runs 43 to 53 traced the overflow to the met4
straps and took the 3:2 die, and run 54 is the closure run from a clean
checkout. Run 56 signed off as well, but missed the wire estimate's bound. WNS and hold are those of the global routing
step after its repair, at both corners, except where marked p (after global
placement, before repair) or s (the sign-off command on the extracted layout:
setup at ss, hold at ff, in func). Overflow is the number of tracks over the
adjusted capacity that global routing left, or for a failed run the total in
its final congestion report. All have 26,350 cells. The die is 4.96 mm2 up to
run 43 and 4.98 mm2 from run 44 on.

===== ========================================================== ======================== ========== ========== ========= ========= ====
Run   Change                                                     Stage reached            WNS (ns)   TNS (ns)   Hold (ns) Overflow  DRC
===== ========================================================== ======================== ========== ========== ========= ========= ====
12    run 11's flow, row channel 300 um                          global routing           0.864      0          0.105     33
13    12, register block in a region (channel, upper spine)      global routing, failed   -9.753 p   -627.7 p   -0.285 p  8,614
14    12, register block, pipeline and free list in the region   global routing, failed   -0.154 p   -0.215 p   0.031 p   2,406
15    12, density 0.65                                           global routing           0.537      0          0.080     27
16    15, soft blockage over the lower spine                     global routing           1.201      0          0.104     30
17    16, density 0.55                                           global routing           0.796      0          0.101     49
18    16, routability-driven placement                           global routing           1.201      0          0.104     30
19    15, routability-driven placement                           global routing           0.537      0          0.080     27
20    17, two sites of padding                                   global routing, failed   -14.821 p  -1,900 p   -0.063 p  1,386
21    15, two sites of padding                                   global routing           0.300      0          0.109     21
22    17, one site of padding                                    GDS                      0.884      0          0.100     6         0
23    22, 100 global routing iterations                          global routing           0.884      0          0.100     6
24    22, tree skew bounded to 0.15 ns                           global routing           0.948      0          0.101     4
25    22, soft blockage in the channel above the mouth           global routing, failed   -8.515 p   -139.0 p   -0.362 p  666
26    25, density 0.65                                           global routing           0.696      0          0.101     327
27    22, one site of padding in detailed placement too          global routing           0.385      0          0.104     9
28    22, density 0.50                                           global routing, failed   -8.957 p   -245.0 p   -0.382 p  1,314
29    22 with the fitted layer RC                                GDS                      0.227      0          0.106     108       0
30    29, placement not timing-driven                            global routing           0.366      0          0.107     29
31    29, soft blockage under the west tables                    global routing, failed   -3.906 p   -211.3 p   0.002 p   719
32    29 with the platform's RC (repeats 22)                     global routing           0.884      0          0.100     6
33    29, 80 um macro channels                                   global routing           0.536      0          0.102     9
34    29, 70 um macro channels                                   global routing, failed   -8.936 p   -611.7 p   -0.085 p  5,444
35    33, placement not timing-driven                            global routing           0.513      0          0.101     89
36    33, density 0.60                                           global routing, failed   -18.823 p  -327.5 p   -0.045 p  3,438
37    ``a70ede9`` to ``4b39a08``: 33 as committed                GDS                      0.536      0          0.102     9         0
38    ``799e76b`` from a clean checkout, scan order mended       sign-off, passed         0.631 s    0          0.073 s   23        0
39    38, channels of 60 um and 120 um between the tables        global routing           0.493      0          0.100     12
40    38, channels of 70 um and 110 um between the tables        global routing           0.437      0          0.100     17
41    38, placement swells cells above 0.9 of route capacity     global routing           0.872      0          0.100     6
42    38, placement swells cells above 0.8 of route capacity     global routing           0.365      0          0.100     16
43    38 repeated on this machine (``aaa1e88``)                  GDS, sign-off slack      0.631 s    0          0.073 s   23
44    43 with the 3:2 die, 2,733.32 x 1,822.40 um                global routing           0.528      0          0.106     9
45    44, frame table column mirrored                            global routing           -0.550     -2.1       0.055     657
46    44, a met4 strap every 54 um                               global routing           0.304      0          0.114     3
47    44, via stacks with met2 and met3 at minimum width         global routing           0.478      0          0.079     1
48    46 and 47                                                  global routing           0.375      0          0.114     12
49    48, core reset tree held from placement                    global routing           0.456      0          0.111     7
50    49, met4 strap pairs over the macro columns' middles       global routing           0.388      0          0.087     1
51    49, a met4 strap every 108 um                              global routing           0.575      0          0.117     6
52    50, whole reset tree held, address drivers held at pins    GDS                      0.500      0          0.067     1
53    52, routability-driven placement (same database as 52)     global routing           0.500      0          0.067     1
54    ``208da1c`` from a clean checkout, the layout of run 52    sign-off, passed         0.580 s    0          0.032 s   1         0
55    52 with ``buf_8`` address drivers                          GDS, sign-off slack      0.571 s    0          0.091 s   1         0
56    ``0c24976`` from a clean checkout, the layout of run 55    sign-off, passed         0.571 s    0          0.091 s   1         0
57    ``b1f5a65`` (release 1.0) from a clean checkout, run 54    sign-off, passed, views  0.580 s    0          0.032 s   1         0
===== ========================================================== ======================== ========== ========== ========= ========= ====

Runs 58 to 61 are ECO 1 on release 1.0's final database, each an ECO stage on
the layout of run 57, which ``make`` rebuilt byte for byte; run 61 rebuilt
both releases from a clean checkout. Runs 62 and 63 tried the stage's timing
repair path in scratch folders before run 61. Two tries of the stage before
run 58 stopped on script errors and made no layout; the record gives them. WNS and hold are
the stage's own figures on OpenRCX extraction, or the sign-off command's where
marked s. Added, resized and moved cells and rerouted nets are the sign-off
command's ``[frozen]`` figures, and overflow is what the incremental global
route added (its log says GRT-1279 when it stored no congestion marker).

=== =========================================================== ========================= ======== ========= ===================== ======== ======== ===
Run Change                                                      Stage reached             WNS (ns) Hold (ns) Added, resized, moved Rerouted Overflow DRC
=== =========================================================== ========================= ======== ========= ===================== ======== ======== ===
58  set flops, revision gates at the read register, port delay  ECO stage                 0.558    0.109                                    none     0
59  58, revision decode beside the access registers             sign-off, failed (slew)   0.580 s  0.093 s   6, 4, 1               48       none     0
60  59, decode from OR gates                                    sign-off, passed, views   0.580 s  0.093 s   6, 4, 1               46       none     0
61  ``bea46e3`` (release 1.1) from a clean checkout, run 60     sign-off, passed, views   0.580 s  0.093 s   6, 4, 1               46       none     0
62  60 with a setup target of 0.62 ns, no dont-use cells barred ECO stage, failed (cells) 0.669    0.109                                    none     0
63  62 with the dont-use and tree cells barred                  ECO stage                 0.659    0.109                                    none     0
=== =========================================================== ========================= ======== ========= ===================== ======== ======== ===


Runs 64 and later build release 2.0 at 11.111 ns on main. WNS and hold are
the global routing step's after its repair, or the sign-off command's where
marked s, or the clock tree step's where marked c (a run whose global routing
failed). Runs 73 to 79 are tries against the overflow in scratch folders,
none kept: 73 is a set of global routes of run 71's database, 74 and 75 ran
before run 72, and 76 to 79 after it. Runs marked scratch from 80 on ran in
worktrees of main; a change that they tried and that main took is named in
the next run on main. Overflow is what global routing left before detailed routing.
Cells are the synthesized cells, buffers and ties aside.

===== ========================================================== ======================== ========= ========== ========= ========= ====
Run   Change                                                     Stage reached            Cells     WNS (ns)   Hold (ns) Overflow  DRC
===== ========================================================== ======================== ========= ========== ========= ========= ====
64    ``30184ab``: release 1.1's RTL at 11.111 ns                GDS, sign-off slack      26,473    -0.237     0.102     585       0
                                                                                                    0.199 s    0.092 s
65    64 with release 1.1's die and core kept                    global routing           26,473    not read   not read  913
66    65, 120 um channel between the table columns               global routing           26,473    0.247      0.108     26
67    66 with the loop, counter and ingress RTL and the          GDS, sign-off            26,195    0.478      0.101     1         0
      synthesis derate
68    67 with spare cells, ring vias and hub input targets       GDS                      26,195    0.507      0.101     1         0
69    68, every net routed again after the repairs               GDS                      26,195    0.466      0.093     none      0
70    69's layout, ``make signoff`` stopped in the sign-off      sign-off, stopped        26,195
      command for the review's RTL change
71    ``9216498``: counter flag out, spare mix, SRAM estimate    sign-off, passed, views  26,133    0.718      0.040     7         0
      check                                                                                         0.740 s    0.094 s
72    ``462b209`` (release 2.0) from a clean checkout, run 71    sign-off, passed, views  26,133    0.718      0.040     7         0
                                                                                                    0.740 s    0.094 s
73    71's database, global routes only: met1 0.25 or 0.2,       global routing           26,133    not read   not read  1 to 6
      met2/met3 0, 100 rounds, no timing weight, no spine vias
74    scratch, ``c3d424a`` with a soft band along read edges     global routing           26,133    0.649      0.103     7
75    scratch, ``c3d424a`` with the pipeline in a region         global routing, failed   26,133    0.318 c    0.100 c   14,622
76    scratch, ``462b209`` with routability-driven placement     global routing           26,133    0.698      0.089     7
77    scratch, ``462b209`` with the register block in a region   global routing, failed   26,133                         73,007
78    scratch, ``462b209`` with a 326 um row channel             global routing           26,133    0.657      0.100     2
79    scratch, ``462b209`` with a 347 um row channel             global routing           26,133    0.762      0.100     none
80    347 um row channel, pins held, channel strap pairs, 44 um  GDS                      26,133    0.851      0.116     1         0
      patches
81    scratch, 80 without the channel strap pairs                GDS                      26,133    1.011      -0.084    1         0
82    scratch, 80 with the table channel's top mouth clear       GDS                      26,133    0.993      0.001     1         0
83    scratch, 80 with half density over that mouth              detailed placement,      26,133
                                                                 failed
84    scratch, 80 with both mouths of the table channel clear    GDS                      26,133    0.838      0.100     none      0
85    scratch, 84 with both mouths of the lower spine clear      GDS                      26,133    0.788      0.117     1         0
86    ``e958b69``: 84 on main, byte for byte                     GDS                      26,133    0.838      0.100     none      0
87    scratch, 86 with long late nets held to met3 and met4      GDS, correlation         26,133    0.993      0.093     none      0
88    ``9821581`` (87's layout), ``make signoff`` stopped in     sign-off, stopped        26,133    0.993      0.093     none      0
      the DRC deck; its tables fed the refit
89    scratch, 87 with the layer RC refitted                     GDS, correlation         26,133    0.704      0.111     none      0
90    scratch, 89 with twice the spacing on every port net       GDS                      26,133    0.745      0.111     1         0
91    scratch, 89 with enqueue event registers of their own      GDS                      not read  1.039      0.112     9         0
      (RTL)
92    scratch, 89 with twice met3's spacing on the scheduler's   GDS, correlation         26,133    0.700      0.110     none      0
      enqueue and result outputs
93    ``c622a2d``: 92 on main, byte for byte                     sign-off, passed, views  26,133    0.700      0.110     none      0
                                                                                                    0.655 s    0.096 s
94    scratch, 93 with ring via columns of four cuts             GDS                      26,133    not read   not read  2         0
95    scratch, 94 with a met4 rectangle over each column         GDS, ``make em``         26,133    1.000      0.102     3         0
96    scratch, 94 with a 361 um row channel                      GDS, correlation         26,133    0.510      0.105     none      0
97    scratch, 93 with the ring vias renamed                     GDS                      26,133    0.700      0.110     none      0
98    ``691b3e6`` (release 2.0) from a clean checkout, run 93    sign-off, passed, views  26,133    0.700      0.110     none      0
                                                                                                    0.655 s    0.096 s
99    ``5e871c9``: ``make em`` on run 93's layout, SRAMs also    ``make em``, passed      26,133    0.700      0.110     none      0
      drawn at their ring exits
100   scratch, 99 with the corner exits alone                    ``make em``, passed      26,133    0.700      0.110     none      0
101   scratch, 99 with the single-cut exits alone                ``make em``, passed      26,133    0.700      0.110     none      0
102   ``81de9ce``: ``make em`` on run 93's layout, whole rings,  ``make em``, passed      26,133    0.700      0.110     none      0
      and the corners draw
103   ``d2aae70`` (release 2.0) from a clean checkout, run 93    sign-off, passed, views  26,133    0.700      0.110     none      0
      and 102                                                                                       0.655 s    0.096 s
===== ========================================================== ======================== ========= ========== ========= ========= ====

Runs 104 to 114 are ECO 2 on release 2.0's final database, each an ECO stage
on run 93's layout, which ``make`` rebuilt byte for byte (runs 110 and 111 on
run 109's rebuild of it). Runs 109 and 114 are the whole of ``make signoff``
and ``make views`` on a fresh clone, of commit ``47d27fe`` and of the release
commit ``5005085``; run 112, the first try of 114, was cut off with its
machine. Run 113 rebuilt release 1.1 for the abstract comparison. WNS and hold are the
sign-off command's, or the stage's own on its extraction where marked e.
Added, resized and moved cells and rerouted nets are the sign-off command's
``[frozen]`` figures. The slew is the worst against the constraints' 0.5 ns,
by the sign-off command's extraction, or the stage's where marked e. Overflow
is none in each: the incremental global route stored no congestion marker.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS (ns)
     - Hold (ns)
     - Added, resized, moved
     - Rerouted
     - Slew (ns)
     - DRC
   * - 104
     - edit e: the OAM gate's flag input, the flag from its tree
     - sign-off slack, failed (slew)
     - 0.299
     - 0.096
     - 0, 0, 0
     - not read
     - 0.611
     -
   * - 105
     - 104 with twice the spacing on the five long nets
     - ECO stage
     - 0.227 e
     - 0.106 e
     -
     -
     - 0.70 e
     -
   * - 106
     - edit f: the OAM gate's limit input, long nets routed first
     - sign-off slack, failed (slew)
     - 0.403
     - 0.096
     - 0, 0, 0
     - not read
     - 0.529
     -
   * - 107
     - 106 with the spares' long outputs at twice the spacing
     - sign-off slack, failed (slew)
     - 0.424
     - 0.096
     - 0, 0, 0
     - not read
     - 0.514
     -
   * - 108
     - 107 at three times the spacing
     - sign-off, passed
     - 0.448
     - 0.096
     - 0, 0, 0
     - 13
     - 0.494
     - 0
   * - 109
     - ``47d27fe`` from a clean checkout, 2.0 and then the ECO; one README
       figure found wrong and corrected
     - sign-off, passed, views
     - 0.448
     - 0.096
     - 0, 0, 0
     - 13
     - 0.494
     - 0
   * - 110
     - 108 with every touched net on met1 to met3, in a scratch folder
     - sign-off slack and electrical, passed; masks as 108's
     - 0.454
     - 0.096
     - not read
     - not read
     - 0.486, at the OAM gate by a query
     -
   * - 111
     - 110 with the rewired nets' met4 wires kept, in a scratch folder
     - ECO stage; ``via3`` and ``met4`` still changed
     - 0.278 e
     - 0.106 e
     -
     -
     - not read
     -
   * - 112
     - ``5005085`` (release 2.1) from a clean checkout; cut off when its
       machine was shut down
     - ECO sign-off, not finished
     -
     -
     -
     -
     -
     -
   * - 113
     - ``bea46e3`` (release 1.1) rebuilt in a scratch clone, for ``make
       lef-compare``
     - sign-off slack (``cqm_eco1``), passed; abstract equal to 2.1's
     - 0.580
     - 0.093
     - not read
     - not read
     - not read
     -
   * - 114
     - ``5005085`` (release 2.1) from a clean checkout, 2.0 and then the ECO
     - sign-off, passed, views
     - 0.448
     - 0.096
     - 0, 0, 0
     - 13
     - 0.494
     - 0

   * - 115
     - ``67d5c24`` from a clean checkout, 2.0 and then the ECO, with the
       register reset bench and the fault check in the configurations
     - sign-off, passed
     - 0.448
     - 0.096
     - 0, 0, 0
     - 13
     - pass, run 108's layout
     - 0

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
- ``12_channel_logic.rst``: the register block above the spine's mouth, the
  fitted layer RC and the 80 um macro channels (runs 12 to 37).
- ``38_signoff.rst``: the whole sign-off run from a clean checkout (run 38).
- ``43_overflow_cause.rst``: the overflow of run 38 traced to the met4
  straps' via stacks across the row channel, and the strap pairs over the
  macro columns (runs 43 to 53).
- ``54_closure.rst``: the closure run from a clean checkout (run 54), with
  the figures before and after each change since run 38, and run 56.
- ``57_release.rst``: release 1.0 rebuilt from a clean checkout, and its
  views read back (run 57).
- ``58_eco1.rst``: ECO 1 on release 1.0's layout, from the first stage to
  its sign-off, and the stage's timing repair path (runs 58 to 60, 62 and
  63).
- ``61_release.rst``: release 1.1 rebuilt from a clean checkout with release
  1.0, and both releases' views read back (run 61).
- ``64_speed_grade.rst``: release 2.0 at 11.111 ns, from release 1.1's RTL
  to the first final run and its clean-checkout rebuild (runs 64 to 72), and
  the tries against the overflow (runs 73 to 79).
- ``80_closing.rst``: the overflow and the wire estimates closed, the supply
  grid changed, the final run of release 2.0, and the electromigration
  report corrected (runs 80 to 98).
- ``99_ring_exits.rst``: the SRAMs' current drawn where their own layout
  joins their met4 ring sides, the 54% bar checked on that draw, and the
  clean-checkout rebuild of the release (runs 99 to 103).
- ``104_eco2.rst``: ECO 2 on release 2.0's layout, from the first edit to
  its sign-off, two routes that tried to leave ``via3`` and ``met4``
  unchanged, the clean-checkout rebuilds of release 2.1, and the rebuild of
  release 1.1 for the abstract comparison (runs 104 to 114).
- ``115_register_resets.rst``: both releases signed off again once the
  register reset bench and the fault check joined the configurations
  (run 115).
