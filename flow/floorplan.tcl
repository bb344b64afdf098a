# Floorplan of one level
source flow/common.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set_thread_count $::env(NUM_THREADS)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set build_dir build/$level
file mkdir $build_dir

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value pitch} {
  return [format %.3f [expr {ceil($value / $pitch - 1e-6) * $pitch}]]
}

proc snap_down {value pitch} {
  return [format %.3f [expr {floor($value / $pitch + 1e-6) * $pitch}]]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# pieces of a span left after taking out the given openings
proc subtract_spans {span openings} {
  set pieces [list $span]
  foreach opening [lsort -integer -index 0 $openings] {
    lassign $opening cut_low cut_high
    set kept {}
    foreach piece $pieces {
      lassign $piece low high
      if {$cut_high <= $low || $cut_low >= $high} {
        lappend kept $piece
        continue
      }
      if {$cut_low > $low} {
        lappend kept [list $low $cut_low]
      }
      if {$cut_high < $high} {
        lappend kept [list $cut_high $high]
      }
    }
    set pieces $kept
  }
  return $pieces
}

proc place_block {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# synthesized area
# Each plain flop is counted at the size of its scan twin, which
# flow/scan_insert.tcl swaps in at the end of this step.
set scan_area [master_area [$db findMaster SDFHx1_ASAP7_75t_R]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[string match DFFHQN* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
puts [format "floorplan: %s cells %.1f um2, macros %.1f um2" $level $cell_area $macro_area]

# die and core
switch $level {
  gridder_tile {
    set banks [macros_of $bank_pattern]
    set bank_master [[lindex $banks 0] getMaster]
    set bank_width [microns [$bank_master getWidth]]
    set bank_height [microns [$bank_master getHeight]]
    set pairs [expr {([llength $banks] + 1) / 2}]
    set pair_width [expr {2 * $bank_width + $macro_channel}]
    set bank_row_width [expr {$pairs * $pair_width + ($pairs - 1) * $bank_pair_gap}]

    set core_area [expr {($cell_area * $area_growth + $macro_area) / $utilization}]
    set core_height [expr {sqrt($core_area * $aspect_ratio)}]
    if {$core_area / $core_height < $bank_row_width} {
      set core_height [expr {$core_area / $bank_row_width}]
    }
  }
  gridder_frontend {
    set kernel [lindex [macros_of $kernel_pattern] 0]
    set weight [lindex [macros_of $weight_pattern] 0]
    set core_area [expr {($cell_area * $area_growth + $macro_area) / $utilization}]
    set core_height [expr {sqrt($core_area * $aspect_ratio)}]
  }
  gridder_top {
    set frontend [lindex [macros_of $frontend_pattern] 0]
    set tiles [macros_of $tile_pattern]
    set pll [lindex [macros_of $pll_pattern] 0]
    set fifos [macros_of $fifo_pattern]
    foreach {name inst} [list frontend $frontend tile [lindex $tiles 0] pll $pll fifo [lindex $fifos 0]] {
      set width($name) [microns [[$inst getMaster] getWidth]]
      set height($name) [microns [[$inst getMaster] getHeight]]
    }
    set east_width [expr {max($width(pll) + 2 * $pll_ring, 2 * $width(fifo) + $macro_channel)}]
    set quad_width [expr {2 * $width(tile) + $channel}]
    set quad_height [expr {2 * $height(tile) + $channel}]
    set core_width [expr {$width(frontend) + $channel + $quad_width + $channel + $east_width}]

    # The quad stands on a drain channel, and the west column holds the
    # front end with the AHB slave above it.
    set core_height [expr {max($channel + $quad_height, $height(frontend) + $channel)}]
    set blocked [expr {$width(frontend) * $height(frontend) + 4 * $width(tile) * $height(tile)
      + pow($width(pll) + 2 * $pll_ring, 2) + [llength $fifos] * $width(fifo) * $height(fifo)}]
    set needed [expr {$cell_area * $area_growth / $top_cell_density}]
    set free [expr {$core_width * $core_height - $blocked}]
    if {$free < $needed} {
      set core_height [expr {$core_height + ($needed - $free) / $core_width}]
    }

    # 3:2 outline: extra width goes to the east strip, extra height to the
    # drain channel
    set die_width [expr {$core_width + 2 * $core_margin}]
    set die_height [expr {$core_height + 2 * $core_margin}]
    if {$die_width < $aspect_ratio * $die_height} {
      set die_width [expr {$aspect_ratio * $die_height}]
    } else {
      set die_height [expr {$die_width / $aspect_ratio}]
    }
    set die_width [snap_up $die_width $die_grid]
    set die_height [snap_up $die_height $die_grid]
    set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
    set core_height [expr {$die_height - 2 * $core_margin}]
  }
}
# The height snaps to die_grid, so that a mirrored copy keeps its rows and
# tracks on the top's grid; the width to 0.432 um, eight sites.
set die_height [snap_up [expr {$core_height + 2 * $core_margin}] $die_grid]
set core_height [expr {$die_height - 2 * $core_margin}]
set die_width [snap_up [expr {$core_area / $core_height + 2 * $core_margin}] 0.432]

# A frozen outline is a ceiling: the width steps down to stay within it.
if {[info exists die_area_max] && $die_width * $die_height > $die_area_max} {
  set die_width [snap_down [expr {$die_area_max / $die_height}] 0.432]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" \
  $die_width $die_height [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]

# macros
switch $level {
  gridder_tile {
    set x $core_lx
    set y $core_ly
    foreach {west east} $banks {
      place_block $west $x $y MY
      set x [expr {$x + $bank_width + $macro_channel}]
      if {$east ne ""} {
        place_block $east $x $y R0
      }
      set x [expr {$x + $bank_width + $bank_pair_gap}]
    }
  }
  gridder_frontend {
    set kernel_master [$kernel getMaster]
    set weight_master [$weight getMaster]
    set x [snap_down [expr {$core_ux - [microns [$kernel_master getWidth]]}] 0.216]
    place_block $kernel $x $core_ly R0
    place_block $weight $core_lx $core_ly MY
  }
  gridder_top {
    # Partitions sit on a 0.432 um grid, a multiple of the site width and of
    # the M1 to M6 track pitches, so that their pins land on the top's tracks.
    set gap [snap_down $channel 0.432]
    place_block $frontend [expr {$core_lx + $frontend_west_rows}] $core_ly R0
    set quad_x [expr {$core_lx + $width(frontend) + $gap}]
    set quad_y [snap_down [expr {$core_uy - $quad_height}] $die_grid]
    foreach tile $tiles slot $tile_slots {
      lassign $slot column row orientation
      place_block $tile [expr {$quad_x + $column * ($width(tile) + $gap)}] \
        [expr {$quad_y + $row * ($height(tile) + $gap)}] $orientation
    }

    set pll_x [snap_down [expr {$core_ux - $pll_ring - $width(pll)}] 0.432]
    set pll_y [snap_down [expr {$core_uy - $pll_ring - $height(pll)}] 0.432]
    place_block $pll $pll_x $pll_y R0

    # drain FIFOs in facing pairs, stacked from the drain channel up
    set east_x [expr {$quad_x + 2 * $width(tile) + 2 * $gap}]
    set fifo_x [snap_down [expr {($east_x + $core_ux - 2 * $width(fifo) - $macro_channel) / 2}] 0.216]
    set y [snap_up $quad_y 0.432]
    foreach {west east} $fifos {
      place_block $west $fifo_x $y MY
      if {$east ne ""} {
        place_block $east [expr {$fifo_x + $width(fifo) + $macro_channel}] $y R0
      }
      set y [snap_up [expr {$y + $height(fifo) + 2 * $macro_halo}] 0.432]
    }
  }
}

# PLL keep-out
# No cell may sit in the ring, and only the PLL's own nets may cross it, on
# the corridors left open in line with its signal pins.
if {$level eq "gridder_top"} {
  set pll_box [$pll getBBox]
  set ring [expr {round($pll_ring * $dbu)}]
  set keepout [list [expr {[$pll_box xMin] - $ring}] [expr {[$pll_box yMin] - $ring}] \
    [expr {[$pll_box xMax] + $ring}] [expr {[$pll_box yMax] + $ring}]]
  odb::dbBlockage_create $block {*}$keepout

  # The tap inserter does not cut rows at a blockage, so the rows crossing
  # the ring are cut here. Slivers left between the ring and the core edge
  # are dropped, since no strap reaches their rails.
  lassign $keepout ring_lx ring_ly ring_ux ring_uy
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ring_ly || [$box yMin] >= $ring_uy || [$box xMax] <= $ring_lx || [$box xMin] >= $ring_ux} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orientation [$row getOrient]
    set last [expr {$origin_x + [$row getSiteCount] * $site_width}]
    set west_sites [expr {($ring_lx - $origin_x) / $site_width}]
    set east_start [expr {$origin_x + (($ring_ux - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set min_sites [expr {round($min_row_width * $dbu) / $site_width}]
    odb::dbRow_destroy $row
    if {$west_sites >= $min_sites} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orientation HORIZONTAL $west_sites $site_width
    }
    if {$last - $east_start >= $min_sites * $site_width} {
      odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orientation HORIZONTAL \
        [expr {($last - $east_start) / $site_width}] $site_width
    }
  }

  set corridor [expr {round($pll_corridor * $dbu)}]
  foreach layer_name $keepout_layers {
    set layer [$tech findLayer $layer_name]
    set openings {west {} east {} south {} north {}}
    foreach iterm [$pll getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry pin_layer shape
        if {[$pin_layer getName] ne $layer_name} {
          continue
        }
        if {[$shape xMin] <= [$pll_box xMin]} {
          dict lappend openings west [list [expr {[$shape yMin] - $corridor}] [expr {[$shape yMax] + $corridor}]]
        } elseif {[$shape xMax] >= [$pll_box xMax]} {
          dict lappend openings east [list [expr {[$shape yMin] - $corridor}] [expr {[$shape yMax] + $corridor}]]
        } elseif {[$shape yMin] <= [$pll_box yMin]} {
          dict lappend openings south [list [expr {[$shape xMin] - $corridor}] [expr {[$shape xMax] + $corridor}]]
        } else {
          dict lappend openings north [list [expr {[$shape xMin] - $corridor}] [expr {[$shape xMax] + $corridor}]]
        }
      }
    }
    lassign $keepout lx ly ux uy
    foreach {side low high across_low across_high vertical} [list \
        west $ly $uy $lx [$pll_box xMin] 1 \
        east $ly $uy [$pll_box xMax] $ux 1 \
        south [$pll_box xMin] [$pll_box xMax] $ly [$pll_box yMin] 0 \
        north [$pll_box xMin] [$pll_box xMax] [$pll_box yMax] $uy 0] {
      foreach piece [subtract_spans [list $low $high] [dict get $openings $side]] {
        lassign $piece from to
        if {$vertical} {
          odb::dbObstruction_create $block $layer $across_low $from $across_high $to
        } else {
          odb::dbObstruction_create $block $layer $from $across_low $to $across_high
        }
      }
    }
  }
}

# pins
if {$level eq "gridder_top"} {
  set frontend_box [$frontend getBBox]
  foreach iterm [$pll getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set pll_output_x $x
    } elseif {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
      set pll_clock_x $x
    }
  }
  set pin_span(facing_frontend) [list [microns [$frontend_box yMin]] [microns [$frontend_box yMax]]]
  set pin_span(above_frontend) [list [expr {[microns [$frontend_box yMax]] + $channel}] $die_height]
  set pin_span(drain_span) [list $east_x [expr {$die_width - $core_margin}]]
  set pin_span(below_pll) [list $core_margin [microns [lindex $keepout 1]]]
  set pin_span(pll) [list [expr {$pll_clock_x - 1.0}] [expr {$pll_clock_x + 1.0}]]

  # Each visibility pin faces the front-end pin that it drives.
  foreach port [get_ports vis_*] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $frontend} {
        set box [$iterm getBBox]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        place_pin -pin_name [get_full_name $port] -layer [dict get $pin_layers horizontal] \
          -location [list 0 $y] -pin_size {0.096 0.024} -force_to_die_boundary
      }
    }
  }
}

set sided {}
foreach {side patterns} $pin_sides {
  set ports [get_ports $patterns]
  set edge [dict get {north top south bottom east right west left} [lindex $side 0]]
  set span [lindex $side 1]
  if {$span eq ""} {
    set region $edge:*
  } elseif {[info exists pin_span($span)]} {
    set region $edge:[join $pin_span($span) -]
  } else {
    set length [expr {$edge eq "top" || $edge eq "bottom" ? $die_width : $die_height}]
    set region $edge:[expr {[lindex $span 0] * $length}]-[expr {[lindex $span 1] * $length}]
  }
  set_io_pin_constraint -pin_names $ports -region $region
  foreach port $ports {
    dict set sided [get_full_name $port] $side
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $sided [$bterm getName]]} {
    error "floorplan: port [$bterm getName] has no side"
  }
}
# Pins keep off the stretch of edge that a macro stands against, since
# their wires would have to run round it.
set excludes {}
foreach inst [macros_of fake*] {
  set box [$inst getBBox]
  set lx [microns [$box xMin]]
  set ly [microns [$box yMin]]
  set ux [microns [$box xMax]]
  set uy [microns [$box yMax]]
  set reach [expr {$core_margin + $macro_halo}]
  if {$lx - $core_lx < $macro_halo} {
    lappend excludes -exclude left:[expr {$ly - $reach}]-[expr {$uy + $reach}]
  }
  if {$core_ux - $ux < $macro_halo} {
    lappend excludes -exclude right:[expr {$ly - $reach}]-[expr {$uy + $reach}]
  }
  if {$ly - $core_ly < $macro_halo} {
    lappend excludes -exclude bottom:[expr {$lx - $reach}]-[expr {$ux + $reach}]
  }
  if {$core_uy - $uy < $macro_halo} {
    lappend excludes -exclude top:[expr {$lx - $reach}]-[expr {$ux + $reach}]
  }
}
place_pins -hor_layers [dict get $pin_layers horizontal] -ver_layers [dict get $pin_layers vertical] \
  -corner_avoidance $core_margin -min_distance 2 -min_distance_in_tracks {*}$excludes

