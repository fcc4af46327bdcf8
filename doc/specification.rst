tandil-bmod specification
=========================

tandil-bmod is the multi-carrier MF-TDMA burst modulator bank of a return-link satellite transmitter. It shapes, tunes and combines 16 carriers of equal width into one complex baseband stream of 1.0625 GS/s for the DAC interface. Four identical hardened partitions (``bmod_partition``, instances ``u_part0`` to ``u_part3``) each serve four carriers by time multiplexing. The top (``tandil_bmod``) is a hard block of the transmitter chip, placed beside the chip's DAC interface block, which sits in the notch of its L outline. It holds the stream router, the AHB-Lite slave and its bridge to the core clock, the frame plan, the sequencer and the 16-channel polyphase synthesis channelizer.

Ports, registers and the order of requests that meet on one resource are given in "Interface of tandil-bmod". This document gives the architecture, the arithmetic, the timing of the carrier sequence and the physical plan. We build it in ASAP7 with OpenROAD-flow-scripts.

Rates
-----

Everything follows from the core clock and the 16 channels.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - core clock ``clk``
     - 
     - 1062.5 MHz, period 941.18 ps (0.9412 ns in the limits)
   * - output
     - one I/Q sample per cycle
     - 1062.5 MS/s, 16 + 16 bits
   * - carrier sample rate
     - 1062.5 MHz / 16
     - 66.40625 MS/s, equal to the channel spacing
   * - symbol rate
     - 66.40625 MS/s / 2 samples per symbol
     - 33.203125 Msym/s, one symbol every 32 cycles
   * - partition output
     - 4 carriers, each once per 16-cycle frame
     - one sample every 4 cycles
   * - queue word
     - 16 symbols x 32 cycles
     - one read per 512 cycles per carrier
   * - queue depth
     - 256 words x 16 symbols
     - 4,096 symbols, 131,072 cycles (123.4 us)
   * - stream load
     - 16 carriers x one word per 512 cycles
     - one beat per 32 cycles on average, 3.1% of the stream's capacity
   * - occupied bandwidth
     - 33.203125 MHz x (1 + 0.25 roll-off)
     - 41.50 MHz, leaving 24.9 MHz between channels

The fabric clock ``hclk`` runs at 250 MHz, asynchronous to ``clk``.

Carrier map
-----------

Carrier ``c`` (0 to 15) lives in partition p = c div 4 as local carrier j = c mod 4, so ``s_axis_tdest[3:2]`` selects the partition. The inverse transform is the decimation-in-time form, which takes its inputs in bit-reversed order and gives its outputs in natural order, so the hub needs no reorder memory. Carrier ``c`` enters the transform in frame cycle bitrev4(c) = 4 bitrev2(j) + bitrev2(p).

Each partition serves local carrier ``j`` in round r = bitrev2(j) of the frame, which gives the local order 0, 2, 1, 3. All four partitions run in step, and the hub delays partition ``p`` by bitrev2(p) cycles relative to partition 0.

.. list-table::
   :header-rows: 1

   * - partition
     - hub delay
     - round 0
     - round 1
     - round 2
     - round 3
   * - 0
     - 0
     - carrier 0, cycle 0
     - carrier 2, cycle 4
     - carrier 1, cycle 8
     - carrier 3, cycle 12
   * - 1
     - 2
     - carrier 4, cycle 2
     - carrier 6, cycle 6
     - carrier 5, cycle 10
     - carrier 7, cycle 14
   * - 2
     - 1
     - carrier 8, cycle 1
     - carrier 10, cycle 5
     - carrier 9, cycle 9
     - carrier 11, cycle 13
   * - 3
     - 3
     - carrier 12, cycle 3
     - carrier 14, cycle 7
     - carrier 13, cycle 11
     - carrier 15, cycle 15

A retiming register on a sample bus counts toward that partition's hub delay.

Partition
---------

A partition takes 64-bit queue words on ``sym_*``, shadow contexts on ``ctx_*`` and configuration accesses on ``cfg_*``, and gives one carrier sample every 4 cycles on ``smp_*``. Every input and output is registered next to its pin. The data path runs as follows:

#. queue, unpack and prefetch registers give one 4-bit symbol index per symbol period,
#. the mapper turns it into 12-bit I and Q,
#. the RRC interpolator forms two samples per symbol,
#. the NCO, mixer and gain tune and scale the sample, which leaves at ``smp_*``.

Every context field is read at one point of the pipeline, the start of the carrier's 4-cycle round, and travels with its sample from there. ``RRC_LATENCY`` and ``PART_LATENCY`` in ``bmod_pkg`` give the latencies of the filter and of the whole partition.

Symbol queues
~~~~~~~~~~~~~

Each local carrier has a queue of 256 words in a ``fakeram_256x64``, kept as a circular buffer of packed 4-bit indices (symbol 0 in bits 3:0). A write has priority over a read in the same cycle, and the read waits. The read can wait at most as long as an unbroken run of writes to the same queue, which the almost-full stop ends after about 256 words. A full prefetch word covers 512 cycles at one symbol per symbol period, so the wait costs no symbol. While a carrier discards it can take two symbols per symbol period, and the word then lasts about 256 cycles, as long as the longest run. This is the tightest case, and the underflow run covers it. A word that finds its queue empty and the prefetch register free goes straight into the prefetch register, so a run of writes into an empty queue never holds back its first word.

Each queue reports almost full (``sym_afull``) from 240 of the 256 words of its SRAM in use (the ``QLEVEL`` count). The 16 words of headroom cover every beat that can still reach the queue after the flag is raised. At most one beat per cycle reaches a queue, so the loop must stay within 16 cycles. It runs from the queue's fill level through ``sym_afull``, the router's almost-full register and its ``s_axis_tready`` register to the pins, which takes 3 cycles, and a beat accepted in the last cycle with ``tready`` high then takes 4 more through the pin register, the buffer, the ``sym_*`` bus and the partition's input register to the queue write. That is 7 cycles, so at most 7 words follow the flag. Retiming stages added by the flow count in that loop.

Fetch and unpack
~~~~~~~~~~~~~~~~

Each carrier has an unpack register (16 symbols) and one word of prefetch, 32 symbols in all. When the unpack register has given its last symbol, the prefetch word moves in and the next word is read. The SRAM wrapper returns it two cycles later. A carrier that is off reads no symbol for transmission.

An active carrier whose queue is empty when a symbol is due sends a zero symbol and sets its sticky underflow flag. It then owes a debt of one symbol, and discards as many late symbols as it owes, so that later bursts keep their alignment. Discards use the carrier's rounds in which no symbol is due. The exact rule is given under Carrier sequence.

Symbol mapper
~~~~~~~~~~~~~

The mapper holds one table per modulation (QPSK, 8PSK and 16APSK 4+12, Gray labelled) and reads the modulation from the active context. Code 0 means off and maps to zero, so the filter rings down. The tables and their values are given under Arithmetic.

Shaping filter
~~~~~~~~~~~~~~

The interpolator is a root-raised-cosine filter with roll-off 0.25 at two samples per symbol, built in the hybrid form of "VLSI Architectures for Signal Processing Blocks", "Fixed Coefficient Filters" (figure 42.3(c)), in which each multiply-accumulator is shared between several taps. ``SPAN`` is the span in symbols, so the filter has 2 x ``SPAN`` taps in two polyphase branches of ``SPAN`` taps each. One sample needs ``SPAN`` products per rail, and the partition forms one sample every 4 cycles. This gives ``SPAN``/4 multiply-accumulators per rail, each serving four taps.

.. list-table::
   :header-rows: 1

   * - ``SPAN``
     - taps
     - MACs per rail
     - MACs in all
     - delay-line flops (4 carriers x ``SPAN`` x 24 bits)
   * - 12
     - 24
     - 3
     - 6
     - 1,152
   * - 16 (planned)
     - 32
     - 4
     - 8
     - 1,536
   * - 20
     - 40
     - 5
     - 10
     - 1,920

Each MAC multiplies a 16-bit coefficient by a 12-bit delayed symbol in two pipeline stages (Booth radix-4 recoding of the symbol and a compressor tree, then the final add) and accumulates 24 bits. The accumulate is an operand mux (clear or hold) and a 24-bit add that closes on itself every cycle. If placed timing misses, the accumulator is kept in carry-save form with the final add outside the loop. The partial sums of the MACs are added in a pipelined tree, rounded and saturated to 16 bits.

