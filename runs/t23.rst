t23: the top's B0 rounds against the new A0, and the goal that they miss
========================================================================

The B0 configuration's bounds and setup goals were measured again against t22's A0 (63bbb32): the A0 database has 41,265 instances, so B0 may add or resize 1,237 and move 412, and each mode and corner is held to the setup slack of the A0 release run at d338274 (func SS +4.652 ps, TT +156.85 ps, FF +211.433 ps; shift SS +178.437 ps, TT +369.564 ps, FF +476.077 ps). ``make b0-top NUM_CORES=6`` then ran the top's three B0 rounds again on t22's A0 database and the partition's B0 views, on the same machine as t22.

.. figure:: t23.png

   The top's B0 database ``7_b0.odb`` (f2725d11) by unit, written by ``flow/scripts/layout_png.py --units`` at 560 px in t23.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - top B0 rounds (``make b0-top NUM_CORES=6``)
     - round 1 kept from t22; round 2 added 38 cells and resized 10; round 3 swapped 12 cells one threshold faster. ``7_b0.odb`` f2725d11, GDS 31858075. The rounds' own figures: func SS +8.7, TT +156.5, FF +211.1 ps; shift SS +213.8, TT +389.7, FF +487.0 ps; hold +3.3 ps
   * - record (``signoff run signoff/tandil_bmod_b0.toml --record --only slack,size,routing,exceptions,constrained,frozen,goals --out build/signoff/top_b0_record``)
     - setup +8.7 ps, hold +3.3 ps, 916 cells added or resized, 344 excepted endpoints, 339,018 um of wire (6650e04). ``goals`` failed: ``setup_slack_func_TT_ns`` 0.15648 against 0.15685, ``setup_slack_func_FF_ns`` 0.21107 against 0.21143
   * - ``SIGNOFF_FLAGS=--release make signoff`` at 6650e04 in a separate clone
     - passed every step of the partition's lane (partition A0 ``SIGNOFF PASS``, 29 checks; partition B0 ``SIGNOFF PASS``, 30 checks; scans, targets, B0 delta, B0 SDCs, X-propagation, untimed counts, GDS repeat and their bad inputs). The machine stopped during the top's A0 release run, and its build folder was lost with it

The goal that B0 misses
-----------------------

The worst func path at TT and at FF starts at ``u_part0``'s clock pin, runs through the view's arc to ``scan_out[0]`` and ends at the top's lockup latch ``scan_lockup_part0[0]`` (a DLLx1), with no top-level data cell between them. The partition's B0 views give that arc 0.22 ps more than its A0 views at SS, TT and FF, since the partition's clock arrives later by that much after its B0 hold repair; the rest of the 0.37 ps comes from the top and was not traced. Inside the partition, ``scan_out[0]`` is the chain's tail ANDed with ``test_mode`` (``scan_out0_gate``, an AND2x2, then ``scan_out_0_buffer``, a BUFx2, both LVT), so the path is constant in func, but the views keep the scan arcs without a condition (``flow/scripts/write_abstract.tcl``) so that the top times its lockup latches in shift. The top's third round stops at the first path that has no cell to swap, so the paths behind it were not raised either.

Two fixes were open: the partition's B0 ECO takes the scan-out cells one threshold faster, or the views condition the scan-out arcs on ``test_mode``. The second changes the A0 views and so the A0 top that B0 is measured against; the first changes only B0, and t24 takes it.

Weaknesses and what was not done
--------------------------------

- The top's B0 is not signed off: the two goal rows stand in ``signoff/pending`` with the figures above.
- Flat timing of both revisions, the top's scans, targets and untimed counts, its views, the stand-alone SDCs, the A0 baseline and the hand-off did not run on the new top.
- The weaknesses of t22's tests stand: the router's part depends on the 7-cycle loop, the access-in-flight bound is 16 ``hclk`` cycles against the interface's 3, and the changeover part writes only the fetched slots.
