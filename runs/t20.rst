t20: release 1.0.1 work, rebuild of A0 and the partition's B0 with dateless GDS and open clock gates
=====================================================================================================

t20 started on a new machine with an empty build folder. The partition was taken through synthesis and placement at c88a7e3 with the flow's own recipe, then ``SIGNOFF_FLAGS=--release make signoff`` ran in a clone at c1699dd (8 threads for the flows, 4 for the partition's lane, 6 for the top's side steps) on that build, so it is not a clean run from an empty folder. It had reached the first round of the top's B0 ECO when this record was written.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - partition to GDS, views
     - ``6_final.odb`` a7fac416 (the A0 baseline); GDS without dates 3106ad46
     - 6 min for the final stage again, 2 min views
   * - partition A0 release run
     - ``SIGNOFF PASS bmod_partition: 29 passed``; setup +8.0 ps, hold +7.0 ps, 40.68 mW
     - 23 min
   * - partition scan, targets, B0 delta, B0 SDCs, X-propagation
     - pass; 30,882 standard cells, SLVT 1.22%
     -
   * - partition B0 ECO with the gates opened (``BMOD_ECO_OPEN_GATES=1``)
     - 20 held SE pins opened in shift; ``7_b0.odb`` 9a6db328, p14's database byte for byte (23 threshold swaps, floors func SS/TT/FF +19.7/+189.1/+230.4 ps)
     - 66 min
   * - partition B0 release run
     - ``SIGNOFF PASS bmod_partition_b0: 30 passed``
     - 25 min
   * - top to GDS
     - ``3_place`` 35405167, ``4_cts`` e49e044f, ``5_1_grt`` 064576ea, ``6_final`` 0deced77, the baseline's
     - 101 min
   * - top closure ECO
     - ``7_eco.odb`` ba578c19, the baseline's; GDS without dates c43a741b
     - 38 min
   * - top A0 release run
     - ``SIGNOFF PASS tandil_bmod: 30 passed``; setup +1.9 ps, hold +3.0 ps, 198.55 mW; 41,481 standard cells, SLVT 1.36%
     - 64 min
   * - top B0 ECO (three rounds, gates opened)
     - running when this record was written
     -

GDS without dates
-----------------

``flow/scripts/gds_no_dates.py`` runs the merge of ORFS's ``def2stream.py`` again from the same inputs, with a layout whose writer has its timestamps off. A first version read the dated GDS back and wrote it again, which reordered the structures (c88a7e3, replaced in c1699dd). ``make gds-repeat`` streams the partition's final database again both ways in a folder of its own::

   3106ad46...  build/partition/results/asap7/bmod_partition/base/6_final.gds
   3106ad46...  build/gds_repeat/results/asap7/bmod_partition/base/6_final_no_dates.gds
   PASS 4562753 records, 134 differ in their dates only

The databases are unchanged, and so only the GDS headers changed: the partition's A0 GDS is 3106ad46 (ORFS's dated stream of the same database c7a9b3a6, and a new one at every build), the top's A0 GDS ``7_eco.gds`` c43a741b. The step in ``make signoff`` failed at c1699dd because the second stream had no log folder (ORFS tees its log there); 4431fb1 makes it, and the target then passed by hand. ``make gds-repeat-bad`` (one box more) fails as it must.

Registers without a clock edge
------------------------------

OpenSTA disables an ICG's unconditional CLK to GCLK arc, rise included, when the kit's conditional fall arc (``(ENA) + (!ENA * SE)``) evaluates to 1. In shift, ``scan_en`` holds every gate's SE at 1. ``scripts/count_untimed.tcl`` counts the register clock pins that have no rising and falling clock arrival in a session set up as each repair session sets itself up (``make count-untimed``), on each level's A0 database. Partition, the same at SS, TT and FF:

.. list-table::
   :header-rows: 1

   * - session
     - func
     - shift
   * - flow placement repair (stage SDC, scan controls free)
     - 0 of 4,207
     - (no shift session)
   * - flow tree repair (func SDC, scan controls free)
     - 0
     - (no shift session)
   * - ECO repair, every round (A0 and B0 SDCs, scan controls free)
     - 0
     - 0
   * - ECO figures and floors as run (mode's case analysis)
     - 0
     - 1,672
   * - ECO figures and floors with the gates opened
     - 0
     - 0

The flow's and the ECO's repairs therefore timed every register, and only the figures and the setup floors of the ECO were blind in shift. The B0 rounds now open the held pins (eco/clock_gates.tcl), and the A0 closure ECO leaves them shut so that A0 rebuilds as signed off (ba578c19 above). The partition's B0 came out as p14's database, since no shift floor binds there. The top, on its A0 database (the closure ECO's), the same at SS, TT and FF: every flow and ECO repair session 0 of 5,033 register clock pins, the ECO's figures and floors as run 0 in func and 1,728 in shift (the first ``u_channelizer.u_polyphase.g_group[0].history_im[0][0]``), and 0 in both modes with the gates opened. ``make count-untimed-bad`` fails as it must.

Not done in t20
---------------

- The top's B0 with the gates opened, its sign-off run, flat timing of B0 and the top's B0 checks: the ECO started late in the session.
- The top's stand-alone SDCs (a writer and a check exist in the working tree, not run here and not committed).
- The top's B0 views, and the hand-off recipe and manifest with the top's views.

The top's views
---------------

``make top-views check-top-views check-top-views-bad REVISIONS=A0`` wrote the top's A0 LEF (the L as an OVERLAP polygon, obstructions on M1 to M9 as L polygons, 211 signal pins, the M9 straps as supply pins) and its Liberty at slow, typical and fast, one corner a session, from ``7_eco.odb`` and the A0 run's SPEFs. ``scripts/check_top_views.py`` passes against the database and ``doc/pins/tandil_bmod.pins``, and fails on a copy with ``dac_i[0]`` and ``dac_i[1]`` swapped (6 differences). ``scripts/compare_top_views.py`` compares the views' port arcs with the A0 run's port paths (``doc/views/tandil_bmod_a0_port_arcs.txt``): the views carry no derates, so against the run's 5% they are up to 47 ps optimistic on the clk ports at SS and a few ps on the AHB ports. Clock insertion to the port registers, from the pin without its driver (min, mean, max in ps):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` (103 registers)
     - ``hclk`` (35 registers)
   * - SS
     - 472.4, 482.3, 499.5
     - 59.1, 62.0, 65.7
   * - TT
     - 362.8, 371.1, 386.1
     - 44.9, 47.2, 50.1
   * - FF
     - 299.5, 307.4, 320.2
     - 36.7, 38.7, 41.2
