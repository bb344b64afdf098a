# Top ECO steps, sourced by eco.tcl after the threshold swaps

# After routing, the fabric registers on port paths spread by about 100 ps,
# and in shift mode the crossings between the core and fabric trees miss
# hold. Both are mended here on the routed database: new and resized cells
# are legalized with every other cell locked, their nets lose their wires,
# and the incremental global route and the detailed router wire them again.
source flow/clock_tap_procs.tcl
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
set_global_routing_layer_adjustment [join $route_layers -] $route_adjustment
set_wire_rc -clock -layer $cts_wire_layer

# cells as routed
set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Every cell that is new or has another master is legalized; the rest are
# locked meanwhile, so that no routed cell moves under its wires.
proc eco_legalize {} {
  upvar #0 placed_before placed_before route_placement_reach reach
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed_before $name]} {
      continue
    }
    if {[lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  clear_of_blocks
  detailed_placement -max_displacement $reach
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# parasitics
# Placement estimates are made first and the extracted parasitics read
# over them, so that only the nets that the ECO makes are estimated. With
# the extracted ones alone the new nets had no wire at all, and
# global-route estimates stop here, since the guides read back from the
# database do not reach every pin (RSZ-0074).
global_route -start_incremental
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $spef
}

# hold buffers on setup misses
# Hold repair on placement estimates can put its buffers where a setup path
# shares the wire: on the sixth pass two of them sat on drain_tready's way
# to the output register's enables, which missed setup by 56 ps on the
# extracted parasitics. They come out, and the nets of the paths that miss
# setup are held from the hold repair below, which must then delay the
# short paths on their own branches.
set setup_nets {}
set misplaced {}
foreach path [find_timing_paths -path_delay max -corner $slow_corner -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max 0] {
  if {$path eq "NULL"} {
    continue
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$pin eq "NULL" || [get_property $pin is_port] || [sta::is_clock $pin]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1} {
      dict set setup_nets [get_full_name $net] 1
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 1 && [string match hold* [get_full_name $cell]]} {
      dict set misplaced [get_full_name $cell] 1
    }
  }
}
# The nets on either side of a removed buffer become one, which is
# routed again below.
set merged_nets {}
proc remove_hold_buffers {names} {
  upvar #0 merged_nets merged_nets
  set block [ord::get_db_block]
  set merged_pins {}
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[[$other getInst] getName] ne $name} {
          lappend merged_pins $other
        }
      }
    }
  }
  # With no names remove_buffers would take out every buffer.
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  foreach iterm $merged_pins {
    if {[$iterm getNet] ne "NULL"} {
      dict set merged_nets [[$iterm getNet] getName] 1
    }
  }
}
remove_hold_buffers [dict keys $misplaced]
lappend eco_lines "top_eco setup_paths_nets [dict size $setup_nets] hold_buffers_removed [dict size $misplaced]"

# taps and branches after routing
# The tree was balanced on placement estimates with M5's resistance.
# Routed, its fabric taps spread by 43 ps at slow on the sixth pass (the
# drain output registers' tap the earliest) and its branches with them, so
# branches and then taps are balanced again on the extracted parasitics.
set report_lines {}
balance_clock_branches eco {} eco_legalize
balance_clock_taps eco {} eco_legalize
set eco_lines [concat $eco_lines $report_lines]

# Slew and capacitance are not repaired here. Buffers that repair put on
# the nets that cross a partition were moved off it and rerouted, and the
# new wires came out so resistive (607 ps across one of them, 1.83 ns of
# slew at its end) that setup fell from -41 to -492 ps.

