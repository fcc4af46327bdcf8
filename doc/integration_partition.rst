Integration of the modulator partition
======================================

``bmod_partition`` is the hardened modulator of tandil-bmod. The top places it four times, and each instance shapes and tunes four carriers on ``clk`` alone. Every port is a register at its pin, and all 260 signal pins lie on one edge on M5. The partition routes M1 to M5, so M6 and above are the top's, apart from the top's power via stacks that land on the partition's M5 supply pins.

A0 is the routed partition signed off in run p12. B0 is a scripted ECO on p12's routed database under the B0 rules (10 ps of hold uncertainty, 110 ps of max transition), with logic, clock tree, ports, pins, pin order and outline frozen. Its figures come from the B0 sign-off run ``bmod_partition_b0`` on t24's B0 database.

The instances sit as follows in t15's database (orientations as in the specification, Placement):

========  ===========  ==============  ===============
instance  orientation  pin edge (top)  lower left (um)
========  ===========  ==============  ===============
u_part0   R0           south           1.08, 144.96
u_part1   R0           south           133.92, 144.96
u_part2   MY           south           266.76, 144.96
u_part3   MX           north           1.08, 12.00
========  ===========  ==============  ===============

Views and corners
-----------------

``make handoff`` gathers each revision into ``build/handoff/partition/A0`` and ``build/handoff/partition/B0`` from its build and its sign-off run, and ``scripts/handoff_manifest.py`` lists every file in doc/handoff_manifest.csv with its source, size, sha256, sign-off run, verdict and commit. t18 wrote the partition's part of it for both revisions (32 files), with ``make handoff HANDOFF_LEVELS=partition B0_PART_RUN=build/signoff/p14_release``, since the B0 release run that passed was made with its own output folder (p14). t19 wrote it again for both levels (``make handoff`` with the top's B0 release run), and the partition's B0 files there come from its release run in its own folder (``build/signoff/bmod_partition_b0``, t19). The recipe is the ``handoff`` target of ``eco/eco.mk``.

===================================  ======================================  ==============================================
hand-off file                        A0 source                               B0 source
===================================  ======================================  ==============================================
``bmod_partition.odb``               ``base/6_final.odb``                    ``b0/7_b0.odb``
``bmod_partition.gds``               ``base/6_final.gds``                    ``b0/7_b0.gds``
``bmod_partition.v``                 ``base/6_final.v``                      ``b0/7_b0.v``
``bmod_partition.lef``               ``build/partition/abstract``            ``build/b0/partition/abstract``
``bmod_partition_slow.lib`` (SS)     ``build/partition/abstract``            ``build/b0/partition/abstract``
``bmod_partition_typical.lib`` (TT)  ``build/partition/abstract``            ``build/b0/partition/abstract``
``bmod_partition_fast.lib`` (FF)     ``build/partition/abstract``            ``build/b0/partition/abstract``
``bmod_partition_{SS,TT,FF}.spef``   ``build/signoff/partition/parasitics``  ``build/signoff/bmod_partition_b0/parasitics``
SDCs                                 the A0 func and shift SDCs              both B0 SDCs and the two A0 SDCs they source
stand-alone SDCs                     ``bmod_partition_{func,shift}_``        ``bmod_partition_b0_{func,shift}_``
                                     ``{SS,TT,FF}.sdc``                      ``{SS,TT,FF}.sdc``
sign-off run                         ``build/signoff/partition``             ``build/signoff/bmod_partition_b0``
===================================  ======================================  ==============================================

``base`` is ``build/partition/results/asap7/bmod_partition/base`` and ``b0`` is ``build/b0/partition/results/asap7/bmod_partition/b0``. The SPEFs are the sign-off run's own extraction of the same database. The hand-off carries the ``bmod_partition_<corner>.ports`` files that the view sessions write beside each Liberty view, since the top's clock attachment reads the fast and slow ones from the views folder (``BMOD_PARTITION_VIEWS``). The stand-alone SDCs resolve every port budget to the register that the sign-off run chose at that corner, for a timer without the sign-off command; the top's integration note says how they are written and checked.

