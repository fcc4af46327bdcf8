p11: partition signed off on the new RTL with repair margins
============================================================

p11 rebuilds the partition from synthesis (``make abstract-partition``, NUM_CORES=8) on the RTL that resets the NCO's table address, with three changes to the flow that p10 called for:

- slew repaired with a 30% margin (p10 read 158.4 ps on 78 routed pins repaired without one);
- setup and hold repaired with 15 ps margins (extraction took 5 ps of setup and 8 ps of hold after global route in p10, and B0 adds 5 ps of hold uncertainty);
- the shift-mode ports keep the functional minimum input delay of 25 ps, since the same top registers drive them on the same tree (p10 missed shift hold by 16.9 ps on the pin registers against 0 ps).

The tree again clocks the SRAMs 53 to 69 ps ahead of their first registers, and no SRAM input needed a hold buffer. Global route had no overflow and left setup at +15.5 ps and hold at +15.0 ps. Detailed route took 36 minutes and ended clean::

   [INFO DRT-0199]   Number of violations = 0.

The whole sign-off run passed::

   SIGNOFF PASS bmod_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   slack setup/func/SS | 0.00798 ns (at least 0), u_rrc.y_i[11]$_SDFFE_PN0P_/QN to u_mixer.mix_q_save[19]$_DFF_P_/D
   slack hold/func/FF | 0.007033 ns (at least 0), ctx_data_q[56]$_DFF_P_/QN to u_context.g_carrier[0].pending_entry[39]$_SDFF_PP0_/SI
   electrical slew/func/SS | 0 pins over; worst cfg_rdata[3] 0.1185 ns (at most 0.15)
   clocks port_skew/func/SS/clk | 0.008088 ns (at most 0.04706)

It was run with ``--record``, so its figures now stand in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - p10
     - p11
   * - setup at SS, sign-off (ps)
     - -4.6
     - +8.0
   * - hold, functional / shift, sign-off (ps)
     - -2.1 / -16.9
     - +7.0 / +7.0
   * - worst slew at SS (ps)
     - 158.4
     - 118.5
   * - SRAM-input hold at FF / SS (ps)
     - +43.8 / +128.4
     - +45.8 / +130.6
   * - hold-buffer share of cell area
     - 1.0%
     - 3.5%
   * - SLVT share of cells
     - 0.8%
     - 1.2%
   * - cells (taps and fill left out)
     - 28,879
     - 30,882
   * - cell area (um2)
     - 4,216.9
     - 4,407.5
   * - utilization with SRAMs (``scripts/check_targets.py``)
     - 52.3%
     - 53.6%
   * - IR drop, VDD / VSS
     - 0.39% / 0.39%
     - 0.39% / 0.40%
   * - power at TT (mW)
     - 40.65
     - 40.68

The margins cost 2,000 cells, most of them hold buffers on scan inputs and pin registers. Utilization stays inside the target's two points. The B0 delta on p11's clock-tree database is 0.76% of the instances (``scripts/check_b0_delta.py``), against 2.41% on p10's.

The partition after routing (cells grey, flops green, SRAMs blue, pins red):

.. image:: p11.png