Per carrier the delay line holds ``SPAN`` mapped symbols. It shifts once every 32 cycles behind a clock gate, in the carrier's first round of the symbol period. Throughput does not depend on ``SPAN``.

Oscillator, mixer and gain
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each carrier has a 32-bit phase accumulator stepped once per carrier sample by the frequency word, behind a clock gate. One ``fakeram7_256x32`` quarter-wave table, shared by the four carriers and written by the host at boot, holds cosine and sine at angles (k + 0.5) x (pi/2)/256. It is addressed by phase bits 29:22, and bits 31:30 fold the quadrant. The table is read once every 4 cycles, so a host write takes one of the three idle cycles and never stalls the oscillator.

A complex multiply (16 x 16) and a real gain (16 x 12) follow, each in two pipeline stages, and the result is rounded to 16-bit I and Q. The arithmetic is given under Arithmetic.

Contexts and the guard
~~~~~~~~~~~~~~~~~~~~~~

Each carrier has three contexts of 62 bits (frequency 32, phase 16, gain 12, modulation 2):

- the shadow context, written by the broadcaster over ``ctx_*`` before the strobe,
- the pending context, loaded from the shadow at the changeover (E5),
- the active context, loaded from the pending one after the guard.

After each changeover a carrier sends ``SPAN`` zero symbols. They let the previous slot's last symbols leave the filter at their own frequency, phase and gain. The new slot's four fields take effect together at the first sample of symbol period ``SPAN``, when the delay line holds only zeros. The sequence is given under Carrier sequence.

The changeover loads the pending contexts of all four carriers in one cycle. The load goes through one clock gate per carrier group, whose enable is registered (E4), in place of an enable net that fans out to several hundred flops. The gated clock is then a subtree that clock-tree synthesis balances like any other.

Configuration port
~~~~~~~~~~~~~~~~~~

``cfg_*`` carries table writes, table reads, underflow flags and queue levels in the core domain, one access at a time, with a one-cycle acknowledge. The address map and the acknowledge bound are in "Interface of tandil-bmod", "Partition ports".

Scan ports
~~~~~~~~~~

The partition has four scan chains on ``clk``. ``scan_in[3:0]``, ``scan_out[3:0]``, ``scan_en`` and ``test_mode`` are declared in the RTL with the outputs tied low, and the chains are stitched in the layout (see Scan).

Top
---

Stream router
~~~~~~~~~~~~~

Pin registers at the west edge capture ``s_axis_*``. A skid buffer of three entries feeds the shared ``sym_*`` bus, which carries one queue word with a valid for each partition. The conditions for ``s_axis_tready`` are in "Interface of tandil-bmod", "Symbol stream".

The head of the buffer goes onto the bus in the cycle after it arrives and never waits, so the buffer holds at most one beat and no accepted beat waits behind another carrier's queue. Flow control is at the pins alone: ``s_axis_tready`` is low while any queue is almost full. Beats accepted before the flag reaches the pins still enter their queue, within its 16 words of headroom (see Symbol queues).

``s_axis_tready`` is also low while two or more beats wait. It comes from a register, so the buffer's decision to stop reaches the pins one cycle later, and a beat spends one cycle in the pin register before it reaches the buffer. For that stop, three entries are the least that loses nothing if the head is held:

- the register is loaded from the buffer's next occupancy, so ``tready`` is low in every cycle in which two or more beats wait,
- in the worst case the head is held, one beat waits, one sits in the pin register and one more is accepted at the pins in the same cycle,
- those three fill the buffer, and the next cycle has ``tready`` low.

Since the head is never held, this stop does not bind in operation, and the second and third entries are margin. A retiming stage between the pin register and the buffer adds one beat in flight and would need a fourth entry under the same count.

One almost-full queue stops the stream for every carrier, so the source keeps each queue below 240 words unless it means to pause the stream. Clearing ``RUN`` or a rejected strobe empties the buffer with ``tready`` low.

AHB-Lite slave and bridge
~~~~~~~~~~~~~~~~~~~~~~~~~

The slave is 32-bit AHB-Lite on ``hclk`` and decodes ``ahb_haddr[15:0]``. Registers on the ``hclk`` side (``ID``) answer at once. Core-side resources (control registers, plan banks, tables, partition status) are reached over a four-phase request and acknowledge bridge, and the slave inserts wait states until the access has completed.

- The hclk half loads the payload (address, write flag, write data) one ``hclk`` cycle before it raises the request. The payload is not reset and does not change until the core half is idle again.
- The request reaches the core through a two-stage synchronizer (``bmod_sync``). The core half performs the access, holds the read data, and raises the acknowledge, which returns through a second synchronizer.
- The core half reports a level idle flag (no request seen and no acknowledge raised), synchronized to ``hclk``. The first core-side transfer after a fabric reset waits in wait states until the flag is high, so an old acknowledge never completes a new transfer.

A 64-bit plan entry is written as two words. The low word is staged in the core-side register block, and the high word is written with the last staged low word in one SRAM access (see "Interface of tandil-bmod", "Register map").

The payload rule exists because ``ahb_hresetn`` asserts asynchronously while the slave resets synchronously. A reset edge close to an ``hclk`` edge can reset some flops and not others. If the payload were reset with the request, the request could rise with a partly cleared address and the core would write a wrong register. With the rule, a torn reset either leaves the request low or lets it rise with the complete payload of a transfer that the host issued.

Control and status registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CTRL``, ``STATUS``, ``SWAP``, ``SLOTS`` and ``UNDERFLOW`` are core-side registers in the east strip, next to the bridge's core half. ``UNDERFLOW`` is assembled from the four partitions' flags over ``cfg_*``. Their fields are in "Interface of tandil-bmod", "Register map".

Frame plan banks
~~~~~~~~~~~~~~~~

Two ``fakeram_256x64`` banks hold the frame plan (ping-pong), one entry per carrier per slot at entry = 16 x slot + carrier, for up to 16 slots. Each bank has its own slot count in ``SLOTS``, which swaps with the bank. The broadcaster reads the active bank, and the host writes the other one and requests a swap. The swap takes place when the broadcaster starts to fetch slot 0, so the new plan's first frame starts with its own slot 0 and its own slot count.

Broadcaster
~~~~~~~~~~~

Setting ``RUN`` starts the fetch of slot 0 into the shadow contexts. After every changeover the broadcaster fetches the next slot's 16 entries, one per cycle, and writes each over ``ctx_*`` to the partition that serves its carrier. After the SRAM wrapper's two cycles and the registers at both ends of ``ctx_*``, a shadows-complete flag is set, and the sequencer takes a strobe only when it is set. The strobe distances that find it set are given in "Interface of tandil-bmod", "Frame strobe and changeover". The shortest slot that carries data (``SPAN`` + 1 symbol periods, 544 cycles at ``SPAN`` = 16) is far longer than the fetch.

Sequencer and changeover
~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer keeps the 32-cycle grid counter ``g`` and sends ``seq_sync`` so that every partition's phase ``ph`` equals ``g``. Once armed, it takes the first strobe that ``frame_start`` marks and sets the grid from it. The rules for taking and rejecting a strobe, and the stop, flush and re-arm after a rejected one, are in "Interface of tandil-bmod", "Frame strobe and changeover" and "Sequencer".

A strobe at the pin in cycle ``s`` is on the grid when ``g`` is 27 in cycle ``s``. The changeover is fixed edge by edge:

.. list-table::
   :header-rows: 1

   * - edge
     - ends cycle
     - ``g`` in that cycle
     - where
     - what
   * - E1
     - ``s``
     - 27
     - top, next to the north pin
     - ``frame_strobe`` and ``frame_start`` captured
   * - E2
     - ``s`` + 1
     - 28
     - hub
     - sequencer takes or rejects the strobe and drives ``ctx_load``
   * - E3
     - ``s`` + 2
     - 29
     - partition, next to its pin
     - ``ctx_load`` registered (it holds 1 while ``ph`` is 30)
   * - E4
     - ``s`` + 3
     - 30
     - partition
     - enables of the per-group clock gates registered
   * - E5
     - ``s`` + 4
     - 31
     - partition
     - pending contexts of all 16 carriers hold the new slot

