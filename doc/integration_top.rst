Integration of the top level
============================

``tandil_bmod`` is the hard block of tandil-bmod that the transmitter chip places beside its DAC interface block. Its L outline has a bounding box of 416.88 x 265.92 um in t15, and the DAC interface block sits in the southeast notch, facing the sample pins on the notch's inner edges. It holds the stream router, the AHB-Lite slave and its bridge, the frame plan with its two SRAMs, the sequencer, the polyphase channelizer and the DAC registers, and it places the four hardened partitions ``u_part0`` to ``u_part3``. ``clk`` (1.0625 GHz) clocks the core and the partitions, and ``hclk`` (250 MHz, asynchronous) clocks only the slave and the fabric half of the bridge.

A0 is the closure ECO's result on the routed database of the top from e513993's RTL (``make eco-top``), laid out in t22 and rebuilt byte for byte in t24; since t25 the closure ECO first takes the three clock cells in front of ``u_part0``'s clock pin one threshold faster (``eco/partition_clock.tcl``). B0 is a scripted ECO on that database under the B0 rules (10 ps of hold uncertainty, 110 ps of max transition), with logic, clock tree, ports, pins, pin order and outline frozen, on the partition's B0 views. Its figures come from the B0 sign-off run ``tandil_bmod_b0`` in t25, on the third round of the top's B0 ECO. Flat timing passes at both revisions (t25).

Views and corners
-----------------

``make handoff`` gathers each revision into ``build/handoff/top/A0`` and ``build/handoff/top/B0`` from its build and its sign-off run, and ``scripts/handoff_manifest.py`` lists every file in doc/handoff_manifest.csv with its source, size, sha256, sign-off run, verdict and commit. t19 wrote it for both levels and revisions. The recipe is the ``handoff`` target of ``eco/eco.mk``.

===============================  ================================  ============================================
hand-off file                    A0 source                         B0 source
===============================  ================================  ============================================
``tandil_bmod.odb``              ``a0/7_eco.odb``                  ``b0/7_b0.odb``
``tandil_bmod.gds``              ``a0/7_eco.gds``                  ``b0/7_b0.gds``
``tandil_bmod.v``                ``a0/7_eco.v``                    ``b0/7_b0.v``
``tandil_bmod_{SS,TT,FF}.spef``  ``build/signoff/top/parasitics``  ``build/signoff/tandil_bmod_b0/parasitics``
SDCs                             the A0 func and shift SDCs        both B0 SDCs and the two A0 SDCs they source
stand-alone SDCs                 ``tandil_bmod_{func,shift}_``     ``tandil_bmod_b0_{func,shift}_``
                                 ``{SS,TT,FF}.sdc``                ``{SS,TT,FF}.sdc``
``tandil_bmod.lef``              ``build/views/top/A0``            ``build/views/top/B0``
``tandil_bmod_slow.lib`` (SS),   ``build/views/top/A0``            ``build/views/top/B0``
``_typical.lib`` (TT),
``_fast.lib`` (FF)
``tandil_bmod_clock_``           ``build/views/top/A0``            ``build/views/top/B0``
``insertion.txt``, ``_port_``
``arcs.txt``
sign-off run                     ``build/signoff/top``             ``build/signoff/tandil_bmod_b0``
===============================  ================================  ============================================

``a0`` is ``build/eco/top/results/asap7/tandil_bmod/a0`` and ``b0`` is ``build/b0/top/results/asap7/tandil_bmod/b0``. The top's own views are written by ``make top-views`` (``flow/top/views.mk``) into ``build/views/top/A0`` and ``build/views/top/B0``: a LEF whose boundary is the L (an OVERLAP polygon, with obstructions on M1 to M9 over the L alone, so that the notch stays free for the DAC interface block), every signal pin on its layer and place, and the M9 straps, where the bumps land, as supply pins; and Liberty at slow, typical and fast with the clock pins' insertion delay. ``scripts/check_top_views.py`` compares the LEF with the database and the pin order. The views carry no derates, so their port arcs differ from the sign-off run's derated port paths by up to 53.9 ps at A0 and 53.5 ps at B0, at SS (``doc/views/tandil_bmod_a0_port_arcs.txt`` and ``doc/views/tandil_bmod_b0_port_arcs.txt``, t25). The hand-off recipe takes both revisions' views, with each revision's insertion delays (``clock_insertion.txt``) and port-arc comparison (``port_arcs.txt``); the B0 views are written from the top's B0 database and its sign-off run. The top's clock insertion to its port registers in t25, from the pin without its driver, is 435 to 491 ps (mean 452 ps) at SS, 336 to 380 ps (350 ps) at TT and 279 to 316 ps (291 ps) at FF on ``clk``, and 57 to 64 ps, 44 to 49 ps and 36 to 40 ps on ``hclk``. At B0 (t25) ``clk`` is 436 to 485 ps (mean 453 ps) at SS, 337 to 375 ps (351 ps) at TT and 280 to 312 ps (292 ps) at FF, and ``hclk`` is as at A0. Its GDS takes in the partition's layout of the same revision (p12's ``6_final.gds`` at A0, the B0 ECO's ``7_b0.gds`` at B0).

