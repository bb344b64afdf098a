# Top ECO steps, sourced by eco.tcl after the threshold swaps

# After routing, the fabric registers on port paths spread apart, and in
# shift mode the crossings between the core and fabric trees miss hold.
# Both are mended here on the routed database. New and resized cells are
# legalized with every other cell locked, and their nets are wired again by
# the incremental global route and the detailed router.
source flow/clock_tap_procs.tcl
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]

# The route stage fills the middle channel up to its capacity less the
# adjustment, and with the same adjustment the incremental global route
# below sends the ECO's nets round the tiles. The ECO's nets may therefore
# use the reserve.
set_global_routing_layer_adjustment [join $route_layers -] 0
set_wire_rc -clock -layer $cts_wire_layer

# partition inputs
# write_timing_model leaves the derates out of a partition's view, so the
# top reads up to about 50 ps more setup slack at a partition input than
# flat timing does. Cells on such paths take faster flavours up to the
# margin below where their hold allows, except on paths from ports, whose
# hold in shift is thin.
set partition_setup_margin 60.0
set partition_hold_floor 20.0
set partition_inputs [get_pins -of_objects [concat [get_cells -quiet -filter "ref_name == $frontend_pattern" *] \
  [get_cells -quiet -filter "ref_name == $tile_pattern" *]] -filter "direction == input"]
set partition_swaps 0
for {set round 0} {$round < $eco_rounds} {incr round} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -corner $slow_corner -to $partition_inputs -group_path_count 200 \
      -endpoint_path_count 1 -slack_max $partition_setup_margin] {
    if {![get_property [get_property $path startpoint] is_port]} {
      lappend candidates {*}[path_cells $path]
    }
  }
  set cells {}
  foreach cell $candidates {
    lassign $cell inst output
    if {![dict exists $cells $inst] && [get_property $output slack_min] > $partition_hold_floor} {
      dict set cells $inst 1
    }
  }
  set swapped 0
  foreach inst [dict keys $cells] {
    incr swapped [swap_to $inst $faster]
  }
  incr partition_swaps $swapped
  if {$swapped == 0} {
    break
  }
}
lappend eco_lines "top_eco partition_input_swaps $partition_swaps"

# global routes as routed
# The incremental global route also routes again nets that no step
# touched, and can move them from M6 and M7 down to M2 to M5, where they
# break the slew limit. Each net's pins and guides are kept here, and a net
# whose pins are where they were gets its guides back before the detailed
# route.
proc pin_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc guide_list {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}
proc add_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper to_term
    set added [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $added setIsJumper $jumper
    $added setIsConnectedToTerm $to_term
  }
}
set routed_guides {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set routed_guides [$net getName] [list [pin_signature $net] [guide_list $net]]
}

# cells as routed
set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Every cell that is new, has another master or was moved is legalized.
# The rest are locked meanwhile, so that no routed cell moves under its
# wires.
proc eco_legalize {} {
  upvar #0 placed_before placed_before route_placement_reach reach
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed_before $name]} {
      continue
    }
    if {[dict get $placed_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
# The extracted parasitics alone give the ECO's new nets no wire, so
# placement estimates are made first and the extracted parasitics read over
# them. Global-route estimates cannot be used, since the guides read back
# from the database do not reach every pin (RSZ-0074).
global_route -start_incremental
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $spef
}

# hold buffers on setup paths
# Hold repair on placement estimates can put buffers on wires that setup
# paths share, and both those wires and the port paths' reference register,
# which sign-off picks at each corner alone, still move before sign-off.
# Every hold buffer on a path within 50 ps of a setup miss is therefore
# taken out by hand and its loads joined to its input net, since
# remove_buffers inside the incremental route leaves a net that the router
# cannot join to its pins (GRT-0703). The hold repair below leaves alone the
# nets of paths within 15 ps and, on paths within 50 ps, the input ports'
# nets and their port buffers' nets, since a buffer there delays every
# branch of the port.
set setup_guard 15.0
set hold_buffer_guard 50.0
set setup_nets {}
set misplaced {}
foreach path [find_timing_paths -path_delay max -corner $slow_corner -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max $hold_buffer_guard] {
  if {$path eq "NULL"} {
    continue
  }
  set guarded [expr {[get_property $path slack] < $setup_guard}]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$pin eq "NULL" || [get_property $pin is_port] || [sta::is_clock $pin]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1} {
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      set at_port [expr {[llength [get_ports -quiet -of_objects $net]] > 0
        || ([llength $drivers] == 1 && [string match input* [get_full_name [get_cells -of_objects $drivers]]])}]
      if {$guarded || $at_port} {
        dict set setup_nets [get_full_name $net] 1
      }
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 1 && [string match hold* [get_full_name $cell]]} {
      dict set misplaced [get_full_name $cell] 1
    }
  }
}
set merged_nets {}
set hold_buffers_removed 0
foreach name [dict keys $misplaced] {
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  # A hold buffer on a port's own net stays, since it may be the port's only
  # buffer once the route stage's repair has taken out the input buffer.
  # Sign-off's port_buffers check fails where a port drives gates directly.
  if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]] > 0
      || [llength [$input_net getBTerms]] > 0} {
    continue
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  if {[$output_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$output_net getWire]
  }
  dict unset setup_nets [$output_net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  dict set merged_nets [$input_net getName] 1
  incr hold_buffers_removed
}
lappend eco_lines "top_eco setup_paths_nets [dict size $setup_nets] hold_buffers_removed $hold_buffers_removed"

# cloned taps
# The timing repair after the tree can clone a register tap for a clock
# gate far from it, and the clone takes the tap's input ahead of the tap's
# delay buffers, and its registers then come early. A clone is renamed as
# a tap of its own, so that the balancing below delays it like any other.
set cloned_taps 0
foreach inst [$block getInsts] {
  set old_name [$inst getName]
  if {![regexp {^clone_([0-9]+)_(clktap_register_\S+)$} $old_name -> number tap]} {
    continue
  }
  set new_name ${tap}_clone_$number
  $inst rename $new_name
  dict set placed_before $new_name [dict get $placed_before $old_name]
  dict unset placed_before $old_name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $routed_guides [$net getName]]} {
      dict set routed_guides [$net getName] [list [pin_signature $net] [lindex [dict get $routed_guides [$net getName]] 1]]
    }
  }
  puts "top_eco cloned tap $old_name renamed $new_name"
  incr cloned_taps
}
lappend eco_lines "top_eco cloned_taps $cloned_taps"

# taps and branches after routing
# The tree was balanced on placement estimates with M5's resistance, and
# its fabric taps and branches spread once routed. Branches and then taps
# are balanced again on the extracted parasitics.
set report_lines {}
balance_clock_branches eco {} eco_legalize
balance_clock_taps eco {} eco_legalize
set eco_lines [concat $eco_lines $report_lines]

