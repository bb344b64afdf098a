# Top floorplan steps of its own: drain lane registers in the drain channel

# Each lane register is fenced in the drain channel under the column of the
# tile that drives it. The lane then runs down over the south tiles on M7,
# and east along the drain channel to the FIFOs, which leaves the middle
# channel to the broadcast and the clock trunks.
set lane_members {}
foreach inst [$block getInsts] {
  if {![string match $lane_register_pattern [$inst getName]]} {
    continue
  }
  set driver ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] isBlock]} {
        set driver [$other getInst]
      }
    }
  }
  if {$driver eq ""} {
    error "top_floorplan: no partition drives [$inst getName]"
  }
  dict lappend lane_members [[$driver getBBox] xMin] $inst
}
if {[dict size $lane_members] == 0} {
  error "top_floorplan: no cell matches $lane_register_pattern"
}

# The fence stops a halo short of the south tiles.
set lane_top [expr {round(($quad_y - $macro_halo) * $dbu)}]
set lane_bottom [expr {$lane_top - round($lane_fence_height * $dbu)}]
foreach column [lsort -integer [dict keys $lane_members]] {
  set tile_width [expr {round($width(tile) * $dbu)}]
  set name drain_lanes_$column
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $column $lane_bottom [expr {$column + $tile_width}] $lane_top
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $lane_members $column] {
    $group addInst $inst
  }
  puts "top_floorplan: [llength [dict get $lane_members $column]] lane registers fenced under the column at [microns $column] um"
}