The stand-alone SDCs serve a timer without the sign-off command, which the project's SDCs need for ``at_mean_arrival`` (``source /opt/signoff/sdc.tcl``). ``scripts/write_standalone_sdc.py`` writes one per mode and corner from the project's SDC of that revision (a B0 SDC with its A0 SDC written in), with each budget's ``-reference_pin`` the register that the sign-off run chose at that corner (its ``timing/<mode>/<corner>/effective.sdc``), the session settings that the sign-off run makes (propagated clocks, on-chip variation), and in shift the held ``scan_en`` and ``test_mode`` set below the port on every pin that it reaches but the clock gates' own, since OpenSTA drops the kit clock gate's rising CLK to GCLK arc while either is held at 1. The writer refuses an SDC that differs from the one that the run read. ``make check-standalone-sdc`` (``scripts/check_standalone_sdc.py``) reads each one in a plain OpenSTA session with the hand-off netlist, that corner's SPEF, the kit's Liberty and the partition's views, fails on any warning, and holds the worst setup and hold to the sign-off run's within 1 ps and the count of registers without a clock to the run's.

The top reads the partition only through its views, never through its RTL, and synthesis keeps it as a black box. The flow loads the slow and fast views together with the partition's LEF, and sign-off loads all three (slow, typical and fast for SS, TT and FF) from the ``bmod_partition`` macro entry of its configuration. At A0 these are the views in ``build/partition/abstract``. At B0 they are the views in ``build/b0/partition/abstract``, and ``signoff/tandil_bmod_b0.toml`` also reads the partition's B0 sign-off report. The partition's views and how they are written are in the partition's integration note.

SDCs by mode and revision
-------------------------

============================  =====  ========  ==================================================
file                          mode   revision  what it sets
============================  =====  ========  ==================================================
``tandil_bmod_func.sdc``      func   A0        ``clk`` at 941.2 ps and ``hclk`` at 4.0 ns, uncertainty 28 ps setup and 5 ps hold, max transition 150 ps, ``scan_en`` and ``test_mode`` at 0, drivers and loads, derates, port budgets by interface, the ``rst_n`` bound and the clock crossings
``tandil_bmod_shift.sdc``     shift  A0        both clocks at 10 ns, the same uncertainty, transition, electricals and derates, ``scan_en`` and ``test_mode`` at 1, 3.0 ns on every port against its own clock, the same reset and crossing bounds
``tandil_bmod_b0_func.sdc``   func   B0        sources the A0 func SDC, then hold uncertainty 10 ps on every clock and max transition 110 ps
``tandil_bmod_b0_shift.sdc``  shift  B0        sources the A0 shift SDC, then the same two B0 rules
============================  =====  ========  ==================================================

``clk`` and ``hclk`` take BUFx8 drivers and other inputs BUFx2. Outputs carry 5 fF, the AHB outputs 10 fF. Cells and nets are derated by 5% early and late, and the SRAMs by 10%, since they have a typical view only. ``rst_n`` is launched on ``clk`` with no input delay, bounded to 941.2 ps without clock latency and excluded from hold, because it asserts asynchronously and is released through ``bmod_reset_sync``. Paths between ``clk`` and ``hclk`` both ways are bounded to 941.2 ps without clock latency and excluded from hold, because the bridge holds its payload and read data for the whole handshake. The B0 sign-off configuration tightens the hold uncertainty of both clocks to 10 ps, and ``scripts/check_b0_sdc.py`` confirms the two B0 values in the SDCs.

