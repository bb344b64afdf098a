# Placement of one level
source flow/common.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set_thread_count $::env(NUM_THREADS)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set build_dir build/$level
set report_file $build_dir/4_place.rpt
set failures {}
set place_start [clock seconds]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "place: FAIL $message"
}

# constraints
# The SDC is read again with its messages captured, because an object that
# matches nothing only shows up as a warning.
utl::teeStringBegin
read_flow_sdc $sdc_file
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {WARNING STA-\d+.* not found} $line]} {
    fail "constraint matches nothing: $line"
  }
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_messages [utl::teeStringEnd]
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_messages -> count]} {
  fail "$count unconstrained endpoints"
}

# macros
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % $grid != 0} {
      fail "macro $name is off the manufacturing grid"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer shape
      set track_grid [$block findTrackGrid $layer]
      if {$track_grid eq "NULL"} {
        continue
      }
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$track_grid getGridY]
        set center [expr {([$shape yMin] + [$shape yMax]) / 2}]
      } else {
        set tracks [$track_grid getGridX]
        set center [expr {([$shape xMin] + [$shape xMax]) / 2}]
      }
      if {[lsearch -exact -integer -sorted $tracks $center] < 0} {
        fail "macro $name pin [[$iterm getMTerm] getName] is off the [$layer getName] tracks"
        break
      }
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# global placement
# Global placement counts every placement blockage into the fixed area of
# each fence region and then diverges (GPL-0302, GPL-0304), so blockages are
# lifted for it and put back before legalization. Their area has no rows.
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
global_placement -routability_driven -density $place_density -pad_left 1 -pad_right 1

# scan chains
# The chains are stitched by location, and the timing-driven pass comes only
# after the stitch: the resizer that it runs does not follow the stitch's
# edits, and repair_design then crashed in RepairDesign::repairDriver. The
# pass starts from the placed cells; -incremental would skip it, since every
# cell is placed.
source flow/scan_stitch.tcl

# A buffer at every port that switches, the scan ports among them; clock
# ports keep their tree.
buffer_ports -inputs -outputs

# A level whose outputs drive long wires in the level above gives their
# port buffers a size for that wire (strong_output_ports in its settings).
if {[info exists strong_output_ports]} {
  set strong_count 0
  foreach port [get_ports $strong_output_ports] {
    foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^BUFx[0-9]+f?_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> flavour]} {
        $inst swapMaster [[ord::get_db] findMaster ${strong_output_buffer}_$flavour]
        incr strong_count
      }
    }
  }
  puts "place: $strong_count output port buffers sized to $strong_output_buffer"
}

global_placement -skip_initial_place -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
foreach box $blockages {
  odb::dbBlockage_create $block {*}$box
}

# repair
estimate_parasitics -placement
# Slew and capacitance keep 10% of room for what routing and extraction add:
# repaired to the limit, the front end's scan enable ended 21 ps over at one
# clock gate.
repair_design -slew_margin 10 -cap_margin 10

# Setup is repaired here with 20 ps of margin, which the clock tree and the
# routes will take back. Hold waits for the tree.
repair_timing -setup -setup_margin 20 -repair_tns 100

# detailed placement
legalize
optimize_mirroring
check_placement -verbose

# supplies
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def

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
}

# all path groups, the crossings' set_max_delay paths among them
utl::redirectStringBegin
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
set totals [string map {"\n" ", "} [string trim [utl::redirectStringEnd]]]
report $channel "all groups: $totals"

set cell_count 0
set tap_count 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set vt_counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr tap_count
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr vt_counts $vt
    }
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set die [$block getDieArea]
report $channel [format "die_um %.2f x %.2f core_um %.2f x %.2f" \
  [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]]]
report $channel [format "utilization_pct %.1f (cells %.1f, taps %.1f, macros %.1f um2 over %.1f um2)" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] $cell_area $tap_area $macro_area $core_area]
report $channel "cells $cell_count taps $tap_count macros [llength $macros]"
report $channel [format "vt_pct lvt %.1f rvt %.1f slvt %.1f" \
  [expr {100.0 * [dict get $vt_counts L] / $cell_count}] \
  [expr {100.0 * [dict get $vt_counts R] / $cell_count}] \
  [expr {100.0 * [dict get $vt_counts SL] / $cell_count}]]
report $channel "run_time_s [expr {[clock seconds] - $place_start}]"
close $channel

report_checks -path_delay max -corner $slow_corner -group_path_count 3 -format full_clock_expanded \
  > $build_dir/4_place_setup.rpt
report_checks -path_delay min -corner $fast_corner -group_path_count 3 -format full_clock_expanded \
  > $build_dir/4_place_hold.rpt

# picture
# KLayout draws the placed DEF, because the OpenROAD viewer needs a display.
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach name [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] {
  foreach path [list $platform/lef/$name.lef views/$name/$name.lef build/$name/$name.lef] {
    if {[file exists $path]} {
      lappend lef_files $path
      break
    }
  }
}
file delete -force $build_dir/4_place.png
set picture_script $build_dir/4_place_picture.py
set script [open $picture_script w]
puts $script "import pya"
puts $script "options = pya.LoadLayoutOptions()"
puts $script "options.lefdef_config.lef_files = \[[join [lmap path $lef_files {format '%s' $path}] ", "]\]"
puts $script "options.lefdef_config.read_lef_with_def = False"
puts $script "view = pya.LayoutView()"
puts $script "view.load_layout('$build_dir/4_place.def', options, True)"
puts $script "view.max_hier()"
puts $script "view.zoom_fit()"
puts $script "view.save_image('$build_dir/4_place.png', 800, \
  [expr {int(800.0 * [$die dy] / [$die dx])}])"
close $script
if {[catch {exec klayout -zz -r $picture_script >& $build_dir/4_place_picture.log} message]
    || ![file exists $build_dir/4_place.png]} {
  fail "layout picture: $message"
}

if {[llength $failures] > 0} {
  puts "place: [llength $failures] failures"
  exit 1
}
