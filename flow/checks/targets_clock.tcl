# Clock tree targets of a routed level at one corner in one mode (env LEVEL, CHECKPOINT, CORNERS, MODE, SPEF, optional CHECK_SDC)

# Sign-off's own check holds only the registers on port paths to 30 ps of the mean; this limit is the whole tree.
set skew_limit 60
set skew_clocks {core_clk fabric_clk}
set skew_corner slow
set skew_mode func

# The kit's sign-off clock-pin slew limit is 60 ps at typical. The tree is
# repaired to 75 ps at slow, which is about 1.3 times slower.
set slew_limit(slow) 75
set slew_limit(typical) 60
set slew_limit(fast) 60

# Overrides only tighten a limit; the failure tests use them.
if {[info exists ::env(CHECK_SKEW_LIMIT)]} {
  set skew_limit [expr {min($skew_limit, $::env(CHECK_SKEW_LIMIT))}]
}
if {[info exists ::env(CHECK_SLEW_LIMIT)]} {
  foreach name [array names slew_limit] {
    set slew_limit($name) [expr {min($slew_limit($name), $::env(CHECK_SLEW_LIMIT))}]
  }
}

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNERS)
set sdc_file constraints/$level.$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc_file $::env(CHECK_SDC)
}
if {[llength $corner] != 1 || ![info exists slew_limit($corner)]} {
  puts "targets: MISS clocks:$mode:$corner: one of the corners [array names slew_limit] is needed per session"
  exit 1
}

# design, one corner, extracted parasitics, sign-off's constraints alone
set ::clock_tree_built 1
set ::signoff_constraints_only 1
source flow/common.tcl
read_spef -corner $corner $::env(SPEF)
set_propagated_clock [all_clocks]

set failed 0

proc partition_insertion {master pin corner} {
  set channel [open build/$master/${master}_$corner.lib]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "pin(" $text [expr {$start + 5}]]
  set section [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  if {$start < 0 || ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)} $section -> value]} {
    error "targets: no max_clock_tree_path on $master/$pin at $corner"
  }
  return $value
}

proc result {item ok message} {
  upvar #0 failed failed
  if {$ok} {
    puts "targets: ok   $item: $message"
  } else {
    incr failed
    puts "targets: MISS $item: $message"
  }
}

# insertion delay and skew
# Sign-off's own measure in sdc.tcl leaves macros out; its register latencies
# with an empty skip list keep the macros' clock pins.
set latencies [::clock_arrival::latencies {}]
set macro_cells [::clock_arrival::macros]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[$clock is_virtual]} {
    continue
  }
  set item clock_tree:$mode:$name:$corner
  # The top's ref_clk clocks the PLL alone and has no register to reach.
  if {![dict exists $latencies $name]} {
    result $item [expr {$name ni $skew_clocks}] "reaches no register clock pin"
    continue
  }
  set times {}
  set macro_pins 0
  dict for {pin by_corner} [dict get $latencies $name] {
    if {![dict exists $by_corner $corner]} {
      continue
    }
    set arrival [sta::time_sta_ui [dict get $by_corner $corner]]
    set cell_name [[[$pin instance] cell] name]
    if {$cell_name in $macro_cells} {
      incr macro_pins
    }
    # A hardened partition's clock pin counts with its view's insertion
    # delay, so that the skew is the one at its flops.
    if {$cell_name in $partitions} {
      set arrival [expr {$arrival + [partition_insertion $cell_name [lindex [split [get_full_name $pin] /] end] $corner]}]
    }
    lappend times $arrival
  }
  if {[llength $times] == 0} {
    result $item 0 "no latency at $corner"
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$high - $low}]
  set figures [format "insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" $low $mean $high $skew]
  set sinks "[llength $times] sinks, $macro_pins of them macro pins"
  if {$name in $skew_clocks && $corner eq $skew_corner && $mode eq $skew_mode} {
    result $item [expr {$skew <= $skew_limit}] "$figures (at most $skew_limit), $sinks"
  } else {
    result $item 1 "$figures (no limit), $sinks"
  }
}

# clock-path slew limits of the SDC, read back as the session holds them
set limit $slew_limit($corner)
set source "$corner target"
set unread {}
set sdc_copy [file tempfile sdc_name .sdc]
close $sdc_copy
write_sdc $sdc_name
set channel [open $sdc_name]
foreach line [split [read $channel] \n] {
  if {![string match set_max_transition* $line] || [string first -clock_path $line] < 0} {
    continue
  }
  if {![regexp {\s(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)\s} $line -> value]} {
    lappend unread $line
    continue
  }
  if {$value < $limit} {
    set limit [format %g $value]
    set source "SDC -clock_path"
  }
}
close $channel
file delete $sdc_name

# slew at every pin of the clock network
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}
set worst 0.0
set worst_pin none
set over {}
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    lappend unread [get_full_name $pin]
    continue
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    lappend over [format "%s %.1f" [get_full_name $pin] $slew]
  }
}
result clock_slew:$mode:$corner [expr {[llength $clock_pins] > 0 && [llength $over] == 0 && [llength $unread] == 0}] \
  [format "%d clock network pins, worst %.1f ps at %s (at most %s, %s), %d over %s%s" \
    [llength $clock_pins] $worst $worst_pin $limit $source [llength $over] [lrange $over 0 4] \
    [expr {[llength $unread] ? ", unread: [lrange $unread 0 2]" : ""}]]

if {$failed > 0} {
  exit 1
}