Port budgets
------------

Each budget counts from the mean clock arrival of the top's registers on its clock (``at_mean_arrival``). The values are those of the specification, Top ports, and of the ``[[timing.port]]`` entries of ``signoff/tandil_bmod.limits.toml`` and the two top configurations. Every minimum is 0 ps.

=======================================  ====  =====  ========  ===========  =========
ports                                    dir   clock  func max  left inside  shift max
=======================================  ====  =====  ========  ===========  =========
``s_axis_tdata``, ``tdest``, ``tvalid``  in    clk    425 ps    488 ps       3.0 ns
``s_axis_tready``                        out   clk    425 ps    488 ps       3.0 ns
``frame_strobe``, ``frame_start``        in    clk    470 ps    443 ps       3.0 ns
``dac_i``, ``dac_q``, ``dac_valid``      out   clk    330 ps    583 ps       3.0 ns
``ahb_*`` (``ahb_hresetn`` included)     both  hclk   2.0 ns    1.97 ns      3.0 ns
``scan_in[3:0]``, ``scan_out[3:0]``      both  clk    425 ps    488 ps       3.0 ns
``scan_in[4]``, ``scan_out[4]``          both  hclk   2.0 ns    1.97 ns      3.0 ns
=======================================  ====  =====  ========  ===========  =========

"Left inside" is the period less 28 ps and the budget, which the wire between a pin and its register must fit. The scan ports are quiet in ``func`` and take their clock's interface budget there. The configurations hold them in one entry at the stream's 425 ps. Toward the partitions the top must fit the partition's own budgets (540 ps to an input pin, 465 ps from an output pin, given in the partition's integration note), and ``scripts/flat_timing.py`` checks those paths across the hierarchy.

Clock
-----

A BUFx16f at the clock pin (``clk_port_buffer``) drives the tree, which the tree builder makes of BUFx12. ``flow/scripts/top_cts_detach.tcl`` takes the plan SRAMs', the partitions' and the lockup latches' clock pins off the net before the tree is built, and the repair hangs them back on it (``flow/scripts/top_cts_repair.tcl``). Every clock input attached after the tree is fed through a buffer beside its tap and repeaters at most 80 um apart, along an L or through the spine where an L would cross a macro. Tree sinks more than 70 um from their driver are moved behind such repeaters.

- Partition pins (``flow/scripts/top_cts_attach.tcl``) each get a BUFx24 in the spine. Its target at each corner is the top registers' mean arrival less the partition's port-register latency from the views (130.6 ps at FF and 204.0 ps at SS in p12), and the pin is aimed at the mean of its fast and slow errors. ``flow/scripts/top_partition_delay.tcl`` adds delay buffers after the repair while that error is more than 10 ps early.
- The port-register groups (stream, strobe, DAC) get leaves of at most 16 registers from a BUFx12 in the group's middle, tapped after the first repair and aimed at the registers' mean in the same way (``flow/scripts/top_port_clocks.tcl``).
- The plan SRAMs are clocked 65 ps ahead of their earliest input register (``flow/scripts/top_sram_clocks.tcl``).
- Each partition's four lockup latches take that partition's clock net through a BUFx4 of their own, so that they close before the partition's chain ends launch.
- The closure ECO moved the clock port's two far loads behind a BUFx16f beside the pin. The port's net read 272 ps before it (t15).

=========================================================  =============================  ========================================
figure                                                     value                          run
=========================================================  =============================  ========================================
partition pins after route against their targets, FF / SS  +5 to +19 ps / -2 to -19 ps    t15
partition port registers against the top's (window 30 ps)  -2.7 to +19.7 ps                t25 with p12, ``scripts/flat_timing.py``
port skew after the tree, FF / SS (estimated)              6.6 / 17.0 ps                  t15
port skew after route, FF / SS (flow reports)              8.6 / 9.3 ps                   t15
port skew in sign-off, SS / TT / FF (limit 47.06 ps)       16.4 / 17.7 / 17.3 ps          t15
clock-pin slew at TT (limit 60 ps)                         37.7 ps, 0 of 5,027 pins over  t15
=========================================================  =============================  ========================================

