# Flat timing of a level over its partitions' routed netlists: sta -exit flow/flat_timing.tcl, with MODE and CORNER set

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting LEVEL gridder_top]
set mode [setting MODE func]
set corner [setting CORNER slow]
set inputs [setting FLAT_BUILD_DIR build]
set out_dir [setting FLAT_OUT build/flat_timing]
set sdc_file [setting FLAT_SDC constraints/$level.$mode.sdc]
set period_scale [setting FLAT_PERIOD_SCALE 1]
set report_file $out_dir/${mode}_$corner.rpt
set start [clock seconds]
set failures {}
file mkdir $out_dir

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "flat_timing: FAIL $message"
}

proc finish {} {
  upvar #0 failures failures start start
  set memory unknown
  if {![catch {open /proc/self/status} channel]} {
    regexp {VmHWM:\s+(\d+)} [read $channel] -> memory
    close $channel
    set memory [expr {$memory / 1024}]
  }
  puts "flat_timing: run_time_s [expr {[clock seconds] - $start}] peak_memory_mb $memory"
  if {[llength $failures] > 0} {
    puts "flat_timing: [llength $failures] failures"
    exit 1
  }
  puts "flat_timing: pass"
  exit 0
}

# corners
set kit_corners {slow SS typical TT fast FF}
set pll_corners {slow ss typical tt fast ff}
if {![dict exists $kit_corners $corner]} {
  fail "corner '$corner' is none of [dict keys $kit_corners]"
  finish
}
set kit [dict get $kit_corners $corner]

# inputs
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  lappend liberty_files $nldm/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz
  lappend liberty_files $nldm/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
  lappend liberty_files $nldm/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz
  lappend liberty_files $nldm/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz
  lappend liberty_files $nldm/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  lappend liberty_files $nldm/$macro.lib
}
set partitions {}
if {$level eq "gridder_top"} {
  lappend liberty_files views/core_pll/core_pll_[dict get $pll_corners $corner].lib
  set partitions {gridder_frontend gridder_tile}
}

set netlists {}
set parasitics {}
foreach name [list $level {*}$partitions] {
  lappend netlists $inputs/$name/6_final.v
  dict set parasitics $name $inputs/$name/6_final_$corner.spef
}

set missing 0
foreach file [list {*}$liberty_files {*}$netlists $sdc_file] {
  if {![file exists $file]} {
    fail "missing $file"
    incr missing
  }
}
if {$missing} {
  finish
}

# A missing SPEF fails the run, but timing goes on without it so that the
# link and the constraints are still checked.
dict for {name spef} $parasitics {
  if {![file exists $spef]} {
    fail "missing $spef"
    dict unset parasitics $name
  }
}

# design
# The kit's liberty_suppressions.tcl calls openroad's suppress_message,
# which sta lacks, so its one message is suppressed here.
suppress_msg 1212
foreach file $liberty_files {
  read_liberty $file
}
foreach netlist $netlists {
  read_verilog $netlist
}
sta::redirect_string_begin
set code [catch {link_design -no_black_boxes $level} linked]
set link_messages [string trim [sta::redirect_string_end]]
if {$link_messages ne ""} {
  puts $link_messages
}
if {$code || $linked != 1} {
  fail "link of $level failed: [expr {$code ? $linked : [lindex [split $link_messages "\n"] 0]}]"
  finish
}

set instances {}
foreach partition $partitions {
  set cells [get_cells -quiet -filter "ref_name == $partition" *]
  if {[llength $cells] == 0} {
    fail "no instance of $partition in $level"
  }
  foreach cell $cells {
    if {![get_property $cell is_hierarchical]} {
      fail "[get_full_name $cell] is linked as a leaf cell, not as the $partition netlist"
    }
    lappend instances [get_full_name $cell] $partition
  }
}

# parasitics
# The level's own SPEF goes first: read after a partition's, it replaces the
# partition's side of every boundary net instead of joining it.
set spef_warnings {}
sta::redirect_string_begin
set code [catch {
  if {[dict exists $parasitics $level]} {
    read_spef [dict get $parasitics $level]
  }
  foreach {instance partition} $instances {
    if {[dict exists $parasitics $partition]} {
      read_spef -path $instance [dict get $parasitics $partition]
    }
  }
} message]
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[string trim $line] ne ""} {
    puts $line
    lappend spef_warnings $line
  }
}
if {$code} {
  fail "read_spef: $message"
  finish
}
if {[llength $spef_warnings] > 0} {
  fail "[llength $spef_warnings] warnings reading parasitics, the netlist and SPEF differ"
}

