Interface of tandil-bmod
========================

The bank has two clocks. ``clk`` is the core clock (1062.5 MHz, period 941.18 ps) and ``hclk`` is the fabric clock of the AHB-Lite port (250 MHz, asynchronous to ``clk``). Everything on the symbol stream, the frame strobe and the DAC samples is synchronous to ``clk``. The AHB-Lite port is synchronous to ``hclk``.

Cycle numbers below count ``clk`` cycles. A signal "at the pin in cycle t" is sampled by the pin register at the rising edge that ends cycle t. An output "in cycle t" is the value of its output register during cycle t.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low. Asserted asynchronously, released through a two-stage reset synchronizer.
   * - ``s_axis_tdata``
     - in
     - 64
     - clk
     - 16 symbol indices of 4 bits, symbol 0 in bits 3:0
   * - ``s_axis_tdest``
     - in
     - 4
     - clk
     - carrier 0 to 15. Bits 3:2 select the partition, bits 1:0 the local carrier.
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - beat accepted in a cycle with ``tvalid`` and ``tready`` both high at the pins
   * - ``frame_strobe``
     - in
     - 1
     - clk
     - slot strobe, one cycle wide
   * - ``frame_start``
     - in
     - 1
     - clk
     - marks the strobe of slot 0. Sampled in the same cycle as ``frame_strobe`` and ignored without it.
   * - ``dac_i``, ``dac_q``
     - out
     - 16 each
     - clk
     - composite baseband sample, two's complement
   * - ``dac_valid``
     - out
     - 1
     - clk
     - high while ``dac_i`` and ``dac_q`` carry channelizer output
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock
   * - ``ahb_hresetn``
     - in
     - 1
     - hclk
     - fabric reset, active low. May assert at any time, is released synchronously to ``hclk``.
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - scan shift enable and test mode. Both are 0 in functional operation.
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - in, out
     - 5 each
     - clk, hclk
     - chains 0 to 3 on ``clk`` (each passes through the four partitions and the top), chain 4 on ``hclk``. ``scan_out`` is 0 while ``test_mode`` is 0.

Symbol stream
-------------

Each beat carries 16 symbols for one carrier. A beat is accepted when ``s_axis_tvalid`` and ``s_axis_tready`` are both high at the pins in one cycle. ``s_axis_tready`` is driven from a register, so it is known at the start of the cycle.

``s_axis_tready`` is low in these cases:

- the core is in reset, or ``CTRL.RUN`` is 0, or the queues are being flushed (see Sequencer);
- two or more beats wait in the router's buffer;
- any queue is almost full (240 or more words in its SRAM, the ``QLEVEL`` count).

An almost-full queue therefore holds back the beats of every carrier at the pins, so the source keeps each queue below 240 words unless it means to pause the stream, and paces each carrier by its frame plan. Every accepted beat reaches its queue within 4 cycles, unless a flush or a core reset drops it, and never waits for another carrier's queue. A queue holds 256 words (4,096 symbols).

Frame strobe and changeover
---------------------------

The sequencer keeps a 32-cycle grid counter ``g``. Symbol periods start at ``g`` = 0, and carrier samples are formed in frames of 16 cycles (``g`` = 0 to 15 and 16 to 31). A strobe at the pin in cycle ``s`` is on the grid when ``g`` is 27 in cycle ``s``.

The edges of a changeover are numbered from the strobe. E1 is the edge that ends cycle ``s``. E2 to E5 are the next four edges. At E5 the pending contexts of all 16 carriers hold the new slot's entries, and cycle ``s`` + 5 is the first cycle of a symbol period (``g`` = 0).

A strobe is taken in these cases, and in no other:

- the sequencer is armed, the strobe is marked by ``frame_start``, and the shadows are complete. This strobe sets the grid: ``g`` is 27 in cycle ``s`` from then on.
- the sequencer is running, the strobe is on the grid, the shadows are complete, and ``frame_start`` is 1 exactly when the slot that the strobe loads is slot 0.

Any other strobe while the sequencer is armed or running is rejected and sets ``STATUS.STROBE_ERR``. A rejected strobe while running also turns every carrier off, flushes the queues and re-arms the sequencer, as described under Sequencer. A strobe rejected before the E5 of a strobe taken just before it does not cancel that changeover. A strobe while ``CTRL.RUN`` is 0 is ignored.