t15's record gives the tree by these errors and skews. It does not give the top's absolute insertion delay at any corner.

Power and IR drop
-----------------

The top is fed from a bump array on M9, 32 VDD and 32 VSS pads of 16 um at a 50 um pitch per rail. Sign-off takes a feed point every 2 um along each M9 strap of the pad's net under the pad, 592 on VDD and 600 on VSS, which ``flow/scripts/power_sources.py`` writes into the ``[power]`` tables of ``signoff/tandil_bmod.toml`` and ``signoff/tandil_bmod_b0.toml`` from the top's outline. M9 straps (2.0 um at 6.0 um per rail) and M8 straps (1.5 um at 5.54 um per rail) cover the block, and via stacks through M7 and M6 land on the midpoint of every partition supply pin and every 5.54 um along it (see the specification, Power grid). Sign-off draws each partition's current at the midpoints of its M5 pins. The top's share of the 3% static drop at TT is 2.0% (14 mV), and the partition's drop adds to it at the pins.

===========  ======================================================  ===
figure       value                                                   run
===========  ======================================================  ===
IR drop VDD  1.14% (7.95 mV at ``u_plan.g_bank[1].u_sram.u_macro``)  t15
IR drop VSS  1.27% (8.87 mV at ``u_part3``)                          t15
power at TT  198.5 mW (run ``workload``, mode ``func``)              t15
===========  ======================================================  ===

Scan chains
-----------

There are four chains on ``clk`` and one on ``hclk``. The top's RTL wires each core chain through the partitions in the order P0, P3, P1, P2, which follows their scan pins along the spine, with a lockup latch (``scan_lockup_part*``, open while ``clk`` is low) after each partition. ``flow/scripts/top_scan_stitch.tcl`` then stitches the top's own ``clk`` flops between the last latch and ``scan_out[i]``, one of four equal x bands a chain, in 5 um rows swept in alternate directions from south to north. Chain ``i`` runs as follows:

#. ``scan_in[i]``, then chain ``i`` of ``u_part0`` and ``scan_lockup_part0[i]``
#. chain ``i`` of ``u_part3`` and ``scan_lockup_part3[i]``
#. chain ``i`` of ``u_part1`` and ``scan_lockup_part1[i]``
#. chain ``i`` of ``u_part2`` and ``scan_lockup_part2[i]``
#. band ``i`` of the top's ``clk`` flops, then an AND with ``test_mode`` to ``scan_out[i]``

The ``hclk`` chain runs from ``scan_in[4]`` through the slave's and the bridge's fabric flops to ``scan_out[4]``. The chains hold 5,431, 5,431, 5,431, 5,421 and 99 flops (t12), and ``scripts/check_scan.py --level top`` passes a pattern through all five, 21,813 flops, on t15's ECO netlist with each instance linked to the partition's netlist. The synchronizer first stages and the reset synchronizer stay out of the chains, and no chain ends on one. The partition's views keep their scan arcs, so sign-off times the latches in ``shift``. The 16 latches are allowed under ``[[allow]]`` in both top configurations.

Pins
----

doc/pins/tandil_bmod.pins lists every signal pin of t15's routed database with its edge, order along the edge, layer and centre (um). It is written by ``scripts/write_pin_order.py`` through ``make pin-order``, so that a later revision can be compared by a plain diff. The notch's two sides are named by their coordinate (``east@208.440``, ``south@132.960``). It holds 211 pins.

============================  =====  ==================================================  ===================================
side                          layer  pins                                                place (um)
============================  =====  ==================================================  ===================================
north                         M7     ``clk``, ``rst_n``, ``scan_*``, ``test_mode`` (14)  x 124.560 to 131.984, P0-P1 channel
north                         M7     ``frame_*``, ``ahb_*``, ``hclk`` (94)               x 387.152 to 413.648, east strip
west                          M4     ``s_axis_*`` (70)                                   y 133.980 to 143.916, spine
notch west side (x = 208.44)  M4     ``dac_valid``, ``dac_i`` (17)                       y 122.748 to 131.964
notch top side (y = 132.96)   M5     ``dac_q`` (16)                                      x 209.436 to 218.076
============================  =====  ==================================================  ===================================

