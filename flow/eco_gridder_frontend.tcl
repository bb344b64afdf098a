# Front-end ECO steps, sourced by eco.tcl after the threshold swaps
#
# The Taylor and row products are one cycle from the issue and row-tap
# registers, and after routing some of those paths still miss at slow
# with every gate on them already SLVT (-23.6 ps on a rebuild). About a
# third of such a path is the launching flop's clock-to-output, 115 ps
# for an RVT SDFHx1 against about 90 ps in SLVT. So the flops at both ends
# of each path within the margin take faster flavours as well, with the
# path's gates, round by round. A flavour keeps the layout, so nothing is
# routed again. Clock gates and clock buffers are left to the tree.

# end registers of a path, clock gates aside
proc path_registers {path} {
  set block [ord::get_db_block]
  set registers {}
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    if {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  return $registers
}

set register_margin 5
set register_rounds 12
set register_swaps 0
for {set round 0} {$round < $register_rounds} {incr round} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -corner $slow_corner -group_path_count 500 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $register_margin] {
    foreach cell [path_cells $path] {
      dict set cells [lindex $cell 0] 1
    }
    foreach inst [path_registers $path] {
      dict set cells $inst 1
    }
  }
  set swapped 0
  foreach inst [dict keys $cells] {
    incr swapped [swap_to $inst $faster]
  }
  incr register_swaps $swapped
  if {$swapped == 0} {
    break
  }
}
lappend eco_lines "frontend_eco register_path_swaps $register_swaps rounds $round setup_wns_ps [worst $slow_corner max]"
