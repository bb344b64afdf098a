# Top repair on global routes, sourced by route.tcl in place of its own

# nets over partitions and macros
# A repair buffer on a net whose global route crosses a partition or a
# macro would stand over it, where there are no rows, and repair_design's
# own legalization then stops (DPL-0036). Those nets keep their wiring: over
# a partition only M7 is free, whose resistance is a third of the average
# that placement assumed.
# A block closer than a few rows to the die's edge takes the strip beside it
# too: that strip has no rows, and repair put 18 long-wire buffers on the
# north edge above the tiles, where the global router had run the nets.
set dbu [$block getDbUnitsPerMicron]
set inset [expr {2 * $dbu}]
set strip [expr {5 * $dbu}]
set die [$block getDieArea]
set blocked_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [$die xMin] < $strip ? [$die xMin] - 1 : [$box xMin] + $inset}]
    set y0 [expr {[$box yMin] - [$die yMin] < $strip ? [$die yMin] - 1 : [$box yMin] + $inset}]
    set x1 [expr {[$die xMax] - [$box xMax] < $strip ? [$die xMax] + 1 : [$box xMax] - $inset}]
    set y1 [expr {[$die yMax] - [$box yMax] < $strip ? [$die yMax] + 1 : [$box yMax] - $inset}]
    lappend blocked_boxes [list $x0 $y0 $x1 $y1]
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

# slew and capacitance on global routes, with the kept nets left alone
repair_design -slew_margin 10 -cap_margin 10
set placement_reach $route_placement_reach
global_route -start_incremental
clear_of_blocks
detailed_placement -max_displacement $placement_reach
global_route -end_incremental -congestion_report_file $build_dir/6_route_congestion_design.rpt

# The kept nets get their slew and capacitance repaired on placement
# parasitics, in which repair_design legalizes nothing itself, with M2's
# resistance and capacitance, the worst of the layers that the router gave
# them. Every other net is held meanwhile. New buffers that land over a
# partition move off it before legalization.
foreach net $kept_nets {
  $net setDoNotTouch 0
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch] && $net ni $kept_nets} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
global_route -start_incremental
set_wire_rc -signal -layer M2
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
foreach net $held_nets {
  $net setDoNotTouch 0
}
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
clear_of_blocks
detailed_placement -max_displacement $placement_reach
global_route -end_incremental -congestion_report_file $build_dir/6_route_congestion_kept.rpt

# The kept nets stay free for setup repair, since with them kept
# repair_timing stopped (ODB-0373, a connection to the dont_touch net
# test_mode). Gate cloning and load splitting are left out, since repair
# with them does not run through on the top.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence "unbuffer,vt_swap,sizeup,swap,buffer" -skip_gate_cloning

# hold
# On global routes each hold buffer costs a legalization of the whole top
# (about a minute), so hold is repaired on placement parasitics, with the
# clock tree's own estimate. Hold paths at the top are short, except where
# they enter a partition, whose pins the tree balanced. The router must see
# the new buffers' nets: started after them, it crashed on the first move
# (signal 11 in GlobalRouter::addDirtyNet).
global_route -start_incremental
estimate_parasitics -placement
repair_timing -hold -hold_margin $route_hold_margin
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

# layers by resistance
# The router's own layer assignment puts long nets in the channels on M2
# and M3, where many end over the slew limit, so the top is routed again
# with layers chosen by resistance. In that mode the repairs above
# stopped the router (GRT-0183, heap underflow in 3D maze routing on a
# drain lane), so it is the last global route, of the whole top.
utl::teeStringBegin
global_route -resistance_aware -congestion_report_file $build_dir/6_route_congestion_final.rpt -verbose
set final_overflow [route_overflow [utl::teeStringEnd]]
if {$final_overflow eq "" || $final_overflow > 0} {
  fail "global route overflow '$final_overflow' on layers by resistance"
}
