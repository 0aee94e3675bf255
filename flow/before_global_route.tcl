# Clock routing rules
# The clock tree stage gives the trunk, the H-tree and the balance pads' nets
# double width and spacing. M2 to M5 take rectangles only, so a double-width wire
# with its vias breaks Rect Only at every junction (3,560 violations in run 010,
# all on these nets). The trunk and the H-tree are routed at the default width
# with double spacing instead. The pad nets join buffers that stand side by side
# next to a gate, a few microns apart, and keep the default rule. The tree stage
# makes pads without a rule since run 019; pads that took the rule of the net
# they were inserted on, as before, lose it here.
create_ndr -name clock_spacing -spacing {*2}

set block [ord::get_db_block]
set respaced 0
set cleared 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  if {[string match *clock_pad_net_* [$net getName]]} {
    $net setNonDefaultRule NULL
    incr cleared
  } elseif {[$rule getName] eq "clock_double"} {
    assign_ndr -ndr clock_spacing -net [$net getName]
    incr respaced
  }
}
utl::info FLW 983 "clock nets: $respaced with double spacing, $cleared pad nets at the default rule"
if {$respaced == 0} {
  utl::error FLW 984 "no clock net carries the clock tree's non-default rules"
}
