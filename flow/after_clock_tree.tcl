# After the clock tree: leaf balance, macro clock taps, then repair with propagated clocks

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

# Leaf tree balance
# The H-tree brings core_clk to every clock gate and ungated cluster buffer at
# the same time, but the tree builder balances each leaf tree on its own, and a
# leaf over a crowded tap or a wide group of registers is slower than the rest.
# Buffers are put in front of the early leaves' roots until their mean arrival
# is within one buffer below the latest leaf's. Counts are rounded down, since a
# leaf padded past the latest one raises the insertion delay. The first round
# puts in one buffer each, to measure what a buffer adds. A chain of them adds
# more per buffer than the first one did, so the next rounds aim short of the
# target and close in on it.
global leaf_roots core_net

proc leaf_registers {inst} {
  set registers {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set output [$load findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
  }
  return $registers
}

proc mean_arrival {root} {
  set times [lmap iterm [dict get $::leaf_roots $root] {clock_arrival [driver_pin $iterm]}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Roots: the gates on core_clk, and the cluster buffers over ungated registers.
# A cluster's own leaf buffers are balanced by the tree builder, so its pads go in
# front of the cluster buffer, not in front of each leaf buffer.
set leaf_roots {}
set core_net [[$block findBTerm core_clk] getNet]
proc on_core_clk {inst} {
  set net [clock_input_net $inst]
  while {$net ne "NULL" && [set driver [net_driver $net]] ne ""} {
    set net [clock_input_net [$driver getInst]]
  }
  return [expr {$net eq $::core_net}]
}
set clusters 0
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    if {[on_core_clk $inst]} {
      dict set leaf_roots $inst [leaf_registers $inst]
    }
  } elseif {[string match clock_ungated_* [$inst getName]]} {
    dict set leaf_roots $inst [leaf_registers $inst]
    incr clusters
  }
}
utl::info FLW 965 "[dict size $leaf_roots] leaf roots, $clusters of them over ungated registers"

# With every leaf two levels deep, the leaves differ by at most about 70 ps. BUFx2
# pads add about 15 ps each in a chain against 22 ps for BUFx4, so the leaves end
# closer to the target, and each pad has 70% of the area and less to switch.
set pad_cell BUFx2_ASAP7_75t_SL
set dbu [$block getDbUnitsPerMicron]
set step 15.0
set padded 0
set target ""
set previous {}
for {set round 0} {$round < 5} {incr round} {
  estimate_parasitics -placement
  set means {}
  dict for {root registers} $leaf_roots {
    dict set means $root [mean_arrival $root]
  }
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }

  # Delay of one buffer, from what the last round added
  set gains {}
  dict for {root count} $previous {
    lappend gains [expr {([dict get $means $root] - [lindex $count 1]) / [lindex $count 0]}]
  }
  if {[llength $gains]} {
    set step [expr {max(5.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
  }

  set previous {}
  set inserted 0
  dict for {root mean} $means {
    set count [expr {int(floor(($target - $mean) / $step * [lindex {1.0 0.5 0.8 1.0 1.0} $round]))}]
    if {$round == 0} {
      set count [expr {min($count, 1)}]
    }
    if {$count < 1} {
      continue
    }
    dict set previous $root [list $count $mean]
    set clock_pin [expr {[is_clock_gate $root] ? "CLK" : "A"}]
    set box [$root getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -load_pins [get_pins [$root getName]/$clock_pin] -buffer_cell $pad_cell -location $location -buffer_name clock_pad_ -net_name clock_pad_net_
      incr inserted
    }
  }
  utl::info FLW 963 [format "balance round %d: target %.1f ps, step %.1f ps, %d buffers" $round $target $step $inserted]
  incr padded $inserted
  if {!$inserted} {
    break
  }
}
utl::info FLW 964 "$padded balance buffers in front of [dict size $leaf_roots] leaf roots"

# Macro clock taps
# Each macro is clocked from the deepest ungated tree net whose clock reaches the
# macro's pin at least 40 ps before the earliest register that launches into it. That
# pays for the macros' 50 ps input hold out of the setup of those short paths. The
# lead is read at the macro's pin once the wire is there, because a leaf net far from
# the macro loses its lead on the wire, so a macro short of it moves one level up.
# Each macro hangs on a buffer of its own beside the tap's driver. Its wire then
# loads neither the tree net nor the registers behind it, which lost up to 70 ps
# when the macros hung on the balance buffers' nets directly.
proc place_beside_driver {buffer net} {
  set driver [net_driver $net]
  if {$driver ne ""} {
    set box [[$driver getInst] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
  }
}
# The buffers are made in the database. insert_buffer stopped here with EST-0104
# (inconsistent parasitics state) in run 009, where the balance rounds had ended on
# a parasitics estimate with no change after it.
set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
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
  set buffer [odb::dbInst_create $block $macro_buffer clock_macro_[dict size $taps]]
  set net [odb::dbNet_create $block clock_macro_net_[dict size $taps]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  [$inst findITerm $pin] connect $net
  place_beside_driver $buffer $tap
  $buffer setPlacementStatus PLACED
  dict set taps $name [list $pin $tap $register $register_arrival $buffer]
}

for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set short 0
  dict for {name tap_entry} $taps {
    lassign $tap_entry pin tap register register_arrival buffer
    set macro_arrival [clock_arrival [get_pins $name/$pin]]
    set driver [net_driver $tap]
    if {$macro_arrival > $register_arrival - $lead && $driver ne ""} {
      set input [$buffer findITerm A]
      $input disconnect
      set tap [clock_input_net [$driver getInst]]
      $input connect $tap
      place_beside_driver $buffer $tap
      dict set taps $name [list $pin $tap $register $register_arrival $buffer]
      incr short
    }
  }
  if {!$short} {
    break
  }
}

dict for {name tap_entry} $taps {
  lassign $tap_entry pin tap register register_arrival buffer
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