A strobe at the pin 20 or more cycles after the first cycle in which ``CTRL.RUN`` is 1, 21 or more after a taken strobe, or 25 or more after a strobe rejected while running finds the shadows complete. An earlier one is rejected. ``RUN`` is 1 on the core side before the AHB response of its write ends, so a host can count from that response.

After E5 each carrier first sends a guard of ``SPAN`` zero symbols (12 at the built ``SPAN``), which lets the previous slot's last symbols leave the filter at their own frequency, phase and gain. The slot's frequency, phase, gain and modulation take effect at the first sample of symbol period ``SPAN`` after the load, in which the slot's first symbol enters the filter. A slot of ``SPAN`` symbol periods or fewer transmits nothing.

DAC samples
-----------

``dac_valid`` is set at the 128th ``clk`` edge after the first edge that samples ``rst_n`` high, and stays high until the next core reset. While it is high, one sample leaves every cycle. While it is low, ``dac_i`` and ``dac_q`` carry no defined value. The samples are the composite of all 16 carriers, carrier ``c`` centred at (``c`` + 0.5) x 66.40625 MHz, taken modulo 1062.5 MHz (carriers 8 to 15 lie at negative frequencies). The carrier-sample arithmetic and the half-channel rotation are given in "tandil-bmod specification", "Channelizer", and the latency (``DAC_LATENCY``, 52 cycles) under "Pipeline contract".

AHB-Lite slave
--------------

The slave follows AHB-Lite. Only 32-bit accesses (``ahb_hsize`` = 2) are legal. Any other size, and any access to a core-side address while the core is in reset, gets a two-cycle ERROR response. ``ahb_hresp`` is 0 (OKAY) otherwise. Unmapped addresses are answered on the ``hclk`` side, with OKAY and 0, also while the core is in reset. Writes to them are ignored.

Core-side resources are reached over a request/acknowledge bridge. The slave inserts wait states (``ahb_hreadyout`` low) until the core side has completed the access. A core-side access takes 5 to 12 wait states at 250 MHz ``hclk`` and 1062.5 MHz ``clk``. Transfers are completed in order, one at a time.

``ahb_hresetn`` alone resets the slave and its half of the bridge. The core keeps running with its configuration. An access that was in flight on the core side is completed there, and its acknowledge is dropped. The first core-side transfer after the fabric reset waits until the core side reports that it is idle, so an old acknowledge never completes a new transfer. The bridge payload (address, write flag, write data) is loaded one ``hclk`` cycle before the request rises, is not reset, and does not change until the core side is idle again. A fabric reset that falls in the middle of a request therefore either leaves the request low or lets it rise with the complete payload of the transfer that the host issued.

While ``ahb_hresetn`` is low, ``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0 and no transfer is accepted. A transfer in the first cycle after ``ahb_hresetn`` rises is accepted.

Register map
------------

Addresses are byte addresses on ``ahb_haddr[15:0]``. All registers are on the core side, except where marked. Reserved bits read 0 and ignore writes, except in plan entries. A core reset clears every field of ``STATUS`` (``ACTIVE_BANK`` is 0) and every underflow flag.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ``CTRL``
     - RW
     - bit 0 ``RUN``. Reset value 0.
   * - 0x0004
     - ``STATUS``
     - RO, W1C
     - bit 0 ``ACTIVE_BANK`` (RO), bit 1 ``SWAP_PENDING`` (RO), bit 2 ``ARMED`` (RO), bit 3 ``RUNNING`` (RO), bit 8 ``STROBE_ERR`` (write 1 to clear)
   * - 0x0008
     - ``SWAP``
     - WO
     - writing bit 0 = 1 requests a bank swap. A write while ``SWAP_PENDING`` is 1 has no effect. Reads return 0.
   * - 0x000C
     - ``SLOTS``
     - RW
     - bits 3:0 slot count of bank 0 minus one, bits 7:4 slot count of bank 1 minus one. Reset value 0.
   * - 0x0010
     - ``UNDERFLOW``
     - RO, W1C
     - bit ``c`` is the sticky underflow flag of carrier ``c``
   * - 0x0020
     - ``ID``
     - RO, hclk side
     - 0x626D6F64. Reachable during a core reset.
   * - 0x0024
     - ``FSTATUS``
     - RO, hclk side
     - bit 0 ``CORE_RESET``: the core is in reset, as seen through a reset synchronizer on ``hclk``. It is 1 from the fall of ``rst_n`` until the second or third ``hclk`` edge after ``rst_n`` rises, for a pulse of any length.
   * - 0x1000 + 8e (+4)
     - ``PLAN0[e]``
     - RW
     - bank 0 entry ``e`` = 16 x slot + carrier, low word at +0, high word at +4
   * - 0x1800 + 8e (+4)
     - ``PLAN1[e]``
     - RW
     - bank 1, as bank 0
   * - 0x4000 + 0x800p + 4k
     - ``TABLE[p][k]``
     - RW
     - word ``k`` (0 to 255) of partition ``p``'s cosine and sine table
   * - 0x4400 + 0x800p
     - ``PUNDER[p]``
     - RO, W1C
     - bits 3:0, the underflow flags of the partition's local carriers
   * - 0x4410 + 0x800p + 4j
     - ``QLEVEL[p][j]``
     - RO
     - words in the SRAM of local carrier ``j``'s queue (0 to 256). The unpack and prefetch registers hold up to two words more, so a queue takes up to 258 words.

