# Floorplan and scan targets of a placed level: openroad -exit flow/checks/floorplan_check.tcl, with LEVEL set
set level $::env(LEVEL)
set database build/$level/4_place.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
set settings flow/settings/$level.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  set settings $::env(CHECK_SETTINGS)
}
source $settings
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc result {item ok message} {
  upvar #0 passed passed failed failed
  if {$ok} {
    incr passed
    puts "floorplan_check: ok   $item: $message"
  } else {
    incr failed
    puts "floorplan_check: MISS $item: $message"
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx < $bux && $blx < $aux && $aly < $buy && $bly < $auy}]
}

proc inside {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx >= $blx && $aly >= $bly && $aux <= $bux && $auy <= $buy}]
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

# Side of a macro or block that its signal pins lie on, in die coordinates
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      set shape [lindex $geometry 1]
      set sum_x [expr {$sum_x + ([$shape xMin] + [$shape xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$shape yMin] + [$shape yMax]) / 2.0}]
      incr count
    }
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distances [list \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# Free distance from an instance's side to the core edge or the nearest
# other macro or block across that side
proc free_distance {inst side} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [rect [$inst getBBox]] lx ly ux uy
  switch $side {
    west { set distance [expr {$lx - [$core xMin]}] }
    east { set distance [expr {[$core xMax] - $ux}] }
    south { set distance [expr {$ly - [$core yMin]}] }
    north { set distance [expr {[$core yMax] - $uy}] }
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    lassign [rect [$other getBBox]] olx oly oux ouy
    if {$side in {west east} && ($ouy <= $ly || $oly >= $uy)} {
      continue
    }
    if {$side in {south north} && ($oux <= $lx || $olx >= $ux)} {
      continue
    }
    switch $side {
      west { set gap [expr {$lx - $oux}] }
      east { set gap [expr {$olx - $ux}] }
      south { set gap [expr {$ly - $ouy}] }
      north { set gap [expr {$oly - $uy}] }
    }
    if {$gap >= 0 && $gap < $distance} {
      set distance $gap
    }
  }
  return [microns $distance]
}

# Shapes of a routed signal net: {layer lx ly ux uy} in database units
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$previous ne {}} {
        lassign $previous x0 y0
        lassign $point x1 y1
        lappend shapes [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      }
      set previous [lrange $point 0 1]
    } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set layer [[$decoder getLayer] getName]
      if {$previous ne {}} {
        lassign $previous x y
        lappend shapes [list $layer $x $y $x $y]
      }
    } elseif {$opcode == $odb::dbWireDecoder_RECT && $previous ne {}} {
      # The decoder's patch offsets have no Tcl binding. A router patch is
      # well under 1 um, so it is taken at the point it is drawn from.
      lassign $previous x y
      lappend shapes [list $layer $x $y $x $y]
    }
  }
  return $shapes
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# utilization
if {$level ne "gridder_top"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set percent [expr {100.0 * $used / $core_area}]
  set target [expr {100.0 * $utilization}]
  set tolerance [expr {100.0 * $utilization_tolerance}]
  result utilization [expr {abs($percent - $target) <= $tolerance}] \
    [format "%.1f%% of the core, target %.0f%% within %.0f points" $percent $target $tolerance]
}

