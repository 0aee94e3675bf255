# A reading of A1's two changes before any routing: A0's clock-tree database
# with both changes connected and their nets unrouted (make a1-probe), read
# with placement parasitics. Slew on every net that a used spare cell touches,
# then hold and setup at the spare flops. The figures are estimates for
# judging a change before the ECO's routing, not sign-off figures.
source $::env(SCRIPTS_DIR)/load.tcl
load_design a1_probe.odb 4_cts.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set nets {}
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match spare_*_tie [$net getName]]
        || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set used 1
    if {[lsearch -exact $nets [$net getName]] < 0} {
      lappend nets [$net getName]
    }
  }
  if {$used && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}

set rows {}
foreach name $nets {
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    lappend rows [list [get_property $pin slew_max] $name [get_full_name $pin]]
  }
}
puts "a1 probe: [llength $nets] nets on used spare cells, worst pin slew on each (ps, placement parasitics):"
set seen {}
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row slew name pin
  if {[lsearch -exact $seen $name] < 0} {
    lappend seen $name
    puts [format "a1 probe slew %8.1f  %s  %s" $slew $pin $name]
  }
}
foreach flop $flops {
  foreach pin {SI D} {
    puts "a1 probe: hold and setup at $flop/$pin"
    report_checks -path_delay min -to [get_pins $flop/$pin] -format end -digits 2
    report_checks -path_delay max -to [get_pins $flop/$pin] -format end -digits 2
  }
  puts "a1 probe: hold and setup from $flop"
  report_checks -path_delay min -from [get_cells $flop] -format end -digits 2 -group_path_count 3
  report_checks -path_delay max -from [get_cells $flop] -format end -digits 2 -group_path_count 3
}
