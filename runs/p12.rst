p12: the partition's sign-off run with stack sources and the restart bench
=========================================================================

p12 is the partition rebuilt by ``make final-top`` after the top's RTL changed (the partition's synthesis key takes every file in ``rtl/``). Synthesis, placement, tree and global route came out byte-identical to p11, and the routed figures are p11's (setup +8.0 ps, hold +7.0 ps, 30,882 cells). Three things changed around it:

- the views keep their scan arcs and give the port registers' mean clock latency (130.6 ps at FF, 157.4 ps at TT, 204.0 ps at SS), which the top aims its clock pins by;
- sign-off feeds each rail at the points where the top's new via stacks land on the partition's M5 pins (462 VDD and 528 VSS points, ``flow/scripts/power_sources.py``) instead of along every pin;
- the bench has a ``restart`` run with a fifth partition at its own pins and a reset in mid-operation.

Whole sign-off run (``signoff run signoff/bmod_partition.toml --record``, 4 threads)::

   SIGNOFF PASS bmod_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ir drop/VDD | 0.43929 % (at most 1), 3.07 mV at clkbuf_3_7_0_clk_regs (63.396, 85.59)
   ir drop/VSS | 0.43271 % (at most 1), 3.03 mV at clkbuf_5_31__f_clk_regs (63.396, 78.3)
   mutants: survivor 15 (all): rtl/bmod_clock_gate.sv:9 ... u_context.g_carrier[3].u_active_gate.u_icg
   mutants: survivor 18 (all): rtl/bmod_nco.sv:63 ... u_nco.g_carrier[0].u_phi_gate.enable

.. list-table::
   :header-rows: 1

   * - figure
     - p11
     - p12
   * - IR drop VDD / VSS
     - 0.40% / 0.40% (fed along every pin)
     - 0.44% / 0.43% (fed at the stack points)
   * - mutants caught
     - 26 of 30, 16 of 20
     - 28 of 30, 20 of 20
   * - bench runs
     - 11
     - 12

The two survivors are read in the specification (Verification, Surviving mutants): neither changes a value that a zero-delay simulation can see. Not run on p12: flat timing with the new top, which waits for t13.

The partition by unit after routing (queues and symbol fetch under the SRAMs, filter at the west, mixer at the east, NCO and contexts between):

.. image:: p12.png
