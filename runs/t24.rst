t24: the partition's B0 scan outputs one threshold faster, and make signoff from an empty build folder
======================================================================================================

The machine of t22 and t23 was replaced, and its build folder with it, so every stage ran again from committed files. The partition's second B0 round now takes the data cells between each chain's tail and its scan output one threshold faster (c8b36b7, ``eco/eco_repair.tcl``, SCAN OUTPUTS), the cause and fix found in t23. The partition's flow, views, B0 ECO and A0 release run and the top's flow and routed extraction were started by hand at 6650e04 and c8b36b7; ``SIGNOFF_FLAGS=--release make signoff`` then ran at c8b36b7 in a separate clone and found those stages up to date by their keys. The partition's B0 record was renewed during the run (a2b23c4), before its release run compared it. Threads as pinned: 8 for the flows, 4 for the partition's lane, 6 for the top's side steps.

.. figure:: t23.png

   The top's B0 database, ``7_b0.odb`` f2725d11, by unit (``flow/scripts/layout_png.py --units``, 560 px, t23). t24 rebuilt that database byte for byte, so the picture stands for t24.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - partition to GDS (``make final-partition NUM_CORES=8``, by hand at 6650e04), views
     - ``6_final.odb`` a7fac416, GDS 3106ad46: t22's byte for byte
     - 35 min
   * - partition A0 release run (in ``make signoff``)
     - ``SIGNOFF PASS bmod_partition: 29 passed``; setup +8.0 ps, hold +7.0 ps, 40.68 mW
     - 13 min
   * - partition B0 ECO and views (``make b0-partition b0-abstract-partition NUM_CORES=4``, by hand at c8b36b7)
     - ``7_b0_1.odb`` d5908e51 as before; the second round swapped 23 cells for the floors, as in p14, and 10 for the scan outputs (the four AND gates, the four port buffers and the two wire buffers on ``scan_out[0]``'s tail net), no net routed again: ``7_b0.odb`` 29103c62, GDS 8c7cd118. Arrival at the scan outputs in shift, worst over the corners, fell by 11.0 to 22.0 ps (``scan_out[0]`` 458.1 to 436.1 ps)
     - 46 min
   * - partition B0 record (``signoff run signoff/bmod_partition_b0.toml --record --only slack,size,routing,exceptions,constrained,frozen,goals,power``, a2b23c4)
     - 295 cells changed against 285; power 40.7022 mW. ``goals`` errs in such a run, since ``--only`` measures no die area
     - 6 min
   * - partition B0 release run
     - ``SIGNOFF PASS bmod_partition_b0: 30 passed``; setup +19.7 ps, hold +3.6 ps, 40.70 mW, 295 cells changed, record 17 of 17
     - 13 min
   * - partition scans, targets, B0 delta, B0 SDCs, X-propagation, untimed counts, GDS repeat and their bad inputs
     - pass; SLVT share 1.48% in B0
     - 12 min
   * - top to GDS (``make final-top NUM_CORES=8``, by hand)
     - ``3_place`` dddfc855, ``4_cts`` 595292db, ``5_1_grt`` ce1b01c4, ``6_final`` 018014e8, GDS d49c39af: t22's byte for byte
     - 55 min
   * - top closure ECO
     - ``7_eco.odb`` e6a776fa, GDS 8d63e379: t22's byte for byte (214 added, 13 resized, 5 moved)
     - 20 min
   * - top A0 release run
     - ``SIGNOFF PASS tandil_bmod: 30 passed``; setup +4.652 ps, hold +2.981 ps, 198.53 mW, record 17 of 17
     - 40 min
   * - top B0 rounds (``make b0-top NUM_CORES=6``)
     - round 1 added 779, resized 77, moved 29; round 2 added 38, resized 10; round 3 swapped 12. ``7_b0.odb`` f2725d11, t23's byte for byte, GDS 11eb7652 (with the new partition B0 layout). The rounds' last figures: func SS +8.7, TT +169.9, FF +218.8 ps; shift SS +211.6, TT +388.9, FF +486.8 ps
     - 74 min
   * - top B0 release run in ``make signoff`` (at c8b36b7, with t23's two pending goal rows)
     - ``SIGNOFF FAIL tandil_bmod_b0: 30 passed; failed: goals``, on the rows alone: ``nothing fails under the pending row tandil_bmod_b0:goals:setup_slack_func_TT_ns: remove the row``, and the same for FF. setup +8.7 ps, hold +3.3 ps, 198.82 mW, 916 cells changed, record 18 of 18
     - 42 min
   * - top B0 release run (``signoff run signoff/tandil_bmod_b0.toml -j 6 --release --out build/signoff/tandil_bmod_b0_release``, by hand at 0f9b011 with the pending list empty)
     - ``SIGNOFF PASS tandil_bmod_b0: 31 passed``; func SS/TT/FF +8.7/+169.9/+218.8 ps against A0's +4.65/+156.85/+211.43 ps, shift +214.0/+390.6/+487.6 ps against +178.4/+369.6/+476.1 ps; hold +3.3 ps at FF
     - 40 min
   * - flat timing, 8 runs (``scripts/flat_timing.py``)
     - 2 pass (B0 at FF, both modes), 6 fail; see below
     - 12 min
   * - the top's scans, targets, B0 delta, untimed counts
     - pass: 21,812 scan flops in five chains at A0 and B0; SLVT 1.37% and 1.70%, hold buffers 3.08% and 3.32%, channels and spine 12.00 um; B0 delta 1.15%; 0 untimed registers with the gates opened
     - 12 min
   * - the top's views, their LEF check and its bad input; stand-alone SDCs and their bad input
     - pass; the 72 stand-alone figures equal the sign-off runs' to 0.000 ps
     - 12 min
   * - A0 baseline, ECO reports, pin order, hand-off (in ``make signoff``)
     - pass; ``make signoff`` ended ``signoff: 38 passed, 7 failed`` (the B0 release run and six flat runs). The hand-off and the ECO reports were written again by hand with ``B0_TOP_RUN=build/signoff/tandil_bmod_b0_release`` at 0f9b011: 86 files, every row from a SIGNOFF PASS run
     - 3 min

Flat timing
-----------

Both netlists and every SPEF as the sign-off runs wrote them, one corner and mode a session. The window is the specification's 30 ps between each partition's port registers and the top registers that face them.

.. list-table::
   :header-rows: 1

   * - run
     - setup
     - hold
     - ``u_part0`` insertion against the top's
     - verdict
   * - A0 SS func / shift
     - +8.0 / +669.0 ps
     - +3.0 ps
     - +30.0 ps
     - fail (insertion)
   * - A0 FF func / shift
     - +290.9 / +802.0 ps
     - -0.0 ps
     - +25.1 ps
     - fail (hold)
   * - B0 SS func / shift
     - +8.7 / +669.2 ps
     - +4.0 ps
     - +32.0 ps
     - fail (insertion)
   * - B0 FF func / shift
     - +295.4 / +802.1 ps
     - +1.0 ps
     - +26.1 ps
     - pass

The other partitions read +15.9, -2.6 and +16.0 ps at A0 SS. The hold miss at A0 FF, from ``build/flat/a0/FF_func/FF_func/flat_timing.log``::

    Startpoint: u_router.sym_data[58]$_DFF_P_
    Endpoint: u_part0/sym_data_q[58]$_DFF_P_
                          286.2  286.2   clock network delay (propagated)
       2    4.6   32.9   39.9  326.1 ^ u_router.sym_data[58]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       3   11.9   17.3   10.0  336.1 v _57990_/Y (INVx8_ASAP7_75t_R)
       1    6.0   18.2   23.7  359.8 v u_part0/input173/Y (BUFx2_ASAP7_75t_L)
                  22.4    4.3  364.1 v u_part0/sym_data_q[58]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          363.8  363.8   clock network delay (propagated)
                            5.0  368.8   clock uncertainty
                           -8.3  360.6   clock reconvergence pessimism
                            3.5  364.1   library hold time
                                 0.0   slack (VIOLATED)

The top's own A0 run, on the partition's views, reads no hold path at FF under +3.15 ps. ``u_part0``'s port registers are clocked 30 ps after the top's registers that feed them. That lengthens the hold requirement on exactly these paths, and t16's top, before e513993, read at most +23.1 ps. The tree's attachment (``flow/scripts/top_cts_attach.tcl``) aims every partition's clock pin at one target, from the mean arrival of all the top's registers less the views' port-register latency, while flat timing compares each partition with the 206 top registers that face it. In the tree step's estimate ``u_part0``'s pin came out 16.4 ps after its fast target and 21.1 ps before its slow one (``4_1_cts.log``), the latest of the four pins at both corners. The fix is the top's: its closure ECO either aims ``u_part0``'s clock pin a few picoseconds earlier, or repairs hold on the paths into the partitions to a margin that covers the difference between the views and flat timing. Either one changes the top's A0 database, and with it the A0 release run, the three B0 rounds and the B0 release run: about 3 hours on this machine, more than was left of the session.

Weaknesses and what was not done
--------------------------------

- Flat timing fails at A0 and B0, as above, so the top is not closed at either revision although both sign-off runs pass.
- The partition's B0 record was renewed while ``make signoff`` was running (a2b23c4, before the partition's B0 release run read it), and the pending list was emptied after the B0 release run in it (0f9b011). The B0 release run that passes was made by hand, and the hand-off and ECO reports were written again from it.
- The hand-off manifest's commit column reads ``0f9b011+modified``: ``make signoff`` writes the A0 baseline and the ECO reports before the hand-off step.
- The weaknesses of t22's tests stand: the router's part depends on the 7-cycle loop, the access-in-flight bound is 16 ``hclk`` cycles against the interface's 3, and the changeover part writes only the fetched slots.
