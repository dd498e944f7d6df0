Runs 104 to 114: ECO 2 on release 2.0's layout
==============================================

ECO 2 discards OAM and RM cells with CLP=1 at ``EARLY_CLP1`` and moves the
revision to 2, with metal and vias alone on run 93's layout. Each run below
is ``make eco`` on that layout (``make eco-base`` found its ``final.def``
equal to run 93's every time), about four minutes on eight threads, followed
by the sign-off command's slack, electrical and frozen checks (``--only``,
six minutes) or, for run 108, the whole of ``make eco-signoff``. The edit
itself is described in *Cell queue manager plan*, section ECO 2 (release
2.1), with the candidates and their estimates.

Before run 104
--------------

Two tries of the routing method ran on a first form of the edit (edit a, a
``mux2_1`` on the limit compare's second input) in scratch folders. With every other
net only marked dont_touch, the router moved two neighbouring nets to make
way for the new wires (``net6969`` and ``net9701``). With every other net made
special and its shapes copied as special wires, only the touched nets changed,
so the stage holds nets that way. Both routed the edit in seconds. The
estimate then showed that form at -0.81 ns, and the plan chose edit e.

Run 104: the OAM flag input (edit e)
------------------------------------

The OAM queue gate's flag input takes ``oam & !(clp & early)``, formed by two
``nand2_1`` and an ``inv_2`` of the ``enqueue_1`` cluster, with the OAM flag
brought 400 um from its repeater tree. The estimate gave +0.432 ns and
0.511 ns of slew on the 340 um output. The sign-off command's checks::

    PASS  slack        setup 0.29867 ns
    FAIL  electrical   slew/func/ss_100C_1v60: 7 pins over; worst remap24051/B 0.6107 ns (at most 0.5),
                       spare_enqueue_1_inv_2_0/Y 0.6106 ns (at most 0.5)
    PASS  frozen       6 of 6 items passed

The other five pins were the OAM flag's ``inv_6`` and its loads at
0.554 ns. The channel's coupling gave the 352 um output 0.083 pF, 0.236 fF/um
against the estimate's 0.192, and the flag's tree grew to 747 um.

``make eco-masks`` on this layout flagged ``li1``: the new vias' ``li1``
pads differ in the top's wiring. Each lies inside the pin of the cell that it
lands on, so the ``li1`` mask is the same. The comparison now judges each
layer that the wiring changes with every shape of that layer in the area,
the cells' own included, and passes ``li1``.

Run 105: twice the spacing on the long nets
-------------------------------------------

The five touched nets of 200 um or more got twice the spacing on met3 and
met4. They detoured around the held nets, the OAM flag's tree to 1,308 um and
the output to 453 um, and the stage's own extraction read 0.70 and 0.59 ns at
their pins. No sign-off run was made.

Run 106: the limit input (edit f)
---------------------------------

The OAM queue gate's other input, the inverted limit compare, takes
``!limit & !(clp & early)``, so the OAM flag stays where it is and only the
output crosses the channel. The touched nets of 100 um or more are routed
before the rest (the router's own option, in ``tools/eco_route.tcl``). The
estimate gave +0.445 ns. At sign-off::

    PASS  slack        setup 0.4029 ns
    FAIL  electrical   slew/func/ss_100C_1v60: 2 pins over; worst remap24051/A 0.5286 ns (at most 0.5),
                       spare_enqueue_1_inv_2_0/Y 0.5285 ns (at most 0.5)

The output was 353 um, 0.068 pF by the stage's extraction.

Run 107: the spares' long outputs spaced and routed first
---------------------------------------------------------

The two long outputs of spares (the OAM term and bit 21) got twice the
spacing and were routed before every other net. They kept their length
(352 um), the stage read 0.060 pF, and sign-off 0.5138 ns at the same two
pins with setup +0.4237 ns. The sign-off command extracts with the kit's
maximum rules, 11% more capacitance on this net than the stage's own rules.

Run 108: three times the spacing
--------------------------------

With three times the spacing the output took 335 um (281 um on met3, 52 um
on met4), 0.0584 pF by the stage's rules and 0.0640 pF by the sign-off
command's. Its slew is 0.494 ns at the OAM gate, 6 ps within the limit, and
setup +0.448 ns on the loop's worst endpoint through the new gates.

``make eco-signoff SIGNOFF_ARGS=--record`` on this layout (commit
``fb489d9``, the stage's layout then rebuilt unchanged at ``a71fb92``) is the
ECO run. Every part passed::

    SIGNOFF PASS cqm_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed (ports, pins, pin_order, outline, clock_tree, base_layers: 0 changes)
    PASS  goals        cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0),
                       nets_rerouted 13 (at most 20)
    PASS  antenna      0 nets break an antenna rule
    PASS  drc, lvs     0 violations; 392055 instances, 42577 nets and 474 ports compared
    PASS  eco-scan-shift: scan_shift: all 8 chains shift correctly
    PASS  eco-em: Result: PASS
    PASS  eco-masks: mask_compare: PASS ... mask levels mcon met1 via met2 via2 met3 via3 met4

The 12 nets whose DEF entries differ are the edit's. The sign-off command
counts 13 rerouted and does not name them. The stage bridged one antenna on
a touched net to another layer and added no cell. Its log of the route before
the held nets are released counts the held nets' copies against their own
wires (336,589 cut shorts); the router's own check after the release finds
none, and the sign-off command's routing and DRC checks agree.

Timing of the changed paths, at ss by the sign-off command's extraction:

============================================== ============ ============ ================
Path, by the pin it passes                     Run 93       Estimate     Run 108
============================================== ============ ============ ================
Limit compare (``nand2_4`` input A)            +1.191 ns    +0.699 ns    +0.667 ns
Early compare (``inv_6`` output)               +1.185 ns    +0.445 ns    +0.448 ns
Early compare's own loads (``inv_8`` output)   +1.185 ns                 +1.152 ns
OAM queue gate, new input                      +1.484 ns    +0.445 ns    +0.448 ns
Revision bit 21 to its read register           +3.803 ns    +2.662 ns    +2.533 ns
Revision bit 20 to its read register           +3.321 ns    +3.321 ns    +3.309 ns
Worst setup of the block                       +0.655 ns    +0.445 ns    +0.448 ns
============================================== ============ ============ ================

The loop's worst endpoint is ``d_decision[10]`` before and after. The limit
compare's path loses 0.5 ns because it now reaches the OAM gate through the
new ``nand2_1`` and ``inv_2`` and the 335 um output, where it had 1.5 ns of
slack before.

The stage's own last slack is +0.433 ns on its extraction with the platform's
rules, on the same path as sign-off's +0.448 ns, 15 ps apart. Sign-off
extracts with the kit's maximum rules, 10% more capacitance on the new
output, and the clock arrives later by about as much, so the slack moves
little. At its start, on release 2.0's layout, the stage read +0.757 ns
where sign-off reads +0.655 ns: sign-off's worst path there is
``sch_deq_valid`` into the dequeue engine, an input whose driver and budget
the sign-off command models in its own way, while the stage times the flow's
constraints, in which that path is not the worst.

Masks that differ from release 2.0's (``make eco-masks``), as XOR of the
masks in um2: ``met3`` 551.6, ``met4`` 105.7 and its fill 493.6 (271 fill
shapes taken out within 3 um of the new wires), ``met1`` 45.5, ``met2``
18.6, ``via3`` 3.08, ``via2`` 1.44, ``via`` 1.28, ``mcon`` 0.98. The new
vias' ``li1`` pads (0.98 um2) lie inside the pins they land on, so the
``li1`` mask is unchanged. ``via4`` and ``met5`` do not change.

``make views RUN=108`` wrote and read back release 2.1's views: every part
passed, with the smallest port margin +0.069 ns by the mean reading (AHB input
hold at ff) and +0.082 ns from the tree's end (hub input hold at ff),
against release 2.0's +0.069 and +0.083 ns. ``make lef-compare`` found the
abstract equal to release 2.0's (run 93's views) and release 1.1's (run 61's)
in outline, signal pins, pin order and all 33 straps of each supply.
``make em`` on the ECO layout gave release 2.0's figures within 0.01 mA.