# pin sides
if {$level eq "gridder_top"} {
  set frontend [lindex [instances_of $frontend_pattern] 0]
  set pll [lindex [instances_of $pll_pattern] 0]
  set pll_box [rect [$pll getBBox]]
  set ring [expr {round($pll_ring * $dbu)}]
  lassign $pll_box plx ply pux puy
  set keepout [list [expr {$plx - $ring}] [expr {$ply - $ring}] [expr {$pux + $ring}] [expr {$puy + $ring}]]
  lassign [rect [$frontend getBBox]] flx fly fux fuy
  set tile_middle 0
  foreach tile [instances_of $tile_pattern] {
    lassign [rect [$tile getBBox]] tlx tly tux tuy
    incr tile_middle [expr {($tlx + $tux) / 8}]
  }
  set pll_middle [expr {($plx + $pux) / 2}]
  set span_test(facing_frontend) {$y >= $fly && $y <= $fuy}
  set span_test(above_frontend) {$y > $fuy}
  set span_test(drain_span) {$x >= $tile_middle}
  set span_test(below_pll) {$y < [lindex $keepout 1]}
  set span_test(pll) {abs($x - $pll_middle) <= $dbu}
}
set pin_misses {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted {}
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set pins [$bterm getBPins]
  if {$wanted eq {} || [llength $pins] == 0} {
    lappend pin_misses "$name (no side or no pin)"
    continue
  }
  incr pin_count
  lassign [rect $die] dlx dly dux duy
  lassign [rect [[lindex $pins 0] getBBox]] lx ly ux uy
  set x [expr {($lx + $ux) / 2}]
  set y [expr {($ly + $uy) / 2}]
  set distances [list west [expr {$lx - $dlx}] east [expr {$dux - $ux}] south [expr {$ly - $dly}] north [expr {$duy - $uy}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  lassign $wanted wanted_side span
  set ok [expr {$side eq $wanted_side}]
  if {$ok && $span ne {}} {
    if {[info exists span_test($span)]} {
      set ok [expr $span_test($span)]
    } else {
      set along [expr {$side in {west east} ? $y - $dly : $x - $dlx}]
      set length [expr {$side in {west east} ? $duy - $dly : $dux - $dlx}]
      set ok [expr {$along >= [lindex $span 0] * $length && $along <= [lindex $span 1] * $length}]
    }
  }
  if {!$ok} {
    lappend pin_misses "$name on $side, wanted $wanted"
  }
}
result pin_sides [expr {[llength $pin_misses] == 0}] \
  "$pin_count pins, [llength $pin_misses] off their side [lrange $pin_misses 0 4]"

# macro orientation
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {[string match fake* $master]} {
    set side [pin_side $inst]
    set distance [free_distance $inst $side]
    result orientation:[$inst getName] [expr {$distance >= $macro_channel - 0.01}] \
      [format "%s %s, pins face %s with %.1f um free, %.1f needed" $master [$inst getOrient] $side $distance $macro_channel]
  }
}
if {$level eq "gridder_top"} {
  set quad_y 0
  set tiles [instances_of $tile_pattern]
  foreach tile $tiles {
    lassign [rect [$tile getBBox]] tlx tly tux tuy
    incr quad_y [expr {($tly + $tuy) / 8}]
  }
  foreach tile $tiles {
    lassign [rect [$tile getBBox]] tlx tly tux tuy
    set toward [expr {($tly + $tuy) / 2 > $quad_y ? "south" : "north"}]
    set side [pin_side $tile]
    result orientation:[$tile getName] [expr {$side eq $toward}] \
      "[$tile getOrient], pins face $side, the middle channel is $toward"
  }

  # channels between partitions
  set partitions [concat [instances_of $frontend_pattern] $tiles]
  set wide {}
  foreach a $partitions {
    lassign [rect [$a getBBox]] alx aly aux auy
    foreach b $partitions {
      if {$a eq $b} {
        continue
      }
      lassign [rect [$b getBBox]] blx bly bux buy
      if {$blx >= $aux && $bly < $auy && $aly < $buy} {
        set gap [microns [expr {$blx - $aux}]]
      } elseif {$bly >= $auy && $blx < $aux && $alx < $bux} {
        set gap [microns [expr {$bly - $auy}]]
      } else {
        continue
      }
      if {$gap > $channel + 0.01 && $gap < 3 * $channel} {
        lappend wide [format "%s-%s %.2f" [$a getName] [$b getName] $gap]
      }
    }
  }
  result channels [expr {[llength $wide] == 0}] "at most $channel um between partitions [join $wide {, }]"
}

# fabric clock mux beside its pin, so that the AHB slave's outputs get a short branch
if {$level eq "gridder_top"} {
  set clock_pin [lindex [[$block findBTerm fabric_clk] getBPins] 0]
  set pin_box [rect [$clock_pin getBBox]]
  set pin_x [expr {([lindex $pin_box 0] + [lindex $pin_box 2]) / 2}]
  set pin_y [expr {([lindex $pin_box 1] + [lindex $pin_box 3]) / 2}]
  set mux_cells 0
  set farthest 0.0
  foreach inst [$block getInsts] {
    if {[string match $fabric_mux_pattern [$inst getName]]} {
      incr mux_cells
      set box [rect [$inst getBBox]]
      set distance [expr {abs(([lindex $box 0] + [lindex $box 2]) / 2 - $pin_x) + abs(([lindex $box 1] + [lindex $box 3]) / 2 - $pin_y)}]
      set farthest [expr {max($farthest, [microns $distance])}]
    }
  }
  set limit [expr {2 * $fence_size}]
  result fabric_clock_mux [expr {$mux_cells > 0 && $farthest <= $limit}] \
    "$mux_cells cells, the farthest [format %.1f $farthest] um from the fabric_clk pin (at most $limit)"
}

# PLL keep-out and supplies
if {$level eq "gridder_top"} {
  set pll_nets {}
  foreach iterm [$pll getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pll_nets [[$iterm getNet] getName]
    }
  }

  set intruders {}
  foreach inst [$block getInsts] {
    if {$inst ne $pll && [overlaps [rect [$inst getBBox]] $keepout]} {
      lappend intruders [$inst getName]
    }
  }
  result keepout_cells [expr {[llength $intruders] == 0}] "[llength $intruders] cells in the ring [lrange $intruders 0 4]"

  set stray_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ([$bterm getNet] ne "NULL" && [[$bterm getNet] getName] in $pll_nets)} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[overlaps [rect $box] $keepout]} {
          lappend stray_pins [$bterm getName]
        }
      }
    }
  }
  result keepout_pins [expr {[llength $stray_pins] == 0}] "[llength $stray_pins] other pins in the ring [lrange $stray_pins 0 4]"

  set stray_wires {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $pll_nets || [$net getWire] eq "NULL"} {
      continue
    }
    incr routed
    foreach shape [wire_shapes $net] {
      if {[overlaps [lrange $shape 1 end] $keepout]} {
        lappend stray_wires [$net getName]
        break
      }
    }
  }
  result keepout_wires [expr {[llength $stray_wires] == 0}] \
    "$routed routed nets, [llength $stray_wires] of them in the ring [lrange $stray_wires 0 4]"

  # Every point of the ring on each layer is under a routing obstruction or
  # in a corridor in line with one of the PLL's pins on that layer.
  set corridor [expr {round($pll_corridor * $dbu)}]
  set step [expr {$dbu / 4}]
  set open_points {}
  foreach layer_name $keepout_layers {
    set obstructions {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer_name} {
        lappend obstructions [rect $box]
      }
    }
    set corridors {}
    foreach iterm [$pll getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer shape
        if {[$layer getName] ne $layer_name} {
          continue
        }
        lassign [rect $shape] slx sly sux suy
        if {$slx <= $plx || $sux >= $pux} {
          lappend corridors [list [lindex $keepout 0] [expr {$sly - $corridor}] [lindex $keepout 2] [expr {$suy + $corridor}]]
        } else {
          lappend corridors [list [expr {$slx - $corridor}] [lindex $keepout 1] [expr {$sux + $corridor}] [lindex $keepout 3]]
        }
      }
    }
    lassign $keepout klx kly kux kuy
    for {set x [expr {$klx + $step / 2}]} {$x < $kux} {incr x $step} {
      for {set y [expr {$kly + $step / 2}]} {$y < $kuy} {incr y $step} {
        if {$x > $plx && $x < $pux && $y > $ply && $y < $puy} {
          continue
        }
        set point [list $x $y [expr {$x + 1}] [expr {$y + 1}]]
        set covered 0
        foreach box [concat $obstructions $corridors] {
          if {[overlaps $point $box]} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          lappend open_points "$layer_name ([microns $x], [microns $y])"
        }
      }
    }
  }
  result keepout_routing [expr {[llength $open_points] == 0}] \
    "ring blocked on [join $keepout_layers {, }] but at the PLL's pins, [llength $open_points] open points [lrange $open_points 0 2]"

  # supply shapes by net
  foreach name {VDD VSS VDDA} {
    set shapes($name) {}
    set vias($name) {}
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          lappend vias($name) [list [[$via getBottomLayer] getName] {*}[rect $box]]
        } else {
          lappend shapes($name) [list [[$box getTechLayer] getName] {*}[rect $box]]
        }
      }
    }
  }

  set vdd_inside 0
  foreach shape [concat $shapes(VDD) $vias(VDD)] {
    if {[overlaps [lrange $shape 1 end] $keepout]} {
      incr vdd_inside
    }
  }
  result vdd_cut [expr {[llength $shapes(VDD)] > 0 && $vdd_inside == 0}] \
    "$vdd_inside VDD shapes over the PLL and its ring"

  set vdda [$block findNet VDDA]
  set vdda_pins {}
  if {$vdda ne "NULL"} {
    foreach iterm [$vdda getITerms] {
      lappend vdda_pins [$iterm getInst]/[[$iterm getMTerm] getName]
    }
  }
  set outside 0
  foreach shape [concat $shapes(VDDA) $vias(VDDA)] {
    if {![inside [lrange $shape 1 end] $pll_box]} {
      incr outside
    }
  }
  set joined [expr {[llength $shapes(VDDA)] > 0}]
  foreach geometry [[$pll findITerm VDDA] getGeometries] {
    set pin [rect [lindex $geometry 1]]
    set found 0
    foreach via $vias(VDDA) {
      if {[lindex $via 0] eq [[lindex $geometry 0] getName] && [overlaps [lrange $via 1 end] $pin]} {
        set found 1
      }
    }
    set joined [expr {$joined && $found}]
  }
  result vdda_only_pll [expr {[llength $vdda_pins] == 1 && $outside == 0 && $joined}] \
    "VDDA pins [llength $vdda_pins], shapes outside the PLL $outside, every PLL VDDA pin joined: $joined"

  set vss_iterm [$pll findITerm VSS]
  set joined [expr {[$vss_iterm getNet] ne "NULL" && [[$vss_iterm getNet] getName] eq "VSS"}]
  foreach geometry [$vss_iterm getGeometries] {
    set pin [rect [lindex $geometry 1]]
    set found 0
    foreach via $vias(VSS) {
      if {[lindex $via 0] eq [[lindex $geometry 0] getName] && [overlaps [lrange $via 1 end] $pin]} {
        set found 1
      }
    }
    set joined [expr {$joined && $found}]
  }
  result vss_joined $joined "every PLL VSS pin has a VSS via"
}

