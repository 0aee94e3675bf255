# Timing ECO on the routed database, by threshold-voltage swaps only
#
# The kit's R, L and SL flavours of a cell share its outline and its pin shapes,
# so a swap between them leaves every wire as routed: the ECO needs no router.
# Setup is repaired by swapping cells on the failing paths to faster flavours
# where their hold slack allows, hold by swapping cells on the short paths to
# slower ones where their setup slack allows. Both read the
# parasitics extracted from the routed wires, in both corners.

#
# An ECO that sized cells and added hold buffers needed the nets that it changed
# routed again, and the detailed router on this block grew by about 17 GB for
# each tenth of its first pass over the routed database, at 4 and at 11 threads
# alike, past the machine's 47 GB (run 015). What the swaps leave is reported,
# and stands as a miss.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [info script]] eco_check.tcl]

# Every net's routed wire as read, before anything can touch it
set wires_before [eco_wire_lengths]

# Parasitics of the routed wires, extracted by flow/eco_extract.tcl in a session
# of its own, because extraction rewrites the wires of the database it runs on.
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
set spef $::env(RESULTS_DIR)/5_4_eco.spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# sta::worst_slack read -886.6 ps after three swaps in run 016, where the paths
# and the final report read -44.9 ps, so the slack is reported by the report
# commands.
proc report_slack {label} {
  puts "eco $label:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
}
report_slack before

# Every cell's master before the swaps
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# A flavour's name ends in _R, _L or _SL; from slower to faster
set flavours {R L SL}
proc flavour_of {name} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour]} {
    return [list $stem $flavour]
  }
  return {}
}

# Setup: every combinational cell on each failing path moves one flavour
# faster, as long as the hold slack at its output is at least 15 ps; then the
# paths are timed again, up to ten passes. The resizer's own swaps are not used:
# it keeps the global router's view of every net that it touches, and the
# router destroyed the wires of those nets (134 nets in run 015, caught by the
# check below). The path walk reads the data path's pins only (Path pins): its
# start_path does not end at the launch register (run 016). Path pins are listed
# from the endpoint backwards, so they are reversed before the walk, which
# drops everything up to the launch register; read in the stored order, it
# dropped every cell of a register-to-register path.
proc faster_master {inst} {
  global db flavours
  set parts [flavour_of [[$inst getMaster] getName]]
  if {$parts eq ""} {
    return NULL
  }
  lassign $parts stem flavour
  set index [lsearch $flavours $flavour]
  if {$index < 0 || $index >= [llength $flavours] - 1} {
    return NULL
  }
  return [$db findMaster "$stem[lindex $flavours [expr {$index + 1}]]"]
}

# Resident memory of this session, for the log
proc memory_gb {} {
  set file [open /proc/self/status]
  set text [read $file]
  close $file
  regexp {VmRSS:\s+(\d+)} $text -> kb
  return [format %.1f [expr {$kb / 1e6}]]
}

# A path's pins include its clock network, whose buffers are left alone: a swap
# there moves the clock of every register below it (setup fell to -505 ps and
# hold to -12.7 ps in run 016 before they were left out).
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} {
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

proc setup_swaps {guard max_passes} {
  set swaps 0
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set ends [find_timing_paths -path_delay max -slack_max 0 \
      -group_path_count 10000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      break
    }
    # Each path's output pins, read before any swap: path ends die with the
    # next timing update
    set paths {}
    foreach end $ends {
      set outputs {}
      foreach pin [lreverse [[$end path] pins]] {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
          continue
        }
        if {[[[$iterm getInst] getMaster] isSequential]} {
          # The launch register: what came before it is the clock network
          set outputs {}
        } else {
          lappend outputs $pin [$iterm getInst]
        }
      }
      lappend paths $outputs
    }
    puts "eco setup pass $pass: [llength $paths] paths read, [memory_gb] GB"
    set done [dict create]
    set pass_swaps 0
    foreach outputs $paths {
      foreach {pin inst} $outputs {
        if {[dict exists $done [$inst getName]] || ![swappable $inst]} {
          continue
        }
        if {[faster_master $inst] eq "NULL" || [get_property $pin slack_min] < $guard} {
          continue
        }
        dict set done [$inst getName] 1
        $inst swapMaster [faster_master $inst]
        incr pass_swaps
      }
    }
    incr swaps $pass_swaps
    puts [format "eco setup pass %d: %d failing endpoints, %d swaps, %s GB" \
      $pass [llength $ends] $pass_swaps [memory_gb]]
    if {$pass_swaps == 0} {
      break
    }
  }
  return $swaps
}
set setup_swapped [setup_swaps 15 10]
utl::info FLW 988 "eco: $setup_swapped cells swapped to a faster flavour for setup"

