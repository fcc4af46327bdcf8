t07: the top on the routed partition's views, stopped at global route
====================================================================

t07 rebuilds the top from its floorplan on the views that the routed partition wrote (p10), with the scan stitch, clock tree and repair of t06. The partition's fast view gives a clock pin of 21 fF and a clock tree path of 64.3 to 161.6 ps, the early end being its SRAMs, so each partition's pin is aimed 161.6 ps ahead of the top's flops and the hold exclusion of t06 no longer applies::

   Partition clock: top registers on clk 4899, mean arrival 268.7 ps, partition insertion 161.6 ps from build/partition/abstract/bmod_partition_fast.lib, fast corner
   Partition u_part2 clock on clk (tap at 0.0 ps): pin at 184.5 ps, target 107.1 ps (fast corner, estimated)

The trunk has no tap early enough for the pins far from the clock port, so P0 to P2 were fed from the port or the trunk's first buffer, and the repair after the tree then moved the whole tree later. After repair the pins stood 205 to 225 ps against a target of 200 ps for P0 to P2, and P3 stood at 120 ps, 80 ps early.

.. list-table:: After the tree (placement parasitics)
   :header-rows: 1

   * - figure
     - t06 (placed views)
     - t07 (routed views)
   * - clk latency at the top's flops, mean at FF and SS, ps
     - 314.3, 539.0
     - 362.0, 597.6
   * - port registers from their mean, FF and SS, ps
     - 15.9, 33.2
     - 16.3, 33.1
   * - partition clock pins at FF, ps
     - 528 to 587
     - 120 to 225
   * - worst setup at SS, ps
     - -33.2 (TNS -104.6)
     - -40.0 (TNS -174.3)
   * - worst hold at SS and FF, ps
     - 6.3, 5.9 (partition inputs left out)
     - 2.3, 5.9
   * - hold buffers
     - 1,216 (1.6% of cell area)
     - 1,605 (2.1%)
   * - cells
     - 38,808
     - 39,172

Global route took the clock root's non-default rules off beforehand (23 nets), since the router otherwise drops them one per ten rounds, and gave M6 and M7 an adjustment of 0.10. After 30 rounds 122 overflow remained and the router stopped::

   M2              659006        175321           26.60%             2 /  0 / 28
   M4              647501        131299           20.28%             3 /  0 / 28
   M6             1133082         63007            5.56%             4 /  0 / 56
   Total          5927072        604941           10.21%             9 /  2 / 122
   [ERROR GRT-0116] Global routing finished with congestion.

Every marker lies within x 200 to 250 um and y 130 to 150 um: the spine east of the inner corner, between the notch's north edge with the dac_q pins and P1's pin edge. The picture shows why: the placer packs the hub's logic against the spine at the inner corner and leaves the south of the hub nearly empty. The next run needs room there before it is routed, for example a density screen or soft blockage over the spine east of the corner and the hub's northeast corner, and DAC registers spread along both notch edges.

Not done: detailed route, GDS and the sign-off of the layout, the shift-mode timing of the chains (the partition's views have no arc to scan_out), and a scan shift simulation of the top.

The top after the tree, from the failed global route's database (rows white, cells grey, flops green, clock gates yellow, macros blue, pins red):

.. image:: t07.png
