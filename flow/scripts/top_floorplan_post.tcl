source flow/scripts/scan_swap.tcl
source flow/scripts/port_registers.tcl
source flow/scripts/top_blockages.tcl
