Run 03: CI checks from a clean checkout
=======================================

``bash .ci/run`` on a fresh clone of commit ``6b35f59`` with an empty HOME and
no ``build/`` took 8 minutes 14 seconds on this machine and passed. It placed
the block exactly as run 03 did (worst setup slack -0.465 ns, hold -0.373 ns
before repair). These are short excerpts of what it printed.

Sign-off command, RTL checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        14 of 14 items passed, 43 s
    OPEN  mutants      1 of 2 items passed, 199 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    figures: bench_enqueue_mcells_per_s=11.71 bench_dequeue_mcells_per_s=11.71 bench_dequeue_to_read_cycles=5

The mutants of control logic pass at 17 of 20. The five survivors over all
modules are listed in ``signoff/pending``.

Equivalence of the placed netlist, with its scan chains, against the RTL with
``scan_en`` held at 0::

    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0;
    boxes, compared at their pins alone: 8

Sign-off command, early run on the placed DEF::

    PASS  exceptions   3 of 3 items passed, 64 s
    PASS  constrained  19 of 19 items passed, 64 s
            note: timed by set_max_delay alone, with no port budget: rst_n
    PASS  sdc          23 of 23 items passed, 66 s
    PASS  placement    2 of 2 items passed, 177 s
            note: only taps were judged, by the rows and by the 37437 of 37961 cells that lie on one

Floorplan and scan targets (``scripts/check_layout.py``): every check passed,
among them eight chains of 874 flops with the ``hclk`` flops first behind a
lockup latch, a core aspect of 1.50 at 45.99%, and the pins on their edges in
the hub's order.

Not run in CI: clock trees, routing, the GDS, and the sign-off checks that
need them (slack, hold, clocks, electrical, power, IR drop, DRC, LVS,
gate-level simulation and coverage).