Run 109: release 2.1 from a clean checkout
------------------------------------------

Run 109 is ``make signoff`` and then ``make views RUN=109`` on a fresh clone
of commit ``47d27fe``, with an empty build folder and an empty ``HOME``, at
eight threads, on a new machine of the same kind with the tool versions of
*Tools*. ``make signoff`` took 2 h 6 min, and ``make views`` 2 min.

- Release 2.0's ``final.def`` equals run 93's byte for byte (SHA-256
  ``763792aa...``), and the sign-off command gave ``SIGNOFF PASS cqm_90mhz:
  30 passed``, its record check (19 items) finding every figure as on
  record. Every other part of ``make signoff`` for 2.0 passed.
- The ECO stage wrote run 108's ``final.def`` byte for byte (``cbf6c9ed...``)
  with its own last slack at +0.433 ns, and the sign-off command gave
  ``SIGNOFF PASS cqm_eco2: 31 passed``, the record check (19 items) among
  them: setup +0.448 ns, hold +0.096 ns, 0 cells added, removed, resized or
  moved, 13 nets rerouted. Every ECO part passed, with the masks, the
  electromigration report and the chains (877 x 4 and 876 x 4 flops, 48
  spare flops, none in a chain) as in run 108. A query on the sign-off
  command's extraction gave the new output 0.494 ns of slew at the OAM gate.