The views are written by ``flow/scripts/write_abstract.tcl``, one corner a session (slow, typical, fast). Each session loads only its own corner's libraries, because with several corners loaded the fast view took the slow clock-to-output. A session reads the routed database with its extraction, propagates the clock with zero source latency so that the arcs carry the partition's tree, and reads the functional SDC of its revision without driving cells, which ``write_timing_model`` would count into every arc. Case analysis on ``scan_en`` and ``test_mode`` is removed, so the views keep their scan arcs and the top can time its lockup latches in shift. The LEF is written in the slow session (``write_abstract_lef -bloat_occupied_layers``). A0 views come from the routed database only when the route exists as make starts, so ``make signoff`` runs ``make final-partition`` before ``make abstract-partition``. A view from placement is timed from an ideal clock and the top would then balance the pin with its own registers, which makes the boundary an estimate.

SDCs by mode and revision
-------------------------

===============================  =====  ========  ==================================================
file                             mode   revision  what it sets
===============================  =====  ========  ==================================================
``bmod_partition_func.sdc``      func   A0        ``clk`` at 941.2 ps, uncertainty 28 ps setup and 5 ps hold, max transition 150 ps, ``scan_en`` and ``test_mode`` at 0, BUFx8 on ``clk`` and BUFx2 on other inputs, 5 fF loads, derates of 5% (10% on the SRAMs), port budgets below
``bmod_partition_shift.sdc``     shift  A0        ``clk`` at 10 ns, the same uncertainty, transition, drivers and derates, ``scan_en`` and ``test_mode`` at 1, 3.0 ns budgets with the functional minimums
``bmod_partition_b0_func.sdc``   func   B0        sources the A0 func SDC, then hold uncertainty 10 ps on every clock and max transition 110 ps
``bmod_partition_b0_shift.sdc``  shift  B0        sources the A0 shift SDC, then the same two B0 rules
===============================  =====  ========  ==================================================

The SRAMs have a typical view only, so they carry twice the derate. The B0 sign-off configuration also tightens the hold uncertainty of ``clk`` to 10 ps, and ``scripts/check_b0_sdc.py`` confirms the two B0 values in the SDCs, since the locked max transition stays at 150 ps.

Port budgets
------------

Every budget counts from the mean clock arrival of the partition's registers (``at_mean_arrival clk``), which is where the top aims the pin. The derivation is in the specification, Partition ports, and the sign-off configurations repeat it in their ``[[timing.port]]`` entries. ``clk``, ``scan_en`` and ``test_mode`` take no delay.

==================================  ===  ====================  ========  ========  =========  =========
ports                               dir  far end at the top    func max  func min  shift max  shift min
==================================  ===  ====================  ========  ========  =========  =========
``sym_*`` but ``sym_afull``         in   skid buffer in spine  540 ps    25 ps     3.0 ns     25 ps
``sym_afull``                       out  router head check     465 ps    -10 ps    3.0 ns     -10 ps
``ctx_*``, ``seq_sync``, ``rst_n``  in   hub, north side       540 ps    25 ps     3.0 ns     25 ps
``cfg_*`` inputs                    in   register block        540 ps    25 ps     3.0 ns     25 ps
``cfg_ack``, ``cfg_rdata``          out  register block        465 ps    -10 ps    3.0 ns     -10 ps
``smp_*``                           out  hub input registers   465 ps    -10 ps    3.0 ns     -10 ps
``scan_in[3:0]``                    in   scan pin or latch     540 ps    25 ps     3.0 ns     25 ps
``scan_out[3:0]``                   out  lockup latch          465 ps    -10 ps    3.0 ns     -10 ps
==================================  ===  ====================  ========  ========  =========  =========

The sign-off configurations give the outputs a minimum of 0 ps (``output_ns = [0.0, 0.465]``), while the SDCs set -10 ps, the hold that a top register needs past its edge. The shift minimums stay at the functional values because the same top registers on the same tree drive and read the ports. The ports take BUFx2 drivers and 5 fF loads in sign-off, and ``clk`` a BUFx8.

Clock
-----

The partition builds its own tree of BUFx12 from ``clk``. The SRAM clock pins are taken off before the tree and hung back ahead of their first registers, sized at the fast corner for the SRAMs' 50 ps input hold (see the specification, Clocks). After routing the SRAMs are clocked 53 to 69 ps ahead (p11, whose layout p12 repeats up to global route and whose routed figures p12 keeps), and SRAM-input hold reads +45.8 ps at FF and +130.6 ps at SS.

The Liberty views carry the tree on ``clk`` as minimum and maximum clock-tree-path arcs, whose early end is the SRAMs. The top does not aim by those arcs. Aimed by the latest register, the port registers stood 32 to 70 ps ahead of the top's registers (t12, flat timing). Each view session therefore writes the mean clock latency of the port registers beside the view. In p12 this latency is 130.6 ps at FF, 157.4 ps at TT and 204.0 ps at SS.