# port registers
# Port budgets count from the mean clock arrival at the registers on port
# paths, and each of them must lie within 5% of the period of that mean.
# A register that is early by more than the tolerance gets delay buffers
# ahead of its own clock pin, in two rounds, since the mean moves with
# them. Late registers are left as they are.
set fabric_ports {vis_tdata[*] vis_tvalid vis_tlast vis_tready ahb_* drain_* fabric_rst_n core_rst_n}
set port_inputs [get_ports -filter "direction == input" $fabric_ports]
set port_outputs [get_ports -filter "direction == output" $fabric_ports]
set port_cells {}
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only -flat] [get_fanin -to $port_outputs -startpoints_only -flat]] {
  if {[catch {get_cells -quiet -of_objects $pin} cell] || [llength $cell] == 0} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && [[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
    dict set port_cells [$inst getName] 1
  }
}
set port_groups {}
foreach {clock pattern} [list core_clk $core_mux_pattern fabric_clk $fabric_mux_pattern] {
  set output [get_pins -of_objects [get_cells $pattern -filter "ref_name =~ AO22*"] -filter "direction == output"]
  set members {}
  foreach pin [clock_trunks::register_pins [$block findNet [get_full_name [get_nets -of_objects $output]]]] {
    lassign [split $pin /] inst_name pin_name
    if {[dict exists $port_cells $inst_name] && $pin_name eq "CLK"} {
      lappend members $inst_name
    }
  }
  dict set port_groups $clock $members
}

set port_tolerance 25.0
set port_buffers 0
set port_lines {}
foreach round {1 2 3} {
  dict for {clock members} $port_groups {
    if {[llength $members] == 0} {
      continue
    }
    set arrivals {}
    foreach name $members {
      dict set arrivals $name [get_property [get_pins $name/CLK] arrival_max_rise]
    }
    set values [dict values $arrivals]
    set mean [expr {double([::tcl::mathop::+ {*}$values]) / [llength $values]}]
    set early [expr {$mean - [tcl::mathfunc::min {*}$values]}]
    set late [expr {[tcl::mathfunc::max {*}$values] - $mean}]
    lappend port_lines [format "port_registers round %d %s registers %d mean %.1f ps early %.1f late %.1f" \
      $round $clock [llength $members] $mean $early $late]
    if {$round == 3} {
      continue
    }
    dict for {name arrival} $arrivals {
      set short [expr {$mean - $arrival}]
      if {$short < $port_tolerance} {
        continue
      }
      set buffers [expr {max(1, round(($short - $port_tolerance / 2) / $clock_delay_step))}]
      set iterm [[$block findInst $name] findITerm CLK]
      set net [$iterm getNet]
      set leaf $net
      set kept [$leaf isDoNotTouch]
      $leaf setDoNotTouch 0
      lassign [$iterm getAvgXY] found x y
      for {set index 0} {$index < $buffers} {incr index} {
        lassign [new_buffer $clock_delay_buffer port_clock_delay_$port_buffers [microns $x] [microns $y] $net] delay_inst net
        incr port_buffers
      }
      $iterm disconnect
      $iterm connect $net
      $leaf setDoNotTouch $kept
    }
  }
  if {$round < 3} {
    eco_legalize
  }
}

# scan clock in shift
# In shift mode one clock reaches both trees, matched at the clock tree
# stage on estimates. The ports' budgets count from the mean arrival at the
# port registers, most of them fabric registers, and every picosecond that
# the scan clock's delay adds to the fabric tree costs the ports a tenth of
# it under the derates: with the fabric mux's scan input delayed by 2 and
# by 4 buffers here, the ports into the AHB slave missed hold by 13 and
# 24 ps at FF (sixth pass). The delay therefore stays as built, and only
# the arrivals and the worst crossing in each direction are measured. Hold
# repair while the scan clock drove both trees came to 3,071 buffers on
# the fifth pass, and the router then stopped on pin access (DRT-1231).
proc branch_registers {mux_pattern} {
  set output [get_pins -of_objects [get_cells $mux_pattern -filter "ref_name =~ AO22*"] -filter "direction == output"]
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $output]]]
  set registers {}
  foreach pin [clock_trunks::register_pins $net] {
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      dict set registers $inst 1
    }
  }
  return $registers
}

