t21: make signoff from an empty build folder for release 1.0.1, and the stand-alone SDCs
=========================================================================================

t21 started on a machine whose build folder was gone. ``SIGNOFF_FLAGS=--release make signoff`` ran in a clean clone of fb1c650 with an empty build folder (8 threads for the flows, 4 for the partition's lane, 6 for the top's side steps). The commits after fb1c650 change no input of a flow or ECO stage: they add the stand-alone SDCs, the hand-off recipe's new files, their steps in ``scripts/signoff_steps.sh`` and documents. This machine ran the flows about twice as fast as t20's.


.. figure:: t21.png

   The top's B0 database (6f3e165d, t19's byte for byte) by unit, written by ``flow/scripts/layout_png.py`` in t21: the four partitions in the L, the router along the west spine, transform, polyphase and rotator under it, the hub and the plan SRAMs in the east strip.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - partition to GDS, views
     - ``6_final.odb`` a7fac416 (the A0 baseline), GDS 3106ad46 (t20's dateless stream)
     - 32 min, 1 min views
   * - partition A0 release run
     - ``SIGNOFF PASS bmod_partition: 29 passed``; setup +8.0 ps, hold +7.0 ps, 40.68 mW
     - 11 min
   * - partition scan, targets, B0 delta, B0 SDCs, X-propagation
     - pass; SLVT 1.22% of 30,882 standard cells, hold buffers 3.46%, utilization 53.62%
     - 2 min
   * - partition B0 ECO (two rounds, gates opened), views
     - ``7_b0_1.odb`` d5908e51 (t18's), ``7_b0.odb`` 9a6db328 (p14's)
     - 31 min
   * - partition B0 release run
     - ``SIGNOFF PASS bmod_partition_b0: 30 passed``; setup +19.7 ps, hold +3.6 ps, 40.70 mW, 285 cells changed
     - 12 min
   * - partition untimed-register count, GDS repeat, and their bad inputs
     - pass (table below); the partition's GDS streamed again gives 3106ad46, 134 of 4,562,753 records apart from the dated stream, in their dates only
     - 9 min
   * - top to GDS
     - ``3_place`` 35405167, ``4_cts`` e49e044f, ``5_1_grt`` 064576ea, ``6_final`` 0deced77, the baseline's
     - 46 min
   * - top closure ECO
     - ``7_eco.odb`` ba578c19 (the baseline's), GDS c43a741b (t20's dateless stream)
     - 20 min
   * - top A0 release run (beside the B0 ECO)
     - ``SIGNOFF PASS tandil_bmod: 30 passed``; setup +1.9 ps, hold +3.0 ps, 198.55 mW
     - 35 min
   * - top's A0 views (``make top-views check-top-views check-top-views-bad REVISIONS=A0``, by hand at 336bc62 beside the B0 ECO)
     - LEF check passes (outline of 6 corners, 211 signal pins, supplies, obstructions on M1 to M9), and fails on the swapped ``dac_i[0]``/``dac_i[1]`` copy with 6 differences; port arcs and insertion delays as t20's (``doc/views/tandil_bmod_a0_port_arcs.txt``)
     - 5 min
   * - top B0 ECO (three rounds, gates opened)
     - round 1 gave t17's figures again (setup -10.4 ps at SS, 11 pins over 110 ps); its detailed route stopped once on DRT-1231 (``history_re[9][15]``'s SI pin, as in t19) and ran again with that net's wires removed. Round 2's floors saw shift TT at 369.9 ps (blind at 754.8 ps in t19) and swapped 7 cells, as in t19; round 3 swapped 11 and routed none again. ``7_b0.odb`` 6f3e165d: t19's B0 database byte for byte, so opening the gates changed no choice; GDS 65dffab8
     - 80 min (50, 25, 5)
   * - top B0 release run
     - ``SIGNOFF PASS tandil_bmod_b0: 31 passed``; setup +4.5 ps, hold +2.1 ps, 198.78 mW, 645 cells changed; its record check passes 18 of 18 items against t19's record
     - 36 min
   * - flat timing, A0 and B0, SS and FF, both modes (``scripts/flat_timing.py``)
     - all pass: A0 setup +1.9 ps, hold +4.5 ps (SS) and +3.0 ps (FF); B0 setup +4.5 ps, hold +3.3 ps (SS) and +3.0 ps (FF); partition insertion against the top's registers at most +23.1 ps (A0) and +23.3 ps (B0) at SS
     - 10 min
   * - the top's scan (A0 and B0), targets (A0 and B0) and B0 delta
     - pass
     - 4 min
   * - the top's B0 views and both revisions' LEF check (``make top-views check-top-views check-top-views-bad``, by hand at b91c8fd)
     - both LEFs pass; the swapped copy fails with 6 differences; B0 port arcs in ``doc/views/tandil_bmod_b0_port_arcs.txt``
     - 10 min
   * - ``make signoff`` as a whole
     - ``signoff: 40 passed, 0 failed``, 14:55 to 18:53 (3 h 58 min); its last steps wrote ``doc/a0_baseline.csv`` (the same databases and figures, the GDS sha256 now t20's dateless streams, commit fb1c650), and ``eco/reports/`` and ``doc/pins/`` unchanged
     -
   * - hand-off (``make handoff`` by hand at 54d61ba)
     - 86 files in ``doc/handoff_manifest.csv``, every row from a SIGNOFF PASS run
     - 1 min

Registers without a clock edge
------------------------------

``make count-untimed`` at the partition, the same at slow, typical and fast (``build/untimed/partition.txt``): every flow and ECO repair session, and the ECO's figures and floors in func, 0 of 4,207 register clock pins untimed; the ECO's figures and floors in shift as the A0 closure ECO runs them 1,672 (first ``u_context.g_carrier[0].active_entry[0]``), with the A0 and the B0 SDCs alike; with the held gates opened, as the B0 rounds run, 0. These are t20's counts.

Stand-alone SDCs
----------------

``make check-standalone-sdc`` wrote each level and revision's SDCs, one per mode and corner, and timed each in a plain OpenSTA session (``sta``, kit Liberty, the hand-off netlist, the sign-off run's SPEF of that corner, and at the top the partition's views) against the sign-off run of the same revision. Every session read its SDC without a warning. Partition, A0 and B0 (``build/standalone_sdc/check/standalone_sdc.txt``)::

   level     revision mode  corner figure         sign-off  stand-alone  difference  verdict
   partition A0       func  SS     setup ps          7.980        7.980      +0.000  PASS
   partition A0       func  SS     hold ps          14.961       14.961      +0.000  PASS
   partition A0       func  TT     setup ps        169.504      169.504      +0.000  PASS
   partition A0       func  TT     hold ps          12.843       12.843      +0.000  PASS
   partition A0       func  FF     setup ps        217.539      217.539      +0.000  PASS
   partition A0       func  FF     hold ps           7.033        7.033      +0.000  PASS
   partition A0       shift SS     setup ps       6681.724     6681.724      +0.000  PASS
   partition A0       shift SS     hold ps          14.961       14.961      +0.000  PASS
   partition A0       shift TT     setup ps       6768.304     6768.304      +0.000  PASS
   partition A0       shift TT     hold ps          12.843       12.843      +0.000  PASS
   partition A0       shift FF     setup ps       6816.339     6816.339      +0.000  PASS
   partition A0       shift FF     hold ps           7.033        7.033      +0.000  PASS
   partition B0       func  SS     setup ps         19.748       19.748      +0.000  PASS
   partition B0       func  SS     hold ps          10.447       10.447      +0.000  PASS
   partition B0       func  TT     setup ps        188.145      188.145      +0.000  PASS
   partition B0       func  TT     hold ps           7.401        7.401      +0.000  PASS
   partition B0       func  FF     setup ps        231.154      231.154      +0.000  PASS
   partition B0       func  FF     hold ps           3.581        3.581      +0.000  PASS
   partition B0       shift SS     setup ps       6706.845     6706.845      +0.000  PASS
   partition B0       shift SS     hold ps          10.447       10.447      +0.000  PASS
   partition B0       shift TT     setup ps       6786.944     6786.944      +0.000  PASS
   partition B0       shift TT     hold ps           7.401        7.401      +0.000  PASS
   partition B0       shift FF     setup ps       6829.953     6829.953      +0.000  PASS
   partition B0       shift FF     hold ps           3.581        3.581      +0.000  PASS

The count of registers without a clock was 0 in every session, as in the sign-off runs (rows left out above). ``make check-standalone-sdc-bad`` sets the partition's A0 shift input budget at SS 10 ps later, and the check fails it on setup by -10.000 ps, as it must.
At the top, A0 (``make check-standalone-sdc STANDALONE_RUNS=top/A0``, by hand at 336bc62 once the A0 run had passed)::

   level     revision mode  corner figure         sign-off  stand-alone  difference  verdict
   top       A0       func  SS     setup ps          1.903        1.903      +0.000  PASS
   top       A0       func  SS     hold ps           4.494        4.494      +0.000  PASS
   top       A0       func  TT     setup ps        133.431      133.431      +0.000  PASS
   top       A0       func  TT     hold ps           6.140        6.140      +0.000  PASS
   top       A0       func  FF     setup ps        195.445      195.445      +0.000  PASS
   top       A0       func  FF     hold ps           3.037        3.037      +0.000  PASS
   top       A0       shift SS     setup ps        165.526      165.526      +0.000  PASS
   top       A0       shift SS     hold ps           4.494        4.494      +0.000  PASS
   top       A0       shift TT     setup ps        358.043      358.043      +0.000  PASS
   top       A0       shift TT     hold ps           6.140        6.140      +0.000  PASS
   top       A0       shift FF     setup ps        466.227      466.227      +0.000  PASS
   top       A0       shift FF     hold ps           3.037        3.037      +0.000  PASS

The top's shift SDCs leave the SE pins of its four clock gates free; the partition's, those of its 20.

At the top, B0 (``make check-standalone-sdc STANDALONE_RUNS=top/B0``, by hand at b91c8fd once the B0 run had passed)::

   level     revision mode  corner figure         sign-off  stand-alone  difference  verdict
   top       B0       func  SS     setup ps          4.519        4.519      +0.000  PASS
   top       B0       func  SS     hold ps           3.315        3.315      +0.000  PASS
   top       B0       func  TT     setup ps        140.525      140.525      +0.000  PASS
   top       B0       func  TT     hold ps           5.483        5.483      +0.000  PASS
   top       B0       func  FF     setup ps        199.374      199.374      +0.000  PASS
   top       B0       func  FF     hold ps           2.124        2.124      +0.000  PASS
   top       B0       shift SS     setup ps        187.340      187.340      +0.000  PASS
   top       B0       shift SS     hold ps           3.315        3.315      +0.000  PASS
   top       B0       shift TT     setup ps        370.164      370.164      +0.000  PASS
   top       B0       shift TT     hold ps           5.483        5.483      +0.000  PASS
   top       B0       shift FF     setup ps        473.945      473.945      +0.000  PASS
   top       B0       shift FF     hold ps           2.124        2.124      +0.000  PASS

The stand-alone sessions read the same netlists and SPEFs as the runs, the kit's Liberty files that the runs' copies were made from, and budgets that name the runs' own reference registers. Their agreement to 0.000 ps in shift shows that leaving the clock gates' SE pins free times those registers as the runs do with the pins held.

B0 clock insertion to the port registers, from the pin without its driver (min, mean, max in ps; ``hclk`` as at A0):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` (103 registers)
     - ``hclk`` (35 registers)
   * - SS
     - 470.0, 479.5, 496.1
     - 59.1, 62.0, 65.7
   * - TT
     - 360.8, 368.9, 383.4
     - 44.9, 47.2, 50.1
   * - FF
     - 297.9, 305.4, 317.8
     - 36.7, 38.7, 41.2

SPEF dates
----------

Of t19's 50 hand-off rows, 34 had the same sha256 in t21; the four GDS differ by their dates, and the twelve SPEFs by the ``*DATE`` line that the sign-off command's extraction writes. ``signoff run ... --only parasitics`` again on the A0 databases of both levels (``build/signoff/spef_repeat_partition``, ``build/signoff/spef_repeat_top``), against the release runs' SPEFs::

   corner level      sha256 run / repeat   without *DATE run / repeat
   SS     partition  4311ddb9 / 381031fa   79d2bdc1 / 79d2bdc1
   TT     partition  4311ddb9 / 381031fa   79d2bdc1 / 79d2bdc1
   FF     partition  4311ddb9 / 381031fa   79d2bdc1 / 79d2bdc1
   SS     top        7ace5f01 / fb111a71   e7f72749 / e7f72749
   TT     top        7ace5f01 / fb111a71   e7f72749 / e7f72749
   FF     top        7ace5f01 / fb111a71   e7f72749 / e7f72749

The three corners' SPEFs of a level are byte-identical to each other in both runs; why the extraction gives one file for all three was not looked into. The manifest's new column ``sha256_no_date`` is that figure; for every other file it equals ``sha256``.

Weaknesses and what was not done
--------------------------------

- ``make signoff`` ran at fb1c650, before the top's views, the stand-alone SDCs and the new hand-off recipe were steps of it; those ran by hand in the same build (rows above). A second clean run at the release commit has not run.
- The key of the top's B0 rounds takes ``TYPICAL_LIB_FILES='$(TC_NLDM_LIB_FILES) ...'`` inside double quotes in its stamp command, so the shell runs the make references as commands ('not found' on stderr) and keys on empty strings. The key is the same at every run; it was left so that the B0 stages keep their keys.
- The top's views carry no derates: against the B0 run's derated port paths they differ by up to 50.3 ps (DAC output minimum at SS), against 47 ps at A0.
- A second ``make signoff`` at ec6d8b5, in the same build folder, skipped the flows by their keys but ran the top's closure ECO again (20 min): the sign-off run's fresh extraction had changed the SPEFs' ``*DATE`` line, and the stage key hashed the whole file. The ECO gave ``7_eco.odb`` ba578c19 and GDS c43a741b again, byte for byte. ``flow/scripts/stamp.py`` now leaves that line out (two SPEFs that differ only there give one key; a SPEF without it fails). The second run was still in the B0 stages when this record was written.
