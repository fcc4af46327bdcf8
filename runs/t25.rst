t25: u_part0's clock pin earlier, and flat timing met on the top from e513993's RTL
==================================================================================

t24's flat timing failed on the top's layout from e513993's RTL: ``u_part0``'s port registers were clocked 30.0 ps after the top's registers that face them at SS (window 30 ps), and hold at FF was -0.0 ps on ``u_router.sym_data[58]`` into ``u_part0``'s port register. The pin had to come earlier. t25 adds a first step to the top's closure ECO (bd1a13c, ``eco/partition_clock.tcl``) and builds everything after it again: the closure ECO, the top's A0 record and release run, the B0 goals and rounds, the B0 record and release run, flat timing and the top's own checks, views, stand-alone SDCs and hand-off. The partition, the top's flow up to ``6_final`` and the routed extraction were t24's, in the same build folder, and their keys were unchanged. The stages were started by hand in a clone, in ``make signoff``'s order and with its commands. Threads: 8 for the closure ECO, 6 for the B0 rounds and the A0 release run, 12 for the record runs and the B0 release run (the sign-off command's timer; no stage routes at that count).

.. figure:: t25.png

   The top's A0 database, ``7_eco.odb`` 07718e13, by unit (``flow/scripts/layout_png.py --units``, 560 px). The placement is t24's apart from the closure ECO's cells.

Cause
-----

The tree step aims every partition's clock pin at one target, from the mean arrival of all the top's registers less the views' port-register latency (``flow/scripts/top_cts_attach.tcl``). Flat timing compares each partition's 207 port registers with the 206 top registers that face them. At A0 SS those top registers' mean clock arrival runs from 488.2 ps (``u_part3``'s) to 499.5 ps (``u_part1``'s), and ``u_part0``'s pin came out the latest of the four: in the top's A0 run on the views, 277.5 and 314.9 ps early and late at SS, against ``u_part2``'s 256.1 and 290.3 ps. Its route takes the tree's ``delaynet_3_clk`` through two BUFx12 route buffers, 85 um apart, to its BUFx24 clock buffer beside the partition.

Swapped in the timer alone on t24's A0 database and sign-off parasitics, the three cells that the tree step placed for that pin alone (``u_part0_clock_buffer``, ``u_part0_clock_route_1``, ``u_part0_clock_route_0``), LVT to SLVT, moved the pin 16.2 ps earlier at SS (midway between early and late) and 5.6 ps at FF. Hold into ``u_part0`` in that session rose from +3.6 to +9.5 ps at FF, and setup into it fell from +160.5 to +145.2 ps at SS. Before the closure ECO's repair no path into ``u_part0`` read less than +3.44 ps of hold at FF on the views, so the repair had none of them to hold to its 3 ps margin, which flat timing reads about 3.6 ps lower. The lockup latches hang on the pin's net through a buffer of their own, so they move with the pin and the scan crossings keep their half cycle.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - partition clock pins (``eco/partition_clock.tcl``, the first step of ``make eco-top NUM_CORES=8``)
     - three cells LVT to SLVT in place, no net touched: ``u_part0/clk`` at 187.2 and 320.0 ps, was 192.4 and 337.1 ps (fast early, slow late; -5.2 and -17.2 ps); ``7_clock.odb`` 22a89b01
     - 5 min
   * - top closure ECO (``eco/eco_repair.tcl`` from ``7_clock.odb`` with the routed database's parasitics)
     - 215 added, 13 resized, 5 moved, 458 nets routed again; func setup +5.2 ps, hold +4.9 ps at the slow corner and +3.3 ps at the fast one. ``7_eco.odb`` 07718e13, GDS 2886fe9d
     - 20 min
   * - top A0 record (``signoff run signoff/tandil_bmod.toml --record --only slack,size,routing,exceptions,constrained,frozen,goals,power``, 1ffbc4e)
     - setup +5.152 ps (was +4.652), hold +3.298 ps (was +2.981), 198.543 mW. ``goals`` errs in such a run, since ``--only`` measures no die area and no bench
     - 7 min
   * - B0 goals (1ffbc4e)
     - A0's setup per mode and corner from that run: func SS/TT/FF +5.152/+155.853/+211.410 ps, shift +178.428/+369.554/+475.923 ps (t22's were +4.652/+156.850/+211.433 and +178.437/+369.564/+476.077 ps)
     -
   * - top A0 release run (``signoff run signoff/tandil_bmod.toml -j 6 --release``)
     - ``SIGNOFF PASS tandil_bmod: 30 passed``; setup +5.152 ps, hold +3.298 ps at FF (+4.911 at SS, +5.401 at TT), 198.54 mW, 41,260 placed cells, record 17 of 17
     - 42 min
   * - top B0 rounds (``make b0-top NUM_CORES=6``)
     - round 1 added 774, resized 77, moved 29; round 2 added 32, resized 12 (func SS +4.1 ps); round 3 swapped 12 in place. ``7_b0.odb`` d64d0933, GDS 639c8b7e. The rounds' last figures: func SS +9.2, TT +169.0, FF +218.8 ps; shift SS +212.4, TT +388.7, FF +486.2 ps; hold +3.1 ps at the fast corner
     - 62 min
   * - top B0 record (``--record --only ...`` as above, 0b41f70)
     - setup +9.241 ps, hold +3.108 ps, 198.83 mW, 907 cells changed; 8 of the 11 goals pass and the other three err for want of a measure
     - 6 min
   * - top B0 release run (``signoff run signoff/tandil_bmod_b0.toml -j 12 --release``)
     - ``SIGNOFF PASS tandil_bmod_b0: 31 passed``; func SS/TT/FF +9.241/+168.982/+218.839 ps against A0's +5.152/+155.853/+211.410 ps, shift +212.202/+389.073/+487.011 ps against +178.428/+369.554/+475.923 ps; hold +3.108 ps at FF; 198.83 mW; 907 cells changed (806 added, 101 resized), 29 moved; record 18 of 18
     - 21 min
   * - flat timing, 8 runs (``scripts/flat_timing.py``, 2 threads each)
     - 8 of 8 pass; see below
     - 3 min
   * - the top's scans, targets, B0 delta, untimed counts
     - pass: 21,812 scan flops in five chains at A0 and B0; B0 SLVT 1.71%, hold buffers 3.32%, channels and spine 12.00 um; B0 delta 1.15%; 0 untimed registers in every repair session and, with the gates opened, in the B0 figures
     - 12 min
   * - the top's views, their LEF check and its bad input; stand-alone SDCs and their bad input
     - pass; the 72 stand-alone figures equal the sign-off runs' to 0.000 ps. The views' port arcs differ from the runs' derated port paths by up to 53.9 ps at A0 and 53.5 ps at B0, at SS
     - 12 min
   * - A0 baseline, ECO reports, pin order, hand-off
     - pass: 86 files in ``doc/handoff_manifest.csv``, every row from a SIGNOFF PASS run; the A0 baseline counts 41,266 instances in the top's A0 (t24: 41,265)
     - 3 min

The partition's A0 and B0 release runs were not made again: neither their databases nor their inputs changed since t24 (partition A0 a7fac416, B0 29103c62, both SIGNOFF PASS in t24), and flat timing, the top's runs and the hand-off read t24's run folders.

Flat timing
-----------

Both netlists and every SPEF as the sign-off runs wrote them, one corner and mode a session. The window is the specification's 30 ps between each partition's port registers and the top registers that face them.

.. list-table::
   :header-rows: 1

   * - run
     - setup
     - hold
     - insertion, worst of the four partitions
     - verdict
   * - A0 SS func / shift
     - +8.0 / +669.1 ps
     - +4.9 ps
     - ``u_part3`` +16.0 ps (``u_part0`` +13.9 ps)
     - pass
   * - A0 FF func / shift
     - +290.9 / +802.1 ps
     - +3.3 ps
     - ``u_part0`` +19.7 ps
     - pass
   * - B0 SS func / shift
     - +9.2 / +669.1 ps
     - +5.1 ps
     - ``u_part1`` +17.9 ps (``u_part0`` +16.3 ps)
     - pass
   * - B0 FF func / shift
     - +296.0 / +802.0 ps
     - +1.3 ps
     - ``u_part0`` +20.9 ps
     - pass

At A0 SS the four partitions read +13.9, +15.9, -2.7 and +16.0 ps (t24: +30.0, +15.9, -2.6 and +16.0 ps), and at FF +19.7, +7.7, +0.4 and +12.0 ps. The hold path that failed in t24, ``u_router.sym_data[58]`` into ``u_part0/sym_data_q[58]``, is no longer among the five worst at FF. The worst there now lies within the top (+3.3 ps, in the transform's first stage, ``u_channelizer.u_ifft.u_stage1``), and 2 of the 20 worst cross a partition boundary.

Weaknesses and what was not done
--------------------------------

- The tree step still aims all four partition pins at one target (``flow/scripts/top_cts_attach.tcl``), from the mean of all the top's registers; aiming each pin at the registers that face its partition would need a new top build from the tree step, which was not run. The closure ECO's step names ``u_part0`` by hand, from t24's flat timing.
- The B0 configuration's comment on its change bounds still counts t22's 41,265 A0 instances; t25's A0 has 41,266, and 3% and 1% of either give the same bounds (1,237 and 412). The comment was left so that the configuration that the B0 rounds and the B0 run read stays as it was.
- Flat hold at B0 FF is +1.3 ps: the B0 rounds repair hold to 3 ps on the partition's views, and flat timing reads the crossing paths a few picoseconds lower, as in t24 (+1.0 ps).
- The stages were started by hand in ``make signoff``'s order rather than by ``make signoff``, which would have made the partition's A0 and B0 runs again on unchanged inputs.
- ``scripts/check_targets.py --level top`` reads the routed database before the closure ECO (``6_final.odb``) for A0, as in t24, so its A0 SLVT share (1.37%) does not count the closure ECO's cells, among them the three clock cells now SLVT.
- The weaknesses of t22's tests stand: the router's part depends on the 7-cycle loop, the access-in-flight bound is 16 ``hclk`` cycles against the interface's 3, and the changeover part writes only the fetched slots.
