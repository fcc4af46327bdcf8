p04: partition placed at the measured growth
============================================

RTL of the second drop (28,743 cells after synthesis, 3,921.9 um2). p03 had placed the same netlist on an outline sized with an assumed growth of 1.15 from synthesis to placement, and measured 1.116 (3,921.9 to 4,375.9 um2). p04 takes the measured 1.12, which gives a 122.31 um core (124.47 um die) against 123.39 um in p03. The tree and hold buffers are still to come, so the outline carries an allowance of 5% of the placed cell area for them.

.. list-table::
   :header-rows: 1

   * - figure
     - p03
     - p04
   * - core side (um)
     - 123.39
     - 122.31
   * - cells, taps left out
     - 29,448
     - 28,904
   * - cell area (um2)
     - 4,375.9
     - 4,298.7
   * - utilization, placed (p03 without its taps)
     - 0.495
     - 0.507
   * - utilization with the 5% allowance
     - about 0.51
     - 0.522
   * - WNS at SS (ps)
     - +54.8
     - +89.6
   * - TNS (ps)
     - 0
     - 0

Timing is read at the slow corner on placement parasitics with ideal clocks, scan flops, the clock gates, 5% derates (10% on the SRAMs) and 28 ps of uncertainty. The post-resize repair found nothing to do (``[INFO RSZ-0098] No setup violations found``). The worst path runs from the phase counter through the NCO's load decode, 17 stages, 800 ps, and 89.6 ps of slack::

   phase_count[2]$_SDFF_PN0_/CLK -> QN      101.0
   ... OR4x1, OR2x2, OR3x1 decode ...      494.6
   _29906_/Y (NOR3x1)                      562.4
   _29907_, _29908_, _35775_ (BUFx2)       780.7   three synthesis buffers on a fanout of 30
   u_nco.phase_used[11]$_SDFFCE_PP0P_/D    800.3

Routability is the open question. The placer's congestion estimate did not reach its target::

   [INFO GPL-0042] Number of overflowed tiles: 9231 (19.60%)
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1005] Routability final weighted congestion: 1.0937

Signals have M2 to M5 only, and the M5 straps take part of M5, so a global route of this database is the next thing to read before the outline is frozen.

The floorplan check passed on this database (utilization 0.522, 260 pins on the south edge in the planned order, 4,671 flops all scan flops, no synchronizer in this level). It failed, as it must, on a scratch copy of the settings with ``MAX_ROUTING_LAYER = M6``::

   FAIL: MAX_ROUTING_LAYER is M6, not M5
   check_floorplan: FAIL

and on a database that does not exist (``check_floorplan: no database build/nothing.odb``, exit 1). ``make ci-floorplan-bad`` repeats such a failure in CI, with a copy of the settings that asks for 60% utilization. The CI report check passed, and failed on two scratch SDCs: one with a ``set_load`` on a port name that does not exist, and one without its output delays::

   FAIL: sdc bmod_partition_func.sdc: [WARNING STA-0366] port 'smp_vald' not found.
   FAIL: check_setup bmod_partition_func.sdc: Warning: There are 70 unconstrained endpoints.

Not checked: the clock tree, hold, routing and the stitched scan chains.

The placed partition (rows white, cells grey, flops green, clock gates yellow, macros blue, pins red):

.. image:: p04.png
