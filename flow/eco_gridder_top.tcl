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
lassign [scan_source_pin $core_mux_pattern] core_pin core_path
lassign [scan_source_pin $fabric_mux_pattern] fabric_pin fabric_path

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
# In shift mode one clock reaches both trees, so the crossings between the
# core and fabric registers are timed for hold. A delay at one mux's scan
# input moves every path one way by as much as it moves the other way
# back, so the worst hold slack of each direction is measured and the
# delay set to make them equal, in two rounds, the second trimming the
# first. Balancing the mean arrivals instead left the Gray pointers into
# the core 179 ps short of hold. Hold buffers for what is left, repaired
# while the scan clock drove both trees, came to 3,071 on the fifth pass,
# and the router then stopped on pin access (DRT-1231), so the rest stays
# with the tree.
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

set_case_analysis 1 [get_ports test_mode]
create_clock -name scan_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
set core_registers [branch_registers $core_mux_pattern]
set fabric_registers [branch_registers $fabric_mux_pattern]
set shift_buffers 0
set shift_lines {}
foreach round {1 2 3} {
  set core_to_fabric [worst_crossing_hold $core_registers $fabric_registers]
  set fabric_to_core [worst_crossing_hold $fabric_registers $core_registers]
  set shift [expr {($fabric_to_core - $core_to_fabric) / 2.0}]
  lappend shift_lines [format "scan_clock round %d shift hold core_to_fabric %.1f fabric_to_core %.1f ps" \
    $round $core_to_fabric $fabric_to_core]
  set buffers [expr {round(abs($shift) / $clock_delay_step)}]
  if {$round == 3 || $buffers == 0} {
    break
  }
  set early_pin [expr {$shift > 0 ? $core_pin : $fabric_pin}]
  set iterm [$block findITerm [get_full_name $early_pin]]
  set net [$iterm getNet]
  set chain [list $net]
  $net setDoNotTouch 0
  lassign [$iterm getAvgXY] found x y
  for {set index 0} {$index < $buffers} {incr index} {
    lassign [new_buffer $clock_delay_buffer scan_clock_eco_delay_$shift_buffers [microns $x] [microns $y] $net] delay_inst net
    lappend chain $net
    incr shift_buffers
  }
  $iterm disconnect
  $iterm connect $net
  foreach net $chain {
    $net setDoNotTouch 1
  }
  eco_legalize
}
delete_clock [get_clocks scan_probe]
set_case_analysis 0 [get_ports test_mode]
read_flow_sdc $sdc_file
set_propagated_clock [all_clocks]

# hold, with the new clock delays
# Timing repair refuses the extracted parasitics read over estimates
# (EST-0104), so every net takes placement estimates from here on. The
# margin covers what those estimates miss: at 5 ps, core_rst_n into its
# pin synchronizer still missed hold by 0.3 ps at FF in sign-off.
estimate_parasitics -placement
repair_timing -hold -hold_margin 15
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

# The stage's after figures take the extracted parasitics again, with
# placement estimates only on the nets that were rewired.
foreach corner $corners {
  read_spef -corner $corner $spef
}

set eco_lines [concat $eco_lines $shift_lines $port_lines [list \
  "top_eco new_cells $new_cells changed_cells $changed_cells rewired_nets [dict size $rewired]" \
  "top_eco scan_clock_delay_buffers $shift_buffers port_clock_delay_buffers $port_buffers" \
  "top_eco routing_violations $eco_violations"]]
if {$eco_violations > 0} {
  puts "eco: $eco_violations routing violations after the top's ECO (see $eco_drc_file)"
  write_db $build_dir/6_eco_failed.odb
  exit 1
}
