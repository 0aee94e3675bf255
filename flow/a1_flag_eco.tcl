# Revision A1, change 2: sticky FP overflow flag in STATUS bit 3

source [file join [file dirname [info script]] eco_spares.tcl]

set results $::env(RESULTS_DIR)
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "a1_ready.odb"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "a1.odb"}]
read_db $results/$input
set block [ord::get_db_block]

proc named_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1023 "no net $name"
  }
  return $net
}

# The one flop whose name starts with the register's name
proc register_flop {register} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$register\$" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1024 "found [llength $found] flops for $register, not 1"
  }
  return [lindex $found 0]
}

proc inverted_output {flop} {
  return [[$flop findITerm QN] getNet]
}

# Lane events and the reset keep their names. The flops have QN only and hold
# their register's value, so each QN net is that register inverted.
set events {}
for {set lane 0} {$lane < 3} {incr lane} {
  lappend events [named_net "lane_overflow\\\[$lane\\\]"]
}
set reset [named_net core_logic_reset]
set clear_low [inverted_output [register_flop u_registers/status_clear]]
set data_low [inverted_output [register_flop {u_registers/access_data\[3\]}]]
set write_low [inverted_output [register_flop u_registers/access_write]]
set response [register_flop {u_registers/response_data\[3\]}]

# The STATUS decode is a net of its own in A0 from the RTL that keeps it
set select [[ord::get_db_block] findNet u_registers/select_status]
set read_leg [expr {!([info exists ::env(A1_FLAG_WITHOUT_READ)] && $::env(A1_FLAG_WITHOUT_READ))}]
if {$select eq "NULL" && $read_leg} {
  utl::error FLW 1025 "no net u_registers/select_status, which the read leg needs (a database from RTL that keeps it)"
}
if {!$read_leg} {
  utl::warn FLW 1026 "A1_FLAG_WITHOUT_READ leaves out the read leg, for testing the routing only"
}

# The flag and its set logic go where the three events already meet, at the
# completion unit's loads of lane_overflow
set terminals {}
foreach net $events {
  foreach iterm [$net getITerms] {
    lappend terminals [$iterm getInst]
  }
}
lassign [eco_centre $terminals] x y
set flag_cells {SDFHx1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 3 AO21x1_ASAP7_75t_R 1 INVx2_ASAP7_75t_R 1}
if {$read_leg} {
  lappend flag_cells BUFx4_ASAP7_75t_R 1
}
set flag_group [eco_nearest_group $x $y $flag_cells]
set flag [eco_take_spare $flag_group SDFHx1_ASAP7_75t_R]