A plan entry is 64 bits: frequency word in bits 31:0, phase in bits 47:32, gain in bits 59:48 and modulation in bits 61:60. Bits 63:62 are reserved, written as 0 and read as written. A write of the low word is staged in the core-side register block. The high word is written with the last low word staged, whichever entry that was for, to the bank in one SRAM access. After either reset the staged word is undefined, so the host writes the low word again. A read returns the word from the SRAM. A low word written without its high word is never visible in the bank.

Modulation codes are 0 (carrier off), 1 (QPSK), 2 (8PSK) and 3 (16APSK). The frequency word is added to the carrier's 32-bit phase once per carrier sample, so the carrier's offset is ``freq`` / 2^32 x 66.40625 MHz. The phase is loaded into bits 31:16 of the phase accumulator when the slot takes effect. The gain is unsigned with 12 fractional bits.

``UNDERFLOW`` collects the four ``PUNDER`` registers. Writing 1 to a bit of either clears that flag.

Table words hold the cosine in bits 31:16 and the sine in bits 15:0, both signed with 15 fractional bits, at angle (``k`` + 0.5) x (pi/2) / 256. The table is written by the host after reset and before ``RUN``. The SRAMs keep their contents through a core reset.

Order of requests that meet on one resource
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - host write and broadcaster read of one plan bank in one cycle
     - The broadcaster reads first and the host write waits one cycle. The broadcaster reads each entry once per slot, so an entry written during a fetch is seen at that fetch or the next, and never half-written.
   * - table write and NCO read
     - The NCO reads once every 4 cycles. The write takes the next idle cycle and never delays a read. A sample reads the old or the new word; the order is free.
   * - queue write and queue read in one cycle
     - The write goes first and the read waits. Each carrier's unpack and prefetch registers hold 32 symbols, so a read waiting a few cycles delays no symbol.
   * - strobe and shadow fetch
     - A strobe before the fetch of the next slot has finished is rejected (``STROBE_ERR``).
   * - swap request and host write
     - The swap takes place when the broadcaster starts to fetch slot 0. A host write to a bank after the swap request goes to that bank, whichever is active then. The host waits for ``SWAP_PENDING`` to fall before it writes the bank that was active.
   * - AHB access during a core reset
     - ERROR for core-side addresses. ``ID`` and ``FSTATUS`` answer.
   * - AHB access in the first ``hclk`` cycle after ``rst_n`` rises
     - ERROR for core-side addresses, because ``FSTATUS.CORE_RESET`` stays 1 until the second or third ``hclk`` edge after ``rst_n`` rises. The first access that starts after ``CORE_RESET`` has fallen completes normally.
   * - a core-side access in flight when ``rst_n`` falls
     - It ends with ERROR within 3 ``hclk`` cycles, also after a pulse on ``rst_n`` shorter than one ``hclk`` period. Whether a plan or table write in flight reached its SRAM is undefined, so the host writes it again.
   * - AHB access in the first ``hclk`` cycle after a fabric reset
     - Accepted. A core-side access waits for the core half to be idle, then completes normally.

Sequencer
---------

``CTRL.RUN`` = 0 stops the sequencer. Every carrier is off, the queues, unpack and prefetch registers and the router's buffer are empty, and ``s_axis_tready`` is low. Setting ``RUN`` arms the sequencer: the broadcaster fetches slot 0 of the active bank into the shadow contexts, and the first strobe marked by ``frame_start`` with the shadows complete starts the frame. After each changeover the broadcaster fetches the next slot, which wraps after the active bank's slot count. A count written for the active bank applies from the next fetch, and a slot at or beyond the new count's last slot is followed by slot 0.

