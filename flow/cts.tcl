# Clock tree of one level
source flow/common.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set_thread_count $::env(NUM_THREADS)

set block [ord::get_db_block]
set build_dir build/$level
set report_file $build_dir/5_cts.rpt
set failures {}
set cts_start [clock seconds]

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "cts: FAIL $message"
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set_wire_rc -clock -layer $cts_wire_layer
# The tree is built and repaired to 95% of the slew limit, which the
# builder's leaves otherwise overran by a fraction of a picosecond.
set cts_build_slew [expr {0.95 * $cts_max_slew}]
set_max_transition $cts_build_slew -clock_path [all_clocks]

# detached macro clock pins
set detached {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set matched 0
  foreach pattern $cts_detached_macros {
    if {[string match $pattern [$master getName]]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {![sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} {
      continue
    }
    lappend detached [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $detached] macro clock pins detached"

# tree
# With the core clock starting on the PLL's output pin, the tree builder's
# latency balancing finds no clock path to the gated registers and then
# crashes, so while the tree is built the clock starts at the mux's output.
# The SDC read after the tree puts it back on the PLL.
if {[info exists core_mux_pattern]} {
  set core_mux_output [get_pins -of_objects [get_cells $core_mux_pattern -filter "ref_name =~ AO22*"] \
    -filter "direction == output"]
  if {[llength $core_mux_output] != 1} {
    fail "core clock mux output not found ([llength $core_mux_output] pins)"
  } else {
    create_clock -name core_clk -period [get_property [get_clocks core_clk] period] $core_mux_output
  }
}
set report_lines {}
if {[info exists clock_trunks]} {
  source flow/clock_trunks.tcl
} else {
  clock_tree_synthesis \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -repair_clock_nets
}

# leaf buffers
# Below about 200 sinks the builder skips clustering and ends the H-tree in
# sixteen tree buffers on one net, whose inputs made it the slowest net of
# the tree. Leaves that drive only registers and dummy loads are swapped to
# the smaller leaf buffer.
if {[info exists cts_leaf_buffer]} {
  set leaf_master [[ord::get_db] findMaster $cts_leaf_buffer]
  set resized 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [$inst getMaster] eq $leaf_master} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set registers_only 1
    foreach iterm [[$output getNet] getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [string match clkload* [$load getName]]} {
        continue
      }
      if {![[$load getMaster] isSequential]} {
        set registers_only 0
      }
    }
    if {$registers_only} {
      $inst swapMaster $leaf_master
      incr resized
    }
  }
  puts "cts: $resized leaf buffers resized to $cts_leaf_buffer"
}

# Each detached macro clock pin gets a buffer of its own, a twin of the
# nearest register leaf buffer and driven from the same net, so that the
# macro is clocked at the flops' depth. Hung on the leaf net itself, the
# macro's pins (25 fF each) pushed the leaf's slew past 150 ps, and a bank's
# two pins on one twin still took its output to 77 ps at slow.
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_register 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set has_register 1
      } elseif {[string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$has_register && $current ne $net} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# register leaves, found before any twin joins them
set leaf_drivers {}
foreach entry $detached {
  set root_name [lindex $entry 1]
  if {[dict exists $leaf_drivers $root_name]} {
    continue
  }
  set drivers {}
  foreach leaf [clock_leaves [$block findNet $root_name]] {
    set driver [net_driver $leaf]
    if {$driver ne "NULL"} {
      lappend drivers $driver
    }
  }
  dict set leaf_drivers $root_name $drivers
}

set macro_index 0
set macro_twins {}
foreach entry $detached {
  lassign $entry iterm root_name
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set best NULL
  set best_distance 0
  foreach driver [dict get $leaf_drivers $root_name] {
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    fail "no register leaf of $root_name for [$iterm getName]"
    $iterm connect [$block findNet $root_name]
    continue
  }

  set leaf_buffer [$best getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$macro_index]
  set net [odb::dbNet_create $block clknet_macro_$macro_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # just outside the macro edge that holds the pin; legalized below
  set box [$inst getBBox]
  set width [[$leaf_buffer getMaster] getWidth]
  set gap [expr {[$block getDbUnitsPerMicron] / 2}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $width - $gap}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s from %s, beside %s" [$iterm getName] [$buffer getName] \
    [$parent getName] [$leaf_buffer getName]]
  lappend macro_twins [list $buffer $leaf_buffer]
  incr macro_index
}
legalize

# constraints against the built tree
# Port delays count from the registers' mean clock arrival, which the SDC
# finds only once the tree is built and the clocks propagated.
set ::clock_tree_built 1
read_flow_sdc $sdc_file
set_propagated_clock [all_clocks]
set_max_transition $cts_build_slew -clock_path [all_clocks]
estimate_parasitics -placement
# A level can cap the length of its clock nets, where the tree builder's
# taps run long: at the top, a partition pin's net ran 130 um (206 ps).
if {[info exists cts_clock_wire_length]} {
  repair_clock_nets -max_wire_length $cts_clock_wire_length
} else {
  repair_clock_nets
}
if {[info exists clock_trunks]} {
  balance_clock_taps cts {estimate_parasitics -placement} {legalize}

  # A macro's twin hangs where its leaf buffer now takes its clock, behind
  # any delay buffers that the balancing put ahead of that leaf.
  foreach pair $macro_twins {
    lassign $pair twin leaf
    set twin_input [$twin findITerm A]
    $twin_input disconnect
    $twin_input connect [[$leaf findITerm A] getNet]
  }
  match_scan_clock
  legalize
  estimate_parasitics -placement
}

# repair
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $cts_hold_margin

# far sinks
# A register that the tree left at the end of a long leaf wire gets a clock
# buffer of its own beside it. At the top the core reset's lock
# synchronizer stands between the north tiles, 96 um from its leaf
# buffer, which puts its clock pin over the limit at SS.
set far_sinks 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $cts_build_slew} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell [lindex $cts_buffers 0] -load_pins $pin \
    -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
    -buffer_name clkfar -net_name clkfar_net
  puts [format "cts: far sink %s at %.1f ps gets a buffer" [get_full_name $pin] $slew]
  incr far_sinks
}
lappend report_lines "far_sink_buffers $far_sinks"
legalize
optimize_mirroring
check_placement -verbose