# annotation
# Drivers without a net, or whose net has no load, have nothing to annotate:
# the tree builder's dummy loads and unused input ports.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set section ""
set expected {}
set unannotated {}
set partial {}
set dangling 0
set missing_loads 0
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set expected $section $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set expected $section $count
  } elseif {[string trim $line] eq ""} {
    continue
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    lappend partial $name
  } elseif {$section eq "partial" && [regexp {^  +\S+$} $line]} {
    incr missing_loads
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set driver [sta::find_pin $name]
    set loads 0
    if {$driver ne "NULL"} {
      set pins [$driver connected_pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        if {$pin ne $driver && [$pin is_load]} {
          incr loads
        }
      }
      $pins finish
    }
    if {$driver ne "NULL" && $loads == 0} {
      incr dangling
    } else {
      lappend unannotated $name
    }
  } else {
    fail "annotation report: unexpected line '$line'"
  }
}
if {![dict exists $expected unannotated] || ![dict exists $expected partial]} {
  fail "annotation report: driver counts missing"
} elseif {[dict get $expected unannotated] != [llength $unannotated] + $dangling
    || [dict get $expected partial] != [llength $partial]} {
  fail "annotation report: read [expr {[llength $unannotated] + $dangling}] and [llength $partial] drivers, not [dict values $expected]"
}
foreach {kind drivers} [list unannotated $unannotated partially_annotated $partial] {
  if {[llength $drivers] > 0} {
    fail "[llength $drivers] $kind drivers, first [lrange $drivers 0 4]"
  }
}
set annotation_line [format "annotation unannotated %d partial %d (loads %d) dangling %d" \
  [llength $unannotated] [llength $partial] $missing_loads $dangling]
puts "flat_timing: $annotation_line"

# constraints
# A tightened copy of the SDC, for seeing the checks fail
if {$period_scale != 1} {
  set channel [open $sdc_file]
  set text [read $channel]
  close $channel
  set scaled ""
  set count 0
  while {[regexp -indices {(-period\s+)([0-9.]+)} $text -> option value]} {
    append scaled [string range $text 0 [lindex $option 1]]
    append scaled [expr {[string range $text {*}$value] * $period_scale}]
    set text [string range $text [expr {[lindex $value 1] + 1}] end]
    incr count
  }
  append scaled $text
  if {$count == 0} {
    fail "no clock period in $sdc_file to scale"
  }
  set sdc_file $out_dir/${mode}_${corner}_scaled.sdc
  set channel [open $sdc_file w]
  puts -nonewline $channel $scaled
  close $channel
  puts "flat_timing: $count clock periods scaled by $period_scale in $sdc_file"
}
# The clock crossings are bounded by set_max_delay, yet every search
# repeats the warning that their clocks share no period.
suppress_msg 1010
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every gated register untimed in shift mode. The scan enable is
# freed there, so that shift and capture paths are both timed at the shift
# clock, which asks more than shift needs.
if {$mode eq "shift"} {
  set scan_enable [get_ports -quiet scan_en]
  if {[llength $scan_enable] > 0} {
    unset_case_analysis $scan_enable
    puts "flat_timing: scan_en freed of its case analysis in shift mode"
  }
}

# slack by path group
proc negative_slacks {delay group} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -path_group [list $group] -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      lappend slacks $slack
    }
  }
  return $slacks
}

proc worst_slack {delay group} {
  set paths [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1]
  if {[llength $paths] == 0} {
    return none
  }
  return [get_property [lindex $paths 0] slack]
}

set group_lines {}
set totals {max {} min {}}
set tns {max 0.0 min 0.0}
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set fields {}
  foreach delay {max min} {
    set worst [worst_slack $delay $group]
    set negatives [negative_slacks $delay $group]
    set sum [tcl::mathop::+ 0.0 {*}$negatives]
    dict set tns $delay [expr {[dict get $tns $delay] + $sum}]
    if {$worst ne "none"} {
      dict lappend totals $delay $worst
      set worst [format %.1f $worst]
    }
    lappend fields $worst [format %.1f $sum] [llength $negatives]
  }
  lappend group_lines [format "group %-12s setup_wns_ps %s tns_ps %s violations %d hold_wns_ps %s ths_ps %s violations %d" \
    [string map {" " _} $group] {*}$fields]
}