E5 is the edge at which ``ph`` becomes 0. It falls between the last round of one frame and the first round of the next, and every context field is read at the start of a round, so all 16 carriers take the new context on the same carrier-sample index. The requirement of at most 5 cycles from the strobe's top pin to the context registers is met with E5 as the fifth edge.

Synthesis channelizer
~~~~~~~~~~~~~~~~~~~~~

The channelizer turns the 16 carrier samples of each frame into 16 output samples. It runs at one sample per cycle in and out.

#. The hub aligns the four sample buses by the delays under Carrier map.
#. A 16-point inverse transform, radix-2\ :sup:`2` single-path delay feedback in decimation-in-time form, has stages with delays 1, 2, 4 and 8. The first two stages form the 4-point transform over n1 with the trivial factor -j. The twiddle stage sits between the two pairs, and the last two stages form the transform over n2. Each feedback loop is one add or subtract and one mux per cycle.
#. A polyphase filter of 16 branches with 4 taps each (a 64-tap prototype) forms one branch output per cycle from that branch's last four transform outputs, with 8 multipliers (4 taps x 2 rails) and a pipelined adder. Each branch keeps its last three outputs in registers that load once per frame behind one clock gate per branch.
#. The half-channel rotation multiplies output sample ``n`` by exp(j pi n/16), a fixed sequence of period 32. It moves carrier ``c`` to (``c`` + 0.5) x 66.40625 MHz, so no carrier straddles the edge of the band.

The twiddles W16^e of the inverse transform are fixed, so each multiplication is a shift-add network. The exponents n2 x k1 take the values 0, 1, 2, 3, 4, 6 and 9. Exponents 0 and 4 are trivial, and the others need products by 15137, 11585 and 6270 (and sign changes). We treat them as one multiple constant multiplication per rail, after "Frequency Response Masking", section 2.2, which shares the common terms among the three constants, and a select mux picks the pair for the current exponent. In canonic signed digits the three constants have 5, 6 and 4 nonzero digits, which is 12 adders per rail before any sharing.

The arithmetic of the transform, the filter and the rotation is given under Arithmetic, Channelizer, and ``CHAN_LATENCY`` in ``bmod_pkg`` gives its latency.

DAC registers
~~~~~~~~~~~~~

``dac_i``, ``dac_q`` and ``dac_valid`` leave from registers in the hub's northeast corner, within 20 um of their pins on the notch's inner edges. ``DAC_LATENCY`` (52 cycles) in ``bmod_pkg`` gives the latency from the start of a frame to its first output sample.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

``rst_n`` enters through ``bmod_reset_sync`` on ``clk`` and then a reset pipeline of registers to the top's logic and to each partition's ``rst_n`` pin. The pipeline's second stage has one register for each unit of the hub (router, registers, plan, broadcaster, sequencer, channelizer, DAC, partitions), and its third stage one for each partition, so that no register drives every reset across the hub. Synthesis keeps these copies apart. A second ``bmod_reset_sync``, on ``hclk`` and cleared by ``rst_n``, gives the slave and the bridge their view of the core's reset, so that a pulse between two ``hclk`` edges is seen too. ``ahb_hresetn`` is used directly (see Resets).

Arithmetic
----------

All values are two's complement integers. ``round_k(v)`` is ``(v + 2^(k-1)) >>> k`` (round half up, arithmetic shift). ``sat16`` clamps to -32768 to 32767. Constant tables are generated by ``model/bmod_const.py``, which writes ``rtl/bmod_const_pkg.sv`` and is imported by the reference model, so the RTL and the model share one source of every coefficient.

Mapper
~~~~~~

A symbol index is 4 bits. QPSK uses bits 1:0, 8PSK bits 2:0 and 16APSK all four, each through its own table of 12-bit I and Q values (``MAP_QPSK``, ``MAP_PSK8``, ``MAP_APSK16``). QPSK and 8PSK points lie on a radius of 1024. 16APSK has 12 points on radius 1024 and 4 on radius 1024/3.15. A zero symbol is (0, 0).

RRC interpolator
~~~~~~~~~~~~~~~~

Each carrier keeps a delay line of ``SPAN`` mapped symbols, ``d[0]`` the newest. In the first sample of each symbol period (frame f = 0) the new symbol is shifted in before the sample is formed. With ``h`` = ``RRC_TAPS_<SPAN>`` (2 x ``SPAN`` taps, 16 bits), the sample of frame f is formed on each rail as

- ``p_k = (d[k] * h[2k + f]) >>> 4`` for k = 0 to ``SPAN`` - 1, each truncated to 24 bits without loss,
- ``y = sat16(round_6(sum of p_k))``.

The MACs may add the ``p_k`` in any order, because no partial sum leaves 24 bits.

NCO, mixer and gain
~~~~~~~~~~~~~~~~~~~

Each carrier has a 32-bit phase ``phi``. A sample reads ``(c0, s0)`` from table word ``phi[29:22]`` and folds the quadrant ``phi[31:30]``: 0 gives (c0, s0), 1 gives (-s0, c0), 2 gives (-c0, -s0) and 3 gives (s0, -c0). After the sample, ``phi`` advances by the frequency word. Table values lie within -32767 to 32767, so the negations are exact.

- mixer: ``m_i = sat16(round_15(y_i * c - y_q * s))``, ``m_q = sat16(round_15(y_i * s + y_q * c))``
- gain: ``x = sat16(round_12(m * g))`` on each rail, with ``g`` the unsigned 12-bit gain

``x`` is the carrier sample at ``smp_i`` and ``smp_q``.

Channelizer
~~~~~~~~~~~

The 16 carrier samples of frame ``F`` form ``x[c]``. The inverse transform is defined with n = 4n1 + n2 and k = k1 + 4k2 (all indices 0 to 3), ``Wq(e)`` = (``TWIDDLE_COS[e]``, ``TWIDDLE_SIN[e]``), and exact sums:

- ``A[n2][k1] = sum over n1 of x[4n1 + n2] * j^(n1*k1)`` (18 bits)
- ``B[n2][k1] = round_14(A[n2][k1] * Wq(n2*k1))``, the real and imaginary parts each rounded after their exact sum (19 bits)
- ``X[k1 + 4k2] = sum over n2 of B[n2][k1] * j^(n2*k2)`` (21 bits)
- ``v[b] = round_3(X[b])`` (18 bits)

Branch ``b`` of frame ``F`` gives output sample ``16F + b``:

- ``P = sum over k = 0 to 3 of PROTOTYPE_TAPS[16k + b] * v_F-k[b]`` (exact)
- ``z = sat16(round_13(P))``
- ``n = 16 (F mod 2) + b``, ``R = (ROTATION_COS[n], ROTATION_SIN[n])`` = exp(j pi n / 16) in 14 fractional bits
- ``dac_i = sat16(round_14(z_i * R_c - z_q * R_s))``, ``dac_q = sat16(round_14(z_i * R_s + z_q * R_c))``

Frames are counted on the grid: frame ``F`` starts in a cycle with ``g`` = 0 or 16, and ``F mod 2`` is 0 for ``g`` = 0. Before the first frame after a core reset every ``v`` is 0. A re-arm, and setting ``RUN`` again, keep the channelizer's history. Where the strobe that then sets the grid moves it, the DAC samples carry no defined value for ``DAC_LATENCY`` + 112 cycles after that strobe. The rotation moves carrier ``c`` to (``c`` + 0.5) x 66.40625 MHz, so no carrier straddles the edge of the band.

Carrier sequence
----------------

Each carrier has pending and active contexts (modulation, frequency, phase, gain), all 0 after reset. A changeover copies the shadow context to the pending one at E5, and symbol period 0 starts in the next cycle. In symbol periods 0 to ``SPAN`` - 1 (the guard) a zero symbol enters the filter and the active context is unchanged. At the first sample of symbol period ``SPAN`` the pending context becomes active and ``phi`` is loaded with phase x 2^16 for that sample. From then on, each symbol period's first sample takes in the next symbol from the queue, mapped with the active modulation, while the modulation is not 0. A later changeover starts a new guard at once.

