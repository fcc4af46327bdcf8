# HELD-OPEN CLOCK GATES
# OpenSTA disables a cell's unconditional arc whenever a conditional arc between the same pins
# has a condition that evaluates to 1. The kit's ICG puts (ENA) + (!ENA * SE) on its CLK to GCLK
# fall arc, so a gate whose ENA or SE is held at 1 (SE follows scan_en, which shift holds at 1)
# passes no rising edge, and the registers behind it are not timed. The sign-off run reads a copy
# of the Liberty without that condition. Here each held pin of such a gate is given a rising
# transition in place of its level, so that no condition holds and the clock passes.
set ::held_gate_pins {}

proc open_held_gates {} {
  suppress_message STA 1521
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    foreach name {ENA SE} {
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
      if { [sta::pin_sim_logic_value $pin] == "1" } {
        set_case_analysis rising $pin
        lappend ::held_gate_pins $pin
      }
    }
  }
  return [llength $::held_gate_pins]
}

proc close_held_gates {} {
  foreach pin $::held_gate_pins {
    unset_case_analysis $pin
  }
  set ::held_gate_pins {}
}
