t17: the top's B0 ECO on t16
============================

t17 is ``make b0-top`` (6 threads) on the top's A0 database from t16, with the A0 release run's extraction and p13's B0 views, at 59b240b. It is the first run of the top's B0 ECO. The repair on the B0 SDCs found 290 slew violations and 87 hold endpoints on placement estimates, put in 457 buffers and resized 50 cells for slew and 88 hold buffers, and the extracted-slew mend added six BUFx4 and upsized two inverters. The changed nets were routed again in 59 minutes (984 nets)::

   figure cells_added 551
   figure cells_resized 52
   figure cells_moved 15
   figure after_func_setup_slow -10.4
   figure after_func_hold_fast 3.1
   figure after_func_slew_violations 11

The sign-off run (``signoff run signoff/tandil_bmod_b0.toml --record``, 6 threads; a release run compares with a record, and none existed for this configuration) was stopped with its machine before it gave a verdict, so it wrote no record. Two of its checks had already failed::

   fail slew/func/SS: 11 pins over; worst _43051_/A1 0.1381 ns (at most 0.11), _43093_/B2 0.1381 ns (at most 0.11)
   fail setup/func/SS: -0.010393 ns (at least 0), u_channelizer.u_rotator.u_cmult.entry[2]$_DFF_P_/QN to u_channelizer.u_rotator.u_cmult.g_rail[1].partial_sum[19]$_DFF_P_/D; 2 of 10913 endpoints miss

Two causes, both in the ECO and neither in the A0 layout:

- Setup. B0's round repairs slew and hold but not setup, and the slew buffers that it put on the rotator's multiplier path (``load_slew6406``, ``wire6405``, 31.6 ps between them) took that path from positive to -10.4 ps at SS. A0 left it with little slack, behind fan-out-of-10 BUFx2 drivers at 80 to 90 ps of slew.
- Slew. The 11 pins over 110 ps (up to 138.1 ps) are on nets that the repair buffered on estimates, whose routed wire came out longer. The extracted-slew mend sees only the A0 extraction, so it cannot catch them in the same round.

The fix follows from both: a second round starts from the first's database with the first's own extraction, takes setup repair as the A0 round does, and mends the pins that the extraction puts over the limit (7e2305b, run in t19).

The own checks ran on t17 beside the sign-off run: flat timing with the B0 SDCs failed at SS in func (setup -10.4 ps, the same path; hold +2.6 ps and the partition port registers within +23.1 ps passed) and passed at FF in func and at both corners in shift. Scan (21,813 flops in five chains) and the targets check (SLVT 1.52%, hold buffers 3.64% of cell area) passed on the B0 database.

The B0 top by unit:

.. image:: t17.png
