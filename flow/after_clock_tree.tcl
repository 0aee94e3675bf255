# After the clock tree: macro clock taps, then repair with propagated clocks

set block [ord::get_db_block]

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# The instance output that drives a net, or "" for a net driven from a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The net at the clock input of a tree cell: a buffer's A, an inverter's A, a gate's CLK
proc clock_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc is_gated {net} {
  while {[set driver [net_driver $net]] ne ""} {
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return 1
    }
    set net [clock_input_net $inst]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Registers that launch into a macro input, looking back through repair buffers
proc launching_registers {inst} {
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set step 0} {$step < 4} {incr step} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      set source [$driver getInst]
      if {[$source findITerm CLK] ne "NULL" && ![is_clock_gate $source]} {
        lappend registers $source
        break
      }
      set net [clock_input_net $source]
      if {$net eq "NULL"} {
        break
      }
    }
  }
  return [lsort -unique $registers]
}

# Propagated clocks
# SDC_FILE is unset by now, so the constraints come under our own name.
set ::clock_tree_built 1
source $::env(ACC_SDC_FILE)
estimate_parasitics -placement

proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc driver_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Macro clock taps
# Each macro is clocked from the deepest ungated tree net whose clock reaches the
# macro's pin at least 40 ps before the earliest register that launches into it. That
# pays for the macros' 50 ps input hold out of the setup of those short paths. The
# lead is read at the macro's pin once the wire is there, because a leaf net far from
# the macro loses its lead on the wire, so a macro short of it moves one level up.
set lead 40.0
set taps {}
foreach entry $::acc_macro_clocks {
  lassign $entry name pin original
  set inst [$block findInst $name]
  set earliest ""
  foreach register [launching_registers $inst] {
    set arrival [clock_arrival [get_pins [$register getName]/CLK]]
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
      set earliest [list $register $arrival]
    }
  }
  if {$earliest eq ""} {
    utl::error FLW 973 "macro $name has no register at its inputs"
  }
  lassign $earliest register register_arrival
  set tap [[$register findITerm CLK] getNet]
  while {[set driver [net_driver $tap]] ne ""} {
    if {![is_gated $tap] && [clock_arrival [driver_pin $driver]] <= $register_arrival - $lead} {
      break
    }
    set tap [clock_input_net [$driver getInst]]
  }
  [$inst findITerm $pin] connect $tap
  dict set taps $name [list $pin $tap $register $register_arrival]
}

for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set short 0
  dict for {name tap_entry} $taps {
    lassign $tap_entry pin tap register register_arrival
    set macro_arrival [clock_arrival [get_pins $name/$pin]]
    set driver [net_driver $tap]
    if {$macro_arrival > $register_arrival - $lead && $driver ne ""} {
      set inst [$block findInst $name]
      [$inst findITerm $pin] disconnect
      set tap [clock_input_net [$driver getInst]]
      [$inst findITerm $pin] connect $tap
      dict set taps $name [list $pin $tap $register $register_arrival]
      incr short
    }
  }
  if {!$short} {
    break
  }
}

dict for {name tap_entry} $taps {
  lassign $tap_entry pin tap register register_arrival
  utl::info FLW 974 [format "macro %s clocked from %s, %.1f ps ahead of register %s at its pin" \
    $name [$tap getName] [expr {$register_arrival - [clock_arrival [get_pins $name/$pin]]}] [$register getName]]
}

# Repair with the tree in place
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