# lock-up latches
# A lock-up latch opens on the falling edge, which reaches the leaves of
# the tree later than the rising one at SS, so beside its launching flop it
# opens well after the earliest registers' rising edge. Each latch moves up
# the tree to the net whose falling edge comes nearest its launching flop's
# rising edge. An earlier latch still closes before the flop's next bit
# arrives, and its half-cycle path into the next chain gains the time.
proc edge_latency {pin edge} {
  upvar #0 slow_corner slow_corner
  set latest ""
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] $edge max] {
    lassign $key clock corner
    if {$corner eq $slow_corner && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  return [expr {$latest eq "" ? "" : $latest * 1e12}]
}
set latch_tolerance 10.0
set latch_reach 20.0
set latches_placed 0
set latch_levels 4
set latches_moved 0
set latch_lines {}
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} {
    continue
  }
  set driver [launching_flop $inst]
  if {$driver eq ""} {
    continue
  }
  sta::worst_slack_cmd max
  set target [edge_latency [get_pins "[$driver getName]/CLK"] rise]
  set latch_clock [$inst findITerm CLK]
  set current [edge_latency [get_pins "[$inst getName]/CLK"] fall]
  if {$target eq "" || $current eq "" || $current - $target <= $latch_tolerance} {
    continue
  }
  # up through clock buffers and gates, each level's input net a candidate
  set net [$latch_clock getNet]
  set best ""
  set best_gap [expr {$current - $target}]
  for {set level 0} {$level < $latch_levels} {incr level} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      break
    }
    set source_inst [$source getInst]
    set master [[$source_inst getMaster] getName]
    if {[string match BUF* $master]} {
      set source_input [$source_inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set source_input [$source_inst findITerm CLK]
    } else {
      break
    }
    set net [$source_input getNet]
    if {$net eq "NULL"} {
      break
    }
    set latency [edge_latency [get_pins "[$source_inst getName]/[[$source_input getMTerm] getName]"] fall]
    if {$latency eq ""} {
      break
    }
    # Only a buffer's net takes the latch, since a small clock gate's output
    # leaves the latch with too much clock slew.
    set upstream ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set upstream [[[$iterm getInst] getMaster] getName]
      }
    }
    if {![string match BUF* $upstream]} {
      continue
    }
    set gap [expr {$latency - $target}]
    if {abs($gap) < abs($best_gap)} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    continue
  }
  dict set merged_nets [[$latch_clock getNet] getName] 1
  $latch_clock disconnect
  $latch_clock connect $best
  dict set merged_nets [$best getName] 1
  incr latches_moved

  # A latch further than latch_reach from its new net goes beside that net's
  # nearest pin, since latches much further away miss the clock slew target.
  # Only its scan wires grow, and those are timed at the 100 MHz of shift.
  lassign [$inst getLocation] latch_x latch_y
  set nearest ""
  foreach iterm [$best getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $latch_x) + abs($pin_y - $latch_y)}]
    if {$found && ($nearest eq "" || $distance < [lindex $nearest 0])} {
      set nearest [list $distance $pin_x $pin_y]
    }
  }
  if {$nearest ne "" && [lindex $nearest 0] > $latch_reach * [$block getDbUnitsPerMicron]} {
    $inst setLocation [lindex $nearest 1] [lindex $nearest 2]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set merged_nets [[$iterm getNet] getName] 1
      }
    }
    incr latches_placed
  }
  lappend latch_lines [format "top_eco latch %s flop_rise %.1f latch_fall %.1f moved_to %s gap %.1f" \
    [$inst getName] $target $current [$best getName] $best_gap]
}
foreach line $latch_lines {
  puts $line
}
lappend eco_lines "top_eco lockup_latches_moved $latches_moved placed_beside_net $latches_placed"

# The resizer does not repair slew here. The buffers that it puts on nets
# that cross a partition are moved off the partition, and the rerouted
# wires come out far too resistive for setup.
# Slow nets are split along their own routes further down instead.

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
# stage on estimates. The port budgets count from the mean arrival at the
# port registers, and delay added to the fabric tree's scan clock costs the
# port paths hold under the derates, so the fabric side stays as built and
# only the arrivals and the worst crossing each way are measured. Hold
# repair with the scan clock on both trees is not used, since it adds so
# many buffers that the router fails on pin access (DRT-1231).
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
# those within reach of a miss are traced to their start, since a search
# with -from and -to over both trees takes far too long.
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

# scan_en is left unset, since a case value of 1 stops OpenSTA's clock at
# every clock gate and hides the gated registers' crossings.
set_case_analysis 1 [get_ports test_mode]
create_clock -name scan_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
set core_registers [branch_registers $core_mux_pattern]
set fabric_registers [branch_registers $fabric_mux_pattern]

# scan clock at the fast corner
# The tree stage matches the two trees' scan arrivals at the slow corner,
# but the fabric side's trunk across the die gains less at the fast corner
# than the core side's buffers, so at FF the core flops come early and the
# AHB inputs miss hold in shift. The core mux's scan input takes delay
# buffers until the two means at FF lie within half a buffer, which moves
# only shift timing since the mux passes the PLL's clock in function. The
# crossings below are padded for the new skew.
proc fast_mean_arrival {registers} {
  upvar #0 fast_corner fast_corner
  sta::worst_slack_cmd max
  set times {}
  dict for {inst unused} $registers {
    if {![string match *DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0]
    set sides {}
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        lassign $key clock corner
        if {$corner eq $fast_corner} {
          lappend sides $time
        }
      }
    }
    if {[llength $sides] > 0} {
      lappend times [expr {([tcl::mathfunc::min {*}$sides] + [tcl::mathfunc::max {*}$sides]) / 2 * 1e12}]
    }
  }
  return [expr {double([::tcl::mathop::+ {*}$times]) / [llength $times]}]
}
# a delay buffer's delay at FF with a light load
set scan_fast_step 12.7
set core_fast [fast_mean_arrival $core_registers]
set fabric_fast [fast_mean_arrival $fabric_registers]
set scan_fast_buffers [expr {max(0, int(round(($fabric_fast - $core_fast) / $scan_fast_step)))}]
if {$scan_fast_buffers > 0} {
  set core_scan_pin [lindex [scan_source_pin $core_mux_pattern] 0]
  set scan_nets [delay_chain [$block findITerm [get_full_name $core_scan_pin]] $scan_fast_buffers scan_clock_fast_delay_ 0]
  foreach net $scan_nets {
    $net setDoNotTouch 1
  }
  eco_legalize
}
set shift_lines [list [format "scan_clock fast mean arrival core %.1f fabric %.1f ps, %d delay buffers, then core %.1f ps" \
  $core_fast $fabric_fast $scan_fast_buffers [fast_mean_arrival $core_registers]]]
lappend shift_lines [format "scan_clock mean arrival core %.1f fabric %.1f ps, shift hold core_to_fabric %.1f fabric_to_core %.1f ps" \
  [mean_clock_pin_arrival $core_registers] [mean_clock_pin_arrival $fabric_registers] \
  [worst_crossing_hold $core_registers $fabric_registers] [worst_crossing_hold $fabric_registers $core_registers]]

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
# derates alone. Each crossing that misses gets delay cells on its first
# input past the launching register, which only paths from that register
# pass, so that no path within one domain slows.
#
# The margin covers what the rest of the ECO moves on the trees, which can
# take about 16 ps from a crossing's hold before sign-off.
set crossing_margin 25.0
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

# scan enable
# Sign-off holds scan_en at 1 in shift, so only flat timing times its
# hold, from the mean arrival over every flop of both levels, and there the
# drain output registers, late on the fabric tree, have almost no hold
# slack at FF. A delay cell goes in right behind the port, ahead of the
# whole tree, where the shift budget's 4 ns of setup pays for it.
set scan_enable_cells 0
set scan_enable_net [[$block findBTerm scan_en] getNet]
set scan_enable_loads [lmap iterm [$scan_enable_net getITerms] {
  if {[$iterm isInputSignal]} {set iterm} else {continue}
}]
if {[llength $scan_enable_loads] > 0} {
  lassign [[lindex $scan_enable_loads 0] getAvgXY] found x y
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $crossing_cell] scan_enable_delay_0]
  set pad_net [odb::dbNet_create $block scan_enable_delay_0_net]
  [$pad findITerm A] connect $scan_enable_net
  [$pad findITerm Y] connect $pad_net
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  foreach iterm $scan_enable_loads {
    $iterm disconnect
    $iterm connect $pad_net
  }
  dict set merged_nets [$scan_enable_net getName] 1
  incr scan_enable_cells
  incr crossing_cells
}
lappend shift_lines "scan_clock scan_enable_delay_cells $scan_enable_cells"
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
# about 30 ps more from every input port path's hold than in function. The
# flow's constraints do not time shift, so each register endpoint of a
# fabric input port below a target of functional hold at FF gets buffers
# ahead of it where its setup at SS pays for them. Any other endpoint below
# 15 ps of hold at FF on the extracted wires gets the same, since the hold
# repair below works on placement estimates and misses what routing takes.
#
# The buffers go ahead of the pin nearest the endpoint along its hold path
# whose own setup slack pays for them. This keeps them off long paths that
# share the endpoint, such as the AHB address-phase registers' decode
# paths, whose short paths enter by a gate input of their own.
set port_hold_target 35.0
# Pads at port endpoints aim higher than the port hold target, since the
# AHB address-phase registers still miss hold in shift when padded to
# 35 ps of functional hold.
set port_pad_target 60.0
set hold_target 15.0
# The macros' data pins read up to 35 ps less hold in sign-off than here,
# so they aim higher as well. Their write data have 278 ps of setup at SS
# or more to pay for it.
set macro_hold_target 50.0
set port_hold_cell BUFx2_ASAP7_75t_R
# its delay with a light load at the fast and at the slow corner
set port_hold_step 13.0
set port_hold_slow 25.0
set port_hold_short 0
set port_hold_cells 0
set scan_inputs [get_ports scan_in*]
set port_endpoints [get_fanout -from [concat $port_inputs $scan_inputs] -endpoints_only -flat]
proc on_partition {pin} {
  upvar #0 frontend_pattern frontend_pattern tile_pattern tile_pattern
  return [expr {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getName] in [list $frontend_pattern $tile_pattern]}]
}
proc on_macro {pin} {
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  return [expr {[$master isBlock] && ![on_partition $pin]}]
}