Queue reads, underflow and discards are decided at the start of the carrier's round. In a round where a symbol is due and the carrier's debt is 0, the head of the queue is sent if present. Otherwise a zero symbol is sent and the underflow flag is set. In that round a present head is discarded if the debt is not 0, and the debt grows by one if the head is absent. In any other round (mid-symbol, guard, or carrier off), a present head is discarded while the debt is not 0, and the debt falls by one. A word whose beat is accepted at ``s_axis`` at least 64 cycles before a round starts is present in that round. A word accepted after the round starts is not.

``ctx_run`` = 0 sets every context to 0, empties the delay lines, the queues and the debts, and clears nothing else. The ``smp_*`` outputs are 0 from ``PART_LATENCY`` + 4 cycles after the partition's ``ctx_run`` pin register falls.

Pipeline contract
-----------------

The grid counter ``g`` of the top and the phase ``ph`` of every partition are equal in every cycle once the first ``seq_sync`` has been received. All four partitions run in step. The hub delays partition ``p``'s samples so that carrier ``c`` enters the transform in frame cycle ``bitrev4(c)``. ``DAC_LATENCY`` (52 cycles) is the number of cycles from the start of frame ``F`` to the cycle in which output sample ``16F`` is in the ``dac_*`` registers. Sample ``16F + b`` follows ``b`` cycles later.

Memories
--------

The bank has 22 SRAMs, each behind its wrapper (``bmod_sram_256x64``, ``bmod_sram_256x32``), which registers the read data at the macro's output. A read returns its word two cycles after the access.

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
     - area (um²)
   * - symbol queues, 4 per partition
     - ``fakeram_256x64``
     - 16
     - 16.72 x 42.0
     - 702 each
   * - cosine and sine table, 1 per partition
     - ``fakeram7_256x32``
     - 4
     - 8.36 x 42.0
     - 351 each
   * - frame plan ping-pong, top
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - 702 each

A partition holds 4 x 702 + 351 = 3,160 um² of SRAM. The kit's SRAM views are typical-only (read 218 ps, setup and hold 50 ps at every corner), so the constraints derate SRAM cells by 10% instead of 5%, and slack on SRAM paths is an estimate.

Clocks
------

``clk`` (1062.5 MHz) clocks the core and the partitions. ``hclk`` (250 MHz, asynchronous) clocks only the AHB-Lite slave and the hclk half of the bridge in the east strip. There are two modes:

- ``func``, with both clocks at speed and ``scan_en`` and ``test_mode`` at 0,
- ``shift``, with both clocks at 100 MHz and ``scan_en`` and ``test_mode`` at 1 by case analysis.

Each partition builds its own tree. The top's tree feeds each partition's clock pin early by the mean clock latency of that partition's port registers, which the partition's routed views give per corner, so that the registers on both sides of a level boundary see the same mean clock arrival. The top's port registers (stream, strobe, DAC) are balanced within 30 ps of the mean arrival. Flat timing across both levels confirms the boundary paths.

The two levels do not scale alike between corners. The partition's port registers are 130.6 ps behind its pin at FF and 204.0 ps at SS (a ratio of 1.56), the top's registers 301 ps and 549 ps behind the port (1.82), and a buffered route to a partition's pin scales by about 1.8. No single feed meets both corners, so each pin and each port-register group is aimed at the mean of its fast-corner and slow-corner errors, which leaves each within about 20 ps at both.

The top's tree is built by the tree builder from a buffer at the clock pin. Every clock input that the flow attaches afterwards (partition pins, SRAMs, port-register groups, lockup latches) is fed through a buffer beside its tap and repeaters at most 80 um apart, along an L path or through the spine where an L would cross a macro, and sinks more than 70 um from their driver in the built tree are moved behind such repeaters. The B0 ECO keeps the tree frozen, so every clock net must meet B0's 110 ps already at A0. On t15's clock-tree database two tree nets still read 111.0 and 112.5 ps (``scripts/check_b0_delta.py``), and the clock port's own net read 272 ps until the closure ECO moved its two far loads behind a buffer at the pin.

SRAM clock pins are clocked ahead of the registers that drive them, to absorb the SRAMs' 50 ps input hold without strings of hold buffers. The offset must cover the hold at the fast corner, where buffer delay is smallest, so we size it there at 65 ps (50 ps hold, 10 ps B0 hold uncertainty and 5 ps margin). The same buffers give about 110 ps at the slow corner, which costs the SRAM input paths at SS (see Sizes, margins and timing budgets).

Clock gates (``bmod_clock_gate``) cover the RRC delay lines (per carrier), the shadow, pending and active contexts (per carrier group), the phase accumulators and the polyphase filter's branch registers. The reset is ORed into every gate's enable, so gated registers reset like all others, and ``scan_en`` is the test enable.

The clock-domain crossings are all in the bridge:

- the request (hclk to clk) and the acknowledge and idle flag (clk to hclk) pass two-stage synchronizers,
- the payload and the read data are held stable for the whole handshake and cross without synchronizers, under a maximum delay of one period of the receiving clock,
- ``rst_n`` clears a ``bmod_reset_sync`` on ``hclk``, whose output is the hclk side's view of the core's reset.

Resets
------

``rst_n`` is asserted asynchronously and released through ``bmod_reset_sync`` on the second ``clk`` edge. ASAP7 scan flops have no asynchronous reset, so every other flop resets synchronously from the reset pipeline, and ``clk`` must run during reset. ``ahb_hresetn`` is released synchronously to ``hclk``, as AHB requires, so the slave uses it directly. It may assert at any time, which the bridge's payload rule covers. What each reset does alone is given in "Interface of tandil-bmod", "Resets".

No port accepts a transfer while the logic behind it is in reset:

- ``s_axis_tready`` comes from a register reset to 0 and stays low until the host sets ``RUN``, which it can do only after the core has left reset.
- ``frame_strobe`` is ignored while ``RUN`` is 0, which a core reset restores.
- While ``ahb_hresetn`` is low the slave accepts no transfer.
- While the core is in reset, core-side transfers end in ERROR. The slave sees the core's reset through its ``bmod_reset_sync`` on ``hclk``, which asserts with ``rst_n`` and releases on the second or third ``hclk`` edge after ``rst_n`` rises, so that a pulse shorter than one ``hclk`` period holds it for two edges. A register that samples the view at its asynchronous assertion takes either its old or its reset behaviour at that edge, and the next edge sees the view settled. A core-side transfer that starts while this view shows reset gets ERROR, and one that starts after it has been released goes to the bridge. A transfer that was waiting on the core when the view asserts is ended with ERROR and its request is dropped. Whether a plan or table write in flight at that point reached its SRAM is not defined, so the host writes it again.
- The bridge's core half takes its reset from the last stage of the reset pipeline, so no host access reaches core logic that is still in reset. After reset it waits for the request to be low before it takes a new one, and its idle flag stays low until then. The first transfer after the core leaves reset is therefore held in wait states until the core side is ready.

SRAM contents survive a core reset, so the plan banks and the tables need not be written again.

The NCO's phase in use and its table address, and the IFFT's feedback lines, are reset as well, although the function needs neither. The table address would otherwise be unknown until the first carrier step, and an unknown in a feedback line stays there in a gate-level simulation, so the four-state run needs both.

Scan
----

The design has full scan with separate chains per clock domain. ``clk`` has four chains, and each runs through the four partitions and the top's own ``clk`` flops (``scan_in[3:0]`` to ``scan_out[3:0]``). Each partition contributes four chains of equal length, stitched in its own layout. The top's RTL wires each chain through the partitions in the order P0, P3, P1, P2, which follows their scan pins along the spine, with a lockup latch (``scan_lockup_part*``, open while ``clk`` is low) after each partition, and the top's layout stitches its own flops between the last latch and ``scan_out``. Since the partitions' scan pins are wired in the RTL, synthesis and layout agree on every partition input. ``hclk`` has its own chain (``scan_in[4]`` to ``scan_out[4]``), stitched in the layout. Scan outputs are gated by ``test_mode``, so they are constant in ``func``.

Each partition's latches are clocked from that partition's clock pin net, through a buffer of their own, so that they close before the partition's chain ends launch and open half a cycle before the next partition samples. The partition's timing views keep their scan arcs (they are written without case analysis on ``scan_en`` and ``test_mode``), so the top times the latches in both modes.