- ``make views RUN=109`` passed all eight parts, smallest port margins
  +0.069 ns by the mean reading and +0.082 ns from the tree's end.
  ``make views-2.0 RUN=109`` passed too (+0.069 and +0.083 ns), and ``make
  lef-compare LEF_BASE=build/views_2.0/cqm.lef`` found 2.1's abstract equal
  to it in outline, the 472 signal pins and their order on each edge, and the
  33 straps of each supply. Release 1.1's abstract was not on this machine,
  so the comparison with it was not run here; run 108 made it against run
  61's views, and run 113 made it again on a rebuild of release 1.1.

Against the README, every figure and verdict agreed but one. The README gave
hold in ``shift`` mode at ss as +0.517 ns for releases 2.0 and 2.1, where the
sign-off command's figure (``hold_slack_shift_ss_100C_1v60_ns``) is
+0.182 ns, on the paths from ``hresetn`` into the register block, the same as
in ``func`` mode at ss; +0.517 ns is the worst of those paths that ``clk``
clocks (``br_req_ready`` into the dequeue engine). The README and the plan
now give +0.182 ns, and a new release commit carries the correction.

Run 110: the touched nets on met1 to met3
-----------------------------------------

Run 110 asked whether a route below met4 would leave ``via3`` and ``met4``
as release 2.0's and so shorten the list of masks. It is ``make eco`` in a
scratch folder on run 109's rebuild of release 2.0 (``final.def`` equal to
run 93's), at commit ``ec4e284`` with this change to ``flow/eco2.tcl``, which
was not committed::

    -hold_nets_to_layers $long_nets met3 met4
    +hold_nets_to_layers $long_nets met2 met3
    +set short_nets [lmap net [dict values $eco_touched] {expr {[lsearch -exact $long_nets $net] < 0 ? $net : [continue]}}]
    +hold_nets_to_layers $short_nets met1 met3
    -create_ndr -name eco_spacing -spacing {met3 *3 met4 *3}
    +create_ndr -name eco_spacing -spacing {met2 *3 met3 *3}

The stage routed the same 12 nets with no routing violation, the held nets'
wires unchanged and no cell changed, and needed no antenna bridge. Its own
last slack was +0.419 ns. The sign-off command's slack and electrical checks
(``--only``, four threads) passed with setup +0.454 ns and hold +0.096 ns at
ff, and a query on that run's extraction gave the new output 0.486 ns of
slew at the OAM gate.

``make eco-masks`` passed, but the list of masks did not get shorter::

    mask_compare: layer via3.drawing 70/44 (metal) differs: mask XOR 0.3200 um2 ... 30056 shapes old, 30048 new
    mask_compare: layer met4.drawing 71/20 (metal) differs: mask XOR 12.8202 um2 ... 26665 shapes old, 26652 new
    mask_compare: PASS: ... mask levels mcon met1 via met2 via2 met3 via3 met4

``via3`` and ``met4`` lose shapes and gain none. In release 2.0 the inverted
limit compare (``net21307``, 4 met4 segments) and the early compare
(``u_enqueue._0771_``, 1) run on met4, and the stage takes out and routes
again every net whose pins change, so their met4 wires go whatever layers
the new route uses. The other layers differ by ``met3`` 563.7 um2 and its
fill 0.16, ``met2`` 66.7, ``met1`` 46.3, ``via2`` 4.08, ``via`` 1.42 and
``mcon`` 0.92. Keeping ``via3`` and ``met4`` needs those two nets' met4
wires kept and cut at the pins that leave them, which the stage does not do.
Run 110 therefore gains no mask.

Run 111: the rewired nets' met4 wires kept
------------------------------------------

