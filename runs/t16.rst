t16: make signoff from a clean checkout, A0
===========================================

t16 is ``make signoff`` (``scripts/signoff_steps.sh``) from a fresh clone with an empty build folder, at 8 threads for the flows and 4 for the partition's lane, with ``SIGNOFF_FLAGS=--release``. It started at 60ddc38, and later commits were pulled into the clone while it ran. The builds of both levels read no file that those commits changed. The first pass's closure ECO read the ECO script of afbaa97 (moved to ``eco/`` by 3432acd without a change), and the second pass ran at 59b240b.

Every stage of both levels came out byte for byte as the stage-by-stage builds that p12 and t15 recorded, although t15's tree and route had run at 6 threads:

.. list-table::
   :header-rows: 1

   * - database
     - sha256 (first 8)
     - as
   * - partition ``6_final.odb``
     - a7fac416
     - p12 (A0 baseline)
   * - top ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``6_final.odb``
     - 35405167, e49e044f, 064576ea, 0deced77
     - t15
   * - top ``7_eco.odb`` after the closure ECO (second pass)
     - ba578c19
     - t15 after its ECO (A0 baseline)

The GDS files differ from the baseline's, since the stream writer puts the date into them.

First pass
----------

The partition's steps passed: its build, its views, its release run (``SIGNOFF PASS bmod_partition: 29 passed``) and its own checks (scan, targets, B0 delta 0.76%, B0 SDCs, X-propagation). Two faults then stopped it:

- The partition's B0 ECO was killed 6 minutes in by a ``pkill`` whose pattern (``WORK_HOME=build/b0/partition``) was meant for another build's process and matched this one too. Its two steps were run again in the same build by hand with the same commands (``make b0-partition b0-abstract-partition NUM_CORES=4``, then the release run), and passed (p13).
- The top's closure ECO carried the extracted-slew mend that had been written for B0. On the routed top it found two pins over 145.5 ps and put a BUFx4 halfway along one of them, which lay on the sequencer's one-cycle loop. The release run's slack check then read::

     fail setup/func/SS: -0.045374 ns (at least 0), u_sequencer.running$_SDFFE_PP0P_/QN to u_sequencer.ctx_run$_SDFF_PN0_/D; 6 of 10913 endpoints miss

  The path shows the buffer (``eco_slew6106``, 41.6 ps) between ``wire5874`` and ``wire525``. 87619d5 keeps the mend to B0 and lets it buffer a pin only with 50 ps of setup slack. The run was stopped there.

Second pass
-----------

The steps from the closure ECO on ran again in the same build at 59b240b, with the B0 ECO of the top beside the A0 release run (the order that ``make signoff`` now has). The closure ECO gave t15's database again (sha256 above), and the A0 release run (``--release``, 6 threads, 46 minutes) gave::

   SIGNOFF PASS tandil_bmod: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... power_mw=198.55 period_ns=0.9412 setup_slack_ns=0.001903 hold_slack_ns=0.003037 timed_endpoints=21971

The A0 figures are therefore t15's: setup +1.9 ps at SS (``u_sequencer.running`` to ``ctx_run``), hold +4.5 ps at SS and +3.0 ps at FF, worst transition 134.7 ps, clock-pin slew 37.7 ps at TT, IR drop 1.14% VDD and 1.27% VSS, power 198.5 mW.

Own checks on t16, second pass: flat timing (``scripts/flat_timing.py``, both netlists and every SPEF of the two A0 runs) passed in both modes at SS and FF: setup +1.9 ps and hold +4.5 ps at SS in func, hold +3.0 ps at FF in func, and the partitions' port registers at most 23.1 ps (``u_part2``, SS) and 16.4 ps (FF) from the top's, within the window of 30 ps. The scan check, the targets check and the B0 delta check passed on the top.