The non-scan flops are the two stages of each ``bmod_reset_sync`` (they need the asynchronous reset) and the first stage of each ``bmod_sync``. They stay out of the chains, so no chain ends on a synchronizer's first stage. The chain lengths and the shift time at 100 MHz will be measured at scan insertion, and a scan shift simulation passes a pattern through every chain.

Floorplan
---------

The top outline is an L. Its bounding box is W x H, and the southeast quarter (W/2 x H/2) is the notch, where the DAC interface block sits. The partitions are squares of side P, three in the north row and one in the southwest. The spine runs the full width below the north row, and every partition's pins face it.

Sizes
~~~~~

A partition holds about 4,100 um² of cells after scan, tree and repair (26,000 cells at about 0.158 um² each) and 3,160 um² of SRAM. At 52% utilization its side is P = sqrt(7,260 / 0.52) = 118 um. A channel (between two partitions, or between a partition and the block's edge) is at most 12 um wide, and the two channels in the north row are c = 12 um. The east strip is e = 30 um wide in the first cut, which fits the two plan SRAMs (16.72 x 42 um each, stacked), the slave and the bridge.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - P
     - sqrt((4,100 + 3,160) um² / 0.52)
     - 118 um
   * - H
     - 2P + 24 (north row, 12 um spine, P3, 12 um channel under P3)
     - 260 um
   * - W
     - 3P + 2c + e = 354 + 24 + 30
     - 408 um
   * - notch
     - W/2 x H/2
     - 204 x 130 um
   * - L outline
     - 3/4 x W x H
     - 79,560 um²
   * - top's own area
     - 79,560 - 4 x 118²
     - 23,864 um²
   * - hub
     - (W/2 - P - c) x H/2 = 74 x 130
     - 9,620 um²
   * - east strip
     - e x H/2 = 30 x 130
     - 3,900 um²
   * - spine
     - y = 130 to 142, both west and east of the inner corner
     - 12 um wide
   * - hub utilization
     - about 3,150 um² of top cells (20,000 at 0.158 um²) over 9,620 um², as an upper bound
     - 33% at most

The hub's content (channelizer, sequencer, broadcaster, DAC registers) is most of the top's cells, so we expect it near 30%, which leaves room for the converging buses and their repeaters.

The first placements moved these numbers. The placed partition holds 4,015 um² of cells before the tree (run p07) and its outline carries 5% for the tree and hold buffers, so P is 120.96 um and the L is 416.88 x 265.68 um. The top's own logic is 34,373 cells rather than 20,000 (see Cells), 5,323 um² placed (run t03), which fills the top's own area of about 24,500 um² to 22%. The spine is 10.8 um wide east of the inner corner, because the core margin comes out of the channel under P3.

Placement
~~~~~~~~~

Coordinates are in um from the southwest corner of the bounding box.

.. list-table::
   :header-rows: 1

   * - region
     - x
     - y
     - orientation and pin edge
   * - P0 (``u_part0``)
     - 0 to 118
     - 142 to 260
     - R0, pins south
   * - P1 (``u_part1``)
     - 130 to 248
     - 142 to 260
     - R0, pins south
   * - P2 (``u_part2``)
     - 260 to 378
     - 142 to 260
     - MY, pins south
   * - P3 (``u_part3``)
     - 0 to 118
     - 12 to 130
     - MX, pins north
   * - spine
     - 0 to 408
     - 130 to 142
     - 
   * - hub
     - 130 to 204
     - 0 to 130
     - 
   * - east strip
     - 378 to 408
     - 130 to 260
     - 
   * - notch (DAC interface)
     - 204 to 408
     - 0 to 130
     - 

MY and MX keep ASAP7's preferred routing directions, which R90 would not, so no partition is rotated. P2 is mirrored so that its sample pins come nearest the hub, and P3 is flipped so that its pins face the spine. The notch's top edge lies at H/2 = 130 um, the spine's bottom, so the spine keeps its full 12 um east of the inner corner.

The hub holds the channelizer at the inner corner, the sequencer and broadcaster on its north side, and the DAC registers in its northeast corner. The east strip holds the slave, the bridge, the control registers and the two plan SRAMs next to the AHB pins. Repeaters and retiming registers go in the spine and the channels.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - place
   * - ``s_axis_*``
     - west
     - M4
     - at the spine (y 134 to 144)
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - north
     - M7
     - over the P0-P1 channel (x 124.5 to 132)
   * - ``frame_start``, ``frame_strobe``
     - north
     - M7
     - at the west end of the east strip (x 387), ahead of the AHB pins
   * - ``ahb_*``, ``hclk``
     - north
     - M7
     - over the east strip (x 387.7 to 413.7)
   * - ``dac_valid``, ``dac_i``
     - notch west edge (x 208.44)
     - M4
     - from the inner corner down (y 132 to 122.7)
   * - ``dac_q``
     - notch north edge (y 132.96)
     - M5
     - from the inner corner east (x 209.4 to 218.1)

``doc/pins/tandil_bmod.pins`` lists every pin with its layer and place. The layout moved three groups from the first plan:

- The strobe pins stand over the east strip, beside the sequencer, and no longer with ``clk`` and ``rst_n`` over the P0-P1 channel. There their pin registers pulled the sequencer's decision logic away from its state, and the one-cycle loop on ``u_sequencer.running`` crossed the block and missed setup by 16.7 ps (t12).
- The scan and test pins stand with ``clk`` and ``rst_n`` over the P0-P1 channel, the hub's west end, and not over the P1-P2 channel. The control and test pins form one group there, so that their pin registers can sit in the channel under them.
- ``dac_i`` and ``dac_valid`` run down the notch's west edge and ``dac_q`` along its north edge, the other way round from the first plan. Both buses still start at the inner corner, next to the DAC registers in the hub's northeast corner, so the wires to the DAC interface are as long as planned.

The north row covers the north edge except for the channels and the east strip, and a pin register must sit within 20 um of its pin, so the north pins are placed over the channels and the east strip.

Each partition has 260 pins (186 in, 74 out), all on the edge that faces the spine, on M5. On 118 um that is 0.45 um per pin, about nine M5 tracks. West to east in R0 the groups are ``sym_*``, ``cfg_*``, the clock, reset, ``seq_sync`` and test pins, ``ctx_*``, and ``smp_*``, which ends the edge that faces the hub.

Inside a partition the four queue SRAMs form two back-to-back pairs along the edge opposite the pins, with their pin edges facing outward, and the table SRAM sits at the end of that row nearest the mixer. The macros take 4 x 16.72 + 8.36 = 75.2 um of the row, which is 42 um deep, and the rest of its length goes to pin channels between the pairs. Logic flows from the SRAM row toward the pin edge.

Layers
~~~~~~

Partitions route M1 to M5 and keep M6 and above free except for the top's power via stacks. Top buses ride M6 and M7 over the partitions, and M8 and M9 carry power.

The longest top paths in this floorplan are the following (Manhattan, first cut):

.. list-table::
   :header-rows: 1

   * - path
     - length
     - plan
   * - stream pin registers to P2's ``sym_*`` pins (east end of P2)
     - about 370 um
     - skid buffer placed mid-spine, two legs of about 190 um
   * - east strip to P0's ``cfg_*`` pins
     - about 330 um
     - one retiming register in the spine each way (the handshake has no fixed latency)
   * - hub to the farthest ``ctx_*`` pins (P2)
     - up to about 190 um
     - flop to flop
   * - partition ``smp_*`` pins to the channelizer
     - about 110 um at most
     - flop to flop

Every partition-to-hub path is then flop to flop over at most about 300 um.

Power grid
----------

The partition grid is M1/M2 followpins and M5 straps (0.12 um wide, a VDD and VSS pair every 5.4 um). Its supply pins are the M5 straps, and the SRAMs' M4 rails are reached from the M5 straps that cross them.

The top is fed from a bump array on M9 at a 50 um pitch per rail. The rows are 50 um apart, one of them on the north partitions' centre line (y = 205.44 um), so they lie at y = 55.44 to 255.44 um. Along a row VDD and VSS alternate every 25 um from x = 21 um, and they swap from one row to the next. A bump is a 16 um pad, and a pad that does not fit on the block is left out, which leaves 32 pads per rail. Sign-off takes the bumps as power sources, a feed point every 2 um along each M9 strap of the pad's net under the pad (16 to 24 points per pad).

The top grid has these layers:

.. list-table::
   :header-rows: 1

   * - layer
     - where
     - straps
   * - M1, M2
     - own cell rows
     - followpins
   * - M5
     - own cell rows
     - 0.12 um, a VDD and VSS pair every 5.4 um
   * - M6
     - over the partitions
     - 0.544 um rows under the M8 straps of the same net, plus a VSS row 0.712 um either side of the centre line
   * - M7
     - over the partitions
     - 0.544 um, one beside every partition supply pin
   * - M8
     - whole block
     - 1.5 um, 5.54 um pitch per rail, VDD on both partition rows' centre lines (y = 72.48 and 205.44 um)
   * - M9
     - whole block
     - 2.0 um, 6.0 um pitch per rail, the top's supply pins

The 5.54 um M8 pitch is 1/24 of the 132.96 um between the two centre lines. Sign-off draws each partition's current at one node, tied to the midpoint of every M5 supply pin, and the midpoints lie on the partition's centre line. So the via stacks land on the pins at their midpoints: VDD on the centre line itself and VSS on the two rows beside it, since the two nets cannot share an M6 row. The other stacks sit every 5.54 um per rail along each pin and feed the partition's own cells. All rows are symmetric about the centre line, so every orientation (R0, R0, MY, MX) lands on the same points of the partition's pins. These points, 462 on VDD and 528 on VSS, are the partition's power sources in sign-off. Each pin has its own M7 strap on the side away from the other net's pin, which is the only part of the grid that changes with the orientation.

The M6 landing pads are 0.544 um tall over the partitions and 0.60 um in the top's own stacks, under the 0.64 um maximum of M6. V6 and V7 cuts are placed at a 0.078 um pitch and V8 cuts at 0.114 um, which keeps the cuts at least 45 nm and 57 nm apart. Over a partition the grid takes 24% of the M6 tracks and 24% of the M7 tracks, which leaves three quarters of both layers to the top's buses.

The static drop is limited to 3% per rail at the typical corner (0.7 V), which is 21 mV. The partition's drop and the top's drop add at the partition's pins, so the budget is shared out between the levels. The top carries the current of the whole block from the bumps through M9, M8 and the via stacks, while a partition carries only its own over short M5 straps, so the split is:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - drop at 0.7 V
   * - partition, from its M5 pins to its cells
     - 1.0%
     - 7 mV
   * - top, from the bumps to the partitions' M5 pins and its own cells
     - 2.0%
     - 14 mV

The top's 14 mV is divided along the path from a bump to a partition as shown below. The t12 figures come from that sign-off run's segment currents and the resistances of the same network, summed along the path that carries the most current, and the sums give the solver's totals. That grid had 1.6 um M8 and M9 straps at 21.6 um and stacks every 21.6 um along each pin, and sign-off fed every M9 strap along its whole length. The figures for the grid above come from our own OpenROAD ``analyze_power_grid`` run on t12's routed database with this grid built in and the bump feed points, at t12's instance powers. They are not from sign-off. Each rail's worst partition is shown.

.. list-table::
   :header-rows: 1

   * - segment
     - budget
     - t12 VDD (P2)
     - t12 VSS (P1)
     - new VDD (P3)
     - new VSS (P3)
   * - bump, M9 and V8
     - 5.0 mV
     - 0.1 mV
     - 0.1 mV
     - 4.9 mV
     - 3.5 mV
   * - M8
     - 2.5 mV
     - 3.8 mV
     - 1.7 mV
     - 0.8 mV
     - 1.4 mV
   * - via stack, M8 to the M5 pin
     - 3.5 mV
     - 1.4 mV
     - 1.2 mV
     - 2.0 mV
     - 2.1 mV
   * - M5 pin, from the stack to its midpoint
     - 3.0 mV
     - 29.5 mV
     - 46.8 mV
     - 0.0 mV
     - 2.7 mV
   * - total at the partition
     - 14.0 mV
     - 34.7 mV (4.96%)
     - 49.8 mV (7.11%)
     - 7.6 mV (1.09%)
     - 9.7 mV (1.38%)

In t12 nearly all of the drop was the pins' own M5 between the nearest stack, up to 7.4 um away, and the midpoint. With stacks at the midpoints the north partitions are at 4.5 to 4.7 mV on VDD and 7.2 to 7.9 mV on VSS. P3 is the worst, because its centre line lies 17 um from the nearest bump row. The split differs from one partition to another. P2's VDD path, for example, puts 4.1 mV into the stacks under a bump and 0.4 mV into the mesh. The VSS stacks stand 0.712 um off the midpoint, which costs VSS up to 3.0 mV of M5.

The top's own cells take the same mesh share, and the last two shares (6.5 mV) go to their eight-cut stacks, M5 straps and M1/M2 rails. Its standard cells see at most 5.3 mV on either rail in the new grid (7.8 mV VDD and 6.3 mV VSS in t12), of which about 4 mV is mesh and 1.2 mV is straps, vias and rails. The plan SRAMs in the east strip see 8.1 mV on VDD and 7.6 mV on VSS (17.8 and 8.3 mV in t12), of which about 3.7 mV lies in the M5 straps over them, V4 and their own M4 rails. The worst points of the block are then 8.1 mV (1.16%) on VDD at a plan SRAM and 9.7 mV (1.38%) on VSS at P3.

The partition's 7 mV are divided into 3 mV along the M5 pins between stacks, 3 mV in the SRAMs' M4 rails and the cells' rails, and 1 mV of margin. A sign-off run of the partition's ir check on p11's database, fed at the 990 stack points, gives 3.07 mV on VDD (0.44%) and 3.03 mV on VSS (0.43%), against 2.77 mV (0.40%) when p11 was fed along its whole pins. Our own run, which ties each feed point to its nearest grid node, gives 4.45 mV and 5.00 mV, with the worst at the table SRAM. Only one M5 pair crosses that SRAM, so its 7.2 mA (5.0 mW in p11's power figures) runs along one pin per rail, which gives 2.1 mV of M5, 1.4 mV of V4 and 0.9 mV of its M4 rails on VDD.