# One pad per endpoint and round, on its worst path. An endpoint reached
# by several short paths still has the others short after one round, so
# each round times the endpoints again and pads the path that is now the
# worst.
#
# An endpoint whose hold path passes a pin that another endpoint padded in
# the same round waits for the next round, when its timing includes those
# pads. Each pin's setup slack pays only for its own cells, and two pads on
# one path could otherwise take more setup than either saw. The last round
# defers nothing.
set pad_rounds {1 2 3 4}
foreach round $pad_rounds {
  set hold_endpoints {}
  foreach pin $port_endpoints {
    dict set hold_endpoints [get_full_name $pin] [list $pin $port_pad_target]
  }
  foreach path [find_timing_paths -path_delay min -corner $fast_corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $macro_hold_target] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] || [dict exists $hold_endpoints [get_full_name $pin]]} {
      continue
    }
    if {[on_macro $pin]} {
      dict set hold_endpoints [get_full_name $pin] [list $pin $macro_hold_target]
    } elseif {[get_property $path slack] < $hold_target} {
      dict set hold_endpoints [get_full_name $pin] [list $pin $hold_target]
    }
  }
  set port_pads {}
  set pad_choices {}
  set round_short 0
  dict for {name entry} $hold_endpoints {
    lassign $entry pin target
    # Partition pins take no buffer, since it would land beside the
    # partition's edge, where the port buffers fill the rows, and be legalized
    # far away. The drain FIFO macros' pins in the east strip do take them.
    if {[on_partition $pin]} {
      continue
    }
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || $hold >= $target} {
      continue
    }
    set cells [expr {int(ceil(($target - $hold) / $port_hold_step))}]
    # The path's pins are read at once, since a slack query ends the path.
    set path [lindex [find_timing_paths -path_delay min -corner $fast_corner -to $pin -group_path_count 1] 0]
    set path_pins [lmap point [get_property $path points] {get_property $point pin}]
    set path_names [lmap point_pin $path_pins {get_full_name $point_pin}]
    set chosen ""
    set partial ""
    set partial_cells 0
    foreach point_pin [lreverse $path_pins] {
      if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "input"
          || [on_partition $point_pin] || [sta::is_clock $point_pin]} {
        continue
      }
      # Pads do not go ahead of a cell that drives more than eight loads, where
      # they put many pins over the slew limit, as on the scan enable's tree
      # and on wide select nets.
      if {[llength [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $point_pin] -filter "direction == output"]] -filter "direction == input"]] > 8} {
        continue
      }
      set setup [get_property $point_pin slack_max]
      if {![string is double -strict $setup]} {
        continue
      }
      if {$setup >= $cells * $port_hold_slow + 20.0} {
        set chosen $point_pin
        break
      }
      set affordable [expr {int(floor(($setup - 20.0) / $port_hold_slow))}]
      if {$affordable > $partial_cells} {
        set partial $point_pin
        set partial_cells $affordable
      }
    }
    # Where no pin pays for every cell, the pin that pays for the most takes
    # what it can, since part of the pad still narrows the miss in shift.
    if {$chosen eq ""} {
      incr round_short
      if {$partial eq ""} {
        continue
      }
      set chosen $partial
      set cells $partial_cells
    }
    lappend pad_choices [list $chosen $cells $path_names]
  }
  set chosen_names {}
  foreach choice $pad_choices {
    dict set chosen_names [get_full_name [lindex $choice 0]] 1
  }
  set round_deferred 0
  foreach choice $pad_choices {
    lassign $choice chosen cells path_names
    set chosen_name [get_full_name $chosen]
    set upstream [lrange $path_names 0 [expr {[lsearch -exact $path_names $chosen_name] - 1}]]
    if {$round != [lindex $pad_rounds end] && [llength [lmap name $upstream {
        if {[dict exists $chosen_names $name]} {set name} else {continue}
      }]] > 0} {
      incr round_deferred
      continue
    }
    if {![dict exists $port_pads $chosen_name] || [lindex [dict get $port_pads $chosen_name] 1] < $cells} {
      dict set port_pads $chosen_name [list $chosen $cells]
    }
  }
  set round_cells 0
  dict for {name entry} $port_pads {
    lassign $entry pin cells
    incr round_cells [pad_pin $pin $cells $port_hold_cell port_hold_ [expr {$port_hold_cells + $round_cells}]]
  }
  incr port_hold_cells $round_cells
  set port_hold_short $round_short
  lappend port_lines "hold_pads round $round endpoints_checked [dict size $hold_endpoints] pins [dict size $port_pads] buffers $round_cells left_for_setup $round_short deferred $round_deferred"
  if {$round_cells == 0 && $round_deferred == 0} {
    break
  }
}
# reset pins in shift
# In function core_rst_n has only a maximum delay and no hold check, so no
# functional hold stands for its hold in shift and the pads above never
# see it. Each register endpoint of a reset pin without a functional hold
# figure takes the port target's pads where its setup pays for them.
set reset_pad_cells 0
foreach port {core_rst_n fabric_rst_n} {
  foreach pin [get_fanout -from [get_ports $port] -endpoints_only -flat] {
    if {[get_property $pin is_port] || [on_partition $pin] || [on_macro $pin]} {
      continue
    }
    set hold [get_property $pin slack_min]
    if {[string is double -strict $hold] && $hold < 1e6} {
      continue
    }
    set cells [expr {int(ceil($port_pad_target / $port_hold_step))}]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup < $cells * $port_hold_slow + 20.0} {
      continue
    }
    incr reset_pad_cells [pad_pin $pin $cells $port_hold_cell reset_hold_ $reset_pad_cells]
  }
}
lappend port_lines "reset_pads buffers $reset_pad_cells"
incr port_hold_cells $reset_pad_cells
if {$port_hold_cells > 0} {
  eco_legalize
}

# wide nets on setup misses
# A buffer on a failing path that drives many loads, such as the output
# register's enable on drain_tready, is cloned, so that each copy drives
# half the load with no stage added.
set clone_fanout 24
set clone_nets {}
# Paths within the guard count too, since routing the whole top again
# still moves their slack before sign-off.
foreach path [find_timing_paths -path_delay max -corner $slow_corner -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $setup_guard] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] - 1 < $clone_fanout} {
      continue
    }
    dict set clone_nets [$net getName] [list $inst $net]
  }
}
# The twin takes the driver's input and the half of its loads on one side
# of the wider spread, and stands at their centre.
set clone_count 0
proc clone_driver {inst net} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set half [lrange [lsort -integer -index $axis $loads] [expr {[llength $loads] / 2}] end]
  set name clone_[incr ::clone_count]
  set twin [odb::dbInst_create $block [$inst getMaster] $name]
  set twin_net [odb::dbNet_create $block ${name}_net]
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  set x_sum 0
  set y_sum 0
  foreach load $half {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $twin_net
    incr x_sum $x
    incr y_sum $y
  }
  $twin setLocation [expr {$x_sum / [llength $half]}] [expr {$y_sum / [llength $half]}]
  $twin setPlacementStatus PLACED
}
dict for {name entry} $clone_nets {
  clone_driver {*}$entry
}
global_connect
lappend eco_lines "top_eco clones [dict size $clone_nets]"
eco_legalize

# slew along the routed wires
# Nets that cross the tile quad in the channels can be routed far longer
# than their pins' distance on M2 and M3, a detour that repair on estimates
# does not see. Each such net gets buffers along its own route, one every
# 80 um of wire where the route passes a row, so that the router finds the
# same way in shorter pieces. Nets are split from 10% below the cell
# libraries' limit, the margin of every other slew repair.
set slew_limit 320.0
set slew_threshold [expr {0.9 * $slew_limit}]
set slew_step 80.0
set slew_buffer BUFx4_ASAP7_75t_R
set slew_driver_buffer BUFx8_ASAP7_75t_R
set dbu [$block getDbUnitsPerMicron]

