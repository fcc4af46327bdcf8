p01: partition floorplan stops in macro placement
=================================================

First run on the partition RTL (33,805 cells after synthesis, against the 26,000 of the plan). Synthesis and the floorplan step passed, and the SRAM placement hook stopped on its first macro::

   [INFO MPL-0035] Macro g_queue\[0\].u_queue.u_sram.u_macro placed. Bounding box (14.202um, 86.832um), (30.922um, 128.832um). Orientation R0
   Error: macro_place.tcl, 6 ValueError Unknown placement status

The hook marked each SRAM ``FIXED``, a DEF word that OpenDB does not accept; its name for the status is ``FIRM``. The same line also showed that ``place_macro`` had rounded the row's y up to the M4 track grid, so that the SRAM tops stood 0.042 um above the core.

Fix: the hook sets ``FIRM``, and rounds y down to the 0.048 um M4 pitch before it calls ``place_macro``. The SRAMs now end 0.006 um under the core's north edge, and the floorplan check allows 0.1 um there.

Not checked in this run: placement and timing.