global_connect
write_db $build_dir/5_cts.odb

# reports
estimate_parasitics -placement
set channel [open $report_file w]

proc report {channel text} {
  puts $channel $text
  puts $text
}

proc path_slacks {corner delay group} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -path_group $group \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend slacks [get_property $path slack]
  }
  return $slacks
}

report $channel "level $level"
foreach line $report_lines {
  report $channel $line
}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set setup [path_slacks $slow_corner max $name]
  set hold [path_slacks $fast_corner min $name]
  set tns 0.0
  foreach slack $setup {
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
    }
  }
  set worst_setup [expr {[llength $setup] ? [format %.1f [tcl::mathfunc::min {*}$setup]] : "none"}]
  set worst_hold [expr {[llength $hold] ? [format %.1f [tcl::mathfunc::min {*}$hold]] : "none"}]
  report $channel [format "clock %-11s setup_wns_ps %s tns_ps %.1f hold_wns_ps %s endpoints %d" \
    $name $worst_setup $tns $worst_hold [llength $setup]]

  # insertion delay and skew over the register clock pins, macros included
  lassign [::clock_arrival::measure $name] measured pins means
  foreach corner $corners {
    set times {}
    dict for {pin by_corner} $pins {
      if {[dict exists $by_corner $corner]} {
        lappend times [sta::time_sta_ui [dict get $by_corner $corner]]
      }
    }
    if {[llength $times] == 0} {
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    report $channel [format "clock %-11s corner %-5s insertion_ps min %.1f mean %.1f max %.1f skew_ps %.1f sinks %d" \
      $name $corner $low [mean_clock_arrival $name $corner] $high [expr {$high - $low}] [llength $times]]
  }
}

utl::redirectStringBegin
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
set totals [string map {"\n" ", "} [string trim [utl::redirectStringEnd]]]
report $channel "all groups: $totals"

# clock-pin slew at the slow corner, the worst case of the typical limit
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
report $channel [format "clock_pin_slew_ps slow %.1f at %s" $worst_slew $worst_pin]
if {$worst_slew > $cts_max_slew} {
  fail [format "clock-pin slew %.1f ps at %s over %s ps" $worst_slew $worst_pin $cts_max_slew]
}

set buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr buffers
  }
}
report $channel "clock_buffers $buffers"
report $channel "run_time_s [expr {[clock seconds] - $cts_start}]"
close $channel

report_clock_skew -setup -digits 1 >> $report_file
report_clock_skew -hold -digits 1 >> $report_file
report_checks -path_delay max -corner $slow_corner -group_path_count 3 -format full_clock_expanded \
  > $build_dir/5_cts_setup.rpt
report_checks -path_delay min -corner $fast_corner -group_path_count 3 -format full_clock_expanded \
  > $build_dir/5_cts_hold.rpt

if {[llength $failures] > 0} {
  puts "cts: [llength $failures] failures"
  exit 1
}
