p13: the partition's B0 ECO on p12
==================================

p13 is the B0 stepping of the partition, made by ``make b0-partition b0-abstract-partition`` (4 threads) on p12's routed database, which ``make signoff`` rebuilt byte for byte from a clean checkout (database sha256 a7fac416 as in the A0 baseline). It was made twice in that build, before and after the ECO change of 87619d5 (which leaves the partition's mend as it was), with the same database (sha256 88d0e2b2). The ECO (``eco/eco_repair.tcl``) reads the A0 sign-off run's extraction, repairs transition and hold on the B0 SDCs with every clock net, register, SRAM and pin held, places the new and resized cells with all others locked, and routes the changed nets again.

The first B0 round (on the ECO of 5d6b0bf) left six pins over B0's 110 ps at SS: the ``cfg_rdata`` port buffers (BUFx2, 40 um from their pins) at up to 118.5 ps and one 65 um branch behind a BUFx12f at 116.5 ps. ``repair_design`` had counted none of them, because it judges slew on placement estimates, and those fell short of the routed wire. The ECO now lists, before it repairs, every pin that the extraction puts over the limit less 3% (433 pins at 106.7 ps), and after the repair mends those whose net the repair left as it was: a driver whose own slew is above 80% of the target is upsized (to twice its drive where the library has it), else a BUFx4 halfway between driver and pin takes the pin. In p13 that mended ten nets (eight ``cfg_rdata`` port buffers upsized, two branches buffered)::

   eco: cfg_rdata[3] (driver 103.6 ps): output211 BUFx2_ASAP7_75t_L -> BUFx4_ASAP7_75t_L
   eco: _29519_/A1 (116.5 ps, driver 34.4 ps): BUFx4 at (72.8, 82.0)

Sign-off run (``signoff run signoff/bmod_partition_b0.toml --release``, 4 threads, the B0 configuration with 10 ps of hold uncertainty and the B0 SDCs)::

   SIGNOFF PASS bmod_partition_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   electrical slew/func/SS | 0 pins over; worst _40384_/B 0.1061 ns (at most 0.11)
   frozen, goals, equiv, rtl, lvs, drc | pass

.. list-table::
   :header-rows: 1

   * - figure
     - first B0 round
     - p13
   * - worst transition at SS
     - 118.5 ps on 6 pins
     - 106.1 ps
   * - setup at SS / hold at FF (10 ps uncertainty)
     - +8.8 / +3.6 ps
     - +9.1 / +3.6 ps
   * - cells added / resized / moved (goals 3% changed, 1% moved)
     - 224 / 28 / 18
     - 226 / 36 / 21 (0.85% changed)
   * - IR drop at the stack points
     - 0.44%
     - 0.44%

The run above was made before the B0 configurations carried their goal on setup, which asks for at least A0's slack in every mode and corner. p13 meets it at SS and misses it at TT and FF by 0.1 to 1.3 ps:

.. list-table::
   :header-rows: 1

   * - setup slack (ps)
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - A0 (p12)
     - 8.0
     - 169.5
     - 217.5
     - 6681.7
     - 6768.3
     - 6816.3
   * - B0 (p13)
     - 9.1
     - 168.2
     - 217.4
     - 6681.8
     - 6767.0
     - 6816.2

The worst TT path runs from the input port ``cfg_valid`` through cells that the ECO left as they were, and its data and capture arrivals are A0's to 0.1 ps. Its launch reference, the clock arrival that the port's budget counts from, came 1.4 ps later, after the nets rerouted beside the tree were extracted again. The ECO loads only the SS and FF corners and has no hold on a slack that is positive by 168 ps, so this is open in ``signoff/pending`` after one attempt. The instance lists and setup per mode and corner before and after are in ``eco/reports/bmod_partition_b0.txt``, written by ``make eco-reports`` from the two sign-off runs.

Own checks on p13: ``scripts/check_scan.py`` passes on its netlist (4,202 scan flops in 4 chains), and ``scripts/check_targets.py`` passes on its database (SLVT 1.38%, hold buffers 3.45%, utilization 53.78%).

The B0 partition by unit (the ECO's cells are too few to show at this scale):

.. image:: p13.png
