t02 and t03: control pins over the channel, port registers at their pins
========================================================================

t02 and t03 take the fixes from t01 on the abstract of the partition's p06 placement (120.96 um square, so the L is now 416.88 x 265.68 um): the control and test pins centred on the channel between P0 and P1, inclusive regions next to the pins for the port registers, ``rst_n`` launched on ``clk`` under its 941.2 ps bound, and supply pins on the M9 straps. The regions took the registers that each port reaches through buffers and inverters alone::

   Region stream: 69 port registers in 1.080 131.760 21.080 143.640
   Region strobe: 1 port registers in 122.040 239.600 133.920 264.600
   Region dac: 33 port registers in 182.360 107.840 207.360 133.920
   Region fabric: 34 port registers in 386.640 219.600 396.920 264.600

t02 stopped in detailed placement::

   [INFO DPL-0034] Detailed placement failed on the following 3 instances:
   [INFO DPL-0035]  wire2207
   [INFO DPL-0035]  wire2208
   [INFO DPL-0035]  wire2204
   [ERROR DPL-0036] Detailed placement failed.

The three are repeaters that ``repair_design`` put on ``rst_n``, which runs from its pin above the P0/P1 channel to the fabric side's synchronizer in the east strip. They had been dropped along the north edge over P1 and P2 (at y = 265 um), up to 60 um from the nearest row and beyond the legalizer's default reach. Fix: ``DETAIL_PLACEMENT_ARGS = -max_displacement {150 150}`` at the top, which moves them into the channels.

t03 placed, and the CI report (both modes read alone, placement, macros, supplies) passed:

.. list-table::
   :header-rows: 1

   * - figure
     - t01
     - t03
   * - WNS at SS (ps)
     - -27.0
     - -22.4
   * - TNS (ps)
     - -27.0
     - -90.4
   * - unconstrained endpoints
     - 1
     - 0
   * - placed cells
     - 36,339
     - 36,574
   * - weighted congestion estimate
     - 1.10
     - 1.11

The strobe path now meets. The worst path is the top's own reset distribution: one register, ``core_rst_n``, drives the synchronous reset of every top register from the hub to the east strip, through 14 repeaters (four wire segments of 88 to 140 ps each)::

   core_rst_n$_DFF_P_/CLK -> QN          50.0
   _50986_ ... rebuffer2212 (13 x BUF)   818.2
   _49401_/Y (AOI21x1)                   887.1
   u_regs.cmd_done$_SDFF_PN0_/D          893.5  required 871.1, slack -22.4

The same tree ends four more of the five worst endpoints (``u_broadcaster.slot``, ``u_regs``). It is inside the target of -47 ps, but it is the RTL's to fix: a reset pipeline register for each region (hub, spine, east strip), as the partitions already have with ``partition_rst_n``, would turn a 400 um net into short ones. Hold reads -10.5 ps at the fast corner before any tree.

t04 rebuilt the top from the committed settings after p07, and t05 again after the scan ports of the functional SDC were regrouped by clock; both gave the same figures. ``signoff run --early`` on it passed lock, placement, constrained and exceptions, and failed sdc on one item: ``frame_start: no [[timing.port]] gives input_ns``. The port came with the interface after the limits were locked, and its 470 ps budget needs an entry in the top's sign-off configuration.

Not checked: the clock tree, routing, the partitions' insides (the abstract's timing is from their placed database with ideal clocks), and flat timing.

The placed top (rows white, cells grey, flops green, clock gates yellow, macros blue, pins red):

.. image:: t03.png
