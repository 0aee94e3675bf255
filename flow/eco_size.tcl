# Setup repair by sizing on the routed database, after the flavour swaps

source $::env(SCRIPTS_DIR)/load.tcl
set input [expr {[info exists ::env(ECO_SIZE_INPUT)] ? $::env(ECO_SIZE_INPUT) : "5_2_route.odb"}]
load_design $input 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

source [file join [file dirname [info script]] eco_check.tcl]

# Parasitics of the routed wires, from eco_extract.tcl's own session. The flavour
# swaps before this stage keep every wire, so the SPEF still holds.
set spef $results/5_4_eco.spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# After the swaps below, report_worst_slack and report_tns read -1303.3 ps and
# -45.1 ns on run 016's database, where no path read less than +5.4 ps, so the
# slack is judged by the endpoint reports.
proc report_slack {label} {
  puts "eco size $label:"
  report_checks -path_delay max -group_path_count 30 -format end
  report_checks -path_delay min -group_path_count 10 -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_slack before

# Data pins whose slew is over the limit less 5% (the slew pass of
# eco_timing.tcl aims at the same), each with the cell that drives its net
set slew_limit 304
proc slew_drivers {} {
  set_max_transition $::slew_limit [current_design]
  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        dict lappend drivers [[$driver getInst] getName] $pin
      }
    }
  }
  return $drivers
}

# Nothing to do when the swaps closed setup and slew: the list stays empty
file delete -force $results/eco_size
file mkdir $results/eco_size
close [open $results/eco_size/eco_cells.txt w]
if {[llength [find_timing_paths -path_delay max -slack_max 0]] == 0 && [dict size [slew_drivers]] == 0} {
  utl::info FLW 1061 "eco size: setup and slew met, no cell is sized"
  exit 0
}

# Sizing is done here, one cell at a time, and not by repair_timing: the
# resizer's first resize on this routed database crashes in the global
# router's callback (grt::GRouteDbCbk::instItermsDirty, seen twice on run 016's
# database, with and without estimate_parasitics -placement). A swap of master
# keeps each net's extracted parasitics, so every trial is timed on the
# routed wires, with the new cell's pin capacitance.
set margin [expr {[info exists ::env(ECO_SIZE_MARGIN)] ? $::env(ECO_SIZE_MARGIN) : 5}]
set hold_margin $::env(HOLD_SLACK_MARGIN)
set flavours {R L SL}

# The four smallest cells of the same function that drive at least as hard,
# in the cell's flavour or a faster one
proc size_candidates {inst} {
  global flavours
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    return {}
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set found {}
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      set other_name [$other getName]
      if {$other_name eq $name || [eco_function $other_name] ne [eco_function $name]} {
        continue
      }
      if {![regexp {_ASAP7_75t_(R|L|SL)$} $other_name -> other_flavour]} {
        continue
      }
      if {[lsearch $flavours $other_flavour] < [lsearch $flavours $flavour]} {
        continue
      }
      if {[$other getWidth] < [$master getWidth]} {
        continue
      }
      if {[$other getWidth] == [$master getWidth] && $other_flavour eq $flavour} {
        continue
      }
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $other_name]} {
          set barred 1
        }
      }
      if {$barred || [lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      lappend found [list [$other getWidth] $other]
    }
  }
  return [lmap entry [lrange [lsort -integer -index 0 $found] 0 3] {lindex $entry 1}]
}

# Logic cells off the clock network only
proc sizable {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Cells of a path's data part with their output pins, launch register
# excluded. Path pins come from the endpoint backwards.
proc path_cells {path} {
  set cells {}
  foreach pin [lreverse [$path pins]] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      set cells {}
    } elseif {[sizable $inst]} {
      lappend cells $inst $pin
    }
  }
  return $cells
}

