# Fill, extraction, timing and stream-out of one level
set ::clock_tree_built 1
source flow/common.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set_thread_count $::env(NUM_THREADS)

set block [ord::get_db_block]
set build_dir build/$level
set report_file $build_dir/6_final.rpt
set failures {}
set finish_start [clock seconds]

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "finish: FAIL $message"
}

proc path_slacks {corner delay group} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -path_group $group \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend slacks [get_property $path slack]
  }
  return $slacks
}

# fill
filler_placement $fill_cells
check_placement -verbose
global_connect

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set type [[[ord::get_db] findMaster $master] getType]
  if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# parasitics
# The kit has one set of extraction rules, so every corner reads the same
# SPEF, each by its own read_spef.
if {[info exists layer_resistance]} {
  foreach {layer resistance} $layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
foreach corner {slow typical fast} {
  file copy -force $build_dir/6_final.spef $build_dir/6_final_$corner.spef
}
set_propagated_clock [all_clocks]

# timing
set channel [open $report_file w]

proc report {channel text} {
  puts $channel $text
  puts $text
}

report $channel "level $level"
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

report_checks -path_delay max -corner $slow_corner -group_path_count 3 -format full_clock_expanded \
  > $build_dir/6_final_setup.rpt
report_checks -path_delay min -corner $fast_corner -group_path_count 3 -format full_clock_expanded \
  > $build_dir/6_final_hold.rpt

# stream
# KLayout reads the DEF over the kit's LEFs, named by full path because the
# technology file's own LEF path counts from the DEF's folder. The LEF
# cells are then emptied and filled from the kit's GDS, as instances.
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [[$inst getMaster] getName]
  }
}
foreach name [lsort -unique $macro_names] {
  foreach path [list $platform/lef/$name.lef views/$name/$name.lef build/$name/$name.lef] {
    if {[file exists $path]} {
      lappend lef_files [file normalize $path]
      break
    }
  }
}
set stream_files [lmap name $gds_files {file join $platform gds $name}]
if {[info exists gds_blocks]} {
  lappend stream_files {*}[lmap path $gds_blocks {file normalize $path}]
}

proc python_list {items} {
  return "\[[join [lmap item $items {format '%s' $item}] ", "]\]"
}

set gds_file $build_dir/6_final.gds
file delete -force $gds_file
set stream_script $build_dir/6_final_stream.py
set script [open $stream_script w]
puts $script "import fnmatch, sys
import pya

technology = pya.Technology()
technology.load('$platform/KLayout/asap7.lyt')
options = technology.load_layout_options
options.lefdef_config.lef_files = [python_list $lef_files]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read('[file normalize $build_dir/6_final.def]', options)
top = layout.cell('$level')
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith('VIA_'):
        cell.clear()
for path in [python_list $stream_files]:
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell('$level')
final_top.copy_tree(top)

errors = 0
allowed = [python_list $gds_empty_cells]
for cell in final.each_cell():
    if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed):
        print('stream: cell %s has no layout' % cell.name)
        errors += 1
    if cell.name != '$level' and cell.parent_cells() == 0:
        print('stream: orphan cell %s' % cell.name)
        errors += 1
for name, spec in (('V1', (21, 0)), ('V2', (25, 0)), ('M2', (20, 0))):
    index = final.find_layer(*spec)
    if index is None or final_top.begin_shapes_rec(index).at_end():
        print('stream: no %s shapes' % name)
        errors += 1
print('stream: %d cells, %d instances in the top' % (final.cells(), final_top.child_instances()))
final.write('[file normalize $gds_file]')
sys.exit(1 if errors else 0)
"
close $script
if {[catch {exec klayout -zz -r $stream_script >& $build_dir/6_final_stream.log} message]
    || ![file exists $gds_file]} {
  fail "stream: $message (see $build_dir/6_final_stream.log)"
  file delete -force $gds_file
} else {
  report $channel "gds $gds_file [file size $gds_file] bytes"
}
report $channel "run_time_s [expr {[clock seconds] - $finish_start}]"
close $channel

if {[llength $failures] > 0} {
  puts "finish: [llength $failures] failures"
  exit 1
}
