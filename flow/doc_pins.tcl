# Outline, pin and bump tables of a routed level for doc/integration.rst (env: LEVEL, CHECKPOINT, optional DOC_BUMPS, DOC_OUTPUT)

foreach name {LEVEL CHECKPOINT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "doc_pins: set $name"
  }
}
set level $::env(LEVEL)
set checkpoint $::env(CHECKPOINT)
set bumps_file build/$level/3_pdn.bumps
if {[info exists ::env(DOC_BUMPS)]} {
  set bumps_file $::env(DOC_BUMPS)
}
set output doc/integration_pins.rst
if {[info exists ::env(DOC_OUTPUT)]} {
  set output $::env(DOC_OUTPUT)
}
source flow/settings/$level.tcl

if {[file extension $checkpoint] ne ".odb" || ![file readable $checkpoint]} {
  error "doc_pins: no database at $checkpoint"
}
read_db $checkpoint
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_lx die_ly die_ux die_uy

proc um {value} {
  upvar #0 dbu dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc span {low high} {
  if {$low == $high} {
    return [um $low]
  }
  return "[um $low] to [um $high]"
}

proc overlaps {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx < $bux && $blx < $aux && $aly < $buy && $bly < $auy}]
}

# Simple reStructuredText table, columns as wide as their longest cell
proc table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set column 0
    foreach cell $row {
      if {[string length $cell] > [lindex $widths $column]} {
        lset widths $column [string length $cell]
      }
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] [list __rule__] $rows] {
    if {$row eq "__rule__"} {
      lappend lines $rule
      continue
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  return [join $lines "\n"]
}

proc paragraph {text} {
  set lines {}
  set line ""
  foreach word [split $text " "] {
    if {$line ne "" && [string length "$line $word"] > 76} {
      lappend lines $line
      set line $word
    } elseif {$line eq ""} {
      set line $word
    } else {
      append line " $word"
    }
  }
  lappend lines $line
  return [join $lines "\n"]
}

# layer list as a range where the layers follow each other
proc layer_range {names} {
  set levels [lsort -integer -unique [lmap name $names {
    set layer [[ord::get_db_tech] findLayer $name]
    $layer getRoutingLevel
  }]]
  set first [lindex $levels 0]
  set last [lindex $levels end]
  if {[llength $levels] > 1 && $last - $first + 1 == [llength $levels]} {
    return "M$first to M$last"
  }
  return [join [lmap level $levels {string cat M $level}] ", "]
}

# PLL and its keep-out ring
set plls {}
foreach inst [$block getInsts] {
  if {[string match $pll_pattern [[$inst getMaster] getName]]} {
    lappend plls $inst
  }
}
if {[llength $plls] != 1} {
  error "doc_pins: expected one $pll_pattern in $checkpoint, found [llength $plls]"
}
set pll [lindex $plls 0]
set box [$pll getBBox]
set pll_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
lassign $pll_box plx ply pux puy
set ring_box {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set candidate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $candidate lx ly ux uy
  if {$lx < $plx && $ly < $ply && $ux > $pux && $uy > $puy} {
    set ring_box $candidate
  }
}
if {$ring_box eq {}} {
  error "doc_pins: no placement blockage rings [$pll getName]"
}
lassign $ring_box rlx rly rux ruy
set ring_sides [lsort -unique [list [expr {$plx - $rlx}] [expr {$ply - $rly}] [expr {$rux - $pux}] [expr {$ruy - $puy}]]]
if {[llength $ring_sides] == 1} {
  set ring_width "[um $ring_sides] um wide"
} else {
  set ring_width "[um [expr {$plx - $rlx}]] um west, [um [expr {$ply - $rly}]] south, [um [expr {$rux - $pux}]] east, [um [expr {$ruy - $puy}]] north"
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $ring_box]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
if {$blocked eq {}} {
  error "doc_pins: no routing blockage in the ring of [$pll getName]"
}
set clearances [lsort -stride 2 -index 1 -real [list \
  west [expr {$rlx - $die_lx}] south [expr {$rly - $die_ly}] \
  east [expr {$die_ux - $rux}] north [expr {$die_uy - $ruy}]]]
set nearest [lmap {edge distance} [lrange $clearances 0 3] {expr {"[um $distance] um to the $edge edge"}}]

set outline_rows [list \
  [list outline "[um [expr {$die_ux - $die_lx}]] x [um [expr {$die_uy - $die_ly}]] um, origin at its south-west corner"] \
  [list "PLL ([$pll getName], [[$pll getMaster] getName])" "[um $plx], [um $ply] to [um $pux], [um $puy]"] \
  [list "keep-out ring" "$ring_width, [um $rlx], [um $rly] to [um $rux], [um $ruy]"] \
  [list "ring blocked on" [layer_range [lsort -unique $blocked]]] \
  [list "ring to the outline" [join $nearest ", "]]]

# pins
set edge_order {west north east south}
set groups [dict create]
set pin_widths {}
set pin_depths {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "doc_pins: $name has [llength $bpins] pins, not one"
  }
  set bpin [lindex $bpins 0]
  if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
    error "doc_pins: $name is not placed"
  }
  set boxes [$bpin getBoxes]
  if {[llength $boxes] != 1} {
    error "doc_pins: $name has [llength $boxes] shapes, not one"
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lx ly ux uy
  if {$lx == $die_lx} {
    set edge west
  } elseif {$ux == $die_ux} {
    set edge east
  } elseif {$ly == $die_ly} {
    set edge south
  } elseif {$uy == $die_uy} {
    set edge north
  } else {
    error "doc_pins: $name at [um $lx], [um $ly] is not on the outline"
  }
  set x [expr {($lx + $ux) / 2}]
  set y [expr {($ly + $uy) / 2}]
  if {$edge in {west east}} {
    set along $y
    lappend pin_widths [expr {$uy - $ly}]
    lappend pin_depths [expr {$ux - $lx}]
  } else {
    set along $x
    lappend pin_widths [expr {$ux - $lx}]
    lappend pin_depths [expr {$uy - $ly}]
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    set bus 1
  } else {
    set base $name
    set index 0
    set bus 0
  }
  set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
  dict lappend groups [list $base $bus $direction $edge $layer] [list $along $index $x $y]
  incr pin_count
}
if {$pin_count == 0} {
  error "doc_pins: $checkpoint has no signal pins"
}

