p02: timing-driven global placement stalls
==========================================

Same netlist as p01, with the floorplan complete (scan swap: 4,689 flops, five SRAMs on the north edge, 260 pins on the south edge). Timing-driven global placement reached its first timing iteration and then stopped making progress::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 220, overflow: 0.633, keep resizer changes at: 1, HPWL: 92698624
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     32120

After ten minutes no line had followed, and the run was stopped. A stack of the process showed every thread in OpenSTA's delay calculation (``DmpCeffElmoreDelayCalc``, ``annotateLoadDelays``) called from ``repair_design``. The flow removes every synthesis buffer before timing-driven placement, so nets such as ``scan_en`` (4,709 loads after the scan swap) and the synthesis-buffered reset and select nets come back unbuffered. Separate sessions on the same floorplan showed:

.. list-table::
   :header-rows: 1

   * - session
     - repair_design
   * - global placement, then repair, synthesis buffers kept
     - 19 s, 417 buffers
   * - synthesis buffers removed, placed, then repair
     - no end after 4 minutes, stuck on the last 3,900 nets
   * - ``repair_design -pre_placement`` (gain buffering)
     - no end after 2 minutes, in ``performGainBuffering``

Fix: ``GPL_TIMING_DRIVEN = 0``. The synthesis buffers stay, placement is routability-driven only, and setup is repaired after ``repair_design`` by the post-resize hook (``repair_timing -setup``) on placement parasitics. p03 and p04 show that the partition meets its clock this way.
