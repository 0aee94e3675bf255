# Check of a swap-only ECO: the same cells and nets as before, every net with
# the routed wire it had, and each changed cell on a master of the same
# outline and pins whose name differs only in the threshold-voltage flavour.
# Anything else would need its wires routed again.

# Size of every signal net's routed wire, in wire entries (segments, vias and
# their points), by name; 0 for a net without wires
proc eco_wire_lengths {} {
  set lengths [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    dict set lengths [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire count]}]
  }
  return $lengths
}

proc pin_box {mterm} {
  set box [$mterm getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc eco_check {masters_before wires_before} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set errors {}
  set swapped 0
  set wires_after [eco_wire_lengths]
  if {[dict size $wires_after] != [dict size $wires_before]} {
    lappend errors "nets: [dict size $wires_before] before, [dict size $wires_after] after"
  }
  dict for {name length} $wires_before {
    if {![dict exists $wires_after $name]} {
      lappend errors "$name: net removed"
    } elseif {[dict get $wires_after $name] != $length} {
      lappend errors "$name: wire of $length entries before, [dict get $wires_after $name] after"
    }
  }
  if {[llength [$block getInsts]] != [dict size $masters_before]} {
    lappend errors "cells: [dict size $masters_before] before, [llength [$block getInsts]] after"
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
      lappend errors "$name: new cell"
      continue
    }
    set old_name [dict get $masters_before $name]
    set new [$inst getMaster]
    if {[$new getName] eq $old_name} {
      continue
    }
    incr swapped
    set old [$db findMaster $old_name]
    regsub {_ASAP7_75t_(R|L|SL)$} $old_name {} old_stem
    regsub {_ASAP7_75t_(R|L|SL)$} [$new getName] {} new_stem
    if {$old_stem ne $new_stem || $old_stem eq $old_name} {
      lappend errors "$name: $old_name to [$new getName] is not a flavour swap"
      continue
    }
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      lappend errors "$name: $old_name and [$new getName] differ in outline"
      continue
    }
    foreach mterm [$old getMTerms] {
      set other [$new findMTerm [$mterm getName]]
      if {$other eq "NULL" || [pin_box $mterm] ne [pin_box $other]} {
        lappend errors "$name: pin [$mterm getName] differs between $old_name and [$new getName]"
      }
    }
  }
  if {[llength $errors] > 0} {
    foreach error [lrange $errors 0 19] {
      puts "eco check: $error"
    }
    utl::error FLW 986 "eco check: [llength $errors] changes other than flavour swaps"
  }
  utl::info FLW 985 "eco check: $swapped cells swapped, every one a flavour of the same outline and pins"
}