# scan chains
# Each chain is followed from its scan_in port through buffers and lock-up
# latches (D to Q) to the SI pin of its first flop, then from each flop's QN
# to the next SI, and ends at its scan_out port.
proc loads_through_buffers {net} {
  set loads {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|DLL)} $master]} {
      set output [$inst findITerm [expr {[string match DLL* $master] ? "Q" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lassign [loads_through_buffers [$output getNet]] more_loads more_ports
        set loads [concat $loads $more_loads]
        set ports [concat $ports $more_ports]
      }
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $ports]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set chain_misses {}
set longest 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_misses "chain $chain has no scan_in"
    continue
  }
  set net [$port getNet]
  set length 0
  set ended 0
  while {1} {
    lassign [loads_through_buffers $net] loads ports
    set next {}
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    if {"scan_out\[$chain\]" in $ports && [llength $next] == 0} {
      set ended 1
      break
    }
    if {[llength $next] != 1} {
      lappend chain_misses "chain $chain breaks after $length flops ([llength $next] next flops)"
      break
    }
    set flop [lindex $next 0]
    if {[dict get $scan_flops [$flop getName]]} {
      lappend chain_misses "chain $chain loops at [$flop getName]"
      break
    }
    dict set scan_flops [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_misses "chain $chain ends at [$flop getName] with no QN net"
      break
    }
  }
  if {$ended} {
    set longest [expr {max($longest, $length)}]
    if {$length > $scan_max_length} {
      lappend chain_misses "chain $chain holds $length flops"
    }
  }
}
set unchained [llength [lmap {name seen} $scan_flops {if {$seen} continue; set name}]]
result scan_chains [expr {[llength $chain_misses] == 0 && $unchained == 0}] \
  "$scan_chains chains, longest $longest of at most $scan_max_length, [dict size $scan_flops] scan flops, $unchained outside every chain [lrange $chain_misses 0 2]"

# routing layers
set expected_layers [expr {$level eq "gridder_top" ? {M1 M7} : {M1 M6}}]
result signal_layer_setting [expr {$signal_layers eq $expected_layers}] \
  "signal routing on [join $signal_layers -], the target is [join $expected_layers -]"
set tech [ord::get_db_tech]
set lowest [[$tech findLayer [lindex $expected_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $expected_layers 1]] getRoutingLevel]
set off_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set routing_level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$level ne "gridder_top" && [[$box getTechLayer] getName] ne $supply_pin_layer} {
          lappend off_layers "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      } elseif {$routing_level < $lowest || $routing_level > $highest} {
        lappend off_layers "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach shape [wire_shapes $net] {
    set routing_level [[$tech findLayer [lindex $shape 0]] getRoutingLevel]
    if {$routing_level > 0 && ($routing_level < $lowest || $routing_level > $highest)} {
      lappend off_layers "[$net getName] on [lindex $shape 0]"
      break
    }
  }
}
result routing_layers [expr {[llength $off_layers] == 0}] \
  "pins and signal wires on [join $expected_layers -], [llength $off_layers] off [lrange $off_layers 0 4]"

puts "floorplan_check: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
