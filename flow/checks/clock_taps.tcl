# Latency of every clock tap, skew, insertion delay and clock slew of a level with trunks
# (LEVEL, CHECKPOINT; PARASITICS = placement, global_route or spef)
set ::clock_tree_built 1
source flow/common.tcl
source flow/settings/$level.tcl
source flow/clock_tap_procs.tcl
set build_dir build/$level

set block [ord::get_db_block]
set parasitics placement
if {[info exists ::env(PARASITICS)]} {
  set parasitics $::env(PARASITICS)
}
set_propagated_clock [all_clocks]
if {$parasitics eq "spef"} {
  foreach corner $corners {
    read_spef -corner $corner [file rootname $checkpoint]_$corner.spef
  }
} elseif {$parasitics eq "global_route"} {
  set_wire_rc -clock -layer $cts_wire_layer
  set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
  set_global_routing_layer_adjustment [join $route_layers -] $route_adjustment
  global_route -congestion_report_file $build_dir/clock_taps_congestion.rpt -verbose
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer $cts_wire_layer
  estimate_parasitics -placement
}

# taps
set failures 0
set latest {}
set earliest {}
foreach tap [find_clock_taps] {
  lassign $tap clock inst
  set name [$inst getName]
  set value [::clock_trunks::tap_latency $tap]
  if {$value eq ""} {
    puts "clock_taps: FAIL no sinks below $name"
    incr failures
    continue
  }
  puts [format "tap %-32s %-10s latency_ps %7.1f" $name $clock $value]
  if {![dict exists $latest $clock] || $value > [dict get $latest $clock]} {
    dict set latest $clock $value
  }
  if {![dict exists $earliest $clock] || $value < [dict get $earliest $clock]} {
    dict set earliest $clock $value
  }
}
dict for {clock value} $latest {
  puts [format "clock %-10s parasitics %s tap_latency_ps min %.1f max %.1f spread %.1f" $clock $parasitics \
    [dict get $earliest $clock] $value [expr {$value - [dict get $earliest $clock]}]]
}

# register clock pins
foreach clock [all_clocks] {
  set times {}
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
    lappend times [get_property $pin arrival_max_rise]
  }
  if {[llength $times] > 0} {
    puts [format "clock %-10s register_insertion_ps min %.1f max %.1f skew %.1f pins %d" [get_name $clock] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $times]]
  }
}

# clock slew at every pin of the tree
set worst 0.0
set worst_pin ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] == 0} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "clock_slew_ps worst %.1f at %s" $worst $worst_pin]
if {$failures > 0} {
  exit 1
}
