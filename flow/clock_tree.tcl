# Before the clock tree: macro clock pins off the tree, trunk and H-tree to the gates

# ORFS sources this inside a procedure, so what our procedures share is global.
global buffered_levels dbu locations macro_boxes taps tree_buffer tree_nets

# The tree builder would put the twenty macros on a tree of their own, clocked far
# from the registers around them. We take their clock pins off core_clk for the
# build and tap them back onto the register tree afterwards (after_clock_tree.tcl).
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

# Clock gate split
# Two levels of the tree builder's buffers serve up to 86 registers. In run 009 it
# built 221 of the 223 leaf trees of up to 86 registers in two levels, but 20 of the
# 25 gated ones of 88 to 160 registers and every gated one above in three or four.
# A core_clk gate with more registers is split into clones of the same cell, clock,
# enable and test pin, each taking one group of its registers by location.
#
# The builder groups a leaf's registers by count, so a register far from the rest
# of its gate's group lands on a long leaf net. The router keeps the clock layers
# (M4 to M7) for clock nets that drive no register, so those leaf wires run mostly
# on M2 and M3. In run 016 every register clock pin over 60 ps of slew sat on such
# a net (46 to 132 um of half perimeter, up to 129 ps at TT), and one of them set
# the insertion delay. A gate whose registers spread over more than 60 um of half
# perimeter is therefore split as well, at any count, at the widest gap between
# its registers.
#
# Below that span the builder still hangs a gate's leaf buffers beside the gate.
# In run 022 two gate clones of the iterator each clocked two bunches of registers
# 20 and 24 um apart, with the gate beside one bunch; the leaf buffers of the far
# bunch stood beside the gate, and those 31 register clock pins were the only ones
# over 60 ps of slew (up to 112 ps at TT). A gate group whose registers leave an
# empty gap of more than 15 um along its longer side is therefore cut at that gap
# (on run 021's placed database: 486 groups from 230 gates, against 457).
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set group_size 86
set spread_span 60.0
set gap_limit 15.0

# Sinks are {object x y}. A group over the count is cut along the longer side, in
# proportion to the number of groups on each side of the cut. A group over the
# spread, or one whose sinks leave an empty gap wider than gap_limit along the
# longer side, is cut at that widest gap.
proc split_by_location {sinks limit {spread_span ""} {gap_limit ""}} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set size [llength $sinks]
  set spread [expr {$spread_span ne "" && $size > 1 && $width + $height > $spread_span}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set cut 1
  set widest -1.0
  for {set index 1} {$index < $size} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set gapped [expr {$gap_limit ne "" && $widest > $gap_limit}]
  if {$size <= $limit && !$spread && !$gapped} {
    return [list $sinks]
  }
  if {$size > $limit} {
    set count [expr {max(2, ($size + $limit - 1) / $limit)}]
    set cut [expr {round(double($size) * ($count / 2) / $count)}]
  }
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $limit $spread_span $gap_limit] \
    [split_by_location [lrange $sorted $cut end] $limit $spread_span $gap_limit]]
}

