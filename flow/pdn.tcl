# Power grid of one level
source flow/common.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set_thread_count $::env(NUM_THREADS)

set block [ord::get_db_block]
set build_dir build/$level

proc macro_masters {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend names [$master getName]
    }
  }
  return [lsort -unique $names]
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc add_straps {grid straps {nets {}}} {
  foreach {layer strap} $straps {
    set args [list -grid $grid -layer $layer -width [dict get $strap width] \
      -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]]
    if {[llength $nets] > 0} {
      lappend args -nets $nets
    }
    add_pdn_stripe {*}$args
  }
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set supplies {VDD VSS}
if {$level eq "gridder_top"} {
  set pll [lindex [instances_of $pll_pattern] 0]
  add_global_connection -net VDDA -inst_pattern "^[$pll getName]\$" -pin_pattern {^VDDA$} -power
  lappend supplies VDDA
}
global_connect

# core grid
if {$level eq "gridder_top"} {
  set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDA
  define_pdn_grid -name core -voltage_domains CORE
} else {
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
}
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
}
add_straps core $strap_layers {VDD VSS}
set stack [concat $rail_layers [dict keys $strap_layers]]
for {set i 0} {$i < [llength $stack] - 1} {incr i} {
  set pair [lrange $stack $i [expr {$i + 1}]]
  if {[dict exists $cut_pitches $pair]} {
    add_pdn_connect -grid core -layers $pair -cut_pitch [dict get $cut_pitches $pair]
  } else {
    add_pdn_connect -grid core -layers $pair
  }
}

# macro grids
# The kit macros carry their supplies on M4, reached from the M5 straps above.
# A level that sets macro_strap_layers gives each macro straps of its own,
# which replace the core straps there and drop onto the core M6 straps.
set kit_macros {}
foreach name [macro_masters] {
  if {[string match fake* $name]} {
    lappend kit_macros $name
  }
}
if {[llength $kit_macros] > 0} {
  # Macro straps clear the core straps out of the grid's halo as well, so
  # those grids get none. The rails still stop short, at the cut rows.
  set halo $macro_halo
  if {[info exists macro_strap_layers]} {
    set halo 0
  }
  define_pdn_grid -name kit_macros -macro -cells $kit_macros -voltage_domains CORE \
    -halo [lrepeat 4 $halo]
  add_pdn_connect -grid kit_macros -layers {M4 M5}
  if {[info exists macro_strap_layers]} {
    add_straps kit_macros $macro_strap_layers {VDD VSS}
    add_pdn_connect -grid kit_macros -layers {M5 M6}
  }
}

# The partitions' M6 supply pins are reached from the M7 straps above.
# With partition_straps, each partition kind has a grid of its own, whose
# straps are placed from the partition's origin.
if {$level eq "gridder_top"} {
  foreach master [list $frontend_pattern $tile_pattern] {
    define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE -halo [lrepeat 4 0]
    add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch [dict get $cut_pitches {M6 M7}]
    if {[info exists partition_straps]} {
      set pair_width [dict get $partition_straps width]
      set pair_spacing [dict get $partition_straps spacing]
      set pair_pitch [dict get $partition_straps pitch]
      set size [expr {[[[ord::get_db] findMaster $master] getWidth] / double([$block getDbUnitsPerMicron])}]
      set offset [expr {fmod($size / 2 - ($pair_width + $pair_spacing) / 2, $pair_pitch)}]
      add_pdn_stripe -grid $master -layer M7 -width $pair_width -spacing $pair_spacing -pitch $pair_pitch \
        -offset $offset -nets {VDD VSS}
      add_pdn_connect -grid $master -layers {M7 M8}
    }
  }

  # The core mesh on M8 runs over the PLL, and its VSS straps drop onto the
  # PLL's VSS pins; VDD is taken off further down.
  define_pdn_grid -name pll -macro -cells $pll_pattern -voltage_domains CORE -halo [lrepeat 4 0]
  add_pdn_connect -grid pll -layers {M7 M8}
}

pdngen

# PLL supplies
# VDD is cut on every layer over the PLL and its ring. Inside the PLL's own
# outline its M8 and M9 straps are handed to VDDA, which the PLL's M7 VDDA
# pins are then joined to, so VDDA reaches the PLL and nothing else.
proc box_overlap {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  if {$alx >= $bux || $blx >= $aux || $aly >= $buy || $bly >= $auy} {
    return {}
  }
  return [list [expr {max($alx, $blx)}] [expr {max($aly, $bly)}] [expr {min($aux, $bux)}] [expr {min($auy, $buy)}]]
}

