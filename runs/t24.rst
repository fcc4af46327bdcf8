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
