p10: partition routed to GDS with the SRAMs clocked ahead
==========================================================

p10 takes p08's placement through the clock tree, global and detailed routing, fill and GDS (``make final-partition``, NUM_CORES=8). The clock tree is built with BUFx12 alone and the clock wires estimated on M5. The SRAM clock pins are taken off before the tree, and each SRAM then gets two BUFx12 of its own fed from the clock port net (p09 has the reason). The hook measured the offsets on placement parasitics::

   SRAM g_queue\[0\].u_queue.u_sram.u_macro clock from clk at 77.8 ps, registers from 131.5 ps (fast corner, estimated)
   SRAM g_queue\[1\].u_queue.u_sram.u_macro clock from clk at 71.8 ps, registers from 134.9 ps (fast corner, estimated)
   SRAM u_nco.u_table.u_macro clock from clk at 85.1 ps, registers from 140.9 ps (fast corner, estimated)

That is 49 to 63 ps ahead of the earliest register that drives each SRAM, a little short of the 65 ps planned. The SRAM inputs still closed hold without buffers of their own: none of the 338 SRAM input pins is driven by a hold buffer in the final database (586 hold buffers in all), and the worst SRAM-input hold after routing is +43.8 ps at FF. On the routed tree the SRAM clock runs 166 ps ahead of ``g_queue[3].u_queue.write_pointer`` at SS (``report_clock_skew``), against the plan's 110 ps, which costs only SRAM input setup.

Global routing had no overflow (23.2% of the M2 to M5 resources in use), and repair there added 77 hold buffers to the 509 of the tree. Detailed routing took 23 minutes and ended clean::

   [INFO DRT-0199]   Number of violations = 8610.     (first pass)
   [INFO DRT-0199]   Number of violations = 1416.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 172122 um.
   Total number of vias = 304732.

Figures from the extracted SPEF, read for each corner (``flow/scripts/final_report.tcl``), functional mode:

.. list-table::
   :header-rows: 1

   * - figure
     - p08 (placed, ideal clock)
     - p10 (routed)
   * - WNS at SS (ps)
     - +12.7
     - -4.6
   * - TNS at SS (ps)
     - 0
     - -13.7
   * - worst hold at SS / FF (ps)
     - n/a / -3.5
     - -1.8 / -2.1
   * - worst SRAM-input hold at SS / FF (ps)
     - n/a
     - +128.4 / +43.8
   * - hold-buffer share of cell area
     - n/a
     - 1.0%
   * - SLVT share of cells
     - n/a
     - 0.8%
   * - cells, taps and fill left out
     - 27,333
     - 28,879
   * - cell area (um2)
     - 4,015.8
     - 4,216.9
   * - utilization (cells, taps and SRAMs)
     - 0.513
     - 0.527

The flow's last repair ran at global route, where it left setup at +0.4 ps and hold at +6.0 ps with its 6 ps margin. Extraction took 5 ps of setup and 8 ps of hold margin away, and there is no repair after detailed routing yet. The worst setup path runs from ``u_rrc.y_i[6]`` through the mixer's multiplier to ``u_mixer.mix_q_save[12]`` (18 stages), launched 37 ps later than it is captured.

The scan shift simulation passed on the final netlist, and failed on a copy with one scan flop's SE tied low (``make check-scan``, ``make check-scan-bad``)::

   chain 0: 64 bits shifted out, 0 wrong         (6_final.v)
   4202 scan flops in 4 chains
   check_scan: PASS

   chain 2: 64 bits shifted out, 32 wrong        (one SE tied low)
   FAIL: chain 2: cycle 1067 shifted out 1, expected 0
   check_scan: FAIL

The views for the top (LEF and Liberty at slow, typical and fast) were written from this database, one corner a session, with the extracted SPEF and the propagated clock (``make abstract-partition``). The clock-to-``smp_valid`` arc reads 341 ps slow, 253 ps typical and 203 ps fast.

Sign-off
--------

``signoff run signoff/bmod_partition.toml -j 8 --record`` took 10 minutes and ended ``SIGNOFF FAIL`` on slack and electrical. Once their items stood in signoff/pending, the same command ended::

   SIGNOFF OPEN bmod_partition (not signed off): 25 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Function, logic, layout, the decks and the clock checks passed: bench, gate simulation and the RTL proof on the final netlist, DRC with no marker beyond the stock classes (on 36 of 169 windows), LVS, routing with no violation, static drop 0.39% against 1%, 40.65 mW on the workload, port-register skew 13.7 ps and clock slew 20.8 ps. The misses, each in signoff/pending:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - setup/func/SS
     - -4.6 ps, 4 endpoints
     - no repair after detailed routing; extraction took 5 ps from global route's +0.4 ps
   * - hold/func/SS, TT, FF
     - -1.8, -2.1, -2.1 ps; 2 to 15 scan inputs
     - same; global route's +6.0 ps lost up to 8 ps to extraction
   * - hold/shift/SS, TT, FF
     - -12.8, -15.0, -16.9 ps; up to 172 input ports
     - the shift SDC's minimum input delay is 0 ps, the functional one 25 ps, and hold is repaired against the functional SDC alone
   * - slew/func/SS, slew/shift/SS
     - 158.4 ps against 150 ps, 78 pins
     - fanout-10 nets of SDFHx1 flops; repair_design ran with no slew margin on estimated parasitics

The next run needs a repair on extracted parasitics after detailed routing (setup, hold with its 6 ps margin, and slew with a margin), and a hold repair that sees the shift minimum input delays, for instance by repairing once for each mode's SDC after the tree. None of these was tried in p10.

The routed partition (fill grey, flops green, clock gates yellow, SRAMs blue, pins red):

.. image:: p10.png