proc box_minus {box cut} {
  lassign $box lx ly ux uy
  lassign $cut clx cly cux cuy
  set pieces {}
  if {$cly > $ly} { lappend pieces [list $lx $ly $ux $cly] }
  if {$cuy < $uy} { lappend pieces [list $lx $cuy $ux $uy] }
  set low [expr {max($ly, $cly)}]
  set high [expr {min($uy, $cuy)}]
  if {$clx > $lx} { lappend pieces [list $lx $low $clx $high] }
  if {$cux < $ux} { lappend pieces [list $cux $low $ux $high] }
  return $pieces
}

proc via_of {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return $via
}

if {$level eq "gridder_top"} {
  set dbu [$block getDbUnitsPerMicron]
  set pll_box [$pll getBBox]
  set pll_rect [list [$pll_box xMin] [$pll_box yMin] [$pll_box xMax] [$pll_box yMax]]
  set ring [expr {round($pll_ring * $dbu)}]
  set keepout [list [expr {[$pll_box xMin] - $ring}] [expr {[$pll_box yMin] - $ring}] \
    [expr {[$pll_box xMax] + $ring}] [expr {[$pll_box yMax] + $ring}]]

  set vdd [$block findNet VDD]
  set vss [$block findNet VSS]
  set vdda [$block findNet VDDA]
  $vdda setSpecial
  set vdda_wire [odb::dbSWire_create $vdda ROUTED]
  set mesh_layers {M8 M9}
  set min_piece [expr {round($min_row_width * $dbu)}]
  set vdda_vias 0
  foreach wire [$vdd getSWires] {
    foreach box [$wire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[box_overlap $rect $keepout] eq {}} {
        continue
      }
      set inside [box_overlap $rect $pll_rect]
      if {[$box isVia]} {
        set via [via_of $box]
        if {$inside eq $rect && [[$via getBottomLayer] getName] eq "M8"} {
          odb::dbSBox_create $vdda_wire $via [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
          incr vdda_vias
        }
      } else {
        set layer [$box getTechLayer]
        # stubs left between the ring and the die edge are dropped
        foreach piece [box_minus $rect $keepout] {
          lassign $piece lx ly ux uy
          if {max($ux - $lx, $uy - $ly) >= $min_piece} {
            odb::dbSBox_create $wire $layer {*}$piece [$box getWireShapeType]
          }
        }
        # A strap that crosses the PLL whole becomes a VDDA strap across
        # the PLL's full outline, so that it meets every VDDA pin.
        lassign $rect lx ly ux uy
        lassign $pll_rect plx ply pux puy
        if {[$layer getName] in $mesh_layers} {
          if {$ux - $lx > $uy - $ly && $ly >= $ply && $uy <= $puy} {
            odb::dbSBox_create $vdda_wire $layer $plx $ly $pux $uy STRIPE
          } elseif {$uy - $ly >= $ux - $lx && $lx >= $plx && $ux <= $pux} {
            odb::dbSBox_create $vdda_wire $layer $lx $ply $ux $puy STRIPE
          }
        }
      }
      odb::dbSBox_destroy $box
    }
  }

  # VDDA vias onto the PLL's M7 pins, cut like the VSS vias there
  set pin_via {}
  foreach wire [$vss getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] && [[[via_of $box] getBottomLayer] getName] eq "M7"
          && [box_overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $pll_rect] ne {}} {
        set pin_via [via_of $box]
      }
    }
  }
  if {$pin_via eq {}} {
    error "pdn: no VSS via joins the PLL's VSS pins"
  }
  foreach geometry [[$pll findITerm VDDA] getGeometries] {
    lassign $geometry layer pin
    set pin_rect [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    foreach box [$vdda_wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      set cross [box_overlap $pin_rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      if {$cross ne {}} {
        lassign $cross lx ly ux uy
        odb::dbSBox_create $vdda_wire $pin_via [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}] STRIPE
        incr vdda_vias
      }
    }
  }
  puts "pdn: VDDA has [llength [$vdda_wire getWires]] shapes, $vdda_vias of them vias"
}

