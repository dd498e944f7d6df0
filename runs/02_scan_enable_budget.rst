Run 02 and 03: the scan-enable budget
=====================================

At 24 profiles the worst setup path after global placement (run 02) was inside
the context pipeline's decision stage, at -5.53 ns, with 111 failing endpoints
in ``u_enqueue`` and TNS of -659 ns::

    u_enqueue.r_decision[47] (profile) -> 24:1 threshold look-up
      -> depth comparisons -> decision -> u_enqueue.d_decision[29]
    arrival 17.04 ns, required 11.51 ns

The same run also failed every scan flop's SCE pin by about 0.8 ns. The flow's
constraints gave ``scan_en`` and ``test_mode`` the hub buses' 4.9 ns input
delay at the core period, so timing-driven placement spent its effort on a
7,000-pin scan-enable net and spread the pipeline's logic around it. The scan
enable acts only in shift, where it has 30 ns of a 50 ns period, so the flow
now times it at the core period with no outside delay, which is still tighter
than shift.

With that change alone (run 03) the decision stage meets with 0.19 ns to spare
and the worst setup path is one hub output, ``bw_data[45]``, at -0.47 ns. That
is within 5% of the period (-0.61 ns) before any timing repair.

Six restructurings of the decision stage were tried against run 03's
constraints (a one-hot profile registered at the end of R, comparisons against
every profile in parallel, split decision terms). Each placed worse, by 1.6 to
11.6 ns, because synthesis fills every path to the period and the placed slack
of this stage is set by the distance between the threshold registers and the
channel. The committed RTL was kept. The decision stage has no margin of its
own, so later runs should add a late derate to synthesis or place the
threshold registers next to the channel.

=============  =======  ========  ======
Run            WNS      TNS       Cells
=============  =======  ========  ======
02             -5.534   -659.0    26,136
03             -0.465   -0.465    26,136
=============  =======  ========  ======