The top feeds each instance's ``clk`` through a BUFx24 of its own in the spine (``u_partN_clock_buffer``), fed from its trunk by ``flow/scripts/top_cts_attach.tcl``. The pin's target at each corner is the mean arrival of the top's registers less the port-register latency of that corner, so that both sides of the boundary see the same mean arrival. The two levels scale differently from FF to SS (1.56 for these latencies, about 1.8 for a buffered route), so the error of a pin is the mean of its fast and slow errors. After the repair ``flow/scripts/top_partition_delay.tcl`` puts BUFx2 delay buffers in front of a pin's buffer while that shared error is more than 10 ps early, at most eight.

=========================================================  ================================  ========================================
figure                                                     value                             run
=========================================================  ================================  ========================================
port-register mean latency, FF / TT / SS                   130.6 / 157.4 / 204.0 ps          p12
partition pins after route against their targets, FF / SS  +5 to +19 ps / -2 to -19 ps       t15
partition port registers against the top's (window 30 ps)  -2.7 to +19.7 ps (u_part0 at FF)  t25 with p12, ``scripts/flat_timing.py``
port-register skew (limit 47.06 ps)                        8.1 ps                            p12
clock-pin slew at TT (limit 60 ps)                         32.2 ps                           p12
=========================================================  ================================  ========================================

Power and IR drop
-----------------