# bumps
# Bumps stand on the M9 straps of their rail. Each is written with its pad
# and the points on its rail's M9 straps under the pad, which the sign-off
# drop analysis takes as its sources.
if {$level eq "gridder_top"} {
  proc strap_centers {net layer_name} {
    set centers {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name && [$box getDY] > [$box getDX]} {
          lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
    return [lsort -integer -unique $centers]
  }

  proc strap_extents {net layer_name} {
    set extents {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name && [$box getDY] > [$box getDX]} {
          lappend extents [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
      }
    }
    return $extents
  }

  proc pick_bump {net x y} {
    upvar #0 bumps bumps dbu dbu bump_pad bump_pad
    set half [expr {round($bump_pad * $dbu / 2)}]
    lappend bumps [list [$net getName] $x $y [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  }

  set die [$block getDieArea]
  set pitch [expr {round($bump_pitch * $dbu)}]
  set half_pad [expr {round($bump_pad * $dbu / 2)}]
  set bumps {}
  foreach {net offset} [list $vdd 0 $vss [expr {$pitch / 2}]] {
    set columns [strap_centers $net M9]
    set next [expr {[$die xMin] + $half_pad + $offset}]
    foreach x $columns {
      if {$x < $next || $x + $half_pad > [$die xMax]} {
        continue
      }
      set next [expr {$x + $pitch}]
      for {set y [expr {[$die yMin] + $half_pad + $offset}]} {$y + $half_pad <= [$die yMax]} {incr y $pitch} {
        set pad [list [expr {$x - $half_pad}] [expr {$y - $half_pad}] [expr {$x + $half_pad}] [expr {$y + $half_pad}]]
        if {[box_overlap $pad $keepout] eq {}} {
          pick_bump $net $x $y
        }
      }
    }
  }

  # VSS bumps on the north edge, between the top row's VDD bumps
  if {[info exists north_edge_vss_bumps] && $north_edge_vss_bumps} {
    set y [expr {[$die yMax] - $half_pad}]
    set columns [lsort -integer -unique [lmap bump $bumps {
      if {[lindex $bump 0] ne "VSS"} continue
      lindex $bump 1
    }]]
    foreach x $columns {
      set pad [list [expr {$x - $half_pad}] [expr {$y - $half_pad}] [expr {$x + $half_pad}] [expr {$y + $half_pad}]]
      set clear [expr {[box_overlap $pad $keepout] eq {}}]
      foreach bump $bumps {
        if {[box_overlap $pad [lrange $bump 3 6]] ne {}} {
          set clear 0
        }
      }
      if {$clear} {
        pick_bump $vss $x $y
      }
    }
  }

  # a VDD bump west of the ring and one south of it, and the VDDA feed point
  set pll_center_x [expr {([$pll_box xMin] + [$pll_box xMax]) / 2}]
  set pll_center_y [expr {([$pll_box yMin] + [$pll_box yMax]) / 2}]
  set west {}
  foreach x [strap_centers $vdd M9] {
    if {$x + $half_pad <= [lindex $keepout 0]} {
      set west $x
    }
  }
  set south {}
  foreach x [strap_centers $vdd M9] {
    if {$south eq {} || abs($x - $pll_center_x) < abs($south - $pll_center_x)} {
      set south $x
    }
  }
  pick_bump $vdd $west [expr {min($pll_center_y, [$die yMax] - $half_pad)}]
  pick_bump $vdd $south [expr {[lindex $keepout 1] - $half_pad}]
  set feed {}
  foreach x [strap_centers $vdda M9] {
    if {$feed eq {} || abs($x - $pll_center_x) < abs($feed - $pll_center_x)} {
      set feed $x
    }
  }
  if {$feed eq {}} {
    error "pdn: VDDA has no M9 strap for its feed point"
  }
  pick_bump $vdda $feed $pll_center_y

  set step [expr {round($bump_source_step * $dbu)}]
  set sources {VDD {} VSS {} VDDA {}}
  set channel [open $build_dir/3_pdn.bumps w]
  puts $channel "# net x y pad_lx pad_ly pad_ux pad_uy (um)"
  foreach bump $bumps {
    lassign $bump name x y lx ly ux uy
    puts $channel [format "%-5s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $name \
      {*}[lmap value [lrange $bump 1 end] {expr {double($value) / $dbu}}]]
    foreach strap [strap_extents [$block findNet $name] M9] {
      lassign $strap center bottom top
      if {$center < $lx || $center > $ux} {
        continue
      }
      # Points below or above the strap's ends, where a pad overhangs the
      # core's edge, would lie on no wire.
      for {set point [expr {$ly + $step / 2}]} {$point < $uy} {incr point $step} {
        if {$point >= $bottom && $point <= $top} {
          dict lappend sources $name [format {["M9", %.3f, %.3f]} [expr {double($center) / $dbu}] [expr {double($point) / $dbu}]]
        }
      }
    }
  }
  close $channel

  # Sign-off's power sources, as a file that its configuration includes
  set channel [open $build_dir/3_pdn.sources.toml w]
  puts $channel "# Bump feed points of $level for the drop analysis, written by flow/pdn.tcl"
  puts $channel "\[power\]"
  dict for {name points} $sources {
    puts $channel "sources.$name = \[[join $points {, }]\]"
  }
  close $channel
  puts "pdn: [llength $bumps] bumps written to $build_dir/3_pdn.bumps"
}

# checks
# M8 and M9 get the extraction rules' resistance, which the platform leaves out.
if {[info exists layer_resistance]} {
  foreach {layer resistance} $layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
}
foreach net $supplies {
  if {$level eq "gridder_top"} {
    check_power_grid -net $net -dont_require_terminals
  } else {
    check_power_grid -net $net
  }
}

write_db $build_dir/3_pdn.odb