A strobe rejected while running at the pin in cycle ``s`` turns every carrier off from the first round that starts in cycle ``s`` + 4 or later. The flush drops every beat accepted up to cycle ``s`` + 2, and ``s_axis_tready`` is low in cycles ``s`` + 3 to ``s`` + 6. The sequencer re-arms, fetches slot 0 again and waits for the next marked strobe. ``STROBE_ERR`` stays set until the host clears it. The source learns of a flush from ``STATUS.STROBE_ERR`` through the host, and resumes with the words of slot 0 for the next marked strobe.

A bank swap requested with ``SWAP`` takes place when the broadcaster starts to fetch slot 0, so the new plan's first frame starts with its own slot 0 and slot count. ``SWAP_PENDING`` is 1 from the request until then. While the sequencer is stopped, a requested swap takes place at once.

Underflow
---------

An active carrier whose queue is empty when a symbol is due sends a zero symbol and sets its underflow flag. The carrier counts the symbols it has missed, and discards that many symbols from its queue as they arrive, so later bursts keep their alignment. Discards take place at the carrier's samples in which no symbol is due. A carrier that is off sends no symbol and flags nothing, but still discards late symbols while its count is not 0. Clearing ``RUN`` empties the queues and the count.

Resets
------

``rst_n`` alone resets the core domain. The queues are empty, the sequencer is stopped with ``RUN`` = 0, every carrier is off, ``dac_valid`` and ``s_axis_tready`` are low, and core-side AHB accesses end in ERROR. ``s_axis_tready`` and ``dac_valid`` can stay high for up to two cycles after the cycle in which ``rst_n`` falls, while the reset passes the reset pipeline. A beat accepted then is lost with the queues. The SRAMs keep their contents, so the plan banks and the tables need not be written again, but ``SLOTS`` and ``CTRL`` return to 0.

``ahb_hresetn`` alone resets the AHB slave and its half of the bridge. The core keeps transmitting with its configuration.

Partition ports
---------------

``bmod_partition`` is on ``clk`` alone. Every input is registered next to its pin, and every output comes from a register next to its pin.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock, synchronous active-low reset from the top's reset pipeline
   * - ``sym_valid``, ``sym_carrier``, ``sym_data``
     - in
     - 1, 2, 64
     - one queue write: a word for local carrier ``sym_carrier``
   * - ``sym_afull``
     - out
     - 4
     - almost-full flag of each local queue (240 or more words in its SRAM)
   * - ``ctx_valid``, ``ctx_carrier``, ``ctx_data``
     - in
     - 1, 2, 62
     - shadow context write for local carrier ``ctx_carrier`` (plan entry bits 61:0)
   * - ``ctx_load``
     - in
     - 1
     - changeover: shadow to pending contexts of all four carriers
   * - ``ctx_run``
     - in
     - 1
     - 0 stops every carrier and holds the queues, debts and filters empty
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 9, 32
     - one configuration access. Address 0 to 255 is a table word, 256 the underflow flags (write 1 to clear), 260 to 263 the queue levels.
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - one-cycle acknowledge of the access, with read data
   * - ``smp_i``, ``smp_q``, ``smp_valid``
     - out
     - 16, 16, 1
     - carrier samples, one every 4 cycles
   * - ``seq_sync``
     - in
     - 1
     - symbol phase, high once every 32 cycles
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, out
     - 1, 1, 4, 4
     - scan. ``scan_out`` is tied low in the RTL, and the chains are stitched in the layout.

The partition's 32-cycle phase ``ph`` is 0 in the cycle in which the ``seq_sync`` pin register holds 1. Local carrier ``j`` is served in round ``r`` = ``bitrev2(j)`` of each 16-cycle frame (order 0, 2, 1, 3), in cycles ``ph`` = 16f + 4r to 16f + 4r + 3. In the frame with f = 0 a new symbol enters each carrier's filter. The top sends ``ctx_load`` so that its pin register holds 1 when ``ph`` is 30, so the load edge (E5) is the edge at which ``ph`` becomes 0.

A sample formed in the round that starts in cycle ``t`` is in the ``smp_*`` output registers in cycle ``t`` + ``PART_LATENCY`` (17 cycles, given in ``bmod_pkg``), with ``smp_valid`` high. ``cfg_ack`` follows ``cfg_valid`` by at most 16 cycles, and the top sends at most one access at a time.
