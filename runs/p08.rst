p08: scan chains stitched by location
=====================================

Until p07 every scan flop's SI was tied to its own QN and the scan ports stayed as the RTL left them (``scan_out`` held low by a tie cell). p08 adds ``flow/scripts/scan_stitch.tcl`` as the global placement hook. It splits the 4,202 scan flops into four equal x bands, one chain each, and orders every band up its west half and down its east half in 5 um rows swept in alternate directions, so that each chain starts and ends near the pin edge. ``scan_in[k]`` and ``scan_out[k]`` get a BUFx2 at the pin, and each ``scan_out`` is the chain's last QN ANDed with ``test_mode``, which replaces the tie::

   Scan chain 0: 1051 flops from u_rrc.g_mac\[1\].operand_i\[10\]$_DFF_P_ to u_rrc.g_mac\[1\].operand_i\[7\]$_DFF_P_
   Scan chain 1: 1051 flops from u_rrc.g_mac\[1\].u_mac_i.u_mult.product_sum\[12\]$_DFF_P_ to ...product_sum\[20\]$_DFF_P_
   Scan chain 2: 1051 flops from u_cfg.host_wdata\[14\]$_DFFE_PP_ to ctx_data_q\[9\]$_DFF_P_
   Scan chain 3: 1049 flops from ctx_valid_q$_DFF_P_ to ctx_data_q\[44\]$_DFF_P_

The partition has no synchronizer, so the rule that no chain ends on a first stage is kept in the script but had nothing to act on. Every chain has an odd number of flops, and SDFH has QN alone, so every ``scan_out`` is the inverse of the bit shifted in.

.. list-table::
   :header-rows: 1

   * - figure
     - p07
     - p08
   * - placed cells, taps left out
     - 27,329
     - 27,333
   * - utilization, placed
     - 0.513
     - 0.513
   * - WNS at SS (ps)
     - +16.3
     - +12.7
   * - hold at FF, ideal clocks (ps)
     - -4.1
     - -3.5

The worst path is still the ``seq_sync`` decode into ``round_modulation[0]`` (21 stages); the stitching moved it by placement noise alone. The CI report check and the floorplan check both passed on this database.

``scripts/check_scan.py`` was first run on the netlist of this placement (written from ``3_place.odb``): it traced the four chains from ``scan_in`` to ``scan_out`` and shifted 64 bits through each in Icarus with no mismatch::

   chain 0: 1051 flops, scan_out inverted
   chain 3: 1049 flops, scan_out inverted
   chain 3: 66 bits shifted out, 0 wrong
   4202 scan flops in 4 chains
   check_scan: PASS

Not checked here: the chains after the tree and hold repair, which p10 covers on the final netlist.
