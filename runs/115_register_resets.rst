Run 115: both releases signed off with the register reset bench and the fault check
===================================================================================

Run 115 is ``make ci`` and then ``make signoff`` on a fresh clone of commit
``67d5c24`` with an empty build folder and an empty HOME, at eight threads.
The commit adds the register reset bench
(``tests/registers/cqm_register_reset_tb.sv``) to both sign-off
configurations as a second bench of the coverage and mutant checks, and a
``[[fault]]`` to ``signoff/cqm_90mhz.toml`` that plants a core reset which
leaves the command register's profile field, with ``make register-resets`` as
the test that must fail on it. The RTL, the locked testbench, the flow and
the ECO stage are unchanged.

- ``make ci`` passed in 6 minutes. ``make signoff`` took 58 minutes, since it
  took synthesis, the floorplan and placement from the CI part.
- Both layouts came out byte for byte: release 2.0's ``final.def`` has
  SHA-256 ``763792aa...`` (run 93) and release 2.1's ``cbf6c9ed...`` (run
  108).
- ``SIGNOFF PASS cqm_90mhz`` with 30 checks: setup +0.655 ns at ss, hold
  +0.096 ns at ff, power 90.8 mW, the record check within its bounds, and the
  fault check passing (``the command exited with 2 and printed 'after a core
  reset: CMD reads'``). ``SIGNOFF PASS cqm_eco2`` with 30 checks: setup
  +0.448 ns, hold +0.096 ns, cells 0/0/0/0 and 13 nets rerouted. In both the
  lock check had nothing to compare, since the clone lay outside the
  project's own folder; ``signoff lock`` in the project passed.
- Coverage (100% of lines, 99.7% of branches) and mutants (29 of 30, 19 of
  20) are the same on both configurations as without the second bench, and
  so are the two survivors (the start and mid discard counters'
  saturation). The gate-level simulation check ran the locked testbench's 12
  runs on both netlists (24 items); it does not run a second bench.
- Every part of ``make signoff`` passed, the ECO parts included.

The summary of ``make signoff`` (the build parts' lines left out)::

    PASS  signoff-command: SIGNOFF PASS cqm_90mhz: 30 passed; not applicable: lock, frozen, rebuilt, levels
    PASS  final-check: check_final: all checks passed
    PASS  reset-xcheck: reset_xcheck: no control output unknown after reset, 0.1 s
    PASS  em: Result: PASS
    PASS  eco-signoff-command: SIGNOFF PASS cqm_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
    PASS  eco-masks: mask_compare: PASS: base layers, 502 library cells and 392055 library instances are the same; ...

The register reset bench on its own, before the configurations took it: in a
copy of the RTL with the planted fault it failed in four states after the
first core reset (``CMD reads 0x00Xx0000``) and after the second
(``CMD reads 0x001f0000``), and in two states after the second alone. The
locked testbench's 12 runs passed on that copy.
