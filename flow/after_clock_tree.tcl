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

# Leaf buffers to their registers
# The tree builder places a leaf buffer at a point of its own topology, which can
# stand well away from the registers that it drives. The leaf nets run mostly on
# M2 and M3, so a long leaf net is slow, while the net above it runs on the clock
# layers. A leaf buffer more than 10 um (Manhattan) from its registers' centroid
# is moved there, with the dummy loads that the builder put beside it; the
# detailed placement after repair legalises them. On run 021's placed database with
# the gate split of run 023, 21 of 2,154 leaf buffers stood that far, the farthest
# 31.7 um from its five registers.
set dbu [$block getDbUnitsPerMicron]
set moved_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set xs {}
  set ys {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    set master [[$sink getMaster] getName]
    if {[string match clkload* [$sink getName]]} {
      lappend dummies $sink
    } elseif {![string match BUF* $master] && ![string match *INV* $master] && ![is_clock_gate $sink]} {
      set box [$sink getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  if {![llength $xs]} {
    continue
  }
  set box [$inst getBBox]
  set dx [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] - ([$box xMin] + [$box xMax]) / 2.0)}]
  set dy [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys] - ([$box yMin] + [$box yMax]) / 2.0)}]
  if {abs($dx) + abs($dy) <= 10 * $dbu} {
    continue
  }
  foreach cell [concat [list $inst] $dummies] {
    set location [$cell getLocation]
    $cell setLocation [expr {[lindex $location 0] + $dx}] [expr {[lindex $location 1] + $dy}]
  }
  incr moved_leaves
}
utl::info FLW 1115 "$moved_leaves leaf buffers moved to their registers"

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
source [file join [file dirname [info script]] clock_pads.tcl]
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
    set side [pad_side $root [expr {int(floor(($target - $mean) / $step))}] $step]
    for {set index 0} {$index < $count} {incr index} {
      pad_add $root $side clock_pad_tree_$padded clock_pad_net_tree_$padded
      incr padded
      incr inserted
    }
  }
  utl::info FLW 963 [format "balance round %d: target %.1f ps, step %.1f ps, %d buffers" $round $target $step $inserted]
  if {!$inserted} {
    break
  }
}
set behind 0
dict for {root registers} $leaf_roots {
  lassign [pad_chain $root] side pads
  if {$side eq "behind"} {
    incr behind [llength $pads]
  }
}
utl::info FLW 964 "$padded balance buffers at [dict size $leaf_roots] leaf roots, $behind of them behind clock gates"

# Macro clock taps
# Each macro gets a buffer of its own, fed from a tree net at or below the H-tree
# taps that passes within 40 um of its clock pin. Of those nets it takes the latest
# whose clock still reaches the macro's pin at least 40 ps before the earliest
# register that launches into the macro, which pays for the macros' 50 ps input hold
# out of the setup of those short paths. A buffer beside the driver of a tree net
# above that register, as in run 009, left the tag RAM 190 um of wire from its tap
# and 98 ps late.
#
# The leaves are balanced by now, so the taps must not slow them. Nets that feed
# H-tree buffers are left out, and the buffer stands at the tap net's pin nearest to
# the macro and drives the wire to the macro itself, so that the tap net carries
# only its input. The balance pads' nets are left out too: in a trial, three macro
# buffers on one BUFx2 left two of those macros 7 to 9 ps short of their lead.
set candidates {}
set pending [list $core_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set upper 0
  set fans 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      set fans 1
      continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set fans 1
      lappend pending [$output getNet]
      if {[[$output getNet] getName] in $::tree_nets} {
        set upper 1
      }
    }
  }
  set driver [net_driver $net]
  if {$fans && !$upper && $driver ne "" && ![string match *clock_pad_* [[$driver getInst] getName]]} {
    dict set candidates $net 1
  }
}

proc location_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Tree nets within reach of a pin, latest first, as {arrival net distance x y}. The
# arrival and location are those of the net's pin nearest to the macro.
proc tap_options {candidates x y reach} {
  set options {}
  dict for {net unused} $candidates {
    set nearest ""
    foreach iterm [$net getITerms] {
      lassign [location_of [$iterm getInst]] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $iterm $pin_x $pin_y]
      }
    }
    lassign $nearest distance iterm pin_x pin_y
    if {$distance <= $reach} {
      lappend options [list [clock_arrival [driver_pin $iterm]] $net $distance $pin_x $pin_y]
    }
  }
  return [lsort -real -decreasing -index 0 $options]
}

# The latest option that reaches the pin by the given time, else the earliest
proc choose_tap {options latest} {
  for {set index 0} {$index < [llength $options] - 1} {incr index} {
    if {[lindex $options $index 0] <= $latest} {
      break
    }
  }
  return $index
}

proc connect_tap {buffer option} {
  lassign $option arrival net distance x y
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$buffer getMaster]
  lassign [free_location $x $y] x y
  $buffer setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
}

# The buffers are made in the database. insert_buffer stopped here with EST-0104
# (inconsistent parasitics state) in run 009, where the balance rounds had ended on
# a parasitics estimate with no change after it.
#
# A fakeram clock pin is 25 fF. Behind a BUFx8, three macros could not lead by 40 ps
# from any net within reach. A BUFx12f on the same tap nets arrived 8 to 10 ps
# earlier in trials.
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