Run 111 kept those wires. It is ``make eco`` and ``make eco-masks`` in the
same scratch folder, with ``runs/111_kept_wires.patch`` applied to
``flow/eco2.tcl`` (the command that runs it heads the patch) and the wire of
the inverted limit compare drawn in ``runs/111_net21307_wire.txt``; a second
run from the committed files wrote the same ``final.def``:

- The early compare and CLP only gain a pin, so their wires are not taken
  out, and the router adds a branch to each spare's input and leaves the rest
  as it was (CLP held to met1 to met3, the early compare to met2 and met3).
- The inverted limit compare loses the OAM gate's input. Its wire is drawn
  again from release 2.0's DEF without the stub into that input below the
  via3 at (1006.94, 1001.98), so that the via3 and the met4 above it stay, as
  a dead end with a met3 pad; a branch on met2 and met3 joins the spare's
  input to the driver's met2. The net is then held like every untouched net.

Scratch tries on the way showed why each part is needed. Left to the router,
with or without the stub, the inverted limit compare was routed again with
new met4 jumpers: a branch from its met3 trunk to the spare's ``nand2_1``
input broke the side-area antenna ratio on met3 (2,571 against 400), since in
release 2.0 the trunk reaches its gates only through met4. A branch from the
driver's own met2 keeps the gate tied to the driver's diffusion while met3 is
etched. A met3 jog in place of the pad closed the dead end and changed
nothing else.

The stage routed the rest with no violation but the three dead ends of that
stub, which it leaves out of its count only in this try, and found no
antenna violation. The masks and the stage's timing::

    mask_compare: layer via3.drawing 70/44 (metal) differs: mask XOR 0.0800 um2 within 1008.680,995.080 1008.880,995.960 um
    mask_compare: layer met4.drawing 71/20 (metal) differs: mask XOR 0.3228 um2 within 1008.615,995.015 1008.945,996.025 um
    eco: final: setup 0.278 ns, hold 0.106 ns

The kept trunk holds the met3 tracks at y 1012 to 1016 um that the new output
to the OAM gate took in the other runs. With three times the spacing it
found no straight met3 track, ran south through met1 and met2 in 137
segments, and crossed the kept met4 column by a met4 jumper of its own (two
via3 cuts), outside the layers that it was held to. Setup at the stage fell
to +0.278 ns, 0.14 to 0.16 ns below the other edit f runs' stage figures.
Its slew was not read, and the sign-off command was not run on it.

Runs 110 and 111 show that with these spares ``via3`` and ``met4`` stay only
if both the new 335 um output and the inverted limit compare run west along
the channel on met3 and below, and that the channel then has no straight
track with the spacing that keeps the output's slew within 0.5 ns. Release
2.1 stays run 108's layout. Run 110's layout, at the same eight masks, would
have bought 8 ps of slew and 6 ps of setup for a new ECO run and rebuild.

Run 112: release 2.1 from a clean checkout, cut off
---------------------------------------------------

Run 112 was run 109's commands on a fresh clone of the release commit
``5005085``. Its machine was shut down during the ECO's sign-off command,
and its build folder went with the machine, so nothing of it is counted.
Run 114 repeats it.

Run 113: release 1.1 rebuilt for the abstract comparison
--------------------------------------------------------

Run 113 rebuilt release 1.1 to compare 2.1's abstract with it again. It is
``make eco`` in a scratch clone of release 1.1's commit ``bea46e3``, at eight
threads:

- Release 1.0's ``final.def`` (``6e1e1da6...``) and release 1.1's
  (``9d6b6e68...``) came out byte for byte as the README's table of release
  builds gives them.
- The sign-off command's slack check (``--only slack``, configuration
  ``cqm_eco1``) gave setup +0.580 ns and hold +0.093 ns, as on record.
- ``make views`` wrote release 1.1's abstract. Its budgets part failed, and
  only because a ``--only`` run leaves out the clock arrival figures that
  it reads; the views of release 1.1 themselves are run 61's.
- ``make lef-compare LEF_BASE=`` that abstract, in run 109's clone, found
  release 2.1's abstract equal to 1.1's in outline, signal pins, their order
  on each edge and the supply straps.

Run 114: release 2.1 from a clean checkout of the release commit
----------------------------------------------------------------

Run 114 is ``make signoff``, then ``make views RUN=114``, ``make views-2.0
RUN=114`` and ``make lef-compare LEF_BASE=build/views_2.0/cqm.lef``, on a
fresh clone of the release commit ``5005085``, with an empty build folder and
an empty ``HOME``, at eight threads, on a new machine of the same kind with
the tool versions of *Tools*. ``make signoff`` took 50 min (the flow's
stages under two minutes of it, each sign-off command about 17 min), and the
views about 40 s each.

