# Sized cells into the routed database, and their nets routed again

source [file join [file dirname [info script]] eco_check.tcl]
source [file join [file dirname [info script]] eco_spares.tcl]

set results $::env(RESULTS_DIR)
set input [expr {[info exists ::env(ECO_SIZE_INPUT)] ? $::env(ECO_SIZE_INPUT) : "5_2_route.odb"}]
set output [expr {[info exists ::env(ECO_SIZE_OUTPUT)] ? $::env(ECO_SIZE_OUTPUT) : "5_2_route.odb"}]
read_db $results/$input
set block [ord::get_db_block]
set db [ord::get_db]

set wires_before [eco_wire_lengths]
set places_before [eco_places]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Cell, master, origin and orientation, one change a line, from eco_size.tcl
set file [open $results/eco_size/eco_cells.txt]
set changes [split [string trim [read $file]] \n]
close $file
if {[llength $changes] == 0} {
  utl::info FLW 1072 "eco size: no cell sized, the database is left as it was"
  close [open $results/eco_size/eco_nets.txt w]
  if {$output ne $input} {
    file copy -force $results/$input $results/$output
  }
  exit 0
}
foreach line $changes {
  lassign [split $line " "] name master_name x y orient
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 1073 "eco size: no cell $name or master $master_name"
  }
  $inst swapMaster $master
  $inst setOrient $orient
  $inst setLocation $x $y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      eco_mark_changed $net
    }
  }
}
utl::info FLW 1071 "eco size: [llength $changes] cells sized, [llength $::eco_changed_nets] nets to route"

# The nets of a sized cell lose their wires here and are routed from their
# pins. The route keeps the wire of a net that only gained pins, and the pin
# vias of a rebuilt one, and either way V1 cuts would stay where the cell's
# pins used to be.
foreach name $::eco_changed_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}

eco_route_changed $results/eco_size
global_connect

eco_check $masters_before $wires_before $places_before $::eco_changed_nets
write_db $results/$output.partial
file rename -force $results/$output.partial $results/$output