# The lead is set 20 ps over the plan's 40, because routing took about 20 ps of it
# in run 016 (least 40.7 ps at SS at the build, 20.9 after routing; 7.2 at TT and
# -0.6 at FF after routing).
set lead 60.0
set allowance 25.0
set taps {}
foreach entry $::acc_macro_clocks {
  lassign $entry name pin original
  set inst [$block findInst $name]
  set clock_pin [get_pins $name/$pin]
  set inputs [get_pins -of_objects [$clock_pin instance] -filter "direction == input"]
  set earliest ""
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set source [[sta::sta_to_db_pin $start] getInst]
    if {[$source findITerm CLK] eq "NULL" || [is_clock_gate $source]} {
      continue
    }
    set arrival [clock_arrival [get_pins [$source getName]/CLK]]
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
      set earliest [list $source $arrival]
    }
  }
  if {$earliest eq ""} {
    utl::error FLW 973 "macro $name has no register at its inputs"
  }
  lassign $earliest register register_arrival

  set box [[$inst findITerm $pin] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set reach 40.0
  while {![llength [set options [tap_options $candidates $pin_x $pin_y $reach]]]} {
    set reach [expr {2 * $reach}]
  }
  set choice [choose_tap $options [expr {$register_arrival - $lead - $allowance}]]

  set buffer [odb::dbInst_create $block $macro_buffer clock_macro_[dict size $taps]]
  set net [odb::dbNet_create $block clock_macro_net_[dict size $taps]]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm $pin] connect $net
  connect_tap $buffer [lindex $options $choice]
  dict set taps $name [list $pin $register $register_arrival $buffer $options $choice]
}

# The first round replaces the allowance by each buffer's measured delay and may
# move a tap later. After that a tap only moves earlier, until every macro leads.
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set moved 0
  dict for {name tap_entry} $taps {
    lassign $tap_entry pin register register_arrival buffer options choice
    set macro_arrival [clock_arrival [get_pins $name/$pin]]
    set target [expr {$register_arrival - $lead}]
    if {$round == 0} {
      set delay [expr {$macro_arrival - [lindex $options $choice 0]}]
      set next [choose_tap $options [expr {$target - $delay}]]
    } elseif {$macro_arrival > $target && $choice < [llength $options] - 1} {
      set next [expr {$choice + 1}]
    } else {
      continue
    }
    if {$next == $choice} {
      continue
    }
    connect_tap $buffer [lindex $options $next]
    dict set taps $name [lreplace $tap_entry end end $next]
    incr moved
  }
  utl::info FLW 980 "macro tap round $round: $moved taps moved"
  if {!$moved} {
    break
  }
}

# A tap net is often 20 to 50 ps earlier than its macro needs. The excess is taken
# up by pads in front of the macro's buffer, rounded down as for the leaves, and a
# pad comes off again where a chain came out slower than the step.
set macro_pads {}
set pad_count 0
estimate_parasitics -placement
dict for {name tap_entry} $taps {
  lassign $tap_entry pin register register_arrival buffer options choice
  set excess [expr {$register_arrival - [clock_arrival [get_pins $name/$pin]] - $lead}]
  set count [expr {int(floor($excess / $step))}]
  set box [$buffer getBBox]
  dict set macro_pads $name {}
  for {set index 0} {$index < $count} {incr index} {
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $pad_cell] clock_macro_pad_$pad_count]
    set net [odb::dbNet_create $block clock_macro_pad_net_$pad_count]
    $net setSigType CLOCK
    set input [$buffer findITerm A]
    [$pad findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$pad findITerm Y] connect $net
    $pad setLocation [$box xMin] [$box yMin]
    $pad setPlacementStatus PLACED
    dict lappend macro_pads $name $pad
    incr pad_count
  }
}

for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set removed 0
  dict for {name tap_entry} $taps {
    lassign $tap_entry pin register register_arrival buffer options choice
    set pads [dict get $macro_pads $name]
    if {![llength $pads] || [clock_arrival [get_pins $name/$pin]] <= $register_arrival - $lead} {
      continue
    }
    set pad [lindex $pads end]
    set input [$buffer findITerm A]
    set net [$input getNet]
    set feed [[$pad findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    $input connect $feed
    dict set macro_pads $name [lrange $pads 0 end-1]
    incr removed
    incr pad_count -1
  }
  if {!$removed} {
    break
  }
}
utl::info FLW 979 "$pad_count pads in front of [dict size $taps] macro clock buffers"

estimate_parasitics -placement
dict for {name tap_entry} $taps {
  lassign $tap_entry pin register register_arrival buffer options choice
  lassign [lindex $options $choice] arrival net distance
  utl::info FLW 974 [format "macro %s clocked from %s at %.0f um with %d pads, %.1f ps ahead of register %s" \
    $name [$net getName] $distance [llength [dict get $macro_pads $name]] \
    [expr {$register_arrival - [clock_arrival [get_pins $name/$pin]]}] [$register getName]]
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