The partition's grid is M1/M2 followpins and M5 straps 0.12 um wide, a VDD and VSS pair every 5.4 um. The supply pins are those M5 straps, and the SRAMs' M4 rails are reached from the straps that cross them. The top lands a via stack on the midpoint of every supply pin (VDD on the partition's centre line, VSS on the rows 0.712 um either side) and further stacks every 5.54 um per rail along each pin (see the specification, Power grid). All rows are symmetric about the centre line, so every orientation lands on the same points.

Sign-off feeds the partition at those points, 462 on VDD and 528 on VSS, which ``flow/scripts/power_sources.py`` writes into the ``[power]`` tables of ``signoff/bmod_partition.toml`` and ``signoff/bmod_partition_b0.toml`` from the partition's LEF. The SRAMs are taken at 3.0 mW per ``fakeram_256x64`` and 2.0 mW per ``fakeram7_256x32``. The partition's share of the 3% static drop at TT is 1.0% (7 mV).

===========  ==============================================  ===
figure       value                                           run
===========  ==============================================  ===
IR drop VDD  0.44% (3.07 mV at ``clkbuf_3_7_0_clk_regs``)    p12
IR drop VSS  0.43% (3.03 mV at ``clkbuf_5_31__f_clk_regs``)  p12
power at TT  40.68 mW                                        p12
===========  ==============================================  ===

The top's drop adds at the pins. Its worst point at a partition is 8.87 mV on VSS at ``u_part3`` (t15), which with p12's 3.03 mV makes 11.9 mV against the 21 mV of the whole budget.

Scan chains
-----------

The partition has four chains on ``clk``, stitched in its own layout. ``flow/scripts/scan_swap.tcl`` turns every DFFHQN into its SDFH twin at the floorplan, except synchronizer first stages, and ``flow/scripts/scan_stitch.tcl`` orders the flops after placement. The scan flops are cut into four equal x bands, west to east, one a chain. Each chain climbs the west half of its band in 5 um rows swept in alternate directions and comes back down the east half, so it starts and ends at the pin edge. ``scan_in[i]`` enters through a buffer at its pin, and ``scan_out[i]`` is the tail ANDed with ``test_mode``, so it is constant 0 in ``func``. SDFH has QN only, so every flop inverts the chain. No chain ends on a synchronizer's first stage.

The chains hold 1,051, 1,051, 1,051 and 1,049 flops (p08, and the same in p12's stitch). ``scripts/check_scan.py`` shifts a pattern through every chain of p12's netlist and passes. At the top each chain of ``u_partN`` is followed by a lockup latch clocked from that instance's clock net, which the top note describes.

Pins
----

doc/pins/bmod_partition.pins lists every signal pin of p12's routed database with its edge, order along the edge, layer and centre (um), in the partition's own R0 frame. It is written by ``scripts/write_pin_order.py`` through ``make pin-order``, so that a later revision can be compared by a plain diff. All 260 pins are on the south edge on M5 at y = 0.300 um, from x = 3.084 to 117.900 um on the 120.96 um outline, about 0.45 um apart.

===========================================  ==========  ==================
group (west to east in R0)                   order       x (um)
===========================================  ==========  ==================
``sym_*``                                    1 to 71     3.084 to 34.092
``cfg_*``                                    72 to 147   34.572 to 67.788
``clk``, ``rst_n``, ``seq_sync``, test pins  148 to 160  68.220 to 73.548
``ctx_*``                                    161 to 227  73.980 to 103.260
``smp_i``, ``smp_q``, ``smp_valid``          228 to 260  103.692 to 117.900
===========================================  ==========  ==================

In the top ``u_part2`` (MY) reverses this order west to east, and ``u_part3`` (MX) faces its pins north, toward the spine. B0 freezes pins and pin order, so the list stands for B0. No pin list has been written from the B0 database to confirm it.

Figures by revision
-------------------

A0 is p12, which ``make signoff`` rebuilt byte for byte (t16, t18, t22, t24). B0 is the two-round B0 ECO on it (``make b0-partition``), judged by ``bmod_partition_b0``: t24's database (``7_b0.odb`` 29103c62) is p14's with the data cells to the four scan outputs one threshold faster in the second round. p13, the first round alone, is kept for comparison.

=========================================  ===========================  =============================  ==============================
figure                                     A0 (p12, t18)                B0 first round alone (p13)     B0 (t24)
=========================================  ===========================  =============================  ==============================
setup at SS / TT / FF (func)               +8.0 / +169.5 / +217.5 ps    +9.1 / +168.2 / +217.4 ps      +19.7 / +188.1 / +231.2 ps
setup at SS / TT / FF (shift)              +6681.7 / +6768.3 / +6816.3  +6681.8 / +6767.0 / +6816.2    +6706.8 / +6786.9 / +6830.0
hold (5 ps A0, 10 ps B0 uncertainty)       +7.0 ps                      +3.6 ps at FF, +10.4 ps at SS  +3.6 ps at FF, +10.4 ps at SS
worst max transition at SS (150 / 110 ps)  118.5 ps                     106.1 ps                       106.1 ps
cells added or resized (at most 926)       n/a                          262 (0.85%)                    295 (0.96%)
cells moved (at most 308)                  n/a                          21                             21
IR drop VDD / VSS (1.0%)                   0.44% / 0.43%                0.44% / 0.43%                  0.44% / 0.43%
port-register latency FF / TT / SS         130.6 / 157.4 / 204.0 ps     130.7 / 157.5 / 204.1 ps       130.7 / 157.5 / 204.1 ps
port-register skew at SS                   8.1 ps                       8.6 ps                         8.3 ps
clock-pin slew at TT                       32.2 ps                      32.0 ps                        32.0 ps
SLVT share (at most 28%)                   1.22%                        1.38%                          1.48%
power at TT                                40.68 mW                     40.70 mW                       40.70 mW
cell area                                  4,407.5 um2                  4,430.5 um2                    4,430.5 um2
scan shift simulation                      passes                       passes                         passes
=========================================  ===========================  =============================  ==============================

The B0 views' port-register latencies come from ``build/b0/partition/abstract`` (t18, the same in t24), and SLVT share and the scan simulation from ``scripts/check_targets.py`` and ``scripts/check_scan.py`` on t24's database and netlist (steps of t24's ``make signoff``). In t24's release run the B0 setup, hold, power, cell area and clock-pin slew are p14's to the digit; cells changed and SLVT share are t24's.

The views keep the scan arcs without a condition on ``test_mode``, so the top's functional modes time the clock-to-``scan_out`` arcs, although each output is its chain's tail ANDed with ``test_mode`` and constant there. No top-level data cell lies between such an arc and the top's lockup latch, so the top's own B0 ECO cannot win back what the partition's B0 adds to it: with p14's views, whose clock arrives 0.22 ps later than A0's, the top's func setup at TT and FF stayed 0.37 ps under A0's (t23). The partition's second B0 round therefore takes the AND gate and the port buffer of each scan output, and on ``scan_out[0]`` the two wire buffers on its chain tail's net, one threshold faster (10 cells, ``eco/eco_repair.tcl``, SCAN OUTPUTS). The B0 views' clock-to-``scan_out[0]`` arc is then 9.7 ps shorter than A0's at SS, 5.6 ps at TT and 3.1 ps at FF (the first entry of each table, t24).

Open items
----------

- The top's B0 on t24's views passes its sign-off run (t25). Flat timing of the top with the partition passes at both revisions since the top's closure ECO takes ``u_part0``'s clock pin earlier (t25, the top's note); the partition was not changed for it.