- Release 2.0's ``final.def`` equals run 93's byte for byte (``763792aa...``),
  and the sign-off command gave ``SIGNOFF PASS cqm_90mhz: 30 passed``, its
  record check (19 items) among them, setup +0.655 ns and hold +0.096 ns.
  Every other part of ``make signoff`` for 2.0 passed.
- The ECO stage wrote run 108's ``final.def`` byte for byte (``cbf6c9ed...``),
  with its own last slack at +0.433 ns, and the sign-off command gave
  ``SIGNOFF PASS cqm_eco2: 31 passed``, the record check (19 items) among
  them: setup +0.448 ns, hold +0.096 ns at ff and +0.182 ns in ``shift``
  mode at ss, 0 cells added, removed, resized or moved, 13 nets rerouted.
  Every ECO part passed. The mask list and areas, the electromigration
  figures and the chain list (877 x 4 and 876 x 4 flops, 48 spare flops,
  none in a chain) are those of run 108, and both final pictures equal the
  README's layout picture byte for byte. A query on the sign-off command's
  extraction, in OpenROAD, gave the new output 0.494 ns of slew at the OAM
  gate (``remap24051/A``), the worst of any input outside the SRAMs.
- ``make views RUN=114`` passed all eight parts, smallest port margins
  +0.069 ns by the mean reading and +0.082 ns from the tree's end, and
  ``make views-2.0 RUN=114`` passed them too (+0.069 and +0.083 ns). ``make
  lef-compare`` found 2.1's abstract equal to 2.0's in outline, the 472
  signal pins and their order on each edge, and the 33 straps of each supply.

Every figure and verdict agreed with the README.

The sign-off summary of ``make signoff`` (the build part's line shortened)::

    PASS  signoff-command: SIGNOFF PASS cqm_90mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  final-check: check_final: all checks passed
    PASS  scan-shift-final: scan_shift: all 8 chains shift correctly, 0.8 s
    PASS  eco-signoff-command: SIGNOFF PASS cqm_eco2: 31 passed; not applicable: rebuilt, levels, faults
    PASS  eco-final-check: check_final: all checks passed
    PASS  eco-scan-shift: scan_shift: all 8 chains shift correctly, 0.6 s
    PASS  eco-masks: mask_compare: PASS: base layers, 502 library cells and 392055 library instances are the same; ...

The sign-off command's report on ``cqm_eco2`` (the lines of ten of its 31
checks, with the seconds since its start)::

    PASS  equiv        6 of 6 items passed, 127 s
    PASS  antenna      1 of 1 items passed, 154 s
    PASS  electrical   19 of 19 items passed, 172 s
    PASS  slack        48 of 48 items passed, 173 s
    PASS  frozen       6 of 6 items passed, 203 s
    PASS  rtl          6 of 6 items passed, 353 s
    PASS  lvs          11 of 11 items passed, 641 s
    PASS  drc          3 of 3 items passed, 1028 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

Checks of the ECO's own on bad inputs
-------------------------------------

``make eco-base-case`` gives the base check a copy of 2.0's ``final.def``
with one comment line added, and the check stopped as it must::

    eco: FAIL: build/eco/base_case/final.def has SHA-256 55a4865b1ef1a9042023a8c0bd12b556c48b7272874633d085d2409659907e02,
    not run 93's 763792aa2b4fc526f6e72124f1218f3619fdd9f09874807d9de682bd72d6cbd2; the ECO's masks would not fit the base masks
    eco-base-case: the base check stopped on the changed DEF

``make mask-compare-cases`` runs the mask comparison on the generated pairs of
``tests/cases/mask_compare_bad``. Each changed copy failed and the met2 wiring
change passed::

    mask-compare-cases: poly_in_top: exit 1, mask_compare: FAIL: faults: 1
    mask-compare-cases: library_li1: exit 1, mask_compare: FAIL: faults: 1
    mask-compare-cases: instance_moved: exit 1, mask_compare: FAIL: faults: 1
    mask-compare-cases: unclassified_layer: exit 1, mask_compare: FAIL: faults: 2
    mask-compare-cases: met2_wiring: exit 0, mask_compare: PASS ... metal layers that differ: met2.drawing

The equivalence checker, run on each candidate's edited netlist against the
patched RTL before any routing, proved edits a, d, e and f equal to it, and
left edit a against the unpatched RTL without a proof (exit 2), as a changed
function must.