# Places where a buffer can stand: in the core, off the partitions, macros
# and the PLL, and outside placement blockages.
set core [$block getCoreArea]
set unplaceable {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend unplaceable [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] \
      [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend unplaceable [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc placeable {x y} {
  upvar #0 core core unplaceable unplaceable dbu dbu
  if {$x < [$core xMin] + $dbu || $x > [$core xMax] - $dbu || $y < [$core yMin] + $dbu || $y > [$core yMax] - $dbu} {
    return 0
  }
  foreach box $unplaceable {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# A routed net as a graph of its wire's points, in database units. Every
# point that lies inside another segment splits it, so that branches join.
proc route_graph {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set points {}
  set segments {}
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $::odb::dbWireDecoder_PATH} {
      set last {}
    } elseif {$op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT} {
      set last [dict get $points [$decoder getJunctionValue]]
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      dict set points [$decoder getJunctionId] $point
      if {$last ne "" && $last ne $point} {
        lappend segments [list {*}$last {*}$point]
      }
      set last $point
    }
  }
  set nodes [lsort -unique [concat {*}[lmap segment $segments {
    list [lrange $segment 0 1] [lrange $segment 2 3]
  }]]]
  set graph [dict create]
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    set cuts [list [list $x0 $y0] [list $x1 $y1]]
    foreach node $nodes {
      lassign $node x y
      if {($x0 == $x1 && $x == $x0 && $y > min($y0, $y1) && $y < max($y0, $y1))
          || ($y0 == $y1 && $y == $y0 && $x > min($x0, $x1) && $x < max($x0, $x1))} {
        lappend cuts $node
      }
    }
    set cuts [lsort -integer -index [expr {$x0 == $x1 ? 1 : 0}] $cuts]
    for {set i 1} {$i < [llength $cuts]} {incr i} {
      set a [lindex $cuts [expr {$i - 1}]]
      set b [lindex $cuts $i]
      set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      dict lappend graph $a [list $b $length]
      dict lappend graph $b [list $a $length]
    }
  }
  return $graph
}

proc nearest_node {graph x y} {
  set best {}
  set best_distance {}
  foreach node [dict keys $graph] {
    set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# Shortest way through the graph from one node to another, as a node list.
proc route_path {graph from to} {
  set distance [dict create $from 0]
  set previous [dict create]
  set open [list $from]
  set done [dict create]
  while {[llength $open] > 0} {
    set node [lindex [lsort -integer -index 1 [lmap candidate $open {
      list $candidate [dict get $distance $candidate]
    }]] 0 0]
    set open [lsearch -all -inline -not -exact $open $node]
    if {$node eq $to} {
      break
    }
    dict set done $node 1
    foreach edge [dict get $graph $node] {
      lassign $edge next length
      if {[dict exists $done $next]} {
        continue
      }
      set through [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        dict set distance $next $through
        dict set previous $next $node
        if {$next ni $open} {
          lappend open $next
        }
      }
    }
  }
  if {![dict exists $distance $to]} {
    return {}
  }
  set path [list $to]
  while {[lindex $path 0] ne $from} {
    set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
  }
  return $path
}

# A place for a buffer at a point of a wire, or beside it across the
# wire's direction within slew_reach. Nets along the north edge above the
# tiles can be buffered only in the gap between the north tiles, a few
# microns below the wire.
proc place_near {x y horizontal} {
  upvar #0 slew_reach reach dbu dbu
  if {[placeable $x $y]} {
    return [list $x $y]
  }
  for {set offset $dbu} {$offset <= $reach * $dbu} {incr offset $dbu} {
    foreach sign {-1 1} {
      set nx [expr {$horizontal ? $x : $x + $sign * $offset}]
      set ny [expr {$horizontal ? $y + $sign * $offset : $y}]
      if {[placeable $nx $ny]} {
        return [list $nx $ny]
      }
    }
  }
  return {}
}
set slew_reach 6

# Points along a path, one each slew_step of wire where a buffer can stand.
# Where the wire runs on over a partition or the die's edge, the buffer
# goes at the last place before it, so that the stretch that no buffer can
# split starts fresh.
proc path_cuts {path} {
  upvar #0 slew_step step dbu dbu
  set step_dbu [expr {$step * $dbu}]
  set walk [expr {2 * $dbu}]
  set cuts {}
  set since 0
  set last_place {}
  set since_last_place 0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] x0 y0
    lassign [lindex $path $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set along 0} {$along < $length} {incr along $walk} {
      set x [expr {$x0 + ($x1 - $x0) * $along / $length}]
      set y [expr {$y0 + ($y1 - $y0) * $along / $length}]
      set place [place_near $x $y [expr {$y0 == $y1}]]
      set here [expr {[llength $place] > 0}]
      if {$since >= $step_dbu} {
        if {$here} {
          lappend cuts $place
          set since 0
          set last_place {}
        } elseif {$last_place ne "" && $since_last_place > $step_dbu / 4} {
          lappend cuts $last_place
          set since [expr {$since - $since_last_place}]
          set last_place {}
        }
      }
      if {$here} {
        set last_place $place
        set since_last_place $since
      }
      incr since [expr {min($walk, $length - $along)}]
    }
  }
  # no buffer in the last tenth of a step before the loads
  if {[llength $cuts] > 0 && $since < $step_dbu / 10} {
    set cuts [lrange $cuts 0 end-1]
  }
  return $cuts
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Signal nets whose worst load pin is over a slew, with the pins over it
proc slow_nets {threshold} {
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    set over 0
    foreach iterm $loads {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] == 1} {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $threshold} {
          incr over
        }
      }
    }
    if {$over > 0} {
      lappend found [list $net $driver $loads $over]
    }
  }
  return $found
}

# A buffer whose loads are spread apart takes about twice its drive from
# this map instead of a split along the route.
set stronger {
  BUFx2 BUFx4 BUFx3 BUFx6f BUFx4 BUFx8 BUFx4f BUFx8 BUFx5 BUFx10 BUFx6f BUFx12f
  BUFx8 BUFx12f BUFx10 BUFx16f BUFx12 BUFx16f BUFx12f BUFx16f
}
# Every new buffer and every larger one costs its path time. A net is
# split only where its loads have the guard and 30 ps per buffer of setup
# slack at SS, and a buffer is enlarged only where its loads and its own
# input have the guard and 20 ps. A higher cost would leave nets whole
# where the wire that a split shortens costs more than the buffers add.
set slew_cut_cost 30.0
# A load over 1.5 times the limit sits on a wire whose delay a split cuts
# by more than its buffers add, so such a net is split whatever its slack.
proc cut_cost {iterms} {
  upvar #0 slew_limit slew_limit slew_cut_cost slew_cut_cost
  foreach iterm $iterms {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] == 1 && [get_property $pin slew_max] > 1.5 * $slew_limit} {
      return 0.0
    }
  }
  return $slew_cut_cost
}

# The cuts that a net's setup slack pays for, spread along its route.
# Where it pays for fewer than all, a partial split still shortens every
# piece of the wire.
proc affordable_cuts {cuts slack cost} {
  upvar #0 setup_guard setup_guard
  set count [llength $cuts]
  if {$cost > 0} {
    set count [expr {min($count, int(floor(($slack - $setup_guard) / $cost)))}]
  }
  if {$count <= 0} {
    return {}
  }
  set chosen {}
  for {set index 0} {$index < $count} {incr index} {
    lappend chosen [lindex $cuts [expr {int(($index + 1) * [llength $cuts] / ($count + 1))}]]
  }
  return $chosen
}

