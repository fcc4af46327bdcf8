set db [ord::get_db]
set block [ord::get_db_block]
set chains 4

# CLOCK DOMAINS
# The port that clocks a net, traced back through buffers, inverters and clock gates.
proc clock_source { net } {
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match ICG* $master] } {
        set next [[$inst findITerm CLK] getNet]
      } elseif { [regexp {^(BUF|INV|CKINV)} $master] } {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

set domains {clk {} hclk {}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDFL* $master] } {
    utl::error FLW 960 "[$inst getName] is a falling-edge scan flop"
  }
  if { ![string match SDFH* $master] } {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if { ![dict exists $domains $source] } {
    utl::error FLW 961 "[$inst getName] is clocked from '$source'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $source [list $inst $x $y]
}
puts "Scan flops: [llength [dict get $domains clk]] on clk, [llength [dict get $domains hclk]] on hclk"

# Rows of 5 um swept in alternate directions, south to north.
proc sweep { flops } {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {int([lindex $flop 2] / 5000)}] $flop
  }
  set order {}
  set east 0
  foreach row [lsort -integer [dict keys $rows]] {
    set members [lsort -integer -index 1 [dict get $rows $row]]
    if { $east } {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set east [expr {!$east}]
  }
  return $order
}

proc bterm_center { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# New cells start at a point and detailed placement legalizes them.
proc place_near { inst point } {
  lassign $point x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Each scan port gets a buffer of its own at the pin, 2 um inside the die.
proc port_buffer { block master bterm } {
  set name "[string map {[ _ ] {}} [$bterm getName]]_buffer"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  lassign [bterm_center $bterm] x y
  set die [$block getDieArea]
  set x [expr {max([$die xMin] + 2000, min($x, [$die xMax] - 4000))}]
  set y [expr {max([$die yMin] + 2000, min($y, [$die yMax] - 4000))}]
  place_near $buffer [list $x $y]
  return [list $buffer $net]
}

set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

set test_mode_port [$block findBTerm test_mode]
lassign [port_buffer $block $buffer_master $test_mode_port] buffer test_mode
[$buffer findITerm A] connect [$test_mode_port getNet]
[$buffer findITerm Y] connect $test_mode

# Ends a chain at its scan_out port, ANDed with test_mode so that it is constant 0 in functional
# operation. The tie and buffer that held the port low in the RTL go.
proc close_chain { block chain previous test_mode gate_master buffer_master } {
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
  lassign [$buffer getLocation] x y
  place_near $gate [list $x $y]
}

# Stitches top flops after a net and returns the net of the last one's output.
proc stitch_flops { block order previous prefix } {
  set index 0
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "${prefix}_$index"]
      $output connect $previous
    }
    incr index
  }
  return $previous
}

# A chain must not end on a synchronizer's first stage or the reset synchronizer.
proc check_tail { order } {
  set name [[lindex $order end 0] getName]
  if { [string match *first_stage* $name] || [string match *reset_sync* $name] } {
    utl::error FLW 962 "scan chain ends on synchronizer flop $name"
  }
}

# CORE CHAINS
# The RTL wires each chain through the four partitions and their lockup latches, and ends it at
# scan_out[i] through a gate with test_mode. The i-th of four equal x bands of the top's own clk
# flops goes in between the last latch and that gate.
proc last_latch { block chain } {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string match {scan_lockup_part2*} $name] && [regexp {\[(\d+)\\?\]} $name -> index] &&
         $index == $chain } {
      return $inst
    }
  }
  utl::error FLW 963 "no lockup latch scan_lockup_part2\[$chain\]"
}

set core_flops [lsort -integer -index 1 [dict get $domains clk]]
set per_chain [expr {int(ceil([llength $core_flops] / double($chains)))}]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set latch [last_latch $block $chain]
  set tail [[$latch findITerm Q] getNet]
  set sinks {}
  foreach iterm [$tail getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }

  set band [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set order [sweep $band]
  check_tail $order
  set previous [stitch_flops $block $order $tail "scan_chain$chain"]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $previous
  }
  puts [format "Scan chain %d: %d top flops after %s, from %s to %s" $chain [llength $order] [$latch getName] \
    [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}

# FABRIC CHAIN
set chain $chains
set scan_in [$block findBTerm "scan_in\[$chain\]"]
lassign [port_buffer $block $buffer_master $scan_in] buffer previous
[$buffer findITerm A] connect [$scan_in getNet]
[$buffer findITerm Y] connect $previous
set order [sweep [dict get $domains hclk]]
check_tail $order
set previous [stitch_flops $block $order $previous "scan_chain$chain"]
close_chain $block $chain $previous $test_mode $gate_master $buffer_master
puts [format "Scan chain %d: %d hclk flops from %s to %s" $chain [llength $order] \
  [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
