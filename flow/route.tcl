# Global and detailed routing of one level
set ::clock_tree_built 1
source flow/common.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set_thread_count $::env(NUM_THREADS)

set block [ord::get_db_block]
set build_dir build/$level
set report_file $build_dir/6_route.rpt
set failures {}
set route_start [clock seconds]

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "route: FAIL $message"
}

proc path_slacks {corner delay} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend slacks [get_property $path slack]
  }
  return $slacks
}

proc slack_summary {label} {
  upvar #0 slow_corner slow_corner fast_corner fast_corner
  set setup [path_slacks $slow_corner max]
  set hold [path_slacks $fast_corner min]
  set tns 0.0
  foreach slack $setup {
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
    }
  }
  return [format "%s setup_wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f" $label \
    [tcl::mathfunc::min {*}$setup] $tns [tcl::mathfunc::min {*}$hold]]
}

# The total overflow is the last figure of the congestion table's Total row.
proc route_overflow {log} {
  set overflow ""
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> count]} {
      set overflow $count
    }
  }
  return $overflow
}

set_wire_rc -clock -layer $cts_wire_layer
set_propagated_clock [all_clocks]

# global route
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
set_global_routing_layer_adjustment [join $route_layers -] $route_adjustment
utl::teeStringBegin
set routed [catch {global_route -congestion_report_file $build_dir/6_route_congestion.rpt -verbose} message]
set route_log [utl::teeStringEnd]
if {$routed != 0} {
  puts "route: global route failed: $message"
  write_db $build_dir/6_route_failed.odb
  exit 1
}
set overflow [route_overflow $route_log]
if {$overflow eq ""} {
  fail "no congestion table in the global router's output"
} elseif {$overflow > 0} {
  fail "global route overflow $overflow"
}

# repair on global routes
estimate_parasitics -global_routing
set before_repair [slack_summary "global_route"]
# A level can leave repair to the tree stage. At the top, repair here put
# long-wire buffers over the partitions, which legalization could not place
# (DPL-0036), and each hold buffer cost a legalization pass of a minute.
set final_overflow $overflow

# A level can bring its own repair on global routes.
if {[info exists route_repair_script]} {
  source $route_repair_script
} elseif {![info exists route_repair] || $route_repair} {
  repair_design -slew_margin 10 -cap_margin 10

  # Long-wire buffers can land over a partition, where there are no rows,
  # and the default search stops short of the nearest channel. A level
  # with partitions sets a reach (sites, rows) that spans half of one.
  set placement_reach {200 100}
  if {[info exists route_placement_reach]} {
    set placement_reach $route_placement_reach
  }
  global_route -start_incremental
  clear_of_blocks
  detailed_placement -max_displacement $placement_reach
  global_route -end_incremental -congestion_report_file $build_dir/6_route_congestion_design.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0 -repair_tns 100
  repair_timing -hold -hold_margin $route_hold_margin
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
}
estimate_parasitics -global_routing
set after_repair [slack_summary "global_route_repaired"]

# antennas
if {[check_antennas] > 0} {
  repair_antennas -iterations 5
  check_placement -verbose
}

# detailed route
set drc_file $build_dir/6_route_drc.rpt
file delete -force $drc_file
utl::teeStringBegin
detailed_route -output_drc $drc_file -output_maze $build_dir/6_route_maze.log -verbose 1
set detail_log [utl::teeStringEnd]
set wire_length [lindex [regexp -all -inline -line {^Total wire length = (\d+) um} $detail_log] end]
set vias [lindex [regexp -all -inline -line {^Total number of vias = (\d+)} $detail_log] end]
set violations 0
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $channel
}
if {$violations > 0} {
  fail "$violations routing violations left"
}
set antenna_nets [check_antennas -report_file $build_dir/6_route_antenna.rpt]
if {$antenna_nets > 0} {
  fail "$antenna_nets nets break the antenna rules"
}

global_connect
write_db $build_dir/6_route.odb

# reports
set channel [open $report_file w]
foreach line [list \
    "level $level" \
    "global_route_overflow $overflow" \
    "global_route_overflow_after_repair $final_overflow" \
    $before_repair \
    $after_repair \
    "routing_violations $violations" \
    "antenna_nets $antenna_nets" \
    "wire_length_um $wire_length vias $vias" \
    "run_time_s [expr {[clock seconds] - $route_start}]"] {
  puts $channel $line
  puts $line
}
close $channel

if {[llength $failures] > 0} {
  puts "route: [llength $failures] failures"
  exit 1
}