# Worst hold slack of the paths that start under one mux and end under
# the other. Each register's data pins are read by their slack, and only
# those within reach of a miss are traced to their start. (A search with
# -from and -to over both trees did not end in 20 minutes.)
proc worst_crossing_hold {launch capture} {
  set worst ""
  dict for {inst unused} $capture {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack > 150 || ($worst ne "" && $slack >= $worst)} {
        continue
      }
      set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
      set start [get_property $path startpoint]
      if {[catch {get_cells -of_objects $start} cell] || [llength $cell] == 0} {
        continue
      }
      if {[dict exists $launch [sta::sta_to_db_inst $cell]]} {
        set worst [get_property $path slack]
      }
    }
  }
  if {$worst eq ""} {
    set worst 150.0
  }
  return $worst
}

proc mean_clock_pin_arrival {registers} {
  set times {}
  dict for {inst unused} $registers {
    if {[$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend times $arrival
    }
  }
  return [expr {double([::tcl::mathop::+ {*}$times]) / [llength $times]}]
}

# scan_en stays free: held at 1, it would stop OpenSTA's clock at every
# clock gate and hide the gated registers' crossings (the bridge's among
# them, sixth pass).
set_case_analysis 1 [get_ports test_mode]
create_clock -name scan_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
set core_registers [branch_registers $core_mux_pattern]
set fabric_registers [branch_registers $fabric_mux_pattern]
set shift_lines [list [format "scan_clock mean arrival core %.1f fabric %.1f ps, shift hold core_to_fabric %.1f fabric_to_core %.1f ps" \
  [mean_clock_pin_arrival $core_registers] [mean_clock_pin_arrival $fabric_registers] \
  [worst_crossing_hold $core_registers $fabric_registers] [worst_crossing_hold $fabric_registers $core_registers]]]

# A chain of hold cells ahead of an input pin, at the pin. Returns the
# number of cells.
proc pad_pin {pin cells master_name prefix first} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  for {set index 0} {$index < $cells} {incr index} {
    set name $prefix[expr {$first + $index}]
    set pad [odb::dbInst_create $block $master $name]
    set pad_net [odb::dbNet_create $block ${name}_net]
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $pad_net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set net $pad_net
  }
  $iterm disconnect
  $iterm connect $net
  return $cells
}

# crossings in shift
# Below the split the two trees share no clock path, about 800 ps of it in
# shift, so a crossing with a short data path misses hold by the 5%
# derates alone: on the sixth pass by about 60 ps either way with the
# scan clock's delay set for the crossings, at both corners. Each crossing
# that misses gets delay cells on its first input past the launching
# register, which only paths from that register pass, so that no path
# within one domain slows.
set crossing_margin 15.0
set crossing_cell HB4xp67_ASAP7_75t_R
# its delay at the fast corner, with a light load
set crossing_step 36.0
set pads {}
foreach {launch capture} [list $core_registers $fabric_registers $fabric_registers $core_registers] {
  dict for {inst unused} $capture {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack >= $crossing_margin} {
        continue
      }
      set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
      set start [get_property $path startpoint]
      if {[catch {get_cells -of_objects $start} cell] || [llength $cell] == 0 \
          || ![dict exists $launch [sta::sta_to_db_inst $cell]]} {
        continue
      }
      set first ""
      foreach point [lrange [get_property $path points] 1 end] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin direction] eq "input"} {
          set first $point_pin
          break
        }
      }
      if {$first eq ""} {
        continue
      }
      set cells [expr {int(ceil(($crossing_margin - $slack) / $crossing_step))}]
      set name [get_full_name $first]
      if {![dict exists $pads $name] || [lindex [dict get $pads $name] 1] < $cells} {
        dict set pads $name [list $first $cells]
      }
    }
  }
}
set crossing_cells 0
dict for {name entry} $pads {
  lassign $entry pin cells
  incr crossing_cells [pad_pin $pin $cells $crossing_cell crossing_hold_ $crossing_cells]
}
lappend shift_lines "scan_clock crossing_pins [dict size $pads] delay_cells $crossing_cells"
if {$crossing_cells > 0} {
  eco_legalize
}

