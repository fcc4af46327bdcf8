p06: scan controls left free in the flow
========================================

In p04 and p05 the functional SDC held ``scan_en`` at 0 by case analysis in every stage of the flow. The resizer leaves a constant net alone, so the scan enable reached its 4,709 scan inputs unbuffered. A global route of the p04 database (M2 to M5, the platform's 0.25 adjustment) showed it as the largest net::

   [INFO GRT-0002] Maximum degree: 4692

The same route had no overflow at all, with 32% of M2 and M3 and 21% of all tracks in use, so the placer's pessimistic estimate in p04 (weighted congestion 1.09) does not stand in the way of routing.

Fix: a floorplan hook (``flow/scripts/scan_controls.tcl``) removes the case analysis on ``scan_en`` and ``test_mode`` before the flow writes its own copy of the SDC. The committed SDCs keep it, and every report and check reads those. In p06 the ``scan_en`` port drives one port buffer, and the largest nets left are the clock and the gated delay-line clocks (2,555 and 217 pins).

The CI report reads each mode in a session of its own, because a second SDC only adds to the first (with the shift SDC read first, its 3 ns output delays stayed behind and gave a WNS of -2,335 ps in the functional mode). In scan shift OpenSTA passes no edge through a clock gate whose SE is held at 1, so the shift session alone gives each such gate a generated clock. Without it, check_setup counted 2,980 gated registers as unconstrained endpoints; with it, both modes are clean. Naming the master clock keeps that session to seconds; the master search alone ran for 8 minutes.

The RTL changed between p05 and p06 (28,230 to 26,475 cells after synthesis), so the outline shrank with it:

.. list-table::
   :header-rows: 1

   * - figure
     - p05
     - p06
   * - cells after synthesis
     - 28,230
     - 26,475
   * - die side (um)
     - 123.93
     - 120.96
   * - placed cells, taps left out
     - 29,074
     - 27,329
   * - utilization, placed
     - 0.511
     - 0.513
   * - WNS at SS (ps)
     - +80.1
     - +16.3

The worst p06 path is RTL: 21 stages from the ``seq_sync`` pin register through an OR decode to ``round_modulation[0]``, 862 ps against 878 ps required::

   seq_sync_q$_DFF_P_/CLK -> QN                         80.3
   _26669_ BUFx3, _26670_ INVx2                         166.8
   OR3, BUFx2, OR4, OR2, OR3, OA21, OR4, OR4 (decode)   531.7
   _27001_ BUFx2 (fanout 9)                             582.0
   OA21, AO21, AOI221, INV, OR4, BUFx2, OAI22           861.8
   round_modulation[0]$_SDFFCE_PN0P_/D, setup 35.0      slack +16.3

It meets, but with more gate levels than the 12 to 15 that the clock allows, and with 16 ps left for the tree and routing.

p07 rebuilt the partition from the committed settings, every stage from its content key, and gave the same figures. ``make ci-flow`` took under 7 minutes on four threads (synthesis 1.6, floorplan 1.3, placement 2.4, reports 1.4), and ``signoff run --early`` on the placed database passed lock, placement, exceptions, constrained and sdc.

Not checked: hold (the fast corner with ideal clocks reads -4.1 ps before any tree), routing, and the stitched chains.

The placed partition (rows white, cells grey, flops green, clock gates yellow, macros blue, pins red):

.. image:: p06.png