The list is the layout as built. The specification, Pins, still places the strobe pins over the P0-P1 channel, the scan pins over the P1-P2 channel, and ``dac_i`` and ``dac_q`` on the other side of the notch. The strobe pins were moved over the east strip beside the sequencer so that its one-cycle loop stays local (the README, Status). B0 freezes pins and pin order, and the B0 run's frozen check found no change to ports, pins or pin order (t19); no pin list has been written from the B0 database.

Figures by revision
-------------------

A0 is t25's database after its closure ECO (``7_eco.odb`` 07718e13), on t22's routed database as t24 rebuilt it byte for byte. B0 is t25's database after three ECO rounds on it (``7_b0.odb`` d64d0933), on the partition's B0 views of t24. Its bounds are counted on the A0 database's instances: 41,266 (the B0 configuration's comment still gives t22's 41,265, which yields the same bounds).

=========================================  ============================  ==================================
figure                                     A0 (t25)                      B0 (t25)
=========================================  ============================  ==================================
setup func SS / TT / FF                    +5.2 / +155.9 / +211.4 ps     +9.2 / +169.0 / +218.8 ps
setup shift SS / TT / FF                   +178.4 / +369.6 / +475.9 ps   +212.2 / +389.1 / +487.0 ps
hold at SS / FF (5 ps A0, 10 ps B0)        +4.9 / +3.3 ps                +5.1 / +3.1 ps
worst max transition at SS (150 / 110 ps)  134.2 ps (``_47014_/B``)       99.0 ps (``_54162_/A1``)
cells added or resized (B0 at most 1,237)  228 by the closure ECO, and   806 added, 101 resized (907, 2.20%)
                                           3 clock cells swapped
cells moved (B0 at most 412)               5 by the closure ECO          29
B0 delta on the first clock-tree database  1.15% (limit 1.5%)            n/a
IR drop VDD / VSS (2.0%)                   1.14% / 1.27%                 1.14% / 1.27%
port skew at SS, sign-off                  24.5 ps                       20.3 ps
clock-pin slew at TT                       39.3 ps                       40.0 ps
flat timing, setup at SS / hold at SS      +8.0 / +4.9 ps                +9.2 / +5.1 ps
flat timing, hold at FF                    +3.3 ps                       +1.3 ps
partition port registers against top's     -2.7 to +16.0 ps at SS,       -3.2 to +17.9 ps at SS,
                                           up to +19.7 ps at FF          up to +20.9 ps at FF
SLVT share (at most 28%)                   1.37% (before the ECO)        1.71%
power at TT                                198.5 mW                      198.8 mW
scan shift simulation                      passes, five chains           passes, five chains
=========================================  ============================  ==================================

The figures are t25's sign-off runs' and steps' (``runs/t25.rst``), apart from the B0 delta, which reads the tree database (t24). The top's B0 setup goals, A0's slack in each mode and corner, are met; t23's B0 missed them at func TT and FF by 0.37 ps, on the path from ``u_part0``'s view arc to ``scan_out[0]`` into its lockup latch, until the partition's B0 took its scan outputs one threshold faster (the partition's note).

Open items
----------

- B0's ECO takes three rounds (t19, the third attempt). Its sessions read the kit's Liberty, where no clock reaches the registers behind the clock gates in shift mode (a probe on ``u_channelizer.u_polyphase.g_group[1].u_gate.u_icg``, t19); the sign-off run's copy of that Liberty drops the ``when`` condition of the gates' CLK to GCLK fall arc and times them. The third round's shift floor at TT, whose reference register is behind that gate, therefore judged nothing; the run's shift TT slack (+370.2 ps) is above A0's.
- The tree step aims all four partition clock pins at one target, from the mean arrival of all the top's registers (``flow/scripts/top_cts_attach.tcl``), while flat timing compares each partition with the top's registers that face it. On this layout that left ``u_part0``'s port registers 30.0 ps after those at SS and flat hold at FF at -0.0 ps into them (t24). The closure ECO's first step names ``u_part0`` and takes the three clock cells placed for its pin alone one threshold faster, 17.2 ps earlier late at the slow corner and 5.2 ps early at the fast one (t25). Aiming each pin at its own facing registers in the tree step needs a new top build from the tree step on, which was not run.
