# Last timing repair on the routed level, by threshold swaps and the level's own steps
#
# Each cell on a failing path is swapped to another threshold flavour of the
# same size: faster (SLVT) on setup misses at the slow corner, slower on
# hold misses at the fast corner where the cell has setup slack to give.
# The flavours share their layout but for the implant, so no wire changes.
# A level with steps of its own (flow/eco_LEVEL.tcl) may add cells and
# reroute their nets. What this cannot mend is reported, and sign-off
# judges it.
set ::clock_tree_built 1
source flow/common.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set_thread_count $::env(NUM_THREADS)

set block [ord::get_db_block]
set build_dir build/$level
set report_file $build_dir/6_eco.rpt
set eco_start [clock seconds]

# parasitics of the routed level
# Extraction drops the detailed router's patches from the database in
# memory, so the routed level is extracted in a session of its own.
set spef $build_dir/6_eco_route.spef
set extract_script $build_dir/6_eco_extract.tcl
set commands [list "source flow/common.tcl"]
if {[info exists layer_resistance]} {
  foreach {layer resistance} $layer_resistance {
    lappend commands [list set_layer_rc -layer $layer -resistance $resistance]
  }
}
lappend commands [list define_process_corner -ext_model_index 0 X]
lappend commands [list extract_parasitics -ext_model_file $platform/rcx_patterns.rules]
lappend commands [list write_spef $spef]
set channel [open $extract_script w]
puts $channel [join $commands "\n"]
close $channel
proc extract_level {database log} {
  upvar #0 spef spef extract_script extract_script corners corners
  file delete -force $spef
  if {[catch {exec env CHECKPOINT=$database openroad -exit -no_init -no_splash -threads $::env(NUM_THREADS) \
      -log $log $extract_script >& /dev/null} message] || ![file exists $spef]} {
    puts "eco: extraction failed: $message (see $log)"
    exit 1
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
extract_level $checkpoint $build_dir/6_eco_extract.log
set_propagated_clock [all_clocks]

# worst slack over every path group
proc worst {corner delay} {
  set slacks [lmap path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    get_property $path slack
  }]
  return [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
}

# flavours
# A cell's flavour is the suffix of its name; the same stem in another
# flavour is the same layout.
proc flavour_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return [list $stem $flavour]
  }
  return {}
}
set faster {R L L SL SL SL}
set slower {SL L L R R R}
proc swap_to {inst order} {
  set parts [flavour_of [[$inst getMaster] getName]]
  if {$parts eq ""} {
    return 0
  }
  lassign $parts stem flavour
  set next [dict get $order $flavour]
  set master [[ord::get_db] findMaster $stem$next]
  if {$master eq "NULL" || $next eq $flavour} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# Data-path cells of a path with their output pins: no registers, clock
# gates or clock-tree buffers, which the tree and sign-off's clock checks own.
proc path_cells {path} {
  set block [ord::get_db_block]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      continue
    }
    lappend cells [list $inst $pin]
  }
  return $cells
}

# Up to four rounds of swaps each way; a cell is slowed for hold only
# where its own setup slack is above 30 ps.
set eco_rounds 4
set eco_setup_margin 0
set eco_hold_setup_room 30

set before_setup [worst $slow_corner max]
set before_hold [worst $fast_corner min]
puts "eco: before setup $before_setup ps at $slow_corner, hold $before_hold ps at $fast_corner"

# setup: faster flavours along each failing path
set setup_swaps 0
for {set round 0} {$round < $eco_rounds} {incr round} {
  # A swap invalidates the paths found, so every path is read first.
  set cells {}
  foreach path [find_timing_paths -path_delay max -corner $slow_corner -group_path_count 500 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $eco_setup_margin] {
    foreach cell [path_cells $path] {
      dict set cells [lindex $cell 0] 1
    }
  }
  set swapped 0
  foreach inst [dict keys $cells] {
    incr swapped [swap_to $inst $faster]
  }
  incr setup_swaps $swapped
  if {$swapped == 0} {
    break
  }
}

# hold: slower flavours along each failing path, on cells whose own setup
# slack is above the margin
set hold_swaps 0
for {set round 0} {$round < $eco_rounds} {incr round} {
  # A setup slack query updates the timing and frees the hold paths found,
  # so every path is read before any slack is asked for (OpenSTA crashed
  # in PathExpanded::expand otherwise).
  set candidates {}
  foreach path [find_timing_paths -path_delay min -corner $fast_corner -group_path_count 500 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
    lappend candidates {*}[path_cells $path]
  }
  set cells {}
  foreach cell $candidates {
    lassign $cell inst output
    if {![dict exists $cells $inst] && [get_property $output slack_max] > $eco_hold_setup_room} {
      dict set cells $inst 1
    }
  }
  set swapped 0
  foreach inst [dict keys $cells] {
    incr swapped [swap_to $inst $slower]
  }
  incr hold_swaps $swapped
  if {$swapped == 0} {
    break
  }
}

# the level's own ECO steps
set eco_lines {}
if {[file exists flow/eco_$level.tcl]} {
  source flow/eco_$level.tcl
}

set after_setup [worst $slow_corner max]
set after_hold [worst $fast_corner min]

# threshold share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set parts [flavour_of [[$inst getMaster] getName]]
  if {$parts eq "" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[lindex $parts 1] eq "SL"} {
    incr slvt
  }
}

write_db $build_dir/6_eco.odb

set channel [open $report_file w]
foreach line [list \
    "level $level" \
    "before setup_wns_ps $before_setup hold_wns_ps $before_hold" \
    "after setup_wns_ps $after_setup hold_wns_ps $after_hold" \
    "swaps setup $setup_swaps hold $hold_swaps" \
    [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]] \
    {*}$eco_lines \
    "run_time_s [expr {[clock seconds] - $eco_start}]"] {
  puts $channel $line
  puts "eco: $line"
}
close $channel