delete_clock [get_clocks scan_probe]
set_case_analysis 0 [get_ports test_mode]
read_flow_sdc $sdc_file
set_propagated_clock [all_clocks]

# port inputs in shift
# In shift the scan clock reaches the fabric registers through its trunk
# across the die as well, and the derates on that longer clock path take
# about 30 ps more from the hold slack of every input port path than in
# function: at FF the visibility inputs into the front end and the AHB
# inputs into the slave missed hold in shift by up to 14 ps (65
# endpoints, sixth pass) with 15 ps to spare in function. The flow's
# constraints do not time shift, so each register endpoint of a fabric
# input port with less than this functional hold slack at FF gets buffers
# ahead of it, where its setup slack at SS pays for them with room to
# spare.
set port_hold_target 35.0
set port_hold_cell BUFx2_ASAP7_75t_R
# its delay with a light load at the fast and at the slow corner
set port_hold_step 13.0
set port_hold_slow 25.0
set port_pads {}
set port_hold_short 0
set scan_inputs [get_ports scan_in*]
foreach pin [get_fanout -from [concat $port_inputs $scan_inputs] -endpoints_only -flat] {
  # A buffer at a partition pin lands beside the partition's edge, where
  # the port buffers fill the rows: on the sixth pass such buffers were
  # legalized tens of microns away and took vis_tdata to -375.6 ps.
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    continue
  }
  set hold [get_property $pin slack_min]
  if {![string is double -strict $hold] || $hold >= $port_hold_target} {
    continue
  }
  set cells [expr {int(ceil(($port_hold_target - $hold) / $port_hold_step))}]
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup] || $setup < $cells * $port_hold_slow + 20.0} {
    incr port_hold_short
    continue
  }
  dict set port_pads [get_full_name $pin] [list $pin $cells]
}
set port_hold_cells 0
dict for {name entry} $port_pads {
  lassign $entry pin cells
  incr port_hold_cells [pad_pin $pin $cells $port_hold_cell port_hold_ $port_hold_cells]
}
lappend port_lines "port_hold endpoints [dict size $port_pads] buffers $port_hold_cells left_for_setup $port_hold_short"
if {$port_hold_cells > 0} {
  eco_legalize
}

# hold, with the new clock delays
# Timing repair refuses the extracted parasitics read over estimates
# (EST-0104), so every net takes placement estimates from here on. The
# margin covers what those estimates miss: at 5 ps, core_rst_n into its
# pin synchronizer still missed hold by 0.3 ps at FF in sign-off.
estimate_parasitics -placement
set held_nets {}
foreach name [dict keys $setup_nets] {
  set net [get_nets -quiet $name]
  if {[llength $net] == 1} {
    lappend held_nets $net
  }
}
if {[llength $held_nets] > 0} {
  set_dont_touch $held_nets
}
repair_timing -hold -hold_margin 15
if {[llength $held_nets] > 0} {
  unset_dont_touch $held_nets
}
eco_legalize

