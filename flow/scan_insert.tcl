# Scan flop swap, sourced with the floorplanned block loaded (settings: scan_cell, scan_exclude)

if {![info exists ::scan_cell]} {
  set ::scan_cell SDFHx1_ASAP7_75t_R
}

# Synchronizer stages and the core reset flag (down_q) stay out of the chains.
if {![info exists ::scan_exclude]} {
  set ::scan_exclude {*stage_q* *u_core_reset.down_q_reg}
}

set scan_block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::scan_cell]
set scan_tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
if {$scan_master eq "NULL" || $scan_tie_master eq "NULL"} {
  error "scan_insert: no master for $::scan_cell or TIELOx1_ASAP7_75t_R"
}

# scan enable net
set scan_enable_port [$scan_block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan_insert: the block has no scan_en port"
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $scan_block scan_en]
  $scan_enable_port connect $scan_enable_net
}

# swap
set scan_swapped 0
set scan_excluded {}
foreach inst [$scan_block getInsts] {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set keep_out 0
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      set keep_out 1
    }
  }
  if {$keep_out} {
    lappend scan_excluded $name
    continue
  }

  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $scan_block $scan_master $name]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $data_net
  if {$output_net ne "NULL"} {
    [$flop findITerm QN] connect $output_net
  }
  [$flop findITerm SE] connect $scan_enable_net

  # SI is tied low by a tie cell of its own, so that global placement
  # sees no high-fanout net. Stitching removes the tie.
  set tie [odb::dbInst_create $scan_block $scan_tie_master scan_tie_$scan_swapped]
  set tie_net [odb::dbNet_create $scan_block scan_tie_net_$scan_swapped]
  [$tie findITerm L] connect $tie_net
  [$flop findITerm SI] connect $tie_net
  incr scan_swapped
}

# flops left that no chain can hold
foreach inst [$scan_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst getName] in $scan_excluded} continue
  foreach pattern {DFF* SDFL* DHL* DLL*} {
    if {[string match $pattern $master]} {
      error "scan_insert: [$inst getName] ($master) is a flop outside every chain"
    }
  }
}

# report
set channel [open $::build_dir/scan_insert.txt w]
puts $channel "scan_cell $::scan_cell"
puts $channel "swapped   $scan_swapped"
puts $channel "excluded  [llength $scan_excluded]"
foreach name [lsort $scan_excluded] {
  puts $channel "  [string map {\\ {}} $name]"
}
close $channel
puts "scan_insert: $scan_swapped flops swapped to $::scan_cell, [llength $scan_excluded] excluded"
