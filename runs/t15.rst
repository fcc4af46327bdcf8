t15: the top's A0 layout, with the tree aimed at both corners and a closure ECO
===============================================================================

t15 rebuilds the top from t13's placement (same RTL, grid, pins and placement scripts) with the tree of f71845a, which took in what t13 showed:

- a BUFx16f at the clock pin, so that the tree is built from it and the port's own net is short;
- clock routes along an L where that keeps off the macros, else through the spine, with repeaters at most 80 um apart (at 50 um, and pushed off P2 onto far rows, they added 110 ps to some branches in t13);
- each partition pin and each port-register group aimed at the mean of its fast and slow errors, since a route scales by about 1.8 between the corners, the top's registers by 1.82 and the partition's port registers by 1.56;
- the plan SRAMs' first buffer moved beside its tap and the wire on to the SRAM routed;
- port groups and routes never tap the partitions', SRAMs' or lockup latches' own nets (in t13 the strobe registers hung on a lockup latches' net and broke port skew at SS).

An intermediate run (t14, stopped after global route) had the same aim as t13, at the fast corner alone, and left the pins 40 to 70 ps early at SS after the tree (estimated); that is where the shared error came from.

.. list-table::
   :header-rows: 1

   * - figure (flow reports, estimated before route, extracted after)
     - t13
     - t15
   * - port skew after the tree, fast / slow
     - 8.1 / 7.9 ps (47.5 ps at SS after route, sign-off)
     - 6.6 / 17.0 ps; 8.6 / 9.3 ps after route
   * - partition pins after route, against their targets, fast / slow
     - -3 to +14 ps / -23 to -49 ps
     - +5 to +19 ps / -2 to -19 ps
   * - setup / hold at SS after route
     - +1.6 / -39.0 ps
     - +5.8 / -6.6 ps
   * - hold at FF after route
     - -5.6 ps
     - -7.7 ps
   * - B0 delta on the clock-tree database
     - 0.81%
     - 1.17% (limit 1.5%)
   * - detailed route
     - 30 min, 0 violations
     - 42 min, 0 violations

``scripts/check_b0_delta.py`` on t15's clock-tree database also listed the clock port's net at 272 ps: the plan SRAMs' attachment had taken the clock port itself as its tap, and its first buffers stood 137 um away. The tree is not frozen until A0 signs off, so the closure ECO (``make eco-top``, ``flow/scripts/eco_repair.tcl`` with ``BMOD_ECO_CLOCK_PORT=clk``) moves those two loads behind a BUFx16f beside the pin before it repairs. On the parasitics of a sign-off run on the routed database it then added 5 buffers for slew and 230 hold buffers, resized and moved nothing, and routed the changed nets again (19 minutes, 0 violations)::

   figure before_func_setup_slow 5.8    figure after_func_setup_slow 1.9
   figure before_func_hold_slow -6.6    figure after_func_hold_slow 4.5
   figure before_func_hold_fast -7.7    figure after_func_hold_fast 3.0
   figure before_func_slew_violations 3 figure after_func_slew_violations 0
   figure cells_added 236

Whole sign-off run on the ECO's layout (``signoff run signoff/tandil_bmod.toml --record``, 10 threads, 49 minutes)::

   SIGNOFF PASS tandil_bmod: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   slack setup/func/SS | 0.001903 ns (at least 0), u_sequencer.running$_SDFFE_PP0P_/QN to u_sequencer.ctx_run$_SDFF_PN0_/D
   slack hold/func/FF | 0.003037 ns (at least 0), u_channelizer.u_polyphase.g_tap[2].operand_im[17]$_DFF_P_/QN to ...history_im[10][4]$_SDFF_PN0_/SI
   electrical slew/func/SS | 0 pins over; worst u_router.almost_full[6]$_DFF_P_/D 0.1347 ns (at most 0.15)
   clocks slew/func/TT | 37.704 ps (at most 60), scan_lockup_part1[0]$_DLATCH_N_/CLK; 0 of 5027 pins over
   clocks port_skew/func/SS/clk | 0.016403 ns (at most 0.04706)
   ir drop/VDD | 1.136 % (at most 2), 7.95 mV at u_plan.g_bank[1].u_sram.u_macro
   ir drop/VSS | 1.2673 % (at most 2), 8.87 mV at u_part3
   power total | 198.5 mW on the run test=workload, mode func, corner TT
   goals die_area_um2 | 1.1086e+05 (at most 1.11e+05)

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - t12
     - t15
   * - setup at SS
     - -16.7 ps
     - +1.9 ps
   * - hold at SS / FF
     - -42.0 / -22.7 ps
     - +4.5 / +3.0 ps
   * - worst slew at SS
     - 289.5 ps on 29 clock pins
     - 134.7 ps, a data pin
   * - clock-pin slew at TT
     - 246.3 ps on 60 pins
     - 37.7 ps
   * - IR drop VDD / VSS
     - 4.96% / 7.11%
     - 1.14% / 1.27%
   * - DRC markers at the grid's stacks (V6.S.1-2-3, M6.W.2, M6.W.3)
     - 24,153 / 349 / 32
     - none (drc passes)
   * - equiv, rtl, constrained, sdc
     - open
     - pass

The project's checks on the same builds: ``scripts/flat_timing.py`` passes at SS and FF in both modes (setup +1.9 ps at SS, hold +3.0 ps at FF, partition port registers +1.6 to +23.1 ps from the top's, window 30 ps); ``scripts/check_scan.py --level top`` on the ECO's netlist passes on all five chains (after the check learned that the ``test_mode`` AND may take the chain on its B input); ``scripts/check_targets.py --level top`` passes (SLVT 1.36%, hold buffers 3.28% before the ECO, channels 12.00 um, spine 12.00 um); ``scripts/check_b0_delta.py --level top`` passes at 1.17%; ``scripts/check_xprop.py`` passes on the new synthesized netlists. Not run: ``make signoff`` in one go; its steps were run one by one on these builds. The top was built in a second work folder from t13's placement and renamed to ``build/top``, with its stage keys written again for that folder.

The top by unit after the ECO (router along the west spine, the hub's control, plan and strobe registers in the east strip, transform, polyphase and rotator under the spine):

.. image:: t15.png

Routing congestion after global route (no overflow; the partitions read full on M6/M7 only where the grid's straps cover their tracks):

.. image:: t15_congestion.png