# A bus is split where its pins stand more than this far apart along the
# edge, and then into runs of indices, which stay in one row only where
# their spans interleave.
set gap [expr {6 * $dbu}]
set pin_rows {}
dict for {key pins} $groups {
  lassign $key base bus direction edge layer
  set clusters {}
  set cluster {}
  set last {}
  foreach pin [lsort -integer -index 0 $pins] {
    if {$last ne {} && [lindex $pin 0] - $last > $gap} {
      lappend clusters $cluster
      set cluster {}
    }
    lappend cluster $pin
    set last [lindex $pin 0]
  }
  lappend clusters $cluster

  foreach cluster $clusters {
    set runs {}
    set run {}
    foreach pin [lsort -integer -index 1 $cluster] {
      if {$run ne {} && [lindex $pin 1] != [lindex $run end 1] + 1} {
        lappend runs $run
        set run {}
      }
      lappend run $pin
    }
    lappend runs $run

    set spans {}
    foreach run $runs {
      set positions [lmap pin $run {lindex $pin 0}]
      lappend spans [list [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions] $run]
    }
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high run
      if {$merged ne {} && $low <= [lindex $merged end 1]} {
        lassign [lindex $merged end] merged_low merged_high merged_runs
        lset merged end [list $merged_low [expr {max($merged_high, $high)}] [concat $merged_runs [list $run]]]
      } else {
        lappend merged [list $low $high [list $run]]
      }
    }

    foreach row $merged {
      lassign $row low high row_runs
      set ranges {}
      foreach run [lsort -integer -decreasing -index {end 1} $row_runs] {
        set first [lindex $run 0 1]
        set final [lindex $run end 1]
        lappend ranges [expr {$first == $final ? $first : "$final:$first"}]
      }
      set label [expr {$bus ? "$base\[[join $ranges ,]\]" : $base}]
      set members [concat {*}$row_runs]
      set xs [lmap pin $members {lindex $pin 2}]
      set ys [lmap pin $members {lindex $pin 3}]
      lappend pin_rows [list [lsearch $edge_order $edge] $low \
        [list $label $direction $edge \
          [span [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] \
          [span [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] $layer]]
    }
  }
}
set pin_rows [lmap row [lsort -integer -index 0 [lsort -integer -index 1 $pin_rows]] {lindex $row 2}]

set pin_widths [lsort -integer -unique $pin_widths]
set pin_depths [lsort -integer -unique $pin_depths]
set shape_text "[um [lindex $pin_widths 0]] um wide"
if {[llength $pin_widths] > 1} {
  set shape_text "[um [lindex $pin_widths 0]] to [um [lindex $pin_widths end]] um wide"
}
set depth_text "[um [lindex $pin_depths 0]] um"
if {[llength $pin_depths] > 1} {
  set depth_text "[um [lindex $pin_depths 0]] to [um [lindex $pin_depths end]] um"
}

# bumps
if {![file readable $bumps_file]} {
  error "doc_pins: no bump list at $bumps_file"
}
set channel [open $bumps_file]
set bump_lines [split [read $channel] "\n"]
close $channel

proc on_strap {net_name x y} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"
          && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

set bumps [dict create]
set line_number 0
foreach line $bump_lines {
  incr line_number
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
    continue
  }
  if {[llength $line] != 7} {
    error "doc_pins: $bumps_file line $line_number has [llength $line] fields, not 7 (net x y and the pad)"
  }
  set net [lindex $line 0]
  set values {}
  foreach value [lrange $line 1 end] {
    if {![string is double -strict $value]} {
      error "doc_pins: $bumps_file line $line_number: '$value' is not a number"
    }
    lappend values [expr {round($value * $dbu)}]
  }
  lassign $values x y lx ly ux uy
  if {[$block findNet $net] eq "NULL"} {
    error "doc_pins: $bumps_file line $line_number: no net $net in $checkpoint"
  }
  if {$lx < $die_lx || $ly < $die_ly || $ux > $die_ux || $uy > $die_uy} {
    error "doc_pins: $bumps_file line $line_number: the pad of $net at [um $x], [um $y] leaves the outline"
  }
  set pad [list $lx $ly $ux $uy]
  if {[overlaps $pad $ring_box] && !($lx >= $plx && $ly >= $ply && $ux <= $pux && $uy <= $puy)} {
    error "doc_pins: $bumps_file line $line_number: the pad of $net at [um $x], [um $y] overlaps the PLL keep-out ring"
  }
  if {![on_strap $net $x $y]} {
    error "doc_pins: $bumps_file line $line_number: $net at [um $x], [um $y] is on no M9 strap of $net in $checkpoint"
  }
  dict lappend bumps $net [list $x $y [expr {$ux - $lx}] [expr {$uy - $ly}] [list $lx $ly $ux $uy]]
}
foreach net {VDD VSS VDDA} {
  if {![dict exists $bumps $net]} {
    error "doc_pins: $bumps_file has no $net bump"
  }
}