# The port that clocks a flop, up through the tree's buffers and, where
# allowed, its clock gates
proc clock_port {flop allow_gates} {
  set net [[$flop findITerm CLK] getNet]
  while {![llength [$net getBTerms]]} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
    if {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {$allow_gates && [string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# The spare flop must sit on an ungated leaf of the core clock
if {[clock_port $flag 0] ne "core_clk"} {
  utl::error FLW 1027 "[$flag getName] clock leaf [[[$flag findITerm CLK] getNet] getName] is not an ungated core_clk leaf"
}
utl::info FLW 1028 "eco: flag [$flag getName] on clock leaf [[[$flag findITerm CLK] getNet] getName]"

# Scan: the flag goes between two flops of one chain, after a flop of its own
# clock leaf, so that the hold check at its scan input rests on no skew
# between leaves; of those pairs, the one nearest to it. The flag's QN
# inverts the chain from there on, which the shift test reads from the
# netlist. With no such pair, the nearest pair on any core_clk leaf.
set flag_leaf [[$flag findITerm CLK] getNet]
lassign [eco_centre [list $flag]] flag_x flag_y
set best_distance inf
set best_any inf
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set scan_net [[$inst findITerm SI] getNet]
  if {$scan_net eq "NULL"} {
    continue
  }
  set previous {}
  foreach iterm [$scan_net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"} {
      set previous [$iterm getInst]
    }
  }
  if {$previous eq "" || [string match spare_* [$previous getName]]} {
    continue
  }
  lassign [eco_centre [list $previous]] previous_x previous_y
  lassign [eco_centre [list $inst]] next_x next_y
  set distance [expr {hypot($previous_x - $flag_x, $previous_y - $flag_y) + hypot($next_x - $flag_x, $next_y - $flag_y)}]
  if {$distance >= $best_any && $distance >= $best_distance} {
    continue
  }
  if {[clock_port $inst 1] ne "core_clk" || [clock_port $previous 1] ne "core_clk"} {
    continue
  }
  if {$distance < $best_any} {
    set best_any $distance
    set any_previous $previous
    set any_next $inst
  }
  if {$distance < $best_distance && [[$previous findITerm CLK] getNet] eq $flag_leaf} {
    set best_distance $distance
    set chain_previous $previous
    set chain_next $inst
  }
}
if {$best_distance == inf} {
  utl::warn FLW 1029 "eco: no chain flop on the flag's clock leaf, so the flag joins the nearest pair"
  set best_distance $best_any
  set chain_previous $any_previous
  set chain_next $any_next
}
utl::info FLW 1022 [format "eco: flag joins the chain between %s and %s, %.1f um of detour" \
  [$chain_previous getName] [$chain_next getName] [expr {$best_distance / [$block getDbUnitsPerMicron]}]]

proc gate {group master name inputs} {
  return [eco_gate $group ${master}_ASAP7_75t_R eco_a1_flag_$name $inputs]
}

# Clear strobe by the registers: status_clear & access_data[3]
lassign [eco_centre [list $response]] x y
set read_cells {NOR2x1_ASAP7_75t_R 1 BUFx4_ASAP7_75t_R 1}
if {$read_leg} {
  set read_cells {NOR2x1_ASAP7_75t_R 3 NAND2x1_ASAP7_75t_R 1 INVx2_ASAP7_75t_R 1 BUFx4_ASAP7_75t_R 1}
}
set read_group [eco_nearest_group $x $y $read_cells]
set clear_near [gate $read_group NOR2x1 clear_near [dict create A $clear_low B $data_low]]

# The registers' group and the flag's group stand about 100 um apart. The x1
# spares drove those wires at 583 to 659 ps of slew at SS in run 018's A1, so a
# spare buffer drives each long net, the clear strobe here and the flag's read
# leg below.
set clear [gate $read_group BUFx4 clear [dict create A $clear_near]]

# Next state: !rst & (event 0 | event 1 | event 2 | flag & !clear)
set flag_low [odb::dbNet_create $block eco_a1_flag_low]
eco_mark_changed $flag_low
set hold [gate $flag_group NOR2x1 hold [dict create A $flag_low B $clear]]
set quiet_01 [gate $flag_group NOR2x1 quiet_01 [dict create A [lindex $events 0] B [lindex $events 1]]]
set quiet_2 [gate $flag_group NOR2x1 quiet_2 [dict create A [lindex $events 2] B $hold]]
set next_low [gate $flag_group AO21x1 next_low [dict create A1 $quiet_01 A2 $quiet_2 B $reset]]
set next [gate $flag_group INVx2 next [dict create A $next_low]]

# The flag flop: D, scan in and scan enable from the chain's next flop, and QN
eco_move_pin [$flag findITerm D] $next
eco_move_pin [$flag findITerm SE] [[$chain_next findITerm SE] getNet]
eco_move_pin [$flag findITerm SI] [[$chain_previous findITerm QN] getNet]
[$flag findITerm QN] connect $flag_low
eco_move_pin [$chain_next findITerm SI] $flag_low

# Read leg into the holding register of response bit 3: D | (flag & select_status & !access_write)
if {$read_leg} {
  set flag_far [gate $flag_group BUFx4 far [dict create A $flag_low]]
  set status_read [gate $read_group NAND2x1 status_read [dict create A $select B $write_low]]
  set flag_read [gate $read_group NOR2x1 read [dict create A $flag_far B $status_read]]
  set response_input [[$response findITerm D] getNet]
  set response_low [gate $read_group NOR2x1 response_low [dict create A $response_input B $flag_read]]
  set response_next [gate $read_group INVx2 response [dict create A $response_low]]
  eco_move_pin [$response findITerm D] $response_next
}

# An event net driven by an x1 cell over more than 80 um (Manhattan, from the
# driver to its farthest load) was at the slew limit before the flag's load
# came; a spare buffer near the driver then drives the net
set dbu [$block getDbUnitsPerMicron]
for {set lane 0} {$lane < 3} {incr lane} {
  set net [lindex $events $lane]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match *x1_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [eco_centre [list [$driver getInst]]] driver_x driver_y
  set reach 0
  foreach iterm [$net getITerms] {
    lassign [eco_centre [list [$iterm getInst]]] x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$reach > 80 * $dbu} {
    set repeater [eco_repeat $net BUFx4_ASAP7_75t_R eco_a1_flag_event_${lane}_source]
    utl::info FLW 1030 [format "eco: %s reaches %.1f um from its x1 driver %s, so %s drives it" \
      [$net getName] [expr {$reach / $dbu}] [[$driver getInst] getName] [$repeater getName]]
  }
}

set gates [expr {[llength $::eco_used_spares] - 1}]
utl::info FLW 1021 "eco: $gates spare gates and the flag flop ([join $::eco_used_spares { }]), [llength $::eco_changed_nets] nets to route"

eco_route_changed $results/a1_flag
write_db $results/$output
