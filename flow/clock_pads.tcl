# Balance pads of core_clk's leaf roots, for the clock tree and global routing stages

# A pad is a BUFx2 named clock_pad_ in a chain next to a leaf root, either in
# front of the root's clock input or, for a clock gate, behind its output. Pads
# behind a gate stop with it, so an idle block does not clock them. Up to run 018
# every pad stood in front, ungated, and the 1,525 pads of that run took 2.5 mW
# of the 9.1 mW that the block drew when idle. A pad goes behind a gate only while
# the gate's enable keeps pad_enable_margin of setup slack after it, because the
# gate's own clock then arrives earlier by the pad's delay.
set ::pad_enable_margin 60.0

proc pad_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc pad_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return "NULL"
}

proc pad_output {inst} {
  return [$inst findITerm [expr {[pad_is_gate $inst] ? "GCLK" : "Y"}]]
}

proc pad_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The pads of a root as {side pads}, nearest to the root first
proc pad_chain {root} {
  set pads {}
  set net [[pad_input $root] getNet]
  while {[set driver [pad_net_driver $net]] ne ""} {
    set inst [$driver getInst]
    if {![string match *clock_pad_* [$inst getName]] || [llength [$net getITerms]] != 2} {
      break
    }
    lappend pads $inst
    set net [[pad_input $inst] getNet]
  }
  if {[llength $pads]} {
    return [list front $pads]
  }
  if {![pad_is_gate $root]} {
    return {front {}}
  }
  set net [[pad_output $root] getNet]
  while {[llength [$net getITerms]] == 2} {
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
      }
    }
    if {$load eq "" || ![string match *clock_pad_* [$load getName]]} {
      break
    }
    lappend pads $load
    set net [[$load findITerm Y] getNet]
  }
  return [list behind $pads]
}

# Side for count more pads: where the root's pads already are, else behind a gate
# whose enable slack (in ps) allows it
proc pad_side {root count step} {
  lassign [pad_chain $root] side pads
  if {[llength $pads] || ![pad_is_gate $root]} {
    return $side
  }
  set slack [get_property [get_pins [$root getName]/ENA] slack_max]
  if {$slack - $count * $step >= $::pad_enable_margin} {
    return behind
  }
  return front
}

# Delay of the chain from its first pad's input to the pin after its last pad
proc pad_chain_delay {root} {
  lassign [pad_chain $root] side pads
  if {![llength $pads]} {
    return 0.0
  }
  if {$side eq "front"} {
    set start [pad_input [lindex $pads end]]
    set end [pad_input $root]
  } else {
    set start [pad_input [lindex $pads 0]]
    set end ""
    foreach iterm [[[[lindex $pads end] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set end $iterm
        break
      }
    }
  }
  return [expr {[pad_arrival $end] - [pad_arrival $start]}]
}

proc pad_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# A new pad next to the root on the given side, placed on the root for the
# legaliser. Returns the nets whose connections changed.
proc pad_add {root side name net_name} {
  set block [ord::get_db_block]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] $name]
  set pad_net [odb::dbNet_create $block $net_name]
  $pad_net setSigType CLOCK
  if {$side eq "front"} {
    set input [pad_input $root]
    set feed [$input getNet]
    $input disconnect
    [$pad findITerm A] connect $feed
    [$pad findITerm Y] connect $pad_net
    $input connect $pad_net
  } else {
    set output [pad_output $root]
    set feed [$output getNet]
    $output disconnect
    $output connect $pad_net
    [$pad findITerm A] connect $pad_net
    [$pad findITerm Y] connect $feed
  }
  set box [$root getBBox]
  $pad setLocation [$box xMin] [$box yMin]
  $pad setPlacementStatus PLACED
  return [list $feed $pad_net]
}

# The pad next to the root comes off. The net on its far side keeps its route and
# takes the root's pin. Returns that net.
proc pad_remove {root} {
  lassign [pad_chain $root] side pads
  set pad [lindex $pads 0]
  if {$side eq "front"} {
    set pin [pad_input $root]
    set far [[pad_input $pad] getNet]
  } else {
    set pin [pad_output $root]
    set far [[$pad findITerm Y] getNet]
  }
  set near [$pin getNet]
  $pin disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $near
  $pin connect $far
  return $far
}
