t13: the top with the new grid, the scan wiring in the RTL and the reworked tree
==============================================================================

t13 is ``make final-top`` (NUM_CORES=8) on p12's views, with the top's RTL wiring the partitions' chains and lockup latches, the strobe pins over the east strip, the M8/M9 mesh with stacks on the partitions' pin midpoints, and the clock tree of a8f81fd: partition pins aimed by the port registers at the fast corner, clock routes with repeaters, long tree wires repaired, port groups of at most 16 registers a leaf hung after the first repair, lockup latches on their partition's clock.

Global route ended with no overflow (M6 4.81% and M7 0.08% used, with the new M6/M7 straps over the partitions)::

   M6              950840         45690            4.81%             0 /  0 /  0
   Total          5379250        584915           10.87%             0 /  0 /  0

Detailed route took 30 minutes and ended clean (``Number of violations = 0``). The final report read setup +1.6 ps and hold -39.0 ps at SS, -5.6 ps at FF.

A sign-off run of the classes that t12 left open (``--only structure,crossings,equiv,rtl,constrained,sdc,exceptions,levels,grid,ir,clocks,electrical,slack``):

.. list-table::
   :header-rows: 1

   * - check
     - t12
     - t13
   * - ir
     - 4.96% VDD, 7.11% VSS
     - 1.14% VDD (at u_plan.g_bank[1]), 1.27% VSS (at u_part3), fed at 592 and 600 bump points
   * - equiv, rtl
     - 16 partition scan inputs differ
     - pass
   * - constrained
     - 16 lockup latch D pins
     - pass
   * - sdc
     - scan inputs without a port entry
     - pass
   * - electrical
     - 289.5 ps on 29 clock pins
     - no clock pin over; two data pins, ``wire525/A`` 221.1 ps and ``_59518_/Y`` 174.6 ps at SS
   * - clocks
     - 246.3 ps clock-pin slew at TT
     - clock-pin slew passes; port skew 47.5 ps at SS against 47.06, the strobe registers, whose leaf took a lockup latches' net as its tap
   * - slack
     - setup -16.7 ps, hold -42.0 ps
     - setup +1.6 ps; hold -39.0 ps at SS on 128 endpoints and -5.6 ps at FF, the plan SRAMs' read data
   * - crossings
     - pass
     - fails only on the static entry for the partitions' scan outputs, which now meets no crossing; the entry is removed

The sequencer's loop is gone from the worst paths. The plan SRAMs' read data still misses hold at SS: their capture registers sit on a branch that the tree builder drove from 137 um away, 735 ps late at SS, while the SRAMs are aimed 65 ps ahead of their earliest input register. ``scripts/check_b0_delta.py --level top`` on t13's clock-tree database: 0.81% (335 of 41,209 instances), within 1.5%, but four clock nets over B0's 110 ps: the clock port's own net and three nets of the plan SRAMs' attachments, whose first buffer stood halfway to a far tap and whose repeaters were pushed off P2.

Its partition pins were aimed at the fast corner alone. The views' port registers scale from fast to slow by 1.56 (130.6 to 204.0 ps) and the top's registers by 1.86, so after routing the pins stood -3 to +14 ps from their target at FF but 23 to 49 ps early at SS (257.0 to 282.9 ps against 306.1 ps). Not run on t13: drc, lvs, the function checks, flat timing. t14 and t15 (the next records) took these findings into the tree.

The top by unit after routing (router along the west spine, hub and plan in the east strip, transform, polyphase and rotator in the hub under the spine):

.. image:: t13.png
