t19: the top's A0 release run on t18's rebuild, and the top's B0 in three rounds
=================================================================================

t19 ran in t18's clone and build folder (15 cores, 48 GB), which the machine kept, at 5e37ecf and from the third round on at 1fa87d8. It finished what t18 had left: the top's A0 release run, flat timing of A0, the top's scan and target checks, and the top's B0, which took the second and third attempts of ``signoff/pending``'s history and passed.

Steps and results
-----------------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - threads, time
   * - top A0 release run on t18's database (ba578c19), ``--out build/signoff/top``
     - ``SIGNOFF PASS tandil_bmod: 30 passed``; setup +1.9 ps, hold +3.0 ps, power 198.55 mW, t15's figures
     - 6, 80 min (beside the B0 ECO)
   * - partition B0 release run in its own folder (``build/signoff/bmod_partition_b0``)
     - ``SIGNOFF PASS bmod_partition_b0: 30 passed``; p14's figures
     - 4, 26 min
   * - flat timing of A0 (``scripts/flat_timing.py``, SS and FF, both modes)
     - all four pass: setup +1.9 ps at SS func, hold +4.5 ps at SS and +3.0 ps at FF, partition port registers within +23.1 ps (SS) and +16.4 ps (FF)
     - 2 each
   * - top A0 scan (21,813 flops in five chains) and targets
     - pass
     -
   * - top B0, second attempt: ``make b0-top`` (two rounds) at 5e37ecf
     - setup -3.2 ps at SS (below)
     - 6, 3 h 20 min
   * - top B0, third attempt: the third round on the second's database
     - every ECO figure met (below)
     - 6, 17 min
   * - top B0 run, ``signoff run signoff/tandil_bmod_b0.toml --record``
     - ``SIGNOFF PASS tandil_bmod_b0: 30 passed``
     - 10, 45 min
   * - top B0 release run, ``--release --out build/signoff/tandil_bmod_b0_release``
     - ``SIGNOFF PASS tandil_bmod_b0: 31 passed``; its record check compares 18 items with the record run's and passes
     - 10, 47 min
   * - flat timing of B0 (B0 SDCs at both levels, the B0 runs' netlists and SPEFs)
     - all four pass: setup +4.5 ps at SS func, hold +3.3 ps at SS and +3.0 ps at FF, partition port registers within +23.3 ps (SS) and +16.5 ps (FF)
     - 2 each
   * - top B0 scan and targets (``--odb`` the B0 database); B0 delta (B2) on the top's first clock-tree database
     - pass: 21,813 flops in five chains, SLVT 1.57%, hold buffers 3.64% of cell area; delta 486 = 1.17%
     -

Second attempt: two rounds
--------------------------

The first round gave t17's figures exactly (551 added, 52 resized, 15 moved, 984 nets routed again, setup -10.4 ps at SS, 11 pins over 110 ps). Its detailed route stopped once on DRT-1231 (an SI pin of a polyphase history register without an access point) and ran again with that net's wires removed, as ``eco/eco_repair.tcl`` does; that cost 30 minutes.

The second round read the first's database and extraction. All 11 pins over 110 ps were on one net, which its transition repair split (19 buffers on 12 nets, one cell resized); setup repair resized three cells and hold repair added one buffer; the floors swapped seven cells one threshold faster, five of them the repeaters on ``rst_n``'s path to the status synchronizer. It routed 40 nets again. After its own extraction::

   figure after_func_setup_slow -3.2
   figure after_func_hold_fast 3.1
   figure after_func_slew_violations 0
   figure after_shift_setup_fast 464.7

The transition misses were gone, but setup at SS had gone from +9.4 ps on placement estimates to -3.2 ps on the routed wires of the round's new buffers. A second finding came from the floors' log: they put the worst shift path at FF at 457.4 ps on the A0 database, where the A0 run has 466.2 ps. The SDCs take every port budget from ``at_mean_arrival``, which the sign-off run evaluates one corner per session, so that each corner gets the register nearest its own mean clock arrival (the same register in both modes, as the A0 run's SDCs show). In the ECO's one session with every corner and the mode's case analysis it chose another register, and port paths moved by up to 9 ps.

Third attempt: a third round of threshold swaps
-----------------------------------------------

The third round (1fa87d8) starts from the second's database and extraction, repairs nothing, and raises each mode and corner to A0's slack plus 2 ps by threshold swaps alone, as the partition's second round does. Each corner's floor is judged on a copy of the mode's SDC whose budgets name the reference registers of the A0 run's SDC for that mode and corner (``BMOD_ECO_FLOOR_REFERENCES``). On the A0 partition, these copies gave the A0 run's six worst slacks to 0.1 ps (8.0/169.5/217.5 ps in func, 6681.7/6768.3/6816.3 ps in shift), where the session's own choice had given 6687.0 ps in shift at SS.

The round swapped 11 cells on the worst SS paths (-3.2 to +4.5 ps, hold kept at 3.0 ps or more) and routed no net again::

   eco: func SS: worst path -3.2 ps, 11 cells one threshold faster, worst now 4.5 ps (goal 3.9, hold 3.0 ps)
   figure after_func_setup_slow 4.5
   figure after_func_hold_fast 3.0
   figure after_func_slew_violations 0
   figure cells_resized 11
   figure nets_rerouted 0

It ran by hand with the commands that ``make b0-top`` gives at 1fa87d8 (``make -n``), on the second round's outputs renamed to that recipe's ``7_b0_2`` names. Since the script change leaves the partition's two rounds and the top's first two rounds as they ran (the new code runs only where ``BMOD_ECO_FLOOR_REFERENCES`` is set), the stage keys of the partition's B0, its views and the top's B0 were written again by their own stamp commands rather than by rebuilding them. A clean ``make signoff`` runs all three rounds.

Sign-off of the top's B0
------------------------

The first run at 1fa87d8 failed only on the four pending rows of t17, since nothing failed under them; they were removed (faa8686) and the run started again::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2672 s
   SIGNOFF PASS tandil_bmod_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

The release run at 514b901's content (the record's rows in place) gave the same figures::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tandil_bmod_b0: 31 passed; not applicable: antenna, rebuilt, faults

Setup against A0 per mode and corner (ps; ``eco/reports/tandil_bmod_b0.txt``):

======  ======  =====  =====
mode    corner  A0     B0
======  ======  =====  =====
func    SS        1.9    4.5
func    TT      133.4  140.5
func    FF      195.4  199.4
shift   SS      165.5  187.3
shift   TT      358.0  370.2
shift   FF      466.2  473.9
======  ======  =====  =====

Hold at 10 ps uncertainty: +3.3 ps at SS, +5.5 ps at TT, +2.1 ps at FF (``s_axis_tvalid`` to ``u_router.beat_valid``). Transition: no pin over 110 ps, worst 106.3 ps at ``wire1047/A`` (SS). Clock-pin slew 38.1 ps at TT; port registers within 15.2 ps of the mean at SS. IR drop 1.14% VDD, 1.27% VSS. Power 198.8 mW. Changes against A0's 41,723 instances: 571 added and 74 resized (645, 1.55%; at most 1,251), 17 moved (at most 417).

Weaknesses seen here
--------------------

- In the ECO's session the shift mode's worst path at TT came out at 754.8 ps with the A0 run's TT reference registers, against the run's 358.0 ps. A probe session afterwards, with the ECO's libraries and the B0 shift SDC on the B0 database, found no clock arrival at any corner on the GCLK pin of the clock gate ``u_channelizer.u_polyphase.g_group[1].u_gate.u_icg`` (ICGx1_ASAP7_75t_R, SE at 1 and ENA unknown), nor at the register behind it that the run takes as its TT reference (``history_im[6][9]``), and no timed path from ``rst_n`` to the status synchronizer. The kit's Liberty puts a ``when`` condition on that cell's CLK to GCLK fall arc, and the sign-off run's copy of the same Liberty leaves it out. So the ECO's sessions, which read the kit's Liberty, do not time the registers behind the four clock gates in shift mode, and the third round's TT floor in shift judged nothing; the run's shift TT slack (370.2 ps) is above A0's. Func mode was not probed.
- While a corner's floor is raised, hold at every corner is judged with that corner's reference registers, so port paths' hold at the other corners is off by the difference between two registers near the mean.
- The second round's setup repair works on placement estimates for the nets that it changes, which the routed wires then missed by 12.6 ps at SS; the third round makes that up by threshold swaps, and would not if the swaps ran out.

Hand-off and records
--------------------

The B0 database is 6f3e165d (``build/b0/top/results/asap7/tandil_bmod/b0/7_b0.odb``). ``make eco-reports`` wrote ``eco/reports/tandil_bmod_b0.txt`` from the A0 and B0 runs. The hand-off was written by the ``handoff`` recipe's commands as ``make -n handoff B0_TOP_RUN=build/signoff/tandil_bmod_b0_release`` gives them at 443053b, run directly so that no B0 stage could start again: 50 files for both levels and revisions (``doc/handoff_manifest.csv``). ``make a0-baseline`` gave the same databases and figures as ``doc/a0_baseline.csv``, with other GDS sha256 (the stream writer's date) and this build's commit, so the committed baseline, which records the files that signed off, was kept.

The B0 top by unit:

.. image:: t19.png