set split 0
set clones 0
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set gate [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set registers {}
  foreach sink [$gated_net getITerms] {
    if {[$sink isInputSignal]} {
      set box [[$sink getInst] getBBox]
      lappend registers [list $sink [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  set groups [split_by_location $registers $group_size $spread_span $gap_limit]
  set count [llength $groups]
  if {$count < 2} {
    continue
  }
  for {set index 1} {$index < $count} {incr index} {
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach sink [lindex $groups $index] {
      set register [lindex $sink 0]
      $register disconnect
      $register connect $net
    }
    set box [$gate getBBox]
    $clone setLocation [$box xMin] [$box yMin]
    $clone setPlacementStatus PLACED
    incr clones
  }
  incr split
}
utl::info FLW 976 "$split clock gates split into [expr {$split + $clones}]"

# Clock gates
# The RTL's gates are ICGx1, too weak to drive even a split group's leaf tree quickly.
# Every level below a gate is paid again on its enable path, which must arrive before
# the gate's own clock, so each gate and clone is sized by its fanout and taken in SLVT
# here. The detailed placement after the tree legalises the wider cells.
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

# The tree builder moves every gate to the middle of its registers' extent, up to
# 67 um from where the placer left it. We move the gates there first, so that each
# one is fed from the H-tree tap that it will end up next to.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set box [$inst getBBox]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$box getDX]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] - [$box getDY]) / 2}]
  $inst setLocation $x $y
}

# Clock wire parasitics
# The tree is sized with the platform's clock wire estimate, the one that the layout
# checks measure with. Sized for M5 (set_wire_rc -clock -layer M5), the leaf nets came
# out 15 ps slower at the slow corner than the builder expected.
source $::env(PLATFORM_DIR)/setRC.tcl

# Sinks of the H-tree: the gates and the ungated registers on the port net
set clock_net [[$block findBTerm core_clk] getNet]
set gate_pins {}
set register_pins {}
set locations {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_pins $pin
  } else {
    lappend register_pins $pin
  }
  set box [$inst getBBox]
  dict set locations $pin [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set all_pins [concat $gate_pins $register_pins]
utl::info FLW 960 "core_clk feeds [llength $gate_pins] clock gates and [llength $register_pins] ungated registers"

proc pin_location {pin} {
  global locations
  return [dict get $locations $pin]
}

# Tree buffers stay 1 um clear of the macros, so that legalisation moves none far.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / $dbu - 1.0}] [expr {[$box yMin] / $dbu - 1.0}] \
      [expr {[$box xMax] / $dbu + 1.0}] [expr {[$box yMax] / $dbu + 1.0}]]
  }
}
proc free_location {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# insert_buffer appends a number to the names that it is given, so the new net is
# read back from the first load. Pins go to it one get_pins at a time, because
# get_pins escapes the brackets again in names that it is given as a list.
proc buffer_loads {net pins cell location name} {
  insert_buffer -net $net -load_pins [lmap pin $pins {get_pins $pin}] -buffer_cell $cell \
    -location $location -buffer_name $name -net_name ${name}_net
  set first [lindex $pins 0]
  set inst [[ord::get_db_block] findInst [file dirname $first]]
  return [[[$inst findITerm [file tail $first]] getNet] getName]
}

# Trunk
# One buffer sits at the pin, so that the port's driver sees a short wire, and one at
# the middle of the sinks' extent, which is the root of the H-tree.
set tree_buffer BUFx16f_ASAP7_75t_SL
set pin_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set ys [lmap pin $all_pins {lindex [pin_location $pin] 1}]
set bottom [tcl::mathfunc::min {*}$ys]
set top [tcl::mathfunc::max {*}$ys]
set centre_y [expr {($bottom + $top) / 2.0}]
set core [$block getCoreArea]

set trunk [buffer_loads core_clk $all_pins $tree_buffer [list $pin_x [expr {[$core yMin] / $dbu + 1.5}]] clock_pin]
set root [buffer_loads $trunk $all_pins $tree_buffer [free_location $pin_x $centre_y] clock_root]
set tree_nets [list $trunk]

# H-tree
# Five cuts halve the core in x and y by turns, down to 32 taps. Each buffer sits
# at the middle of its part, not at its sinks' centroid, so every tap is the same
# wire length from the root. The fourth cut gets no buffers of its own, and the
# third level drives the four taps below it directly. At SS that level's buffers
# took 19 to 23 ps for about 3 ps of wire. Without them the balance target fell from
# 352.4 to 344.8 ps, although the third level's nets grow to 90 to 134 um of half
# perimeter.
set taps {}
set buffered_levels {1 2 3 5}
proc build_level {net pins box level} {
  global taps tree_buffer tree_nets buffered_levels
  if {$net ni $tree_nets} {
    lappend tree_nets $net
  }
  if {$level == 5} {
    lappend taps [list $net $pins]
    return
  }
  lassign $box x0 y0 x1 y1
  set axis [expr {$level % 2}]
  if {$axis == 0} {
    set cut [expr {($x0 + $x1) / 2.0}]
    set halves [list [list $x0 $y0 $cut $y1] [list $cut $y0 $x1 $y1]]
  } else {
    set cut [expr {($y0 + $y1) / 2.0}]
    set halves [list [list $x0 $y0 $x1 $cut] [list $x0 $cut $x1 $y1]]
  }
  foreach half $halves side {0 1} {
    set members {}
    foreach pin $pins {
      set coordinate [lindex [pin_location $pin] $axis]
      if {($side == 0 && $coordinate < $cut) || ($side == 1 && $coordinate >= $cut)} {
        lappend members $pin
      }
    }
    if {![llength $members]} {
      continue
    }
    set child $net
    if {$level + 1 in $buffered_levels} {
      lassign $half hx0 hy0 hx1 hy1
      set location [free_location [expr {($hx0 + $hx1) / 2.0}] [expr {($hy0 + $hy1) / 2.0}]]
      set child [buffer_loads $net $members $tree_buffer $location "clock_htree_[expr {$level + 1}]_"]
    }
    build_level $child $members $half [expr {$level + 1}]
  }
}
build_level $root $all_pins [list [expr {[$core xMin] / $dbu}] $bottom [expr {[$core xMax] / $dbu}] $top] 0
utl::info FLW 961 "H-tree: [llength $tree_nets] nets, [llength $taps] taps"

# Ungated clusters
# At each tap the ungated registers get buffers of their own at their centroids,
# one for each group of them, split by location as the gates are. A buffer stands
# where a gate stands for gated registers, so both see the same levels above their
# leaf trees and the same two levels below.
set ungated {}
foreach pin $register_pins {
  dict set ungated $pin 1
}
set leaf_nets {}
foreach tap $taps {
  lassign $tap net pins
  set registers {}
  foreach pin $pins {
    if {[dict exists $ungated $pin]} {
      lappend registers [concat [list $pin] [pin_location $pin]]
    }
  }
  if {![llength $registers]} {
    continue
  }
  foreach group [split_by_location $registers $group_size $spread_span] {
    set xs [lmap register $group {lindex $register 1}]
    set ys [lmap register $group {lindex $register 2}]
    set location [free_location [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    lappend leaf_nets [buffer_loads $net [lmap register $group {lindex $register 0}] BUFx6f_ASAP7_75t_SL $location clock_ungated_]
  }
}
utl::info FLW 977 "[llength $leaf_nets] ungated clusters"

# Crowded taps
# A tap over the line table and the crossbar stages fed 43 gates and clusters, 90 fF
# at a 77 ps slew, and its gates came out 25 to 30 ps later than the others. A tap
# of more than 12 loads gets more buffers beside its own, fed from the same net,
# each driving one group of its loads by location, so the depth stays the same.
proc clone_driver {net_name limit} {
  global dbu tree_nets
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  set groups [split_by_location $loads $limit]
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set buffer [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_clone$index"]
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    set clone_net [odb::dbNet_create $block "[$net getName]_clone$index"]
    $clone_net setSigType CLOCK
    [$buffer findITerm Y] connect $clone_net
    foreach load [lindex $groups $index] {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    set box [$driver getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend tree_nets [$clone_net getName]
  }
  return [expr {[llength $groups] - 1}]
}

set tap_clones 0
foreach tap $taps {
  incr tap_clones [clone_driver [lindex $tap 0] 12]
}
utl::info FLW 978 "$tap_clones buffers added beside crowded taps"

# Crowded third level
# The tap clones load the third level's nets. In run 018 the net over the lanes
# drove four taps and three clones, with 119 ps of slew at the far taps at SS
# (extracted) against 25 to 75 ps on the other tree nets measured, and took 62 ps
# from its buffer's input to theirs against 35 ps on the next third-level net.
# The lane gates below it were the latest leaves (up to 362.7 ps), so every other
# leaf was padded up to them. A third-level net of more than four loads gets
# clones of its buffer beside it in the same way.
set level_clones 0
foreach net $tree_nets {
  foreach iterm [[$block findNet $net] getITerms] {
    if {[$iterm isOutputSignal] && [string match clock_htree_3_* [[$iterm getInst] getName]]} {
      incr level_clones [clone_driver $net 4]
    }
  }
}
utl::info FLW 1114 "$level_clones buffers added beside crowded third-level buffers"

# Double width and spacing on the trunk and the H-tree
create_ndr -name clock_double -width {*2} -spacing {*2}
foreach net $tree_nets {
  assign_ndr -ndr clock_double -net $net
}

# Leaf trees
# The tree builder gets the cluster and gate output nets only, so it leaves the trunk
# and the H-tree as placed. It skips a net that one of its own -buf_list or -root_buf
# masters drives, which is why the H-tree and the clusters use BUFx16f and BUFx6f.
# ring_clk and its four gates keep a tree of their own.
lappend leaf_nets ring_clk
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $leaf_nets " "]]]
utl::info FLW 962 "tree builder gets [llength $leaf_nets] nets"