# Slew: sign-off reads a data slew limit of 320 ps, and in run 017 two pins
# stood 0.6 and 3.5 ps over it after routing. Each pin over the limit less the
# flow's slew margin moves the cell that drives its net one flavour faster,
# whose output edge is steeper for the same load, as long as the hold slack at
# that output keeps the guard. Cells moved here are not moved back for hold.
set slew_swapped_cells [dict create]
proc slew_swaps {limit_ps guard max_passes} {
  global slew_swapped_cells
  set_max_transition $limit_ps [current_design]
  set swaps 0
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    with_output_to_variable text {
      report_check_types -max_slew -violators
    }
    set drivers [dict create]
    set pins 0
    foreach line [split $text "\n"] {
      if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> name]} {
        continue
      }
      incr pins
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          dict set drivers [[$driver getInst] getName] $driver
        }
      }
    }
    set pass_swaps 0
    dict for {name driver} $drivers {
      set inst [$driver getInst]
      if {![swappable $inst] || [faster_master $inst] eq "NULL"} {
        continue
      }
      set out [sta::find_pin "$name/[[$driver getMTerm] getName]"]
      if {$out eq "NULL" || $out eq "" || [get_property $out slack_min] < $guard} {
        continue
      }
      $inst swapMaster [faster_master $inst]
      dict set slew_swapped_cells $name 1
      incr pass_swaps
    }
    incr swaps $pass_swaps
    puts [format "eco slew pass %d: %d pins over %.0f ps, %d drivers, %d swaps" \
      $pass $pins $limit_ps [dict size $drivers] $pass_swaps]
    if {$pass_swaps == 0} {
      break
    }
  }
  return $swaps
}
# The liberty limit is 320 ps; the flow repairs to 25% under it before routing
# (SLEW_MARGIN), and here to 5% under it, so that a pin just at the limit in the
# flow's extraction still passes in sign-off's.
set slew_swapped [slew_swaps 304 15 3]
utl::info FLW 1010 "eco: $slew_swapped cells swapped to a faster flavour for slew"

# Hold: on each short path, the combinational cell with the most setup slack
# moves one flavour slower, as long as that slack stays above the guard. The
# flow's hold margin is the target; setup keeps a guard of 20 ps.
proc slower_master {inst} {
  global db flavours
  set parts [flavour_of [[$inst getMaster] getName]]
  if {$parts eq ""} {
    return NULL
  }
  lassign $parts stem flavour
  set index [lsearch $flavours $flavour]
  if {$index <= 0} {
    return NULL
  }
  return [$db findMaster "$stem[lindex $flavours [expr {$index - 1}]]"]
}

# A launch register may move one flavour slower when every one of its output
# and data pins keeps the setup guard. Clock gates and macros are not registers
# here, and a register with no slower flavour stays.
proc launch_slower_ok {inst guard} {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] ne "CORE"
      || [string match ICG* [$master getName]] || [slower_master $inst] eq "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $guard} {
      return 0
    }
  }
  return 1
}

proc hold_swaps {margin guard max_passes} {
  set swaps 0
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set ends [find_timing_paths -path_delay min -slack_max $margin \
      -group_path_count 10000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      break
    }
    # Path ends die with the next timing update, so the paths' output pins
    # are read off first
    set paths {}
    foreach end $ends {
      set outputs {}
      set launch ""
      foreach pin [lreverse [[$end path] pins]] {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
          continue
        }
        if {[[[$iterm getInst] getMaster] isSequential]} {
          # The launch register: what came before it is the clock network
          set outputs {}
          set launch [$iterm getInst]
        } else {
          lappend outputs $pin [$iterm getInst]
        }
      }
      lappend paths $launch $outputs
    }
    set done [dict create]
    set pass_swaps 0
    foreach {launch outputs} $paths {
      set best ""
      set best_slack $guard
      foreach {pin inst} $outputs {
        if {[dict exists $done [$inst getName]] || [dict exists $::slew_swapped_cells [$inst getName]]} {
          continue
        }
        if {![swappable $inst] || [slower_master $inst] eq "NULL"} {
          continue
        }
        set slack [get_property $pin slack_max]
        if {$slack > $best_slack} {
          set best $inst
          set best_slack $slack
        }
      }
      if {$best eq "" && $launch ne "" && ![dict exists $done [$launch getName]]
          && [launch_slower_ok $launch $guard]} {
        # No combinational cell on the path can give the delay (a register's
        # output straight into the next one's scan input, run 017): the launch
        # register moves one flavour slower, which lengthens its clock-to-output
        # on every path it starts, so its setup slack is read at its output
        # and at its data input first.
        set best $launch
      }
      if {$best ne ""} {
        dict set done [$best getName] 1
        $best swapMaster [slower_master $best]
        incr pass_swaps
      }
    }
    incr swaps $pass_swaps
    puts [format "eco hold pass %d: %d endpoints under the margin, %d swaps, %s GB" \
      $pass [llength $ends] $pass_swaps [memory_gb]]
    if {$pass_swaps == 0} {
      break
    }
  }
  return $swaps
}
set hold_swapped [hold_swaps $::env(HOLD_SLACK_MARGIN) 20 20]
utl::info FLW 987 "eco: $hold_swapped cells swapped to a slower flavour for hold"

eco_check $masters_before $wires_before

report_slack after
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
