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

# clock slew at typical and fast
# The tree is repaired to 75 ps at slow, and every clock pin must also stay
# under 60 ps at typical and fast. The issue clock's first net runs its
# wire past eight BUFx12f leaf buffers, and the farthest can end just over
# that. This session reads SS, whose slews are the highest. Leaf buffers
# behind another clock buffer whose input reads over 60 ps here take the
# LVT flavour, whose input has 4% less capacitance. Their registers' clock
# comes about 2 ps later, which sign-off's hold judges.
set clock_slew_target 60.0
set clock_slew_swaps 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] > $clock_slew_target} {
      incr clock_slew_swaps [swap_to $inst {SL L L L R R}]
    }
  }
}
lappend eco_lines "frontend_eco clock_slew_swaps $clock_slew_swaps setup_wns_ps [worst $slow_corner max] hold_wns_ps [worst $fast_corner min]"
