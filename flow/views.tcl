# Abstract and timing views of a level, run once for each corner in CORNERS

set level $::env(LEVEL)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views: give one corner a session, not '$corner'"
}

# With several corners loaded the fast view got the slow clock-to-output,
# and write_timing_model adds the input driving cell into every arc, so the
# views are timed one corner at a time without set_driving_cell.
set sdc_file build/$level/views_$corner.sdc
set channel [open constraints/$level.func.sdc]
set lines {}
foreach line [split [read $channel] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend lines $line
  }
}
close $channel
set channel [open $sdc_file w]
puts $channel [join $lines "\n"]
close $channel

source flow/common.tcl

# parasitics
set spef [file rootname $checkpoint]_$corner.spef
if {[file exists $spef]} {
  read_spef -corner $corner $spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

write_timing_model -scene $corner -library_name ${level}_$corner $build_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
