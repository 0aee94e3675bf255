# Balance pads of core_clk again on global-route parasitics, then repair

# The stage sources its hooks inside a proc, so the names that the procs below
# share are declared global.
global block core_net leaf_roots changed_nets added_pads added removed_pads
set block [ord::get_db_block]

# Global routes
if {![grt::have_routes]} {
  utl::error FLW 966 "clock rebalance needs a global-routed database"
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Arrivals are read by property below, which crashed (signal 11) in a session
# that had not timed the design yet, so the timing graph is built first.
sta::find_timing -full_update

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return "NULL"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc arrival {iterm} {
  return [get_property [pin_of $iterm] arrival_max_rise]
}

# Leaf roots
# The same roots as at the clock tree stage: the gates on core_clk and the
# cluster buffers over ungated registers, each with the register clock pins
# below it.
set core_net [[$block findBTerm core_clk] getNet]
proc on_core_clk {inst} {
  while {[set input [clock_input $inst]] ne "NULL"} {
    set net [$input getNet]
    if {$net eq $::core_net} {
      return 1
    }
    if {$net eq "NULL" || [set driver [net_driver $net]] eq ""} {
      return 0
    }
    set inst [$driver getInst]
  }
  return 0
}

proc leaf_registers {inst} {
  set registers {}
  set pending [list [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
  }
  return $registers
}

set leaf_roots {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {([string match ICG* $name] && [on_core_clk $inst]) || [string match clock_ungated_* [$inst getName]]} {
    dict set leaf_roots $inst [leaf_registers $inst]
  }
}

source [file join [file dirname [info script]] clock_pads.tcl]

proc mean_arrival {root} {
  set times [lmap iterm [dict get $::leaf_roots $root] {arrival $iterm}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Snapshot of every cell and every net's global route, to compare at the end
proc cell_state {inst} {
  set location [$inst getLocation]
  return [list [[$inst getMaster] getName] {*}$location [$inst getOrient] [$inst getPlacementStatus]]
}
proc route_state {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort -unique $guides]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set routes_before {}
foreach net [$block getNets] {
  dict set routes_before [$net getName] [route_state $net]
}

# Pad changes
# A pad comes off next to the root, so the net beyond it keeps its route. A new
# pad goes in next to the root as well, on the side of the root's other pads, and
# is legalised alone, with every other cell held where it is.
set changed_nets {}
set added_pads {}
set removed_pads 0
set added 0

proc remove_pad {root} {
  global changed_nets removed_pads
  dict set changed_nets [[pad_remove $root] getName] 1
  incr removed_pads
}

proc add_pad {root side} {
  global changed_nets added_pads added
  foreach net [pad_add $root $side clock_pad_routed_$added clock_pad_net_routed_$added] {
    dict set changed_nets [$net getName] 1
  }
  dict set added_pads clock_pad_routed_$added 1
  incr added
}

proc legalise_pads {} {
  global block added_pads
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added_pads [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Rounds
# The clock tree stage places the pads from placement estimates, which track the
# routed clock latency poorly (correlation 0.39 on run 016), while global-route
# parasitics track it closely (0.93). Each pad's delay is read from the chains in
# place: the chain's delay over its length. The target is the lowest mean that every root can reach with
# its own pads removed. Counts are rounded down, as at the clock tree stage, and
# the rounds after the first correct the roots that came out more than one pad
# from the target.
set target ""
for {set round 0} {$round < 3} {incr round} {
  set means {}
  set steps {}
  set step_list {}
  dict for {root registers} $leaf_roots {
    set pads [lindex [pad_chain $root] 1]
    dict set means $root [mean_arrival $root]
    if {[llength $pads]} {
      set step [expr {[pad_chain_delay $root] / [llength $pads]}]
      dict set steps $root $step
      lappend step_list $step
    }
  }
  set step_list [lsort -real $step_list]
  set typical [lindex $step_list [expr {[llength $step_list] / 2}]]

  if {$target eq ""} {
    set target -Inf
    dict for {root mean} $means {
      set step [expr {[dict exists $steps $root] ? [dict get $steps $root] : $typical}]
      set floor [expr {$mean - [llength [lindex [pad_chain $root] 1]] * $step}]
      set target [expr {max($target, $floor)}]
    }
    utl::info FLW 967 [format "%d leaf roots, latest mean %.1f ps, target %.1f ps, typical pad %.1f ps" \
      [dict size $leaf_roots] [tcl::mathfunc::max {*}[dict values $means]] $target $typical]
  }

  set changes {}
  dict for {root mean} $means {
    set step [expr {[dict exists $steps $root] ? [dict get $steps $root] : $typical}]
    set count [expr {max(-[llength [lindex [pad_chain $root] 1]], int(floor(($target - $mean) / $step)))}]
    if {$count != 0} {
      dict set changes $root [list $count [pad_side $root $count $step]]
    }
  }
  if {![dict size $changes]} {
    break
  }

  global_route -start_incremental
  set round_added $added
  set round_removed $removed_pads
  dict for {root change} $changes {
    lassign $change count side
    for {set index 0} {$index < abs($count)} {incr index} {
      if {$count > 0} {
        add_pad $root $side
      } else {
        remove_pad $root
      }
    }
  }
  legalise_pads
  global_route -end_incremental
  estimate_parasitics -global_routing
  utl::info FLW 968 [format "rebalance round %d: %d roots changed, %d pads added, %d removed" \
    $round [dict size $changes] [expr {$added - $round_added}] [expr {$removed_pads - $round_removed}]]
}

set means [lmap root [dict keys $leaf_roots] {mean_arrival $root}]
set behind 0
dict for {root registers} $leaf_roots {
  lassign [pad_chain $root] side pads
  if {$side eq "behind"} {
    incr behind [llength $pads]
  }
}
utl::info FLW 969 [format "rebalanced: %d pads added, %d removed, %d behind clock gates, leaf means %.1f to %.1f ps" \
  $added $removed_pads $behind [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]

# Nothing else may have moved
# The incremental router once rerouted nets that were not dirty, so every other
# net's guides and every other cell are compared with the snapshot. Guides are
# compared as sets, because the router writes the guides of about 16,000 nets
# that lie in one routing cell twice after an incremental update, with the same
# boxes.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $added_pads $name]} {
    continue
  }
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    lappend moved $name
  }
}
set rerouted {}
set unrouted {}
foreach net [$block getNets] {
  set name [$net getName]
  set guides [route_state $net]
  if {[dict exists $changed_nets $name]} {
    if {![llength $guides] && [llength [$net getITerms]] > 1} {
      lappend unrouted $name
    }
  } elseif {![dict exists $routes_before $name] || [dict get $routes_before $name] ne $guides} {
    lappend rerouted $name
  }
}
check_placement -verbose
utl::info FLW 1111 "[llength $moved] other cells moved, [llength $rerouted] other nets rerouted, [llength $unrouted] changed nets without a route"
if {[llength $moved] || [llength $unrouted]} {
  utl::error FLW 1112 "clock rebalance changed more than its pads: [lrange [concat $moved $unrouted] 0 9]"
}
# The incremental router may give neighbouring nets new guides where the pads
# crowd a routing cell (19 nets in run 018, 3 of them clock nets). Nothing is
# detail-routed yet, and the repair below times the new routes, so they are
# listed and not refused.
if {[llength $rerouted]} {
  utl::warn FLW 1113 "clock rebalance: the router gave [llength $rerouted] other nets new guides: [lrange $rerouted 0 19]"
}

# Repair with the new arrivals
# The stage's repair ran before the leaves moved, and on run 017 the move left
# hold at -4.5 ps and setup at -5.7 ps in this view, so the repair runs again as
# the stage runs it. The estimator keeps a list of the nets changed above, which
# only a placement estimate clears, and the repair stops with EST-0104 on it.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