# wires of the changed nets
set new_cells 0
set changed_cells 0
set rewired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name]} {
    if {[dict get $placed_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed_cells
  } else {
    incr new_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rewired [$net getName] $net
    }
  }
}
foreach name [dict keys $merged_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set rewired $name $net
  }
}
dict for {name net} $rewired {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $build_dir/6_eco_congestion.rpt -verbose
set eco_route_log [utl::teeStringEnd]
check_placement -verbose

# detailed route of the changed nets
set eco_drc_file $build_dir/6_eco_drc.rpt
file delete -force $eco_drc_file
# The router can stop on a pin without an access point (DRT-1231) on a
# cell that the ECO did not touch. A second run in the same session after
# such a stop, with that cell's nets unrouted, stayed at 747 violations, so
# the stage stops there.
if {[catch {detailed_route -output_drc $eco_drc_file -verbose 1} message]} {
  write_db $build_dir/6_eco_failed.odb
  error "eco: detailed route stopped: $message"
}
set eco_violations 0
if {[file exists $eco_drc_file]} {
  set channel [open $eco_drc_file]
  set eco_violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

set eco_lines [concat $eco_lines $shift_lines $port_lines [list \
  "top_eco new_cells $new_cells changed_cells $changed_cells rewired_nets [dict size $rewired]" \
  "top_eco port_clock_delay_buffers $port_buffers" \
  "top_eco routing_violations $eco_violations"]]
if {$eco_violations > 0} {
  puts "eco: $eco_violations routing violations after the top's ECO (see $eco_drc_file)"
  write_db $build_dir/6_eco_failed.odb
  exit 1
}

# threshold swaps on the routed ECO
# Hold repair above works on placement estimates and puts buffers on paths
# that met setup when the swaps ran: on the sixth pass three of them sat on
# drain_tready's way to the drain FIFOs' read enables, which then missed
# setup by 22.4 ps at SS in sign-off with 55 ps of functional hold to
# spare at FF on the extracted wires. The routed ECO is extracted again,
# and cells on setup misses take faster flavours while their own hold slack
# stays above the port paths' target, since those paths have about 30 ps
# less hold in shift than in function. Then port endpoints below that
# target take slower flavours where their setup allows. Swaps keep the
# layout, so nothing is routed again.
set routed_database $build_dir/6_eco_routed.odb
write_db $routed_database
extract_level $routed_database $build_dir/6_eco_extract_routed.log
set swap_lines [list "top_eco routed setup_wns_ps [worst $slow_corner max] hold_wns_ps [worst $fast_corner min]"]

# A swap is kept only if the cell's own slack on the other side stays
# above its floor: the port paths' hold target, and 8 ps of setup, which
# covers the 3 ps that sign-off read below the flow on the first trial
# of these swaps (seventh pass).
set swap_hold_floor $port_hold_target
set swap_setup_floor 8.0
# Setup swaps start below this slack, for the same reason.
set swap_setup_target 5.0
proc swap_within {inst output order side floor} {
  set master [$inst getMaster]
  if {![swap_to $inst $order]} {
    return 0
  }
  set slack [get_property $output [expr {$side eq "hold" ? "slack_min" : "slack_max"}]]
  if {[string is double -strict $slack] && $slack >= $floor} {
    return 1
  }
  $inst swapMaster $master
  return 0
}

set final_setup_swaps 0
for {set round 0} {$round < $eco_rounds} {incr round} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -corner $slow_corner -group_path_count 500 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $swap_setup_target] {
    lappend candidates {*}[path_cells $path]
  }
  set swapped 0
  set seen {}
  foreach cell $candidates {
    lassign $cell inst output
    if {![dict exists $seen $inst]} {
      dict set seen $inst 1
      incr swapped [swap_within $inst $output $faster hold $swap_hold_floor]
    }
  }
  incr final_setup_swaps $swapped
  if {$swapped == 0} {
    break
  }
}

set final_hold_swaps 0
foreach pin [get_fanout -from [concat $port_inputs $scan_inputs] -endpoints_only -flat] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    continue
  }
  for {set round 0} {$round < $eco_rounds} {incr round} {
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || $hold >= $port_hold_target} {
      break
    }
    set path [lindex [find_timing_paths -path_delay min -corner $fast_corner -to $pin -group_path_count 1] 0]
    set swapped 0
    foreach cell [path_cells $path] {
      lassign $cell inst output
      incr swapped [swap_within $inst $output $slower setup $swap_setup_floor]
      if {[get_property $pin slack_min] >= $port_hold_target} {
        break
      }
    }
    incr final_hold_swaps $swapped
    if {$swapped == 0} {
      break
    }
  }
}
lappend swap_lines "top_eco routed_swaps setup $final_setup_swaps hold $final_hold_swaps"
set eco_lines [concat $eco_lines $swap_lines]