# taps
# Rows are cut a halo away from every macro, and each row piece gets a tap
# at both ends, so the short rows beside the banks are covered too.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan
source flow/scan_insert.tcl

# fences
# The clock muxes and the PLL configuration register are held beside the
# pins that they serve, in inclusive regions that other cells may share.
# They come after the scan swap, which replaces every flop instance.
if {$level eq "gridder_top"} {
  set fabric_clock_box [[lindex [[$block findBTerm fabric_clk] getBPins] 0] getBBox]
  set fabric_clock_y [microns [expr {([$fabric_clock_box yMin] + [$fabric_clock_box yMax]) / 2}]]
  set keepout_lx [microns [lindex $keepout 0]]
  set keepout_ly [microns [lindex $keepout 1]]
  set fences [list \
    fabric_clock_mux $fabric_mux_pattern \
      [list $core_lx [expr {$fabric_clock_y - $fence_size / 2}] [expr {$core_lx + $fence_size}] [expr {$fabric_clock_y + $fence_size / 2}]] \
    core_clock_mux $core_mux_pattern \
      [list [expr {$pll_output_x - $fence_size / 2}] [expr {$keepout_ly - $fence_size}] [expr {$pll_output_x + $fence_size / 2}] $keepout_ly] \
    pll_config $pll_config_pattern \
      [list [expr {$keepout_lx - $fence_size}] [microns [$pll_box yMin]] $keepout_lx [expr {[microns [$pll_box yMin]] + $fence_size}]]]
  # The configuration flops are found as the drivers of the PLL's data inputs.
  set pll_drivers {}
  foreach iterm [$pll getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          lappend pll_drivers [$driver getInst]
        }
      }
    }
  }

  foreach {name pattern box} $fences {
    set members {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] || ($name eq "pll_config" && $inst in $pll_drivers)} {
        lappend members $inst
      }
    }
    if {[llength $members] == 0} {
      error "floorplan: no cell matches $pattern for the $name fence"
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $group addInst $inst
    }
    puts "floorplan: [llength $members] cells fenced in $name"
  }
}

# the level's own floorplan steps
if {[info exists floorplan_script]} {
  source $floorplan_script
}

write_db $build_dir/2_floorplan.odb