SRAM power is taken as 3 mW per 256x64 and 2 mW per 256x32. At 0.7 V:

.. list-table::
   :header-rows: 1

   * - load
     - power
     - current
   * - one ``fakeram_256x64``
     - 3 mW
     - 4.3 mA
   * - one ``fakeram7_256x32``
     - 2 mW
     - 2.9 mA
   * - SRAMs of one partition (4 + 1)
     - 14 mW
     - 20.0 mA
   * - SRAMs of the top (2)
     - 6 mW
     - 8.6 mA
   * - all 22 SRAMs
     - 62 mW
     - 88.6 mA

With 32 bumps per rail the SRAMs alone draw about 2.8 mA per bump. At t12's power of 198.45 mW the whole block draws 283 mA, 8.9 mA per bump on average, and each partition 58 mA (40.68 mW).

Sizes, margins and timing budgets
---------------------------------

Cells
~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - cells planned
     - cells after synthesis
     - SRAMs
   * - partition
     - 26,000 each
     - 26,475 each at ``SPAN`` = 12 (28,235 at ``SPAN`` = 16)
     - 5
   * - top's own
     - 20,000, corrected to 34,400
     - 34,373
     - 2
   * - bank
     - 4 x 26,000 + 20,000 = 124,000, corrected to 140,300
     - 4 x 26,475 + 34,373 = 140,273
     - 22

``SPAN`` sets most of the partition's size. The RTL is written for 12, 16 or 20, and ``SPAN`` was set once, at the first synthesis, to the value that brings the partition nearest 26,000 cells. The flow's synthesis gave 28,235 cells at 16 (run p04's netlist) and 26,475 at 12 (run p07's), so ``SPAN`` is 12.

The top's own logic came out at 34,373 cells (run t04's netlist), well over the planned 20,000. The channelizer alone is about 28,300 cells in a unit synthesis: the eight polyphase multipliers take about 1,450 cells each, the 1,728-flop branch history and the transform take most of the rest. We correct the planned size of the top's own logic to 34,400 cells. The locked cell limit of 40,000 still holds it, and the hub keeps room for it (see Floorplan). The partition outline follows for 52% utilization, the top outline follows from P, and the block's area joins the limits at RTL freeze.

