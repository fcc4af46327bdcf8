p09: SRAM clock pins hung on the trunk
======================================

First clock tree on the partition (p08's placement rebuilt from its content keys). The flow now takes the SRAM clock pins off the clock net before the tree is built (``flow/scripts/cts_sram_detach.tcl``), builds a BUFx12 tree with the clock wires estimated on M5, and after the tree hangs each SRAM back on the register tree 65 ps ahead of the registers that drive its inputs at the fast corner. The functional SDC is then read again with the tree built, so the port budgets count from the tree's mean arrival, and setup and hold are repaired with 6 ps of hold margin (``flow/scripts/cts_repair.tcl``).

In p09 the hook connected each SRAM clock pin straight to the trunk net whose driver arrived at the target, judged by the arrival at the driver's output::

   SRAM g_queue\[1\].u_queue.u_sram.u_macro clock on clknet_0_clk_regs at 54.8 ps, registers from 126.8 ps (fast corner, estimated)
   SRAM u_nco.u_table.u_macro clock on clknet_0_clk_regs at 54.8 ps, registers from 126.7 ps (fast corner, estimated)

Hold repair then found the SRAM inputs the worst endpoints of all::

   [INFO RSZ-0046] Found 940 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -166.818 | -25803.275 | u_nco.u_table.u_macro/wd_in[2]
   [INFO RSZ-0032] Inserted 2257 hold buffers.

The table SRAM's clock pin arrived 296 ps after the root buffer's output. Four 25 fF SRAM clock pins had been added to a root net that spans the core, the net grew to 134 fF, and the slew at the far SRAM pin reached 668 ps. The SRAMs were clocked about 240 ps after their registers instead of 65 ps ahead, and hold repair strung up to 18 buffers on each SRAM input (``u_cfg.host_wdata[2]`` to ``wd_in[2]``).

Fix, taken into p10: each SRAM gets two BUFx12 of its own, one beside its clock pin and one halfway to the tap, and the hook measures the arrival at the SRAM pin for a few taps and keeps the latest that still meets the offset. A single buffer beside the pin, fed from the clock port itself, still arrived at 83 ps against registers at 132 to 145 ps, which is why there are two. No tap on the tree is early enough, so every SRAM ends up fed from the clock port net, 49 to 63 ps ahead of its earliest register at the fast corner (estimated on placement parasitics).

.. list-table::
   :header-rows: 1

   * - figure after the tree (placement parasitics)
     - p09
     - p10
   * - hold buffers inserted
     - 2,257
     - 509
   * - hold-buffer share of cell area
     - 5.5%
     - 0.88%
   * - worst SRAM-input hold at FF, after repair (ps)
     - +5.6
     - +47.3
   * - worst SRAM-input hold at SS, after repair (ps)
     - +173.9
     - +138.3
   * - WNS at SS (ps)
     - +3.6
     - +3.6
   * - worst hold at FF (ps)
     - +5.6
     - +5.8

p09 went on to global routing, with no overflow on any layer (23.6% of the M2 to M5 resources in use, 228,482 um of wire) and 227 more hold buffers. Its detailed route was stopped at 60% (4,734 violations left at that point), once p10's tree was ready; it was not judged further.
