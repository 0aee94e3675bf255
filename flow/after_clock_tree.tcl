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

# Macro clock taps
# Each macro is clocked from the ungated tree net one level above the leaves of the
# registers that launch into it, so its clock arrives a buffer or a gate earlier. That
# pays for the macros' 50 ps input hold out of the setup of those short paths.
foreach entry $::acc_macro_clocks {
  lassign $entry name pin original
  set inst [$block findInst $name]
  set leaves {}
  foreach register [launching_registers $inst] {
    dict incr leaves [[[$register findITerm CLK] getNet] getName]
  }
  if {![dict size $leaves]} {
    utl::error FLW 973 "macro $name has no register at its inputs"
  }
  set leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]
  set tap [$block findNet $leaf]
  set driver [net_driver $tap]
  if {$driver ne ""} {
    set tap [clock_input_net [$driver getInst]]
  }
  while {[is_gated $tap]} {
    set tap [clock_input_net [[net_driver $tap] getInst]]
  }
  [$inst findITerm $pin] connect $tap
  utl::info FLW 974 "macro $name clocked from [$tap getName] above leaf $leaf"
}

# Repair with the tree in place
# SDC_FILE is unset by now, so the constraints come under our own name.
set ::clock_tree_built 1
source $::env(ACC_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