# A partition's input counts its slack less the partition margin, since
# its view reads the partition's share without derates.
proc worst_slack {iterms} {
  upvar #0 partition_setup_margin partition_setup_margin frontend_pattern frontend_pattern tile_pattern tile_pattern
  set worst 1e9
  foreach iterm $iterms {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] == 1} {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack]} {
        if {[[[$iterm getInst] getMaster] getName] in [list $frontend_pattern $tile_pattern]} {
          set slack [expr {$slack - $partition_setup_margin}]
        }
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

# detoured nets on setup paths
# The route stage sends some nets round the tiles where the middle channel
# is full, and guides over their pins' box leave the detailed router with
# violations there. A net whose route reaches more than 20 um outside its
# pins' box, with less than the guard of setup slack at a load, is split
# along its route by the larger buffer below, since the usual slew buffer
# leaves such a path short of setup.
proc pin_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
proc guide_box {net} {
  set xs {}
  set ys {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
set box_reach [expr {20 * $dbu}]
set box_margin [expr {2 * $dbu}]
set box_limit [expr {200 * $dbu}]
# the pins' box of a net whose guides reach further than box_reach
# outside it, if its half perimeter is within box_limit
proc detour_box {net} {
  upvar #0 box_reach reach box_limit limit
  set pins [pin_box $net]
  set guides [guide_box $net]
  if {$pins eq "" || $guides eq ""} {
    return {}
  }
  lassign $pins px0 py0 px1 py1
  lassign $guides gx0 gy0 gx1 gy1
  if {max($px0 - $gx0, $py0 - $gy0, $gx1 - $px1, $gy1 - $py1) <= $reach
      || ($px1 - $px0) + ($py1 - $py0) > $limit} {
    return {}
  }
  return $pins
}
set detoured {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0
      || [$net getWire] eq "NULL"} {
    continue
  }
  set pins [detour_box $net]
  if {$pins eq ""} {
    continue
  }
  lassign $pins px0 py0 px1 py1
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {set iterm} else {continue}
  }]
  set slack [worst_slack $loads]
  if {$slack >= $setup_guard} {
    continue
  }
  dict set detoured [$net getName] $net
  puts [format "top_eco detoured net %s pins %.0f x %.0f um slack %.1f" [$net getName] \
    [expr {($px1 - $px0) / $dbu}] [expr {($py1 - $py0) / $dbu}] $slack]
}
lappend eco_lines "top_eco detoured_nets [dict size $detoured]"
set detour_buffer BUFx12f_ASAP7_75t_R

set slew_nets {}
set slew_upsized 0
set slew_unsplit 0
set slew_for_setup 0
set slew_skipped 0
set slew_cloned 0
set slew_drivers {}
# Buffers with many loads are cloned from three quarters of the limit,
# before any is enlarged, since an enlarged buffer of a hundred loads still
# leaves its far loads over the limit in sign-off.
foreach entry [slow_nets [expr {0.75 * $slew_limit}]] {
  lassign $entry net driver loads
  set inst [$driver getInst]
  if {[string match BUF* [[$inst getMaster] getName]] && [llength $loads] >= $clone_fanout} {
    clone_driver $inst $net
    incr slew_cloned
  }
}
# A net whose loads have ample setup slack is mended from a lower slew,
# since the route after this step moves a net's slew by a tenth either
# way.
set slew_ample_threshold [expr {0.75 * $slew_limit}]
set slew_ample_slack 100.0
foreach entry [slow_nets $slew_ample_threshold] {
  lassign $entry net driver loads
  set slack [worst_slack $loads]
  set net_threshold [expr {$slack >= $slew_ample_slack ? $slew_ample_threshold : $slew_threshold}]
  set slowest 0.0
  foreach iterm $loads {
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {[string is double -strict $slew]} {
      set slowest [expr {max($slowest, $slew)}]
    }
  }
  if {$slowest <= $net_threshold} {
    continue
  }
  # A partition pin drives weakly, so it also gets a BUFx8 beside it that
  # takes every load left on its net.
  if {[llength [$net getBTerms]] == 0 && [[[$driver getInst] getMaster] getName] in [list $frontend_pattern $tile_pattern] && $slack >= $setup_guard + 40.0} {
    lappend slew_drivers $net
  }
  # Only nets whose loads stand together are split along the route, since a
  # buffer on one route would take the other loads off their branches.
  set centers [lmap iterm $loads {pin_center $iterm}]
  set xs [lmap center $centers {lindex $center 0}]
  set ys [lmap center $centers {lindex $center 1}]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= 20 * $dbu
      && [llength [$net getBTerms]] == 0 && [$net getWire] ne "NULL"} {
    set graph [route_graph $net]
    set start [nearest_node $graph {*}[pin_center $driver]]
    # the load farthest along the wire
    set path {}
    foreach iterm $loads {
      set candidate [route_path $graph $start [nearest_node $graph {*}[pin_center $iterm]]]
      if {[llength $candidate] > [llength $path]} {
        set path $candidate
      }
    }
    set cuts [path_cuts $path]
    puts [format "top_eco slew net %s loads %d cuts %d slack %.1f" [$net getName] [llength $loads] [llength $cuts] $slack]
    set paid [affordable_cuts $cuts $slack [cut_cost $loads]]
    set driver_master [[[$driver getInst] getMaster] getName]
    if {[llength $cuts] == 0} {
      incr slew_unsplit
    } elseif {[llength $paid] > 0} {
      lappend slew_nets [list $net $loads $paid]
    } elseif {[regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_\w+)$} $driver_master -> size flavour]
        && [dict exists $stronger $size]
        && [set master [[ord::get_db] findMaster "[dict get $stronger $size]_$flavour"]] ne "NULL"} {
      # With no slack for a buffer, the driver takes the next size, which
      # also speeds the wire.
      [$driver getInst] swapMaster $master
      incr slew_upsized
    } else {
      incr slew_for_setup
    }
    continue
  }
  set inst [$driver getInst]
  set inputs [lmap iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {set iterm} else {continue}
  }]
  # The largest buffers are cloned instead, since even the largest size
  # leaves a wide load over the limit. A clone adds no stage and halves the
  # load, so it needs no setup guard.
  if {[regexp {^BUFx(16f|24)_} [[$inst getMaster] getName]] && [llength $loads] >= $clone_fanout} {
    clone_driver $inst $net
    incr slew_cloned
    continue
  }
  # A load far over the limit sits at the end of a long wire, which a
  # larger driver does not shorten, so such a net is split along its route
  # below.
  if {[regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size flavour]
      && [dict exists $stronger $size] && $slowest <= 1.5 * $slew_limit} {
    set master [[ord::get_db] findMaster "[dict get $stronger $size]_$flavour"]
    if {$master ne "NULL" && min($slack, [worst_slack $inputs]) < $setup_guard + 20.0} {
      incr slew_for_setup
    } elseif {$master ne "NULL"} {
      $inst swapMaster $master
      incr slew_upsized
    } else {
      incr slew_skipped
    }
    continue
  }
  # Any other driver of spread loads, a partition pin or a gate, gets a
  # chain along the route to each load that is over, which takes that load
  # alone.
  if {[llength [$net getBTerms]] > 0 || [$net getWire] eq "NULL"} {
    incr slew_skipped
    continue
  }
  set graph [route_graph $net]
  set start [nearest_node $graph {*}[pin_center $driver]]
  foreach iterm $loads {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin slew_max] <= $net_threshold} {
      continue
    }
    set cuts [path_cuts [route_path $graph $start [nearest_node $graph {*}[pin_center $iterm]]]]
    puts [format "top_eco slew net %s load %s cuts %d slack %.1f" [$net getName] [[$iterm getInst] getName] \
      [llength $cuts] [worst_slack [list $iterm]]]
    set paid [affordable_cuts $cuts [worst_slack [list $iterm]] [cut_cost [list $iterm]]]
    if {[llength $cuts] == 0} {
      incr slew_unsplit
    } elseif {[llength $paid] == 0} {
      incr slew_for_setup
    } else {
      lappend slew_nets [list $net [list $iterm] $paid]
    }
  }
}

global_connect

