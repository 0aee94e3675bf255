# Bad input for the ECO check (flow/eco_check.tcl): on the routed database, one
# inverter moves to another drive strength of the same flavour, which changes
# its outline and pins. The check must refuse it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] .. .. flow eco_check.tcl]

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set wires [eco_wire_lengths]

set victim ""
foreach inst [$block getInsts] {
  if {[regexp {^INVx1_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  utl::error FLW 993 "eco check test: no INVx1 cell to change"
}
$victim swapMaster [[ord::get_db] findMaster "INVx2_ASAP7_75t_$flavour"]

if {![catch {eco_check $masters $wires} message]} {
  utl::error FLW 994 "eco check test: a change of drive strength passed the check"
}
if {![string match "*FLW-0986*" $message]} {
  utl::error FLW 995 "eco check test: the check failed for another reason: $message"
}
utl::info FLW 996 "eco check test: [$victim getName] at INVx2 refused, as it should be"