# For the worst endpoint under the margin, every cell of its path tries each
# candidate, and the one move that gains most at the endpoint is kept, as long
# as hold at the cell's output stays above the margin (or where it was).
# Endpoints that no move improves are set aside.
set sized [dict create]
set stuck [dict create]
set trials 0
set started [clock seconds]
for {set move 1} {$move <= 200} {incr move} {
  set ends [find_timing_paths -path_delay max -slack_max $margin \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  set target ""
  foreach end $ends {
    if {![dict exists $stuck [get_full_name [[$end path] pin]]]} {
      set target $end
      break
    }
  }
  if {$target eq ""} {
    break
  }
  # The path's cells are read first, because a path end dies with the next
  # timing update
  set endpoint [[$target path] pin]
  set endpoint_name [get_full_name $endpoint]
  set cells [path_cells [$target path]]
  set slack_before [get_property $endpoint slack_max]
  set best ""
  set best_gain 0.5
  foreach {inst pin} $cells {
    set original [$inst getMaster]
    set hold_before [get_property $pin slack_min]
    foreach candidate [size_candidates $inst] {
      $inst swapMaster $candidate
      incr trials
      set gain [expr {[get_property $endpoint slack_max] - $slack_before}]
      set hold_after [get_property $pin slack_min]
      if {$gain > $best_gain && ($hold_after >= $hold_margin || $hold_after >= $hold_before)} {
        set best [list $inst $candidate]
        set best_gain $gain
      }
      $inst swapMaster $original
    }
  }
  if {$best eq ""} {
    dict set stuck $endpoint_name 1
    puts [format "eco size: %s at %.1f ps, no move gains" $endpoint_name $slack_before]
    continue
  }
  lassign $best inst candidate
  if {![dict exists $sized [$inst getName]]} {
    dict set sized [$inst getName] [[$inst getMaster] getName]
  }
  puts [format "eco size %d: %s %s to %s, %s from %.1f to %.1f ps" $move [$inst getName] \
    [[$inst getMaster] getName] [$candidate getName] $endpoint_name $slack_before [expr {$slack_before + $best_gain}]]
  $inst swapMaster $candidate
}
utl::info FLW 1062 [format "eco size: %d cells sized in %d trials, %d s, %d endpoints left that no move improves" \
  [dict size $sized] $trials [expr {[clock seconds] - $started}] [dict size $stuck]]

# Slew: the driver of each net with a pin over the limit takes the smallest
# candidate that brings every such pin under it, keeping setup at its
# output at least where it was or above the margin, and hold above the
# margin (or where it was). In run 017 two pins stood 0.6 and 3.5 ps over
# 320 ps after routing, on a crossbar OR4x1 that drives 60 um to lane 0.
# Where no candidate reaches the 5% aim, the one with the least slew is taken
# if it stays 2% under the limit (313.6 ps): run 019's two drivers, already SL
# buffers with 45 and 80 loads, came to 307.2 and 312.2 ps at best.
set slew_accept [expr {0.98 * 320}]
set slew_stuck 0
dict for {name pins} [slew_drivers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![sizable $inst]} {
    incr slew_stuck
    puts "eco size: slew at [llength $pins] pins of $name, which is not sized"
    continue
  }
  set original [$inst getMaster]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
    }
  }
  set setup_before [get_property $output slack_max]
  set hold_before [get_property $output slack_min]
  set worst_before 0
  foreach pin $pins {
    set worst_before [expr {max($worst_before, [get_property $pin slew_max])}]
  }
  set chosen ""
  set fallback ""
  set fallback_worst $slew_accept
  foreach candidate [size_candidates $inst] {
    $inst swapMaster $candidate
    incr trials
    set worst 0
    foreach pin $pins {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set setup_after [get_property $output slack_max]
    set hold_after [get_property $output slack_min]
    $inst swapMaster $original
    puts [format "eco size: %s as %s, slew %.1f ps (%.1f before)" $name [$candidate getName] $worst $worst_before]
    if {($setup_after < $margin && $setup_after < $setup_before)
        || ($hold_after < $hold_margin && $hold_after < $hold_before)} {
      continue
    }
    if {$worst < $slew_limit} {
      set chosen $candidate
      break
    }
    if {$worst < $fallback_worst} {
      set fallback $candidate
      set fallback_worst $worst
    }
  }
  if {$chosen eq ""} {
    set chosen $fallback
  }
  if {$chosen eq ""} {
    incr slew_stuck
    puts "eco size: slew at [llength $pins] pins of $name, no candidate brings them under $slew_limit ps"
    continue
  }
  if {![dict exists $sized $name]} {
    dict set sized $name [$original getName]
  }
  puts "eco size: $name [$original getName] to [$chosen getName] for slew at [llength $pins] pins"
  $inst swapMaster $chosen
}
utl::info FLW 1063 [format "eco size: %d nets over %d ps of slew left that no size fixes" $slew_stuck $slew_limit]
report_slack sized

# Legalise the sized cells only: every other cell is locked around the
# placer and gets its own status back after it
set keep [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $sized [$inst getName]]} {
    dict set keep [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $keep {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# The changes go to a list (cell, master, origin, orientation), which
# eco_size_route.tcl applies to the routed database in a session without
# timing data, beside the router's own scratch session. With both next to this
# one, the router was killed for memory at 7.9 GB on run 016's database.
set changes [open $results/eco_size/eco_cells.txt w]
foreach name [dict keys $sized] {
  set inst [$block findInst $name]
  puts $changes [join [concat [list $name [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]] " "]
}
close $changes