# most common step between neighbouring coordinates
proc pitch_of {values} {
  set values [lsort -integer -unique $values]
  set steps [dict create]
  for {set i 1} {$i < [llength $values]} {incr i} {
    dict incr steps [expr {[lindex $values $i] - [lindex $values [expr {$i - 1}]]}]
  }
  set best {}
  dict for {step count} $steps {
    if {$best eq {} || $count > [dict get $steps $best] || ($count == [dict get $steps $best] && $step > $best)} {
      set best $step
    }
  }
  return $best
}

proc most_common {values} {
  set counts [dict create]
  foreach value $values {
    dict incr counts $value
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

set array_rows {}
set loose_rows {}
set empty_notes {}
set bump_total 0
set edge_nearest [dict create west $die_ux south $die_uy east $die_ux north $die_uy]
dict for {net rail_bumps} $bumps {
  incr bump_total [llength $rail_bumps]
  set pads [lsort -unique [lmap bump $rail_bumps {list [lindex $bump 2] [lindex $bump 3]}]]
  if {[llength $pads] != 1} {
    error "doc_pins: $net bumps have pads of [llength $pads] sizes"
  }
  lassign [lindex $pads 0] pad_x pad_y
  set pad_text "[um $pad_x] x [um $pad_y]"
  foreach bump $rail_bumps {
    lassign [lindex $bump 4] lx ly ux uy
    dict set edge_nearest west [expr {min([dict get $edge_nearest west], $lx - $die_lx)}]
    dict set edge_nearest south [expr {min([dict get $edge_nearest south], $ly - $die_ly)}]
    dict set edge_nearest east [expr {min([dict get $edge_nearest east], $die_ux - $ux)}]
    dict set edge_nearest north [expr {min([dict get $edge_nearest north], $die_uy - $uy)}]
  }

  set on_grid {}
  set pitch_x [pitch_of [lmap bump $rail_bumps {lindex $bump 0}]]
  set pitch_y [pitch_of [lmap bump $rail_bumps {lindex $bump 1}]]
  if {[llength $rail_bumps] >= 4 && $pitch_x ne {} && $pitch_y ne {}} {
    set residue_x [most_common [lmap bump $rail_bumps {expr {[lindex $bump 0] % $pitch_x}}]]
    set residue_y [most_common [lmap bump $rail_bumps {expr {[lindex $bump 1] % $pitch_y}}]]
    foreach bump $rail_bumps {
      if {[lindex $bump 0] % $pitch_x == $residue_x && [lindex $bump 1] % $pitch_y == $residue_y} {
        lappend on_grid $bump
      }
    }
  }
  if {[llength $on_grid] >= 4} {
    set xs [lmap bump $on_grid {lindex $bump 0}]
    set ys [lmap bump $on_grid {lindex $bump 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set columns [expr {([tcl::mathfunc::max {*}$xs] - $x0) / $pitch_x + 1}]
    set rows [expr {([tcl::mathfunc::max {*}$ys] - $y0) / $pitch_y + 1}]
    set sites [dict create]
    foreach bump $on_grid {
      dict set sites [lrange $bump 0 1] 1
    }
    set empty 0
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$x0 + $column * $pitch_x}]
        set y [expr {$y0 + $row * $pitch_y}]
        if {[dict exists $sites [list $x $y]]} {
          continue
        }
        set pad [list [expr {$x - $pad_x / 2}] [expr {$y - $pad_y / 2}] [expr {$x + $pad_x / 2}] [expr {$y + $pad_y / 2}]]
        if {![overlaps $pad $ring_box]} {
          error "doc_pins: the $net array has no bump at [um $x], [um $y], outside the PLL keep-out"
        }
        incr empty
      }
    }
    set pitch_text [um $pitch_x]
    if {$pitch_x != $pitch_y} {
      set pitch_text "[um $pitch_x] x [um $pitch_y]"
    }
    lappend array_rows [list $net $pitch_text "[um $x0], [um $y0]" "$columns x $rows" [llength $on_grid] $pad_text]
    if {$empty > 0} {
      lappend empty_notes "$empty of $net"
    }
  }

  foreach bump $rail_bumps {
    if {[lsearch -exact $on_grid $bump] >= 0} {
      continue
    }
    lassign $bump x y
    if {$x > $plx && $x < $pux && $y > $ply && $y < $puy} {
      set where "over the PLL"
    } elseif {$x < $rlx} {
      set where "west of the PLL keep-out"
    } elseif {$x > $rux} {
      set where "east of the PLL keep-out"
    } elseif {$y < $rly} {
      set where "south of the PLL keep-out"
    } else {
      set where "north of the PLL keep-out"
    }
    lappend loose_rows [list $net "[um $x], [um $y]" $pad_text $where]
  }
}
foreach net {VDD VSS} {
  if {[lsearch -index 0 $array_rows $net] < 0} {
    error "doc_pins: the $net bumps form no array"
  }
}
set loose_rows [lsort -index 0 $loose_rows]
set feed [lsearch -inline -index 0 $loose_rows VDDA]
if {$feed eq {} || [lindex $feed 3] ne "over the PLL"} {
  error "doc_pins: no VDDA bump stands over the PLL"
}

