# M8 AND M9 RESISTANCE
# The extraction rules' values, in the units of setRC.tcl.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# NOTCH OBSTRUCTIONS
# The final report deletes every routing obstruction before it writes the DEF. OpenROAD keeps its own
# obstructions over the notch of the L outline, which can't be deleted (ODB-1111 in t12), so the
# report passes over them.
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_any
proc odb::dbObstruction_destroy { obstruction } {
  if { ![$obstruction isSystemReserved] } {
    odb::dbObstruction_destroy_any $obstruction
  }
}

# NET NAMES
# A net that shares its name with an instance can't be written as Verilog. The delay buffers of t12
# did, so such a net is renamed before the final netlist is written.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] != "NULL" } {
    $net rename "[$net getName]_net"
  }
}