Timing budgets
~~~~~~~~~~~~~~

The period is 941.18 ps and the setup uncertainty 28 ps, which leaves 913 ps from launch to capture before clock-to-output and setup. We plan for 12 to 15 gate levels between flops.

.. list-table::
   :header-rows: 1

   * - path
     - plan
   * - MAC accumulate
     - operand mux and a 24-bit prefix adder, about 8 gate levels. Carry-save accumulation if placed timing misses.
   * - multipliers (16 x 12, 16 x 16, 16 x 18)
     - two pipeline stages, Booth radix-4 and a compressor tree in the first, the final add in the second
   * - transform feedback loops
     - one add or subtract and one mux per cycle
   * - SRAM read
     - 218 ps + 10% = 240 ps, registered at the SRAM output, with the SRAM clock offset adding to the slack
   * - SRAM inputs at SS
     - 941 - 110 (offset) - 28 - 50 (setup) = 753 ps before the launching register's clock-to-output and derates, about 690 ps
   * - partition to hub
     - flop to flop, at most about 300 um on M6/M7 (see Floorplan)
   * - port registers
     - within 20 um of their pins
   * - context load
     - four clock gates per partition with a registered enable (E4)

The requirements count about 400 flops loaded by the changeover in each partition. By the carrier sequence the load writes the four pending contexts (4 x 62 = 248 bits) and restarts each carrier's guard count, so 400 is an upper bound, and none of it hangs on one enable net.

Top ports
~~~~~~~~~

The top's port budgets come from the limits. What they leave inside the top, for the wire between each pin and its register, is:

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside
     - left inside (period - 28 ps - budget)
   * - ``s_axis_*`` in, ``s_axis_tready`` out
     - 425 ps
     - 488 ps
   * - ``frame_strobe``, ``frame_start`` in
     - 470 ps
     - 443 ps
   * - ``dac_*`` out
     - 330 ps
     - 583 ps
   * - ``ahb_*`` in and out (``hclk``, 4.0 ns)
     - 2.0 ns
     - 1.97 ns
   * - scan, ``shift`` mode (10 ns)
     - 3.0 ns
     - about 7 ns

Partition ports
~~~~~~~~~~~~~~~

Every partition port is a register at the pin, timed against a top register across the level boundary. Both ends see the same mean clock arrival, so the budgets count from the mean arrival, as sign-off measures them. For each port group the 913 ps are split in two parts:

- the partition keeps its pin-to-register wire (within 20 um) and setup for an input, or its clock-to-output and pin wire for an output, taken from the placed partition,
- the top gets the rest, as the input delay or output delay of the partition's constraints, and must fit its repeated wire over the lengths under Floorplan.

We timed the longest such path, 300 um on M6 from a DFFHQNx2 through two BUFx12f repeaters to a DFFHQNx1, in OpenSTA at the slow corner with the 5% late derate. The data arrives 224 ps after the clock and the capture register needs 23 ps of setup. Of the 913 ps the path uses about 280 ps, including about 55 ps inside the partition for a pin register within 20 um and its setup. The remaining 633 ps are split evenly between the levels.

- Input: the top gets its 224 ps to the pin plus 316 ps, so the largest input delay is 540 ps.
- Output: the top gets 124 ps of wire and repeaters, 23 ps of setup and 318 ps, so the largest output delay is 465 ps.
- The fastest outside path is a top register's clock-to-output at the fast corner, about 25 ps, so the smallest input delay is 25 ps. The top register needs the data held 10 ps past its edge, so the smallest output delay is -10 ps.

Every port of the partition takes these budgets in ``func``. In ``shift`` the ports take 3.0 ns in and out, as the top's, and keep the functional minimums, because the same top registers on the same tree drive and read them.

.. list-table::
   :header-rows: 1

   * - group
     - direction
     - far end at the top
   * - ``sym_*``
     - in
     - skid buffer, mid-spine
   * - ``sym_afull``
     - out
     - router head check
   * - ``ctx_*``, ``seq_sync``, ``rst_n``
     - in
     - hub, north side
   * - ``cfg_*``
     - in and out
     - register block
   * - ``smp_*``
     - out
     - hub input registers

Threshold voltages and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We use LVT first, and SLVT only where a path needs it, below 25% of cells at A0. The B0 ECO may resize at most 3% of instances, so even if every resize went to SLVT the share stays at or under 25 + 3 = 28%, the cap.

Hold is closed in each partition with 6 ps beyond its requirement (11 ps at A0, 16 ps at B0), because flat timing reads hold inside a block a few ps worse than the block's own run. Hold buffers must stay under 10% of cell area at each level, which the SRAM clock offset helps, since it takes about 340 SRAM inputs per partition (4 x 74 + 42) out of hold repair.

Cost of the guard
-----------------

The guard that follows every changeover costs ``SPAN`` symbol periods per slot, in which the carrier sends no data and reads no symbol from its queue. The source therefore sends ``SPAN`` fewer symbols per slot than the slot is long, and a slot must be at least ``SPAN`` + 1 symbol periods long to carry data.

.. list-table::
   :header-rows: 1

   * - ``SPAN``
     - guard (cycles)
     - guard (us)
     - shortest useful slot
   * - 12
     - 384
     - 0.36
     - 13 symbols, 0.39 us
   * - 16
     - 512
     - 0.48
     - 17 symbols, 0.51 us
   * - 20
     - 640
     - 0.60
     - 21 symbols, 0.63 us

At the built ``SPAN`` of 12 a slot of 64 symbols carries 81% data, 128 symbols 91%, 256 symbols 95% and 512 symbols 98%. Where the frame plan already leaves a guard time of at least ``SPAN`` symbols between bursts, the filter's guard falls inside it and costs nothing more. Otherwise it lowers the frame efficiency as above.

A shorter guard would let one filter output hold both the old slot's tails and the new slot's first pulses. Those need different frequencies and gains, and the mixer applies one, so it would take a second filter and mixer path per carrier. We keep the guard, and note that its cost grows with ``SPAN``.

B0 ECO
------

A0 is closed and signed off on the base rules (hold uncertainty 5 ps, max transition 150 ps). The B0 rules (hold uncertainty 10 ps, max transition 110 ps) are applied by a scripted ECO on each level's routed A0 database. RTL, clock tree, flops, SRAMs and pins stay frozen. Each ECO is proved equivalent to the frozen RTL and signed off again.

.. list-table::
   :header-rows: 1

   * - level
     - instances (estimate)
     - added or resized, at most 3%
     - moved, at most 1%
   * - partition
     - 26,000
     - 780
     - 260
   * - top
     - 20,000
     - 600
     - 200

The allowances are counted on the routed A0 database's own instance count, and the ECO loses no setup and keeps SLVT under 28%. The B0 delta (nets over 110 ps, endpoints within 10 ps of hold, SRAM inputs) will be counted on the first clock-tree database. A0's repair margins and its barred weak cells are then set so that the delta fits in half the allowance (390 instances per partition, 300 at the top).

The B0 configurations tighten the clock uncertainty with their own clock entries, and their SDCs set 110 ps and 10 ps. The locked max transition of 150 ps can't be tightened in a configuration, so a short project check confirms those values in the B0 SDCs.

Verification
------------