# Buffer insertion, like timing repair, refuses the extracted parasitics
# read over estimates (EST-0104), so every net takes placement estimates
# from here on.
estimate_parasitics -placement
set slew_buffers 0
set split_parent {}
foreach entry $slew_nets {
  lassign $entry net loads cuts
  set cell $slew_buffer
  if {[dict exists $detoured [$net getName]]} {
    set cell $detour_buffer
  }
  # From the loads back to the driver, each buffer drives the one after it.
  set load_pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  foreach cut [lreverse $cuts] {
    lassign $cut x y
    set buffer [insert_buffer -buffer_cell $cell -load_pins $load_pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name slew_buffer -net_name slew_net]
    set load_pins [get_pins "[get_full_name $buffer]/A"]
    foreach iterm [[sta::sta_to_db_inst $buffer] getITerms] {
      set piece [$iterm getNet]
      if {$piece ne "NULL" && ![dict exists $routed_guides [$piece getName]]
          && ![dict exists $split_parent [$piece getName]]} {
        dict set split_parent [$piece getName] [$net getName]
      }
    }
    incr slew_buffers
  }
}
foreach net $slew_drivers {
  set load_pins {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    } elseif {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [pin_center $driver] x y
  set place [place_near $x $y 1]
  if {$place eq ""} {
    set place [place_near $x $y 0]
  }
  if {$place eq "" || [llength $load_pins] == 0} {
    continue
  }
  lassign $place x y
  insert_buffer -buffer_cell $slew_driver_buffer -load_pins $load_pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name slew_buffer -net_name slew_net
  incr slew_buffers
}
lappend eco_lines "top_eco slew_nets [llength $slew_nets] partition_pins [llength $slew_drivers] buffers $slew_buffers unsplit $slew_unsplit upsized $slew_upsized cloned $slew_cloned kept_for_setup $slew_for_setup skipped $slew_skipped"
eco_legalize

# hold, with the new clock delays
# The hold margin of 15 ps covers what the placement estimates miss
# against sign-off.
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

# changed nets round the tiles
# The incremental global route wires a changed net again from nothing, and
# where the route stage left a channel full it sends the net round the
# tiles. A changed net whose guides reach more than 20 um outside its pins'
# box gets guides over that box on every layer from M1 to M7 instead, and
# the detailed router finds its tracks there. A net counts as changed when
# its pins differ from the route stage's, which includes a net that only
# lost loads to a clone or whose cells were legalized.
# A thin box in a full channel has too few tracks for a long net, so the
# box comes on top of the route stage's guides of the net, or of the net
# that a slew buffer split it from. Those guides hold the tracks that the
# net's old wire gave up.
set box_layers {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  lappend box_layers [[ord::get_db_tech] findLayer $name]
}
set boxed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
    continue
  }
  set name [$net getName]
  if {[dict exists $routed_guides $name] && [lindex [dict get $routed_guides $name] 0] eq [pin_signature $net]} {
    continue
  }
  set pins [detour_box $net]
  if {$pins eq ""} {
    continue
  }
  lassign $pins px0 py0 px1 py1
  $net clearGuides
  set rect [odb::new_Rect [expr {$px0 - $box_margin}] [expr {$py0 - $box_margin}] \
    [expr {$px1 + $box_margin}] [expr {$py1 + $box_margin}]]
  for {set index 0} {$index < [llength $box_layers]} {incr index} {
    set layer [lindex $box_layers $index]
    set above [lindex $box_layers [expr {min($index + 1, [llength $box_layers] - 1)}]]
    odb::dbGuide_create $net $layer $above $rect 0
  }
  set origin $name
  if {[dict exists $split_parent $name]} {
    set origin [dict get $split_parent $name]
  }
  set corridor 0
  if {[dict exists $routed_guides $origin]} {
    set corridor [llength [lindex [dict get $routed_guides $origin] 1]]
    add_guides $net [lindex [dict get $routed_guides $origin] 1]
  }
  puts "top_eco boxed net $name pins [expr {($px1 - $px0) / $dbu}] x [expr {($py1 - $py0) / $dbu}] um, $corridor guides of $origin"
  dict set boxed $name 1
}
lappend eco_lines "top_eco boxed_nets [dict size $boxed]"

# old global routes of unchanged nets
set guides_restored 0
dict for {name entry} $routed_guides {
  lassign $entry signature guides
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $boxed $name] || [pin_signature $net] ne $signature} {
    continue
  }
  if {[guide_list $net] eq $guides} {
    continue
  }
  $net clearGuides
  add_guides $net $guides
  incr guides_restored
}

# detailed route of the whole top
# Routing the changed nets alone stops on pin access at pins that no
# change touched (DRT-1231). Every wire therefore goes, the guides stay,
# and the whole top is routed again as in the route stage.
set unrouted_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted_nets
  }
}
# The router can hold a few shorts through every later iteration, so it
# stops at eco_route_iterations, and each net named in a violation loses
# its wire and is routed again in a repair round of its own. From the
# second round those nets get guides over their pins' box on every layer
# besides their own, and their neighbours at the marker lose their wires
# too, so that the router finds new tracks.
set eco_route_iterations 20
set eco_repair_rounds 3
set eco_drc_file $build_dir/6_eco_drc.rpt

proc eco_detailed_route {drc_file iterations} {
  file delete -force $drc_file
  if {[catch {detailed_route -output_drc $drc_file -droute_end_iter $iterations -verbose 1} message]} {
    write_db $::build_dir/6_eco_failed.odb
    error "eco: detailed route stopped: $message"
  }
  set violations {}
  if {![file exists $drc_file]} {
    return $violations
  }
  set channel [open $drc_file]
  set entry {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      set entry [dict create type $type sources {} box {} layer {}]
    } elseif {[regexp {^srcs:\s*(.*)$} $line -> sources]} {
      dict set entry sources $sources
    } elseif {[regexp {^bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
        $line -> x0 y0 x1 y1 layer]} {
      dict set entry box [list $x0 $y0 $x1 $y1]
      dict set entry layer $layer
      lappend violations $entry
    } elseif {$line ne "" && ![string match "comment:*" $line]} {
      close $channel
      error "eco: unparsed line in $drc_file: $line"
    }
  }
  close $channel
  return $violations
}

