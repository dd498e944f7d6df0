Run 01: size at the first full synthesis
========================================

The first synthesis of the whole RTL, at 16 profiles and the slow corner, gave
19,828 cells (buffers and ties aside) against the 34,000 planned.

==========  ======  =========
Unit        Cells   Registers
==========  ======  =========
u_regs      12,217  2,497
u_ingress    2,409  1,276
u_dequeue    2,382  1,274
u_enqueue    2,176    497
u_freelist     627    125
==========  ======  =========

The register block is most of the logic, about 750 cells a profile, mostly its
three 32-bit counters and the read select. The profile count is the only size
parameter, so it was raised to the allowed maximum of 24, which gave 26,136
cells (run 02). That is still 7,900 under the plan, and the plan's size is
corrected to the measured figure rather than padded.

The worst path after global placement was the register read select,
``u_regs.core_read_data[4]`` at -3.48 ns: an 8:1 field select in each profile
and a 16-way OR, all within one cycle. The read now selects four profiles at a
time into registers and ORs the groups one cycle later. A register access
already takes several cycles of each clock, so the added cycle costs nothing
at the AHB port.