A Python reference model implements the arithmetic and the carrier sequence above, with the constants from ``model/bmod_const.py``. Because a model with the same arithmetic matches the RTL bit for bit, a separate check (``scripts/check_spectrum.py``) runs each carrier alone through the model and requires its energy inside its own channel, with no channel across the band edge. The self-checking SystemVerilog testbench is written from this specification and the interface, by someone other than the RTL's author, and compares the DAC output with the model. It has at most 12 runs and stays under 40 s in total.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - workload
     - all 16 carriers, mixed modulations, sustained. Prints ``FIGURE symbol_msps`` (slowest carrier's symbol rate) and ``FIGURE dac_msps`` (DAC samples per microsecond), both from ``+period_ns``, and gives the activity for power.
   * - single carriers
     - carriers 1, 8 and 14 alone against the model, bin by bin
   * - changeover
     - E5 on all 16 carriers, the guard, the first new-slot symbol and gain on one sample index, and the last symbols of a burst at their own frequency and gain. After a core reset, the active bank's slot count lowered from 3 to 1 while slot 0 is on the air. The unmarked strobe loads slot 1, and the marked strobe after it must be taken with slot 0.
   * - bank swap
     - the whole first frame after a swap, with banks of different slot counts
   * - back-pressure
     - a beat every cycle into one queue from empty until it blocks, every beat counted at the queue, the stream held at the pins while that queue is almost full. After a core reset, one off carrier's queue filled to the almost-full level at a beat every 3 cycles, each of its last beats followed in the next cycle by a beat for an on carrier. The on carrier's samples are compared for as many of its beats as were accepted, so the beat accepted just before ``tready`` falls must be sent.
   * - start-up
     - the first slot after ``RUN`` and the first marked strobe transmits
   * - underflow
     - underflow with off carriers present, debt and discards, later bursts aligned, a gapless refill while a carrier discards, flush when ``RUN`` is cleared
   * - strobes
     - an off-grid strobe, a strobe right after ``RUN``, an unmarked first strobe and a wrong ``frame_start``
   * - table writes
     - table writes during transmission
   * - core reset
     - ``rst_n`` alone in mid-traffic, then an access in the first cycle after. Then three pulses of 600 ps on ``rst_n`` between two ``hclk`` edges: during a table read waiting on the core, which must end with ERROR within 16 ``hclk`` cycles, before the edge that samples a read of ``CTRL``, which must end with ERROR, and before two back-to-back reads of ``FSTATUS``, which must both read ``CORE_RESET`` = 1. After each, ``CORE_RESET`` must fall, and the core's registers read their reset values.
   * - fabric reset
     - ``ahb_hresetn`` alone during a slow core-side access, then a write and a read in the first cycle after
   * - restart
     - ``rst_n`` in mid-slot with a running plan and traffic, then the bank programmed again and compared with the model as from power-up. In both parts carriers 0 and 4 have frequency bit 10 and phase bits 5:0 set, so their table word steps 64 samples into the slot, and carrier 2 gets its first word in a burst of 200 beats into its empty queue, due 130 cycles after the burst starts. In the partition's bench it also drives a fifth partition at its pins.

The partition's bench is compiled with ``PARTITION_PINS``, which adds a fifth ``bmod_partition`` (``u_alone``) that the testbench drives at its own pins from the restart run's case file. The top leaves every partition's ``smp_valid`` open, and it drops ``ctx_run`` with the partitions' reset, so neither can be seen through the top. The fifth partition transmits on carriers 0, 1 and 3 while carrier 2 holds a word it never sends. It then takes ``rst_n`` for 6 cycles with ``ctx_run`` high, and transmits again with carrier 2 on an empty queue, which must give only zero samples. In every cycle of 533 rounds, ``smp_i`` and ``smp_q`` are compared with the model's sample for the four cycles from ``PART_LATENCY`` after the round starts, and ``smp_valid`` must be high in the first of these cycles only. In the other runs the fifth partition leaves reset with the core and idles.

At the 0.9412 ns period of the limits the two figures must reach 1 / (32 x 0.9412 ns) = 33.20 Msym/s and 1 / 0.9412 ns = 1062.5 MS/s. The bench runs on the RTL and, once they exist, on the synthesized and final netlists. A four-state simulation is to show that no control output is unknown after reset, and a scan shift simulation is to cover every chain once the chains are stitched. The asynchronous assertion of ``ahb_hresetn`` close to an ``hclk`` edge is not simulated at gate level, so the fabric reset run checks the payload rule only for a reset that the simulator applies cleanly.

Surviving mutants
~~~~~~~~~~~~~~~~~

The mutant check draws 30 mutants over all modules and 20 more in control logic, and the bench catches 28 and 16 of them, the same with the restart run as without it. We read each survivor against this specification. None changes an output that the specification defines, so none can be caught by a check that follows it.

.. list-table::
   :header-rows: 1

   * - place
     - mutant
     - why no defined output changes
   * - ``bmod_bridge_fabric``, settle count
     - the count starts at 1, so the core half's idle flag is trusted after one ``hclk`` cycle instead of three
     - At 1062.5 MHz the core half drops its idle flag within 3 ``clk`` edges (2.83 ns) of a request, less than one ``hclk`` period, so the flag is never stale when the shortened wait ends. Only the number of wait states changes, and it stays within the range that the interface gives. The mutant fails with a 2.5 ns core clock, outside the specified clock pair.
   * - ``bmod_context``, carrier 3 of partition 3
     - the active context of carrier 3 loads in carrier 1's round
     - It loads the same pending value four cycles early in the same frame, and nothing reads it before carrier 3's own round.
   * - ``bmod_context``, ``guard_on`` of partition 0
     - the guard flag is inverted
     - Every changeover forces the flag into step. Before the first changeover every context and debt is zero, so nothing reaches an output.
   * - ``bmod_partition``, round symbol register
     - the register loads in every cycle instead of the preparation cycle
     - It is read only in the cycle after a preparation cycle, where both hold the same value.
   * - ``bmod_polyphase``, branch history reset (two mutants)
     - a history word keeps its value through a core reset
     - The word is shifted out within 48 cycles, while ``dac_valid`` is still low and ``dac_i`` and ``dac_q`` carry no defined value.

The partition's own sign-off run (p11) draws its mutants inside the partition, which the bench reaches through the top, and caught 26 of 30 and 16 of 20 of them. We ran its function checks again (design, bench, coverage and mutants) with the restart run and the fifth partition, on the same RTL, which gives the same draw. They catch 28 of 30 (two more proved equivalent) and 20 of 20 (one more proved equivalent, one set aside). The numbers in brackets are those of the run's mutant list.

.. list-table::
   :header-rows: 1

   * - place
     - mutant
     - outcome
   * - ``bmod_mixer``, ``smp_valid`` (96)
     - stuck at 0
     - Caught by restart at the fifth partition's pins.
   * - ``bmod_mixer``, ``smp_valid`` (94)
     - its pipeline stage inverted, so ``smp_valid`` is high in three cycles of four
     - Caught by restart at the fifth partition's pins.
   * - ``bmod_symbol_fetch``, reset of carrier 2's ``unpack_entry_valid`` (92)
     - the reset term stuck inactive, which leaves the ``ctx_run`` term
     - Caught by restart. The fifth partition takes ``rst_n`` with ``ctx_run`` high, and its carrier 2 then sends the old word's symbols instead of zeros. Through the top the ``ctx_run`` term does the reset, because the top drops ``ctx_run`` with the partitions' reset.
   * - ``bmod_queue``, bypass condition of carrier 2 (22, 93)
     - ``accept && (level == 0)`` stuck at 0, or ``!read_returning`` inverted, so the first word into an empty queue goes to the SRAM
     - Caught by restart. The SRAM read waits for the end of the burst, so carrier 2 misses its first symbol, which sets its underflow flag and changes the DAC output.
   * - ``bmod_context``, shadow entry bit 10 of carrier 0 (30)
     - stuck at 0
     - Caught by restart. Carriers 0 and 4 step to the next table word 64 samples into the slot, and without the bit they stay on the old one.
   * - ``bmod_nco``, reset of carrier 0's phase gate enable (18)
     - the reset term stuck inactive, so ``phi`` keeps its value through a reset
     - Survives restart, both through the top and at the fifth partition with ``ctx_run`` high. After any reset every context is 0 and the delay lines are empty, so the carrier gives only zero samples until its first switch, and the switch sample already takes ``phi`` from the new phase. An old ``phi`` only ever multiplies zeros, so no output can change. The proof does not finish within the check's time limit.
   * - ``bmod_clock_gate``, active-context gate of carrier 3 (15)
     - its clock inverted
     - Survives every run. The active context of carrier 3 then loads on the falling edge of ``clk``, half a cycle early, with the same value, because its enable and data come from rising-edge registers. The active context is read only in preparation cycles, and in the one that loads it the switch reads the pending context instead, so every register takes the same value as without the mutant. A zero-delay simulation cannot show this, and a wrong clock edge is a matter for timing analysis.