# signal nets named in a violation
proc violation_nets {violation} {
  set block [ord::get_db_block]
  set nets {}
  foreach source [regexp -all -inline {\S+} [dict get $violation sources]] {
    if {![regexp {^net:(.+)$} $source -> name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# signal nets whose guides on the marker's layer reach into it, with a
# margin (a wire's own box is not readable from Tcl)
proc neighbour_nets {violation margin} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [lmap value [dict get $violation box] {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set layer_name [dict get $violation layer]
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ne $layer_name} {
        continue
      }
      set box [$guide getBox]
      if {[$box xMin] <= $x1 + $margin && [$box xMax] >= $x0 - $margin
          && [$box yMin] <= $y1 + $margin && [$box yMax] >= $y0 - $margin} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

proc eco_route_with_repair {} {
  upvar #0 eco_drc_file drc_file eco_route_iterations iterations eco_repair_rounds rounds \
    box_layers box_layers box_margin box_margin dbu dbu
  set counts {}
  set violations [eco_detailed_route $drc_file $iterations]
  lappend counts [llength $violations]
  for {set round 1} {$round <= $rounds && [llength $violations] > 0} {incr round} {
    set repair_nets {}
    foreach violation $violations {
      puts "top_eco route round $round violation [dict get $violation type] on [dict get $violation layer]\
        at [dict get $violation box]: [dict get $violation sources]"
      foreach net [violation_nets $violation] {
        dict set repair_nets [$net getName] $net
      }
      if {$round > 1} {
        foreach net [neighbour_nets $violation [expr {$dbu / 2}]] {
          dict set repair_nets [$net getName] $net
        }
      }
    }
    if {[dict size $repair_nets] == 0} {
      break
    }
    dict for {name net} $repair_nets {
      if {$round > 1} {
        set pins [pin_box $net]
        if {$pins ne ""} {
          lassign $pins px0 py0 px1 py1
          set rect [odb::new_Rect [expr {$px0 - $box_margin}] [expr {$py0 - $box_margin}] \
            [expr {$px1 + $box_margin}] [expr {$py1 + $box_margin}]]
          for {set index 0} {$index < [llength $box_layers]} {incr index} {
            set layer [lindex $box_layers $index]
            set above [lindex $box_layers [expr {min($index + 1, [llength $box_layers] - 1)}]]
            odb::dbGuide_create $net $layer $above $rect 0
          }
        }
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "top_eco route round $round: [dict size $repair_nets] nets routed again"
    set violations [eco_detailed_route $drc_file $iterations]
    lappend counts [llength $violations]
  }
  return [list $violations $counts]
}

lassign [eco_route_with_repair] violations eco_violation_counts
set eco_violations [llength $violations]

set eco_lines [concat $eco_lines $shift_lines $port_lines [list \
  "top_eco new_cells $new_cells changed_cells $changed_cells rewired_nets [dict size $rewired] routed_again $unrouted_nets" \
  "top_eco port_clock_delay_buffers $port_buffers" \
  "top_eco guides_restored $guides_restored" \
  "top_eco routing_violations $eco_violations after rounds [join $eco_violation_counts ,]"]]
if {$eco_violations > 0} {
  puts "eco: $eco_violations routing violations after the top's ECO (see $eco_drc_file)"
  write_db $build_dir/6_eco_failed.odb
  exit 1
}

# threshold swaps on the routed ECO
# Hold repair above works on placement estimates and can leave paths that
# met setup failing once routed. The routed ECO is extracted again, and
# cells on setup misses take faster flavours while their own hold slack
# stays above the port paths' target, after which port endpoints below
# that target take slower flavours where their setup allows. Swaps keep
# the layout, so nothing is routed again.
set routed_database $build_dir/6_eco_routed.odb
write_db $routed_database
extract_level $routed_database $build_dir/6_eco_extract_routed.log
set swap_lines [list "top_eco routed setup_wns_ps [worst $slow_corner max] hold_wns_ps [worst $fast_corner min]"]
set slew_pins 0
foreach entry [slow_nets $slew_limit] {
  incr slew_pins [lindex $entry 3]
}
lappend swap_lines "top_eco routed slew_pins_over_limit $slew_pins"

# A swap is kept only if the cell's own slack on the other side stays
# above its floor. The hold floor is the port paths' target, and the 8 ps
# setup floor covers the few picoseconds by which sign-off reads below
# this flow.
set swap_hold_floor $port_hold_target
set swap_setup_floor 8.0
# Setup swaps start below the guard of the hold repair above.
set swap_setup_target $setup_guard
proc swap_within {inst output order side floor} {
  set master [$inst getMaster]
  if {![swap_to $inst $order]} {
    return 0
  }
  set slack [get_property $output [expr {$side eq "hold" ? "slack_min" : "slack_max"}]]
  # A slower flavour drives less, so its slew is held to the split threshold.
  set slew [get_property $output slew_max]
  if {[string is double -strict $slack] && $slack >= $floor
      && ($side eq "hold" || $slew <= $::slew_threshold)} {
    return 1
  }
  $inst swapMaster $master
  return 0
}

# late repair on the routed wires
# The slew and setup steps above read placement estimates and the route
# stage's wires, and the whole top is routed again after them, so a net can
# come out longer and a path slower than they saw. On the extracted wires,
# each load still over the split threshold gets buffers along its final
# route, and each cell on a path under the late setup target takes a faster
# flavour or the next larger size of its kind where its hold allows. Only
# the nets of those cells are routed again, by the incremental global and
# detailed router, and the top is extracted once more.
set late_setup_target 20.0
set late_rounds 4
set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# larger sizes of one kind, smallest first
set sizes {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)_(ASAP7_75t_(?:SL|L|R))$} [$master getName] -> stem drive suffix]} {
      dict lappend sizes "$stem $suffix" [list [expr {[$master getWidth] * [$master getHeight]}] $master]
    }
  }
}
proc larger_size {inst} {
  upvar #0 sizes sizes
  set master [$inst getMaster]
  if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)_(ASAP7_75t_(?:SL|L|R))$} [$master getName] -> stem drive suffix]
      || ![dict exists $sizes "$stem $suffix"]} {
    return NULL
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set terms [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  foreach entry [lsort -integer -index 0 [dict get $sizes "$stem $suffix"]] {
    lassign $entry other_area other
    if {$other_area > $area && [lsort [lmap mterm [$other getMTerms] {$mterm getName}]] eq $terms} {
      return $other
    }
  }
  return NULL
}

set late_flavours 0
set late_sizes 0
for {set round 0} {$round < $late_rounds} {incr round} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -corner $slow_corner -group_path_count 100 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $late_setup_target] {
    lappend candidates [list [get_property $path endpoint] [path_cells $path]]
  }
  set changed 0
  foreach entry $candidates {
    lassign $entry endpoint cells
    foreach cell $cells {
      set slack [get_property $endpoint slack_max]
      if {![string is double -strict $slack] || $slack >= $late_setup_target} {
        break
      }
      lassign $cell inst output
      if {[swap_within $inst $output $faster hold $port_hold_target]} {
        incr late_flavours
        incr changed
        continue
      }
      set master [$inst getMaster]
      set larger [larger_size $inst]
      if {$larger eq "NULL"} {
        continue
      }
      $inst swapMaster $larger
      set after [get_property $endpoint slack_max]
      set hold [get_property $output slack_min]
      if {[string is double -strict $after] && $after > $slack + 0.5
          && [string is double -strict $hold] && $hold >= $port_hold_target} {
        incr late_sizes
        incr changed
      } else {
        $inst swapMaster $master
      }
    }
  }
  if {$changed == 0} {
    break
  }
}

# useful skew at port registers
# A register whose setup from a port still misses after sizing, with every
# gate on the path already at its fastest, takes one clock delay buffer
# ahead of its own clock pin. Its hold and the setup of the paths that it
# launches must pay for that, at the fast corner's share of the buffer's
# delay on top of the port paths' hold target.
set late_skew_buffers 0
set skewed {}
foreach path [find_timing_paths -path_delay max -corner $slow_corner -group_path_count 100 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
  set endpoint [get_property $path endpoint]
  if {[get_property $endpoint is_port]} {
    continue
  }
  set cell [get_cells -of_objects $endpoint]
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [dict exists $skewed [$inst getName]] || ![dict exists $port_cells [$inst getName]]
      || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set launch_slack 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set launch_slack [expr {min($launch_slack, $slack)}]
    }
  }
  set hold 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[string match */CLK [get_full_name $pin]]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      set hold [expr {min($hold, $slack)}]
    }
  }
  puts [format "top_eco late skew %s setup %.1f launch %.1f hold %.1f" [$inst getName] \
    [get_property $endpoint slack_max] $launch_slack $hold]
  if {$launch_slack < 2 * $clock_delay_step + $setup_guard || $hold < $port_hold_target + 0.7 * $clock_delay_step} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set leaf [$iterm getNet]
  set kept [$leaf isDoNotTouch]
  $leaf setDoNotTouch 0
  lassign [$iterm getAvgXY] found x y
  lassign [new_buffer $clock_delay_buffer late_clock_delay_$late_skew_buffers [microns $x] [microns $y] $leaf] \
    delay_inst delay_net
  $iterm disconnect
  $iterm connect $delay_net
  $leaf setDoNotTouch $kept
  dict set skewed [$inst getName] 1
  incr late_skew_buffers
}

# slew splits along the final routes
# A net still over the threshold here is short, often about 100 um of
# wire with no row beside its far end, so the late step cuts every 40 um.
set late_splits {}
set split_step $slew_step
set slew_step 40.0
set late_unsplit 0
foreach entry [slow_nets $slew_threshold] {
  lassign $entry net driver loads
  if {[[[$driver getInst] getMaster] isBlock] || [llength [$net getBTerms]] > 0 || [$net getWire] eq "NULL"} {
    incr late_unsplit
    continue
  }
  set graph [route_graph $net]
  set start [nearest_node $graph {*}[pin_center $driver]]
  foreach iterm $loads {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin slew_max] <= $slew_threshold} {
      continue
    }
    set cuts [path_cuts [route_path $graph $start [nearest_node $graph {*}[pin_center $iterm]]]]
    set paid [affordable_cuts $cuts [worst_slack [list $iterm]] [cut_cost [list $iterm]]]
    puts [format "top_eco late slew net %s load %s slew %.1f cuts %d paid %d" [$net getName] [[$iterm getInst] getName] \
      [get_property $pin slew_max] [llength $cuts] [llength $paid]]
    if {[llength $paid] == 0} {
      incr late_unsplit
    } else {
      lappend late_splits [list $net [list $iterm] $paid]
    }
  }
}
set slew_step $split_step
if {[llength $late_splits] > 0} {
  estimate_parasitics -placement
}
set late_buffers 0
foreach entry $late_splits {
  lassign $entry net loads cuts
  set load_pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  foreach cut [lreverse $cuts] {
    lassign $cut x y
    set buffer [insert_buffer -buffer_cell $slew_buffer -load_pins $load_pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name late_slew_buffer -net_name late_slew_net]
    set load_pins [get_pins "[get_full_name $buffer]/A"]
    foreach iterm [[sta::sta_to_db_inst $buffer] getITerms] {
      set piece [$iterm getNet]
      if {$piece ne "NULL" && ![dict exists $routed_guides [$piece getName]]
          && ![dict exists $split_parent [$piece getName]]} {
        dict set split_parent [$piece getName] [$net getName]
      }
    }
    incr late_buffers
  }
}
eco_legalize

