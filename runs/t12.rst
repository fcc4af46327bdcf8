t12: the top routed to GDS, first whole sign-off run
====================================================

t12 is the first top run to reach GDS (``make final-top`` on p11's views, flow at d87ec5f). Its tree gave each port-register group a leaf of its own from a tap measured after the SDC was read again, and after repair::

   Port registers stream: 69 on a leaf from clknet_4_4_0_clk_regs (tap at 264.6 ps) and 0 delay buffers, mean 327.4 ps against the registers' 314.0 ps (fast corner, estimated)
   Partition u_part3 clock pin at 151.7 ps after 5 delay buffers, target 158.3 ps (fast corner, estimated)
   figure setup_slow 12.3
   figure hold_fast 12.0

Global route had no overflow, and detailed routing ended clean in 21 minutes (10,883 violations after the first pass)::

   [INFO DRT-0199]   Number of violations = 0.
   Total number of vias = 438107.

ORFS's final report first stopped on ``[ERROR ODB-1111] You cannot delete a system created obstruction``: it deletes every obstruction, and OpenROAD keeps its own over the notch of the L die. The delay buffers' nets also carried their instances' names, which Yosys rejects in a netlist. The final stage now passes over those obstructions and renames such nets (adb20d2), and was run again on the routed database.

Whole sign-off run (``signoff run signoff/tandil_bmod.toml --record``), on extracted parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -16.7 ps at SS on 5 endpoints (u_sequencer.running through the strobe logic and back). Hold -42.0 ps at SS, -22.7 ps at FF on 73 to 111 endpoints, all of them the plan SRAMs' read data
   * - electrical
     - 289.5 ps of slew on 29 clock pins (u_part2_clock_buffer/A, leaf buffers on long wires)
   * - clocks
     - 246.3 ps of clock-pin slew at TT on 60 pins (the stream registers' leaf); port registers pass
   * - ir
     - 4.96% on VDD and 7.11% on VSS, at the partitions
   * - constrained
     - the 16 lockup latches' D pins
   * - equiv, rtl
     - the partitions' 16 scan inputs, rewired by the stitch, are not under [[inserted]]
   * - sdc
     - the scan inputs' functional budgets have no [[timing.port]] entry
   * - drc
     - 24,153 V6 spacing markers and 381 M6 width markers, all at the grid's via stacks from the M8 straps down to M5 (pdngen's default cut pitch, and M6 pads as tall as the 1.6 um straps)
   * - structure, crossings
     - three unread AHB inputs and the bridge's crossings were not listed. With [[allow]] and [[crossing]] entries added after the run, ``signoff run --only structure,crossings`` passes both
   * - lvs, levels, placement, macros, grid, routing, antenna, corners, parasitics, power (198.45 mW at TT on the workload), gatesim, bench, coverage, mutants, size, design
     - pass

The plan SRAMs read 82 and 89 ps at FF against 295 ps at the top's registers. Their clocks are attached from the clock port through two BUFx12, the first tap that meets the 65 ps offset, and at the top that is 213 ps ahead. ``flow/scripts/top_sram_clocks.tcl`` now adds delay buffers until each is within 15 ps of its target (235.7 ps against 244.6 ps on t12's clock-tree database), and the tree keeps 30 ps of setup margin since routing and extraction took 29 ps. Neither has been through a full run.

The project's checks on t12:

- ``scripts/check_targets.py --level top``: passes. Channels at most 12.00 um, spine 12.00 um clear of the notch, SLVT 1.40%, hold buffers 4.44% of cell area.
- ``scripts/check_scan.py --level top``: passes on all five chains (5,431, 5,431, 5,431, 5,421 and 99 flops, four lockup latches on each core chain).
- ``scripts/flat_timing.py`` on the sign-off netlists and SPEFs of t12 and p11: fails. Setup -17.0 ps at SS (the sequencer loop), hold -42.0 ps at SS and -22.7 ps at FF on the plan SRAMs' read data, and -34.4 ps at FF in shift from u_part3's chain ends into the lockup latches, which the top's tree clocks after the partitions' flops. Each partition's port registers stand 32 to 70 ps ahead of the top registers that talk to them, since each clock pin was aimed by the view's latest register rather than by its port registers.
- ``scripts/check_b0_delta.py --level top``: fails at 1.73% of the instances against 1.5%, 708 of the 738 being hold endpoints under 5 ps.

Not done on t12: a whole sign-off run with the added [[crossing]] and [[allow]] entries (only those two checks were run again), and an ECO on the routed database for the hold and setup misses.

The top after the clock tree (rows white, cells grey, flops green, macros blue, pins red):

.. image:: t12.png
