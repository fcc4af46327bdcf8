t18: make signoff from a clean checkout on a new machine
========================================================

The machine that held t16 and t17 was replaced, and its build folder went with it. t18 is ``make signoff`` (``scripts/signoff_steps.sh``) from a fresh clone with an empty build folder on its successor (15 cores, 48 GB), at 8 threads for the flows, 4 for the partition's lane and 6 for the top's side steps, with ``SIGNOFF_FLAGS=--release``. It started at cdf8714. Four later commits were pulled into the clone while it ran: 7e2305b, 5d11b0d and 34dcc60 change only ``eco/``, which no flow stage reads, and were in before any ECO stage started; 3accca5 changed ``signoff/pending`` and ``runs/signoff.csv`` after the partition's B0 run had failed on them (below).

Steps and times
---------------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - partition to GDS, views
     - pass
     - 88 min, 2 min
   * - partition A0 release run
     - ``SIGNOFF PASS bmod_partition: 29 passed``
     - 29 min
   * - partition own checks: scan, targets, B0 delta (0.76%), B0 SDCs, X-propagation
     - pass
     - 5 min
   * - partition B0 ECO, two rounds, and its views (p14)
     - pass
     - 87 min
   * - partition B0 release run
     - fail, on goals and record (below); passes by hand after them (p14)
     - 26 min
   * - partition B0 scan and targets
     - pass
     - 2 min
   * - top to GDS
     - pass
     - 139 min
   * - extraction of the routed top
     - pass
     - 3 min
   * - top closure ECO
     - pass, t15's database again (sha256 ba578c19)
     - 51 min
   * - top A0 release run
     - 26 checks passed and none failed after 64 minutes; drc and the last checks were still running when this record was written
     -
   * - top B0 ECO, flat timing and the top's own checks
     - not finished when this record was written (below)
     -

Every database that the flows made is byte for byte the one that the earlier machine made, and so the A0 baseline's (``doc/a0_baseline.csv``):

.. list-table::
   :header-rows: 1

   * - database
     - sha256 (first 8)
     - as
   * - partition ``6_final.odb``
     - a7fac416
     - p12, t16
   * - top ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``6_final.odb``
     - 35405167, e49e044f, 064576ea, 0deced77
     - t15, t16

The partition's B0 release run
------------------------------

The B0 ECO of 5d11b0d met every setup goal (p14), so the four pending rows that p13 had left failed the run (``nothing fails under the pending row ... remove the row``), and its figures moved more than 2% from p13's record (285 cells changed against 262). 3accca5 took the rows out and recorded p14 (``--record``, run by hand beside the end-to-end run, ``--out build/signoff/p14_record``), and the release run was made again by hand (``--out build/signoff/p14_release``, 6 threads): ``SIGNOFF PASS bmod_partition_b0: 30 passed``.

Own checks
----------

The partition's own checks passed on A0 (scan, 4,202 flops in 4 chains; targets, SLVT 1.22%, hold buffers 3.46%, utilization 53.62%; B0 delta 0.76%; the B0 SDCs; X-propagation) and on B0 (scan; targets, SLVT 1.45%). ``make pin-order`` wrote both pin lists again from the routed databases, and they are as committed.

What t18 did not reach
----------------------

The top's closure ECO began at 15:43, 4 hours into the run, on a machine shared with the partition's B0 runs and a CI run, and took 51 minutes. It gave t15's database again (ba578c19), so every A0 database of both levels is the A0 baseline's. The top's A0 release run had passed 26 checks and failed none when this record was written; its verdict is not part of it. The top's B0 ECO (the second attempt, in two rounds) and B0 run, flat timing of both revisions, the top's scan and target checks, the A0 baseline and the top's ECO report and hand-off come later, and were not finished. The top's A0 verdict therefore stands on t16.