# Nets of new, resized or moved cells lose their wires, and get the route
# stage's guides of themselves or of the net they were split from beside
# their new global route.
set late_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name]
      && [dict get $placed_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set late_nets [$net getName] $net
    }
  }
}
dict for {name net} $late_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build_dir/6_eco_late_congestion.rpt
dict for {name net} $late_nets {
  set origin $name
  if {[dict exists $split_parent $name]} {
    set origin [dict get $split_parent $name]
  }
  if {[dict exists $routed_guides $origin]} {
    add_guides $net [lindex [dict get $routed_guides $origin] 1]
  }
}
lappend swap_lines "top_eco late flavours $late_flavours sizes $late_sizes skew_buffers $late_skew_buffers slew_splits [llength $late_splits] buffers $late_buffers unsplit $late_unsplit nets_routed_again [dict size $late_nets]"
if {[dict size $late_nets] > 0} {
  lassign [eco_route_with_repair] violations late_counts
  lappend swap_lines "top_eco late routing_violations [llength $violations] after rounds [join $late_counts ,]"
  if {[llength $violations] > 0} {
    puts "eco: [llength $violations] routing violations after the late repair (see $eco_drc_file)"
    write_db $build_dir/6_eco_failed.odb
    exit 1
  }
  write_db $routed_database
  extract_level $routed_database $build_dir/6_eco_extract_late.log
}
lappend swap_lines "top_eco late setup_wns_ps [worst $slow_corner max] hold_wns_ps [worst $fast_corner min]"
set slew_pins 0
foreach entry [slow_nets $slew_limit] {
  incr slew_pins [lindex $entry 3]
}
lappend swap_lines "top_eco late slew_pins_over_limit $slew_pins"

# Drivers of the nets still over the limit take faster flavours, which
# drive harder with the same layout, where their hold allows.
set final_slew_swaps 0
for {set round 0} {$round < 2} {incr round} {
  set swapped 0
  foreach entry [slow_nets [expr {0.95 * $slew_limit}]] {
    set driver [lindex $entry 1]
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
      continue
    }
    set output [get_pins -quiet "[$inst getName]/[[$driver getMTerm] getName]"]
    if {[llength $output] == 1} {
      incr swapped [swap_within $inst $output $faster hold $swap_hold_floor]
    }
  }
  incr final_slew_swaps $swapped
  if {$swapped == 0} {
    break
  }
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

# core register skew
# The routed core registers can spread as far as the 60 ps skew target.
# The buffers above the earliest register, up to its clock gate, take
# slower flavours one step at a time, the highest first, so that a whole
# subtree moves together. A swap is kept where the skew does not grow, the
# subtree's earliest register rises, the registers' setup from their
# outputs and hold into their inputs stay above the floors, and the clock
# slew stays under 60 ps.
set skew_goal 50.0
set routed_hold_target 10.0
set skew_setup_floor 20.0
set skew_clock_slew 60.0
set skew_rounds 24

proc core_clock_arrivals {} {
  upvar #0 slow_corner slow_corner
  set times {}
  dict for {pin by_corner} [dict get [::clock_arrival::latencies {}] core_clk] {
    if {![dict exists $by_corner $slow_corner]} {
      continue
    }
    set arrival [expr {[dict get $by_corner $slow_corner] * 1e12}]
    set master [[[$pin instance] cell] name]
    if {[[[ord::get_db] findMaster $master] isBlock]} {
      set arrival [expr {$arrival + [view_insertion $master [file tail [get_full_name $pin]]]}]
    }
    lappend times [list $arrival [get_full_name $pin]]
  }
  return [lsort -real -index 0 $times]
}

# the cell that drives a clock input, or ""
proc clock_source {input} {
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Registers below a clock buffer, through buffers and gates, or "blocked"
# where a partition, a macro or another cell hangs below it.
proc clock_subtree {inst} {
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set child [$load getInst]
      set master [$child getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} {
        return blocked
      }
      if {[regexp {^(BUF|ICG)} [$master getName]]} {
        set below [clock_subtree $child]
        if {$below eq "blocked"} {
          return blocked
        }
        lappend registers {*}$below
      } elseif {[$master isSequential]} {
        lappend registers $child
      } else {
        return blocked
      }
    }
  }
  return $registers
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc exact_pin {inst iterm} {
  return [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
}

proc register_slacks {registers} {
  set setup {}
  set hold {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      set pin [exact_pin $inst $iterm]
      if {[llength $pin] != 1} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
          lappend setup $slack
        }
      } elseif {[$iterm isInputSignal]} {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack]} {
          lappend hold $slack
        }
      }
    }
  }
  return [list [expr {[llength $setup] ? [tcl::mathfunc::min {*}$setup] : 1e9}] \
    [expr {[llength $hold] ? [tcl::mathfunc::min {*}$hold] : 1e9}]]
}

proc clock_load_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach pin [get_pins -of_objects [get_nets -of_objects [exact_pin $inst $iterm]]] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# earliest arrival among the registers of a subtree
proc subtree_earliest {arrivals registers} {
  set names {}
  foreach inst $registers {
    dict set names [string map {\\ {}} [$inst getName]] 1
  }
  foreach entry $arrivals {
    if {[dict exists $names [file dirname [lindex $entry 1]]]} {
      return [lindex $entry 0]
    }
  }
  return 0.0
}

set skew_swaps 0
set arrivals [core_clock_arrivals]
set skew_before [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]
set skew_now $skew_before
for {set round 0} {$round < $skew_rounds && $skew_now > $skew_goal} {incr round} {
  set earliest [lindex $arrivals 0 1]
  set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $earliest]]]
  set candidates {}
  for {set source [clock_source [$inst findITerm [file tail $earliest]]]} {$source ne ""} \
      {set source [clock_source [clock_input $source]]} {
    if {![string match BUF* [[$source getMaster] getName]]} {
      break
    }
    set registers [clock_subtree $source]
    if {$registers eq "blocked"} {
      break
    }
    set candidates [linsert $candidates 0 [list $source $registers]]
  }
  set kept ""
  foreach candidate $candidates {
    lassign $candidate source registers
    lassign [register_slacks $registers] setup_before hold_before
    set master [$source getMaster]
    if {![swap_to $source $slower]} {
      continue
    }
    set trial [core_clock_arrivals]
    set skew_trial [expr {[lindex $trial end 0] - [lindex $trial 0 0]}]
    lassign [register_slacks $registers] setup_after hold_after
    set risen [expr {[subtree_earliest $trial $registers] - [subtree_earliest $arrivals $registers]}]
    if {$skew_trial <= $skew_now + 0.05 && $risen >= 0.5
        && ($setup_after >= $skew_setup_floor || $setup_after >= $setup_before)
        && ($hold_after >= $routed_hold_target || $hold_after >= $hold_before)
        && [clock_load_slew $source] <= $skew_clock_slew} {
      set kept $source
      lappend swap_lines [format "top_eco skew_swap %s %s skew %.1f setup %.1f hold %.1f" \
        [$source getName] [[$source getMaster] getName] $skew_trial $setup_after $hold_after]
      set arrivals $trial
      set skew_now $skew_trial
      incr skew_swaps
      break
    }
    $source swapMaster $master
  }
  if {$kept eq ""} {
    break
  }
}
lappend swap_lines [format "top_eco skew_swaps %d core_clk skew %.1f then %.1f ps" $skew_swaps $skew_before $skew_now]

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
# Every other endpoint under the hold target on the extracted wires, the
# macros' pins among them, takes slower flavours along its path the same
# way, since routing can take tens of picoseconds from hold read on the
# ECO's estimates.
for {set round 0} {$round < $eco_rounds} {incr round} {
  set paths [find_timing_paths -path_delay min -corner $fast_corner -group_path_count 200 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $routed_hold_target]
  set candidates {}
  foreach path $paths {
    lappend candidates [list [get_property $path endpoint] [path_cells $path]]
  }
  set swapped 0
  foreach entry $candidates {
    lassign $entry pin cells
    foreach cell $cells {
      if {[get_property $pin slack_min] >= $routed_hold_target} {
        break
      }
      lassign $cell inst output
      incr swapped [swap_within $inst $output $slower setup $swap_setup_floor]
    }
  }
  incr final_hold_swaps $swapped
  if {$swapped == 0} {
    break
  }
}

set slew_pins 0
foreach entry [slow_nets $slew_limit] {
  incr slew_pins [lindex $entry 3]
}
lappend swap_lines "top_eco routed_swaps slew $final_slew_swaps setup $final_setup_swaps hold $final_hold_swaps slew_pins_after $slew_pins"
set eco_lines [concat $eco_lines $swap_lines]
