t01: first top placement
========================

The top was placed on the abstract of the partition's p05 placement (123.93 um square). The outline is the L polygon (bounding box 425.52 x 271.62 um with the southeast quarter cut out), built with ``initialize_floorplan`` in polygon mode, which fills the L with rows and leaves the notch empty::

   [INFO IFP-0106] Initializing floorplan in polygon mode.

The partitions (P0 R0, P1 R0, P2 MY in the north row, P3 MX in the southwest) and the two plan SRAMs were found by master and placed by script. The top's own logic came to 34,373 cells after synthesis, against the 20,000 of the plan, and 36,339 after placement.

WNS at SS was -27.0 ps on one endpoint, inside the target of -47 ps, but the path showed a floorplan fault::

   frame_start (in)                       470.0  input external delay
   wire1971 ... wire1964 (8 x BUFx4f)     879.9
   input81/Y (BUFx2)                      917.9
   u_sequencer.start$_DFF_P_/D            917.9  required 890.8, slack -27.0

The control pins sat on the north edge above P1, about 130 um from the hub, and the placer, not timing-driven, put the strobe's pin register beside its fanout in the hub. The 420 ps of wire between pin and register was spent out of the strobe's 470 ps budget, where a register-to-register path would have had a whole cycle.

The CI report also failed on two counts:

- ``check_setup``: ``There is 1 unconstrained endpoint``, ``u_bridge_fabric.u_status_sync.first_stage[0]$_DFF_P_/D``. The fabric side synchronizes the raw ``rst_n``, which had a ``set_max_delay`` but no clock, so OpenSTA counted no path to the synchronizer.
- ``check_power_grid``: ``[ERROR PSM-0025] VDD does not contain any terminals``. The top's grid had no supply pins.

Fixes, taken into t02:

- The control and test pins are centred on the 11.88 um channel between P0 and P1, at the hub's west end, and the pin registers of the strobe, the stream, the DAC and the AHB port are held in small regions next to their pins (``flow/scripts/port_registers.tcl``).
- ``rst_n`` gets an input delay of 0 on ``clk``, so the 941.2 ps bound covers every path from it.
- The M9 straps are the top's supply pins.

The placer's congestion estimate again missed its target (weighted 1.10, 17% of tiles over). Hold read +2.7 ps at the fast corner with ideal clocks. Not checked: the clock tree, routing, and flat timing across the partition boundary, which the abstract's Liberty stands in for.

The placed top (rows white, cells grey, flops green, clock gates yellow, macros blue, pins red):

.. image:: t01.png
