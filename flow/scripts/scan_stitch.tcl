set db [ord::get_db]
set block [ord::get_db_block]
set chains 4

# SCAN FLOPS BY LOCATION
# Every chain shifts on the rising edge of clk, so a falling-edge scan flop would need a lockup latch.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDFL* $master] } {
    utl::error FLW 940 "[$inst getName] is a falling-edge scan flop"
  }
  if { [string match SDFH* $master] } {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if { [llength $flops] < $chains } {
  utl::error FLW 941 "only [llength $flops] scan flops"
}

# Equal x bands, one a chain, west to east. Each chain climbs the west half of its band and comes back
# down the east half, in 5 um rows swept in alternate directions, so it starts and ends at the pin edge.
proc sweep { flops upward } {
  set rows {}
  foreach flop $flops {
    set row [expr {int([lindex $flop 2] / 5000)}]
    dict lappend rows $row $flop
  }
  set order {}
  set keys [lsort -integer [dict keys $rows]]
  if { !$upward } {
    set keys [lreverse $keys]
  }
  set east 0
  foreach row $keys {
    set members [lsort -integer -index 1 [dict get $rows $row]]
    if { $east } {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set east [expr {!$east}]
  }
  return $order
}

set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# A new cell starts 2 um inside the pin, and detailed placement legalizes it.
proc place_at_pin { inst bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [expr {[$box yMax] + 2000}]
  $inst setPlacementStatus PLACED
}

# Each scan port gets a buffer of its own at the pin, as the other ports have from the flow.
proc port_buffer { block master bterm } {
  set buffer [odb::dbInst_create $block $master "[string map {[ _ ] {}} [$bterm getName]]_buffer"]
  set net [odb::dbNet_create $block "[$buffer getName]_net"]
  place_at_pin $buffer $bterm
  return [list $buffer $net]
}

set test_mode_port [$block findBTerm test_mode]
lassign [port_buffer $block $buffer_master $test_mode_port] buffer test_mode
[$buffer findITerm A] connect [$test_mode_port getNet]
[$buffer findITerm Y] connect $test_mode

for { set chain 0 } { $chain < $chains } { incr chain } {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set split [expr {[llength $band] / 2}]
  set order [concat [sweep [lrange $band 0 [expr {$split - 1}]] 1] [sweep [lrange $band $split end] 0]]

  # A chain must not end on a synchronizer's first stage.
  while { [string match *first_stage* [[lindex $order end 0] getName]] } {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }

  # STITCH
  # SDFH has QN alone, so every flop inverts the chain.
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  lassign [port_buffer $block $buffer_master $scan_in] buffer previous
  [$buffer findITerm A] connect [$scan_in getNet]
  [$buffer findITerm Y] connect $previous
  set index 0
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain${chain}_$index"]
      $output connect $previous
    }
    incr index
  }

  # OUTPUT GATE
  # scan_out is the chain's tail ANDed with test_mode, so it is constant 0 in functional operation.
  # The tie and buffer that held the port low in the RTL go.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      set tie_net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      if { $tie_net != "NULL" && [llength [$tie_net getITerms]] == 1 } {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if { [string match TIE* [[$tie getMaster] getName]] } {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $tie_net
        }
      }
    }
  }
  lassign [port_buffer $block $buffer_master $port] buffer gated
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $port_net
  set gate [odb::dbInst_create $block $gate_master "scan_out${chain}_gate"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $gated
  place_at_pin $gate $port

  set first [lindex $order 0 0]
  set last [lindex $order end 0]
  puts [format "Scan chain %d: %d flops from %s to %s" $chain [llength $order] [$first getName] [$last getName]]
}
