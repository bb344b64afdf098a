# Top repair on global routes, sourced by route.tcl in place of its own

# nets over partitions and macros
# A repair buffer on a net whose global route crosses a partition or a
# macro would stand over it, where there are no rows, and repair_design's
# own legalization then stops (DPL-0036). Those nets keep their wiring: over
# a partition only M7 is free, whose resistance is a third of the average
# that placement assumed.
set dbu [$block getDbUnitsPerMicron]
set inset [expr {2 * $dbu}]
set blocked_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked_boxes [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
  }
}
set kept_nets {}
set guided_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set guides [$net getGuides]
  if {[llength $guides] > 0} {
    incr guided_nets
  }
  foreach guide $guides {
    set box [$guide getBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set over 0
    foreach blocked $blocked_boxes {
      lassign $blocked x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set over 1
        break
      }
    }
    if {$over} {
      if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept_nets $net
      }
      break
    }
  }
}
if {$guided_nets == 0} {
  error "top_route_repair: the global router left no guides in the database"
}
puts "top_route_repair: $guided_nets nets with guides, [llength $kept_nets] cross a partition or a macro and keep their wiring"

# slew, capacitance and setup on global routes
repair_design -slew_margin 10 -cap_margin 10
set placement_reach $route_placement_reach
global_route -start_incremental
clear_of_blocks
detailed_placement -max_displacement $placement_reach
global_route -end_incremental -congestion_report_file $build_dir/6_route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100

# hold
# On global routes each hold buffer costs a legalization of the whole top
# (about a minute), so hold is repaired on placement parasitics, with the
# clock tree's own estimate. Hold paths at the top are short, except where
# they enter a partition, whose pins the tree balanced.
estimate_parasitics -placement
repair_timing -hold -hold_margin $route_hold_margin

foreach net $kept_nets {
  $net setDoNotTouch 0
}

global_route -start_incremental
clear_of_blocks
detailed_placement -max_displacement $placement_reach
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $build_dir/6_route_congestion_timing.rpt -verbose
set incremental_log [utl::teeStringEnd]
set final_overflow [route_overflow $incremental_log]
if {$final_overflow ne "" && $final_overflow > 0} {
  fail "global route overflow $final_overflow after repair"
}
check_placement -verbose
