Design review
=============

Before design work the plan was reviewed against the requirements by readers who had no part in it. They worked concrete cases through it and kept only the faults they could show (O for ordinary operation, L for limits, errors and mode changes, B for budgets). A second review of the revised plan added R1 to R5. The table gives each failing case, the fix now in the specification or the reason for none, and the run that covers it.

Every bench run named below exists and passes bit-exactly against the reference model, and the spectrum check, the placement runs and the routed runs named below exist.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - O1
     - An SDF transform with delays 8, 4, 2, 1 is decimation in frequency and expects natural-order input. Fed in bit-reversed order, carrier 1 alone comes out as a square wave over branches 0 to 7 and 8 to 15 and leaks into channels 1, 3 and 5 to 15. Carrier 0 alone looks right.
     - serious
     - Decimation-in-time SDF with delays 1, 2, 4, 8, which takes bit-reversed input and gives natural-order output.
     - Bench run single carriers (carriers 1 and 14 against the model, bin by bin).
   * - O2
     - With one load edge for every field, the gain is used at least 4 cycles after the NCO step and the modulation tens of cycles before it. Carriers late in the frame take the new gain one sample early, and the mapper splits the carriers over two symbol indices.
     - serious
     - Every field is read at the start of the carrier's round and travels with its sample. All fields take effect together after the guard (R2).
     - Bench run changeover (first new-slot symbol and first new-gain sample on one index for all 16 carriers).
   * - O3
     - SLOTS = 4 and a swap requested in slot 2. Slot 0 is fetched from the old bank during slot 3, so the new frame runs A0, B1, B2, B3.
     - serious
     - The swap takes place when the broadcaster starts to fetch slot 0. ``ACTIVE_BANK`` and ``SWAP_PENDING`` show its progress.
     - Bench run bank swap (whole first frame after the swap against the model).
   * - O4
     - A beat every cycle to one carrier whose queue goes almost full. With the pin register and a registered ``tready``, two beats arrive after the stop decision, and a two-entry buffer loses one that was accepted.
     - serious
     - Three entries, with ``tready`` low while two or more wait.
     - Bench run back-pressure (every beat counted at the queue).
   * - O5
     - A gapless burst into an empty queue with read priority. The unpack and prefetch reads win two cycles, and a one-deep write wait overflows.
     - serious
     - Writes go first and the read waits, covered by the prefetch word.
     - Bench run back-pressure, starting from an empty queue.
   * - O6
     - The first strobe after ``RUN`` loads shadows still at their reset value, because no fetch came before it. The first slot is silent.
     - minor
     - Setting ``RUN`` starts the fetch of slot 0.
     - Bench run start-up (the first slot transmits).
   * - O7
     - An off carrier with an empty queue sets the sticky underflow flag and hides real underflows.
     - minor
     - A carrier that is off sends nothing and never sets the flag.
     - Bench run underflow, with off carriers present.
   * - O8
     - "8 at SPAN = 16" can be read as 8 MACs per rail, which doubles the filter.
     - minor
     - ``SPAN``/4 per rail, so 4 per rail and 8 in all at ``SPAN`` = 16.
     - Flow runs p04 and p07 (cell counts of the first synthesis at ``SPAN`` 16 and 12, under Cells in the specification), and the RRC unit's 8 MACs at ``SPAN`` = 16.
   * - L1
     - A synchronous reset with the clock-gate enables low. Contexts keep 8PSK and the old frequency through the reset, and are unknown after power-up.
     - serious
     - The reset is ORed into every clock-gate enable.
     - Bench run core reset in mid-transmission, and the four-state simulation (no unknown control output after reset).
   * - L2
     - A core-side read of 20 cycles in flight, one ``hclk`` cycle of ``ahb_hresetn``, then a write. The old read's acknowledge completes the write, which is never performed.
     - serious
     - The core half's idle flag, synchronized to ``hclk``, holds the first core-side transfer after a fabric reset until the core half is idle.
     - Bench run fabric reset (during a slow core-side access, then a write and a read in the first cycle after).
   * - L3
     - Bank A with 16 slots and bank B with 8 share one slot count, so no order of writing it is safe across a swap. The swap also takes the old slot 0 (O3).
     - serious
     - One slot count per bank, swapped with the bank at the slot-0 fetch.
     - Bench run bank swap, with different slot counts.
   * - L4
     - A burst runs to the end of its slot and the next slot is off with gain 0. Switching mapper and mixer on one edge cuts the last ``SPAN``/2 symbols still in the filter, or sends them at the next slot's frequency.
     - serious
     - First fixed by pending frequency, phase and gain applied one mapper-to-mixer delay after the modulation. R2 showed that this fails too, and the guard replaces it.
     - Bench run changeover (the last symbols of a burst leave at their own frequency and gain, against the model).
   * - L5
     - A strobe off the grid 8 cycles after the previous one, or within 20 cycles of ``RUN``, loads a slot whose shadows are half fetched.
     - serious
     - A strobe is taken only on the grid with the shadows complete. Others are rejected and set ``STROBE_ERR`` (extended by R3).
     - Bench run strobes (off-grid strobe and strobe right after ``RUN``).
   * - B1
     - The SRAM clock offset sized at SS. 50 ps of buffers there is about 29 ps at FF, while the SRAM hold stays 50 ps, so every SRAM input misses hold at FF by up to 3 ps (A0) or 8 ps (B0).
     - serious
     - Offset sized at FF, about 65 ps there and about 110 ps at SS.
     - Routed SRAM-input hold in p11: +45.8 ps at FF and +130.6 ps at SS, with no hold buffer on an SRAM input and hold buffers at 3.5% of the cell area. At the top the plan SRAMs were clocked 213 ps ahead of their registers in t12 and their read data missed hold. With the SRAMs' attachment routed from its tap and aimed 65 ps ahead of their earliest input register, t15 read -6.6 ps after routing, and its closure ECO left every hold endpoint, SRAM inputs and read data included, passing in the top's sign-off run.
   * - B2
     - About 340 SRAM inputs per partition, hundreds of hold endpoints just above A0's target, and weak xp33 gates that pass 150 ps but not 110 ps. The B0 rework can exceed 3% of instances.
     - serious
     - The B0 delta is counted on the first clock-tree database, and A0's repair margins and barred cells are set so that it fits in half the allowance.
     - ``scripts/check_b0_delta.py`` on each level's first clock-tree database. With 15 ps hold and setup margins and a 30% slew margin the partition's delta fell from 2.41% (p10) to 0.76% (p11). The top's was 1.73% on t12 (hold margin 12 ps); with the reworked tree it is 0.81% on t13 and 1.17% on t15, within half the allowance. The B0 ECOs themselves changed 285 cells of the partition (0.92%, p14) and 645 of the top (1.55%, t19, its third attempt, in three rounds).
   * - B3
     - The locked limits allow a hold uncertainty of 5 ps and a max transition of 150 ps, and a configuration can't override an included value, so B0 could sign off on A0 rules.
     - serious
     - Clock uncertainty is a catch-all entry that the B0 configurations tighten. The B0 SDCs set 110 ps and 10 ps, and a project check confirms them, since max transition stays locked at 150 ps.
     - ``scripts/check_b0_sdc.py`` passes on the four B0 SDCs and fails on the A0 ones. The B0 sign-off runs judge 110 ps and 10 ps on the routed B0 databases: the partition passes both (worst 106.1 ps, hold +3.6 ps, p14), and so does the top (worst 106.3 ps, hold +2.1 ps, t19), after its first attempt had left 11 pins at up to 138.1 ps (t17).
   * - B4
     - The cell limit of 52,000 is twice the 26,000 estimate, so the size check passes a partition far above plan.
     - minor
     - No change. The limit is a ceiling, because synthesis settings alone move the count by half. ``SPAN`` is chosen against the measured count, and the outline follows the measured placed area.
     - Flow runs p07 and t04: 26,475 partition cells and 34,373 top cells after synthesis, against the limits' 52,000 and 40,000.
   * - B5
     - H = 2P + 12 puts the notch's top edge in the middle of the spine, which leaves 6 um east of the inner corner.
     - minor
     - H = 2P + 24, with P3 12 um above the south edge.
     - ``scripts/check_targets.py --level top``. In t06 the spine cleared the notch by 10.80 um, because the core margin came out of the channel under P3. Since t08 the north row stands on the north edge and P3 12 um above the south edge, so the spine is 12.00 um wide on both sides of the inner corner (again on t15).
   * - B6
     - The hub is at least 7,300 um² against about 3,150 um² of top cells, so it can't reach the 55% of the first plan.
     - minor
     - e sized for the east strip's content (30 um first cut). The hub is then 74 x 130 um at about a third utilization, with room for the converging buses.
     - Top placement run t03: the top's own cells fill about 22% of the top's own area.
   * - R1
     - The transform puts carrier ``c`` at ``c`` x 66.41 MHz, so carrier 8 sits at 531.25 MHz, exactly half the output rate. With 0.25 roll-off it spans 510.5 to 552.0 MHz, and the part above 531.25 MHz comes out at the other end of the band. A model with the same transform matches bit for bit, so only a spectrum check shows it.
     - serious
     - Output sample ``n`` is multiplied by exp(j pi n/16), a fixed rotation of period 32. Carriers then sit at (``c`` + 0.5) x 66.41 MHz and none crosses the band edge.
     - Bench run single carriers (carrier 8 against the model), and the spectrum check (each carrier inside its channel; it fails with the rotation held at index 0).
   * - R2
     - Switching frequency and gain one filter group delay after the modulation still fails. The first half of a new burst's first pulse leaves at the old slot's gain, and the tails of the last symbols take the next slot's context.
     - serious
     - A guard of ``SPAN`` zero symbols after each changeover. The new slot's frequency, phase, gain and modulation take effect at the first sample of symbol period ``SPAN``, when the delay line holds only zeros.
     - Bench run changeover.
   * - R3
     - The strobe does not say which slot it starts. A rejected strobe or a restart shifts the whole frame plan by one or more slots.
     - serious
     - A ``frame_start`` input sampled with the strobe. The sequencer starts only on a marked strobe, and a rejected strobe stops the carriers, flushes and re-arms for the next marked strobe.
     - Bench run strobes.
   * - R4
     - After one underflow, every later burst on that carrier is late by the number of symbols that arrived late.
     - serious
     - The carrier counts the symbols it missed and discards as many late ones. Clearing ``RUN`` empties the queues, the unpack and prefetch registers and the router's buffer, with ``tready`` low.
     - Bench run underflow.
   * - R5
     - A fabric reset that asserts asynchronously close to an ``hclk`` edge can raise the bridge request with a partly reset payload, and the core half then writes a wrong register.
     - serious
     - The payload is loaded one ``hclk`` cycle before the request rises, is not reset, and is held until the core half is idle.
     - Bench run fabric reset. The asynchronous assertion itself is not simulated at gate level.
