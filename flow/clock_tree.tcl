# Before the clock tree: macro clock pins off the tree, clock wire parasitics

# The tree builder would put the twenty macros on a tree of their own, clocked far
# from the registers around them. We take their clock pins off core_clk for the
# build and tap them back onto the register tree afterwards (clock_macros.tcl).
set block [ord::get_db_block]
set ::acc_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        utl::error FLW 970 "macro [$inst getName] has no clock net"
      }
      lappend ::acc_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 971 "[llength $::acc_macro_clocks] macro clock pins taken off the tree"
if {[llength $::acc_macro_clocks] != 20} {
  utl::error FLW 972 "expected 20 macro clock pins, found [llength $::acc_macro_clocks]"
}

# Clock gates
# The RTL's gates are ICGx1, too weak to drive a branch of a few hundred registers
# without two or three buffer levels below them. Every level below a gate is paid again
# on its enable path, which must arrive before the gate's own clock, so each gate is sized
# by its fanout and taken in SLVT here. The detailed placement after the tree legalises
# the wider cells.
set db [ord::get_db]
set resized {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set fanout [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  if {$fanout <= 17} {
    set size ICGx2_ASAP7_75t_SL
  } elseif {$fanout <= 65} {
    set size ICGx4_ASAP7_75t_SL
  } else {
    set size ICGx5_ASAP7_75t_SL
  }
  $inst swapMaster [$db findMaster $size]
  dict incr resized $size
}
utl::info FLW 975 "clock gates sized: $resized"

# The clock routes on M4 to M7. The platform's clock wire estimate (51 ohm/um)
# is M2's, so the tree is sized with M5's resistance instead.
set_wire_rc -clock -layer M5
