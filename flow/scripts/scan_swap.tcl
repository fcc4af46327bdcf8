set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set enable_port [$block findBTerm scan_en]
if { $enable_port == "NULL" } {
  utl::error FLW 910 "no scan_en port"
}
set scan_enable [$enable_port getNet]

# FLOPS TO SWAP
# Synchronizer first stages stay plain flops, so that no chain starts or ends on them.
# The reset synchronizer's flops have an asynchronous reset and no scan twin.
set swaps {}
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt] } {
    continue
  }
  if { [string match *first_stage* [$inst getName]] } {
    incr kept
    continue
  }
  lappend swaps [list $inst SDF${edge}x${drive}_ASAP7_75t_$vt]
}

# SWAP
# SDFH has pins that DFFHQN lacks, so each flop is rebuilt under its own name.
# Chains are stitched later: until then each flop's scan input is its own output.
foreach swap $swaps {
  lassign $swap inst scan_master_name
  set scan_master [$db findMaster $scan_master_name]
  if { $scan_master == "NULL" } {
    utl::error FLW 911 "no master $scan_master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if { $output == "NULL" } {
    set output $scan_enable
  }
  [$scan_flop findITerm SI] connect $output
}
puts "Scan swap: [llength $swaps] flops swapped, $kept synchronizer first stages kept"
