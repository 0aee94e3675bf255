# Netlist of a database for gate-level simulation, without physical-only cells

read_db $::env(NETLIST_ODB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0 || [$master isFiller] || [string match *WELLTAP* [$master getType]] || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
puts "leaving out [llength $physical] physical-only masters"

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