set worst {}
foreach delay {max min} {
  set slacks [dict get $totals $delay]
  if {[llength $slacks] == 0} {
    fail "no constrained [expr {$delay eq "max" ? "setup" : "hold"}] paths"
    dict set worst $delay none
    continue
  }
  set value [tcl::mathfunc::min {*}$slacks]
  dict set worst $delay [format %.1f $value]
  if {$value < 0} {
    fail [format "negative %s slack %.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] $value]
  }
}
set summary [format "flat_timing: %s %s setup_wns_ps %s tns_ps %.1f hold_wns_ps %s" \
  $mode $corner [dict get $worst max] [dict get $tns max] [dict get $worst min]]

# PLL configuration port
# The checks come from the PLL's Liberty, setup_rising and hold_rising on
# cfg against cfg_clk, which the fabric clock reaches in functional mode.
set pll_clock fabric_clk
set pll_margins {max 150 min 40}
set pll_lines {}
set pll_pins {}
if {$mode eq "func" && $level eq "gridder_top"} {
  set plls [get_cells -quiet -filter "ref_name == core_pll" *]
  if {[llength $plls] == 0} {
    fail "no core_pll instance"
  }
  set pll_worst {max {} min {}}
  foreach pll $plls {
    set pins [get_pins -quiet [get_full_name $pll]/cfg\[*\]]
    if {[llength $pins] == 0} {
      fail "[get_full_name $pll] has no cfg pins"
    }
    lappend pll_pins {*}$pins
    foreach pin $pins {
      set name [get_full_name $pin]
      foreach delay {max min} {
        set role [expr {$delay eq "max" ? "setup" : "hold"}]
        set ends {}
        foreach end [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          if {[$end is_check] && [$end check_role] eq $role} {
            lappend ends $end
          }
        }
        if {[llength $ends] == 0} {
          fail "$name has no $role check"
          continue
        }
        foreach end $ends {
          set clock [get_name [$end target_clk]]
          set margin [sta::time_sta_ui [$end margin]]
          set slack [get_property $end slack]
          lappend pll_lines [format "pll_cfg %-14s %-5s clock %s margin_ps %.1f slack_ps %.1f" \
            $name $role $clock $margin $slack]
          if {$clock ne $pll_clock} {
            fail "$name $role check against $clock, not $pll_clock"
          }
          if {abs($margin - [dict get $pll_margins $delay]) > 0.5} {
            fail [format "%s %s margin %.1f ps, not %s ps" $name $role $margin [dict get $pll_margins $delay]]
          }
          if {$slack < 0} {
            fail [format "%s %s slack %.1f ps" $name $role $slack]
          }
          dict lappend pll_worst $delay $slack
        }
      }
    }
  }
  set pll_figures {}
  foreach delay {max min} {
    set slacks [dict get $pll_worst $delay]
    lappend pll_figures [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
  }
  append summary [format " pll_cfg setup_ps %s hold_ps %s" {*}$pll_figures]
}

# unclocked and unconstrained
# An input port without a delay counts only if it still reaches a register
# or an output: case analysis blocks the scan clock in functional mode. The
# graph is walked here because an unconstrained path search from a clock
# port ran for over half an hour on the top.
proc enabled_edges {edges} {
  set found {}
  while {[$edges has_next]} {
    set edge [$edges next]
    if {![$edge is_disabled_constant] && ![$edge is_disabled_constraint] && ![$edge is_disabled_loop]
        && ![$edge is_disabled_cond_default]} {
      lappend found $edge
    }
  }
  $edges finish
  return $found
}

proc reaches_endpoint {port} {
  set pending [[sta::find_pin [get_full_name $port]] vertices]
  set seen {}
  while {[llength $pending] > 0} {
    set vertex [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach edge [enabled_edges [$vertex in_edge_iterator]] {
      if {[$edge role] ni {wire combinational}} {
        return 1
      }
    }
    foreach edge [enabled_edges [$vertex out_edge_iterator]] {
      if {[$edge role] ni {wire combinational} || [[$edge to_pin] is_top_level_port]} {
        return 1
      }
      set to [$edge to]
      if {![dict exists $seen $to]} {
        dict set seen $to 1
        lappend pending $to
      }
    }
  }
  return 0
}

sta::redirect_string_begin
check_setup -verbose
set setup_lines {}
set category ""
set blocked_ports {}
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lappend setup_lines $line
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count category]} {
    if {![string match "input port* missing set_input_delay" $category]} {
      fail "check_setup: $count $category"
    }
  } elseif {[regexp {^\s} $line] && $category ne ""} {
    if {[string match "input port* missing set_input_delay" $category]} {
      set name [string trim $line]
      if {[reaches_endpoint [get_ports $name]]} {
        fail "check_setup: input $name has no delay and reaches an endpoint"
      } else {
        lappend blocked_ports $name
      }
    }
  } else {
    fail "check_setup: unexpected line '$line'"
  }
}
if {[llength $blocked_ports] > 0} {
  lappend setup_lines "inputs without a delay that reach no endpoint: $blocked_ports"
}

# report
set channel [open $report_file w]
puts $channel "level $level mode $mode corner $corner"
puts $channel "sdc $sdc_file"
foreach netlist $netlists {
  puts $channel "netlist $netlist"
}
foreach {instance partition} $instances {
  puts $channel "instance $instance $partition"
}
dict for {name spef} $parasitics {
  puts $channel "spef $name $spef"
}
puts $channel $annotation_line
foreach name [lrange $unannotated 0 49] {
  puts $channel "unannotated $name"
}
foreach name [lrange $partial 0 49] {
  puts $channel "partially_annotated $name"
}
foreach line [list {*}$spef_warnings {*}$group_lines {*}$pll_lines {*}$setup_lines] {
  puts $channel $line
}
puts $channel ""
close $channel
foreach line [list {*}$group_lines {*}$pll_lines] {
  puts "flat_timing: $line"
}

# worst paths, the check that the corner is run for first
set delays {max min}
if {$corner eq "fast"} {
  set delays {min max}
}
foreach delay $delays {
  report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 >> $report_file
}
if {[llength $pll_pins] > 0} {
  foreach delay $delays {
    report_checks -to $pll_pins -path_delay $delay \
      -group_path_count 2 -endpoint_path_count 1 -format full_clock_expanded -digits 1 >> $report_file
  }
}

set channel [open $report_file a]
foreach message $failures {
  puts $channel "FAIL $message"
}
puts $channel $summary
close $channel
puts $summary
finish
