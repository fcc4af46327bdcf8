t06: scan chains and clock tree at the top
==========================================

t06 takes the top from its placement to a built tree. It runs on the partition's views from its placed database (``build/partition/abstract`` of p07), so every figure at the partition boundary is an estimate until the views come from the routed partition.

Scan
----

The chains are stitched by ``flow/scripts/top_scan_stitch.tcl`` right after global placement. Each core chain enters at its north pin, runs through chain i of the four partitions in the order P0, P3, P1, P2 (west to east along the spine, P0 and P3 facing each other below the scan pins), then through a quarter of the top's own clk flops, cut into x bands and swept in 5 um rows::

   Scan flops: 4896 on clk, 99 on hclk
   Partition order: u_part0 u_part3 u_part1 u_part2
   Scan chain 0: 4 partitions, 4 lockup latches, 1224 top flops from ...partial_sum\[13\]$_DFF_P_ to u_sequencer.start$_DFF_P_
   Scan chain 4: 99 hclk flops from u_bridge_fabric.payload_addr\[2\]$_DFFE_PP_ to u_ahb_slave.hrdata\[2\]$_DFFE_PP_

A ``DLLx1_ASAP7_75t_L`` lockup latch, open while clk is low, follows each partition's ``scan_out[i]`` (16 latches, listed under ``[[allow]]``). Synchronizer first stages and the reset synchronizer stay plain flops, so no chain holds or ends on them, and the stitch stops with an error if one would. Each ``scan_out`` is the chain's tail ANDed with ``test_mode``.

The placement report found the 16 latches' D pins unconstrained in both modes::

   Warning: There are 16 unconstrained endpoints.
     scan_lockup_0_0/D

The partition's views are written in functional mode, where ``test_mode`` is 0 and ``scan_out`` is constant, so they have no arc to ``scan_out``. The top needs a view of the partition in shift mode for its shift timing, and a case analysis of 0 on the latches' D pins in its functional SDC. Neither is done yet.

Clock tree
----------

The SRAMs' and the partitions' clock pins are taken off the clock net before the tree is built (``flow/scripts/top_cts_detach.tcl``). The SRAMs are hung back on the register tree by the partition's own script, ahead of their registers. Each partition's pin gets a ``BUFx24`` in the spine, fed from the trunk so that the pin leads the top's flops by the insertion delay that the partition's fast view gives (``flow/scripts/top_cts_attach.tcl``). The placed view is timed from an ideal clock, so its insertion reads 0, and its clock pin carries the whole unbuffered clock net (1,538 fF at the fast corner). Even fed from the port, the pins came 260 to 320 ps late::

   Partition clock: top registers on clk 4899, mean arrival 268.6 ps, partition insertion 0.0 ps from build/partition/abstract/bmod_partition_fast.lib, fast corner
   Partition u_part2 clock on clk (tap at 0.0 ps): pin at 582.5 ps, target 268.6 ps (fast corner, estimated)

A first try with that lateness left in the repair inserted 5,800 hold buffers, nearly all on the 744 partition inputs. Because a routed view will not have this lateness, the repair after the tree now leaves hold at the partition inputs alone while the views are placed ones (a ``set_false_path -hold`` in the flow's session, never in the committed SDC). The repair then inserted 1,216 hold buffers, mostly at the SRAM inputs and on scan paths.

.. list-table:: After the tree (placement parasitics, fast corner early and slow corner late)
   :header-rows: 1

   * - figure
     - fast
     - slow
   * - clk latency at the top's flops, mean (min to max), ps
     - 314.3 (292.6 to 380.3)
     - 539.0 (511.6 to 626.4)
   * - hclk latency, mean, ps
     - 45.9
     - 89.9
   * - stream, strobe and DAC registers, largest distance from their mean, ps
     - 15.9
     - 33.2
   * - partition clock pins, ps
     - 528 to 587
     - 768 to 841
   * - plan SRAM clock pins, ps
     - 175 and 212
     - 288 and 334
   * - worst setup slack, ps
     - 125.4
     - -33.2 (TNS -104.6)
   * - worst hold slack, ps
     - 5.9
     - 6.3
   * - hold buffers, share of cell area
     - 1.6%
     -

The worst setup paths are still the core reset distribution from ``core_rst_n`` (t03). The port registers sit 3 ps outside the 30 ps window at the slow corner.

Global route
------------

The global router did not clear its overflow in 30 rounds of rip-up, dropped the clock root's non-default rule, and started 30 more. A two-round route of the same database gave the map::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              658852        182172           27.65%             4 /  1 / 529
   M6              984900         53871            5.47%             4 /  0 / 735
   Total          5297481        574217           10.84%            12 /  6 / 1689

Every overflow lies within x 200 to 240 um and y 100 to 160 um, that is the inner corner: the hub's northeast corner with the DAC registers and their pins, and the spine just east of the corner, where P1's sample bus comes in. The rest of the spine and the channels are clear. The routed partition's views arrived during this run, so t07 rebuilt the top from its floorplan on them.

Not checked here: flat timing across the boundary, the shift-mode timing of the chains, and a scan shift simulation of the top.
