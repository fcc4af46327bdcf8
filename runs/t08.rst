t08: top on a 12 um spine with the east spine kept for routing (old partition views)
====================================================================================

t08 rebuilds the top from synthesis on the new RTL (one core-reset register per hub unit) and on a copy of p10's partition views, to judge the floorplan changes at global route while the partition was rebuilt (p11). It ran in a work folder of its own (``make TOP=build/top_trial PART=build/trial_part``).

Changes against t07:

- Outline H = 2P + 24 with the north row on the north edge and P3 12 um above the south edge, so the spine is 12 um wide on both sides of the inner corner (B5). The core's rows stop below the north edge, so the north row is placed in the database rather than by ``place_macro`` (MPL-0034 otherwise).
- A soft placement blockage over the spine east of the inner corner, where t07 overflowed.
- DAC pins four tracks apart, placement density 0.45 (the hub is near 40% full), slew repaired with a 30% margin, hold with 12 ps.
- A partition clock pin that the trunk can't reach early enough is fed from a buffer at the clock port instead of the port's own net, which t07 had loaded with a long wire (1,131 ps of slew there at SS).

The hub now fills evenly and the spine east of the corner holds only repair buffers. Global route converged with no overflow::

   M2              644009        216951           33.69%             0 /  0 /  0
   M6             1129979         50272            4.45%             0 /  0 /  0
   Total          5887227        592695           10.07%             0 /  0 /  0

.. list-table:: After the tree (placement parasitics)
   :header-rows: 1

   * - figure
     - t07
     - t08
   * - worst setup at SS (ps)
     - -40.0
     - +13.9
   * - worst hold at SS / FF (ps)
     - +2.3 / +5.9
     - +12.7 / +11.9
   * - port registers from their mean, SS / FF (ps)
     - 33.1 / 16.3
     - 40.1 / 30.4
   * - global-route overflow
     - 122
     - 0
   * - hold-buffer share of cell area
     - 2.1%
     - 4.0%

The reset distribution, t07's worst path, is gone from the worst paths. Two faults showed up:

- Detailed routing stopped on its first pass: ``[ERROR DRT-0255] Maze Route cannot find path of net clk`` and the same on ``scan_in[4]``, two of the north-edge M7 pins. Moving the core's top edge back from under the pins (t09) did not change it.
- The port-register spread grew to 40.1 ps at SS, all of it from ``u_dac.dac_valid``, which the tree put on a leaf 50 ps later than the other DAC registers. ``flow/scripts/top_port_clocks.tcl`` now moves such a register onto its group's common leaf (24 ps at SS on this database).

u_part3 was fed from the port's buffer and stood 41 ps ahead of its target once the repaired tree read 45 ps later than at attachment, so ``flow/scripts/top_partition_delay.tcl`` now adds delay buffers in front of such a pin after the repair (five BUFx2 on this database, 151.2 ps against 152.1 ps at FF).

The top after the tree (rows white, cells grey, flops green, macros blue, pins red):

.. image:: t08.png