# document
set lines {}
lappend lines ".. Generated by flow/doc_pins.tcl from $checkpoint and $bumps_file."
lappend lines ".. Do not edit by hand: change the script and run it again."
lappend lines ""
lappend lines ".. part: outline"
lappend lines ""
lappend lines [table {Item Figure} $outline_rows]
lappend lines ""
lappend lines ".. part: pins"
lappend lines ""
lappend lines [paragraph "The level has $pin_count signal pins. Each is one shape, $shape_text and reaching $depth_text in from its edge, and its position is the centre of that shape."]
lappend lines ""
lappend lines [table {Pin Dir Edge {x (um)} {y (um)} Layer} $pin_rows]
lappend lines ""
lappend lines ".. part: bumps"
lappend lines ""
lappend lines [table {Rail {Pitch (um)} {First bump (um)} {Columns x rows} Bumps {Pad (um)}} $array_rows]
lappend lines ""
set empty_text ""
if {$empty_notes ne {}} {
  set empty_text " Sites of an array whose pad would overlap the PLL keep-out ring stay empty: [join $empty_notes {, }]."
}
lappend lines [paragraph "Positions are pad centres, $bump_total bumps in all.$empty_text These bumps stand off the arrays:"]
lappend lines ""
lappend lines [table {Rail {x, y (um)} {Pad (um)} Where} $loose_rows]
lappend lines ""
lappend lines [paragraph "The nearest pads come to [um [dict get $edge_nearest west]] um from the west edge, [um [dict get $edge_nearest south]] from the south, [um [dict get $edge_nearest east]] from the east and [um [dict get $edge_nearest north]] from the north."]
lappend lines ""
lappend lines ".. part: end"

set channel [file tempfile temporary $output.]
puts $channel [join $lines "\n"]
close $channel
file rename -force $temporary $output
puts "doc_pins: $pin_count pins in [llength $pin_rows] rows, $bump_total bumps, written to $output"
