# Hand-off folder against its sources, and the top's abstract and Liberty against its routed database and timing: openroad -exit flow/checks/handoff_check.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top gridder_top
set partitions {gridder_tile gridder_frontend}
set corners {slow typical fast}
set handoff [setting HANDOFF_OUT build/handoff]
set work [setting HANDOFF_WORK ${handoff}_work]
set database [setting CHECK_DATABASE build/$top/6_final.odb]
set part [setting CHECK_PART main]
# Liberty and timing may differ this much, in ps.
set tolerance 5.0
# The SDC's load on every output, at which the Liberty's output tables are read
set output_load 4.0
set script [info script]
file mkdir $work

set passed 0
set failed 0

proc result {item ok message} {
  upvar #0 passed passed failed failed
  if {$ok} {
    incr passed
    puts "handoff_check: ok   $item: $message"
  } else {
    incr failed
    puts "handoff_check: MISS $item: $message"
  }
}

proc first {items} {
  set text [join [lrange $items 0 4] ", "]
  if {[llength $items] > 5} {
    append text ", ..."
  }
  return $text
}

# Liberty from write_timing_model: {pin {related type table} {index values}},
# and each pin's capacitance under the key {capacitance}
proc read_model {file} {
  set channel [open $file]
  set arcs {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set index {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      dict set arcs $pin {}
      set related ""
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> capacitance]} {
      dict set arcs $pin capacitance [list {} [list $capacitance]]
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((\w+)\) \{} $line -> table]} {
      set index {}
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers]} {
      set index [lmap value [split $numbers ,] {string trim $value}]
    } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> numbers]} {
      dict set arcs $pin [list $related $type $table] [list $index [lmap value [split $numbers ,] {string trim $value}]]
    }
  }
  close $channel
  return $arcs
}

proc count_tables {arcs} {
  set count 0
  dict for {pin pin_arcs} $arcs {
    foreach key [dict keys $pin_arcs] {
      if {[llength $key] == 3} {
        incr count
      }
    }
  }
  return $count
}

# linear in load, and beyond the table's ends along its last step
proc lookup {table load} {
  lassign $table index values
  if {[llength $index] == 0} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  set at 0
  while {$at < $last && $load > [lindex $index [expr {$at + 1}]]} {
    incr at
  }
  set x0 [lindex $index $at]
  set x1 [lindex $index [expr {$at + 1}]]
  set y0 [lindex $values $at]
  set y1 [lindex $values [expr {$at + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

if {$part eq "timing"} {
  # One corner and mode of the top's Liberty against timing of the folder's
  # netlist with its SPEF and the partitions' views, in the folder's own
  # constraints. write_timing_model leaves the SDC's derating out of every
  # arc (the level above derates the model as a cell), so the netlist is
  # timed without it. Input arcs are read as the model defines them: data
  # delay from the pin at time zero, less the capture clock's latency, plus
  # the register's setup (for hold: latency plus hold, less the shortest
  # delay), over every register of the pin's clock. Output arcs are the
  # latest arrival at the pin after the clock edge, with the SDC's load.
  # Each port's own delay is set against the arc's clock, so that no
  # crossing bound of the SDC (which drops clock latency) applies.
  set corner [setting CORNERS slow]
  set mode [setting MODE func]
  set name ${top}_$corner
  if {$mode ne "func"} {
    set name ${top}_${mode}_$corner
  }
  set model_file $handoff/$top/$name.lib
  set netlist $handoff/$top/$top.v
  set spef $handoff/$top/${top}_$corner.spef
  set source_sdc $handoff/$top/$top.$mode.sdc
  set tag "timing $mode $corner"
  foreach file [list $model_file $netlist $spef $source_sdc] {
    if {![file exists $file]} {
      result "$tag files" 0 "$file is missing"
      puts "handoff_check: session done"
      exit 1
    }
  }

  set arcs [read_model $model_file]
  set arc_count [count_tables $arcs]
  if {$arc_count == 0} {
    result "$tag liberty" 0 "no timing arc read from $model_file"
    puts "handoff_check: session done"
    exit 1
  }

  # the SDC that the views were written with: no driving cell, and in shift
  # mode no case analysis on the scan enable (see flow/handoff_views.tcl)
  set sdc_file $work/check_${mode}_$corner.sdc
  set channel [open $source_sdc]
  set lines {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      continue
    }
    if {$mode eq "shift" && [regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports scan_en\]} $line]} {
      continue
    }
    lappend lines $line
  }
  close $channel
  set channel [open $sdc_file w]
  puts $channel [join $lines "\n"]
  close $channel

  set ::env(LEVEL) $top
  set ::env(CHECKPOINT) $netlist
  set ::env(CORNERS) $corner
  source flow/common.tcl
  read_spef -corner $corner $spef
  set_propagated_clock [all_clocks]
  unset_timing_derate

  # ports: a few of each interface, and the Liberty's worst input and output
  if {$mode eq "func"} {
    set inputs {vis_tdata[0] vis_tlast ahb_haddr[2] ahb_hwdata[31] drain_tready}
    set outputs {vis_tready ahb_hreadyout ahb_hrdata[0] drain_tvalid drain_tdata[0]}
  } else {
    set inputs {scan_in[0] scan_in[47] ahb_hwdata[31] vis_tvalid}
    set outputs {scan_out[0] scan_out[47] drain_tvalid}
  }
  set worst_setup {}
  set worst_output {}
  dict for {pin pin_arcs} $arcs {
    # In functional mode the scan data ports' setup is a false path, so
    # flat timing has nothing to compare there.
    if {$mode eq "func" && [string match scan_* $pin]} {
      continue
    }
    dict for {key table} $pin_arcs {
      lassign $key related type kind
      if {$type eq "setup_rising" && ($worst_setup eq "" || [lookup $table 0] > [lindex $worst_setup 1])} {
        set worst_setup [list $pin [lookup $table 0]]
      }
      if {$type eq "rising_edge" && $kind in {cell_rise cell_fall}
          && ($worst_output eq "" || [lookup $table $output_load] > [lindex $worst_output 1])} {
        set worst_output [list $pin [lookup $table $output_load]]
      }
    }
  }
  foreach {list worst} [list inputs $worst_setup outputs $worst_output] {
    if {$worst ne "" && [lindex $worst 0] ni [set $list]} {
      lappend $list [lindex $worst 0]
    }
  }

  proc clock_at {port_name} {
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        if {[get_full_name $source] eq $port_name} {
          return $clock
        }
      }
    }
    return ""
  }

  proc model_arc {arcs pin type} {
    if {![dict exists $arcs $pin]} {
      return {}
    }
    set found {}
    dict for {key table} [dict get $arcs $pin] {
      lassign $key related arc_type kind
      if {$arc_type eq $type} {
        dict set found related $related
        dict set found $kind $table
      }
    }
    return $found
  }

  proc compare {item model flat} {
    upvar #0 tolerance tolerance
    set worst 0.0
    set text {}
    foreach edge {rise fall} {
      if {![dict exists $model $edge] || [dict get $flat $edge] eq ""} {
        result $item 0 "no $edge value (liberty [expr {[dict exists $model $edge] ? [format %.1f [dict get $model $edge]] : "none"}], timing [dict get $flat $edge])"
        return
      }
      set difference [expr {[dict get $model $edge] - [dict get $flat $edge]}]
      set worst [expr {max($worst, abs($difference))}]
      lappend text [format "%s liberty %.1f timing %.1f" $edge [dict get $model $edge] [dict get $flat $edge]]
    }
    result $item [expr {$worst <= $tolerance}] [format "%s, difference %.1f ps" [join $text ", "] $worst]
  }

  foreach pin $inputs {
    set port [get_ports -quiet $pin]
    foreach {type role delay} {setup_rising setup max hold_rising hold min} {
      set item "$tag $pin $role"
      set model [model_arc $arcs $pin $type]
      if {[llength $port] == 0 || ![dict exists $model related]} {
        result $item 0 "no $type arc in [file tail $model_file] or no such port"
        continue
      }
      set clock [clock_at [dict get $model related]]
      if {$clock eq ""} {
        result $item 0 "no clock at [dict get $model related]"
        continue
      }
      set_input_delay 0 -clock $clock $port
      set values [dict create rise_constraint rise fall_constraint fall]
      set model_values {}
      set flat {}
      foreach edge {rise fall} {
        if {[dict exists $model ${edge}_constraint]} {
          dict set model_values $edge [lookup [dict get $model ${edge}_constraint] 0]
        }
        set worst ""
        foreach end [find_timing_paths -${edge}_from $port -path_delay $delay \
            -group_path_count 100000 -endpoint_path_count 1] {
          if {![$end is_check] || [$end check_role] ne $role || [$end target_clk] ne $clock} {
            continue
          }
          set arrival [sta::time_sta_ui [$end data_arrival_time]]
          set latency [sta::time_sta_ui [$end target_clk_delay]]
          set margin [sta::time_sta_ui [$end margin]]
          if {$role eq "setup"} {
            set value [expr {$arrival - $latency + $margin}]
          } else {
            set value [expr {$latency + $margin - $arrival}]
          }
          if {$worst eq "" || $value > $worst} {
            set worst $value
          }
        }
        dict set flat $edge $worst
      }
      compare $item $model_values $flat
    }
  }

  foreach pin $outputs {
    set port [get_ports -quiet $pin]
    set item "$tag $pin clock to output"
    set model [model_arc $arcs $pin rising_edge]
    if {[llength $port] == 0 || ![dict exists $model related]} {
      result $item 0 "no rising_edge arc in [file tail $model_file] or no such port"
      continue
    }
    set clock [clock_at [dict get $model related]]
    if {$clock eq ""} {
      result $item 0 "no clock at [dict get $model related]"
      continue
    }
    # The model's output pin carries the capacitance of the net inside, which
    # the level above adds to the pin's load, so the tables are read at that
    # capacitance plus the SDC's load.
    set pin_capacitance [lindex [dict get $arcs $pin capacitance] 1 0]
    set load [expr {$pin_capacitance + $output_load}]
    set_load $output_load $port
    set_output_delay 0 -clock $clock $port
    set model_values {}
    set flat {}
    foreach edge {rise fall} {
      if {[dict exists $model cell_$edge]} {
        dict set model_values $edge [lookup [dict get $model cell_$edge] $load]
      }
      set ends [find_timing_paths -rise_from $clock -${edge}_to $port -path_delay max \
        -group_path_count 1 -endpoint_path_count 1]
      dict set flat $edge [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]] : ""}]
    }
    compare $item $model_values $flat
  }
  puts "handoff_check: session done"
  exit [expr {$failed > 0}]
}

# files
# Every file that the manifest lists must be there with its size and
# digest, and every expected view must be listed.
set manifest $handoff/manifest.tsv
set listed {}
if {![file exists $manifest]} {
  result manifest 0 "$manifest is missing"
} else {
  set channel [open $manifest]
  set bad {}
  set commit ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^# commit (\S+)} $line -> commit] || [regexp {^#|^file\t|^$} $line]} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 4} {
      lappend bad "unparsed line '$line'"
      continue
    }
    lassign $fields name size digest command
    lappend listed $name
    set path $handoff/$name
    if {![file exists $path]} {
      lappend bad "$name missing"
    } elseif {[file size $path] != $size} {
      lappend bad "$name has [file size $path] bytes, not $size"
    } elseif {[lindex [exec sha256sum $path] 0] ne $digest} {
      lappend bad "$name digest differs"
    } elseif {$command eq ""} {
      lappend bad "$name has no command"
    }
  }
  close $channel
  if {$commit eq ""} {
    lappend bad "no commit line"
  }
  set present {}
  foreach path [glob -nocomplain -directory $handoff */*] {
    lappend present [string range $path [string length $handoff/] end]
  }
  foreach name $present {
    if {$name ni $listed} {
      lappend bad "$name not listed"
    }
  }
  result manifest [expr {[llength $bad] == 0 && [llength $listed] > 0}] \
    "[llength $listed] files listed, commit $commit[expr {[llength $bad] ? ", [first $bad]" : ""}]"
}

set expected {}
foreach level [list $top {*}$partitions] {
  lappend expected $level/$level.gds $level/$level.lef $level/$level.v $level/$level.func.sdc $level/$level.shift.sdc
  foreach corner $corners {
    lappend expected $level/${level}_$corner.lib $level/${level}_$corner.spef
  }
}
foreach corner $corners {
  lappend expected $top/${top}_shift_$corner.lib
}
lappend expected core_pll/core_pll.lef core_pll/core_pll_ss.lib core_pll/core_pll_tt.lib core_pll/core_pll_ff.lib
set missing {}
foreach name $expected {
  if {$name ni $listed || ![file exists $handoff/$name]} {
    lappend missing $name
  }
}
result views [expr {[llength $missing] == 0}] \
  "[expr {[llength $expected] - [llength $missing]}] of [llength $expected] expected views[expr {[llength $missing] ? ", missing [first $missing]" : ""}]"

# Copied views must still equal the build's, and the generated PLL views the
# committed ones that the top was built on.
set copies {}
foreach level [list $top {*}$partitions] {
  lappend copies $level/$level.gds build/$level/6_final.gds $level/$level.v build/$level/6_final.v
  foreach mode {func shift} {
    lappend copies $level/$level.$mode.sdc constraints/$level.$mode.sdc
  }
  foreach corner $corners {
    lappend copies $level/${level}_$corner.spef build/$level/6_final_$corner.spef
  }
}
foreach level $partitions {
  lappend copies $level/$level.lef build/$level/$level.lef
  foreach corner $corners {
    lappend copies $level/${level}_$corner.lib build/$level/${level}_$corner.lib
  }
}
foreach name {core_pll.lef core_pll_ss.lib core_pll_tt.lib core_pll_ff.lib} {
  lappend copies core_pll/$name views/core_pll/$name
}
set differ {}
foreach {name source} $copies {
  if {![file exists $handoff/$name] || ![file exists $source]
      || [catch {exec cmp -s $handoff/$name $source}]} {
    lappend differ $name
  }
}
result sources [expr {[llength $differ] == 0}] \
  "[expr {[llength $copies] / 2 - [llength $differ]}] of [expr {[llength $copies] / 2}] views equal their source[expr {[llength $differ] ? ", differ: [first $differ]" : ""}]"

# abstract
set lef_file $handoff/$top/$top.lef
if {![file exists $lef_file] || ![file exists $database]} {
  result abstract 0 "[expr {[file exists $lef_file] ? $database : $lef_file}] is missing"
} else {
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # LEF, in database units
  set channel [open $lef_file]
  set size {}
  set pins {}
  set blockages {}
  set pin ""
  set layer ""
  set in_obs 0
  set macros 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^MACRO (\S+)} $line -> macro]} {
      incr macros
    } elseif {[regexp {^\s+SIZE ([0-9.]+) BY ([0-9.]+) ;} $line -> width height]} {
      set size [list [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
    } elseif {[regexp {^  PIN (\S+)} $line -> pin]} {
      dict set pins $pin {direction "" use "" shapes {}}
    } elseif {[regexp {^  OBS} $line]} {
      set in_obs 1
    } elseif {[regexp {^  END (\S+)?} $line]} {
      set pin ""
      set in_obs 0
    } elseif {$pin ne "" && [regexp {^\s+DIRECTION (\S+) ;} $line -> direction]} {
      dict set pins $pin direction $direction
    } elseif {$pin ne "" && [regexp {^\s+USE (\S+) ;} $line -> use]} {
      dict set pins $pin use $use
    } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      set box [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
      if {$in_obs} {
        lappend blockages $box
      } elseif {$pin ne ""} {
        dict with pins $pin {
          lappend shapes $box
        }
      }
    }
  }
  close $channel

  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set outline_ok [expr {$macros == 1 && [$die xMin] == 0 && [$die yMin] == 0 && $size eq [list [$die xMax] [$die yMax]]}]
  result outline $outline_ok [format "LEF %s, database %s um" \
    [join [lmap value $size {expr {double($value) / $dbu}}] " by "] \
    [join [lmap value [lrange $die_box 2 3] {expr {double($value) / $dbu}}] " by "]]

  proc side {box die_box} {
    lassign $box layer x0 y0 x1 y1
    lassign $die_box dx0 dy0 dx1 dy1
    set distances [list west [expr {$x0 - $dx0}] east [expr {$dx1 - $x1}] south [expr {$y0 - $dy0}] north [expr {$dy1 - $y1}]]
    return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  }

  # signal pins of the database
  set terms {}
  foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach pin_shape [$term getBPins] {
      foreach box [$pin_shape getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set terms [$term getName] [list [$term getIoType] $boxes]
  }

  set supply_names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      lappend supply_names [$net getName]
    }
  }
  set lef_signals {}
  set lef_supplies {}
  dict for {name fields} $pins {
    if {[dict get $fields use] in {POWER GROUND}} {
      lappend lef_supplies $name
    } else {
      lappend lef_signals $name
    }
  }
  set only_lef {}
  set only_database {}
  foreach name $lef_signals {
    if {![dict exists $terms $name]} {
      lappend only_lef $name
    }
  }
  foreach name [dict keys $terms] {
    if {$name ni $lef_signals} {
      lappend only_database $name
    }
  }
  result "pin names" [expr {[llength $only_lef] == 0 && [llength $only_database] == 0}] \
    "[llength $lef_signals] signal pins in the LEF, [dict size $terms] in the database[expr {[llength $only_lef] ? ", LEF only: [first $only_lef]" : ""}][expr {[llength $only_database] ? ", database only: [first $only_database]" : ""}]"

  set wrong_direction {}
  set wrong_side {}
  set wrong_layer {}
  set wrong_shape {}
  set side_count {}
  foreach name $lef_signals {
    if {![dict exists $terms $name]} {
      continue
    }
    lassign [dict get $terms $name] io_type boxes
    set lef_shapes [dict get $pins $name shapes]
    if {[dict get $pins $name direction] ne $io_type} {
      lappend wrong_direction "$name [dict get $pins $name direction]/$io_type"
    }
    if {[llength $lef_shapes] == 0 || [llength $boxes] == 0} {
      lappend wrong_shape "$name has no shape"
      continue
    }
    set lef_side [side [lindex $lef_shapes 0] $die_box]
    set db_side [side [lindex $boxes 0] $die_box]
    dict incr side_count $db_side
    if {$lef_side ne $db_side} {
      lappend wrong_side "$name $lef_side/$db_side"
    }
    set lef_layers [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]]
    set db_layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
    if {$lef_layers ne $db_layers} {
      lappend wrong_layer "$name $lef_layers/$db_layers"
    }
    if {[lsort $lef_shapes] ne [lsort $boxes]} {
      lappend wrong_shape $name
    }
  }
  result "pin directions" [expr {[llength $wrong_direction] == 0}] \
    "[llength $wrong_direction] differ[expr {[llength $wrong_direction] ? ": [first $wrong_direction]" : ""}]"
  result "pin sides" [expr {[llength $wrong_side] == 0}] \
    "[llength $wrong_side] differ (LEF/database)[expr {[llength $wrong_side] ? ": [first $wrong_side]" : ""}], database: [lsort -stride 2 [dict get $side_count]]"
  result "pin layers" [expr {[llength $wrong_layer] == 0}] \
    "[llength $wrong_layer] differ (LEF/database)[expr {[llength $wrong_layer] ? ": [first $wrong_layer]" : ""}]"
  result "pin shapes" [expr {[llength $wrong_shape] == 0}] \
    "[llength $wrong_shape] pins whose LEF rectangles are not the database's[expr {[llength $wrong_shape] ? ": [first $wrong_shape]" : ""}]"

  # supply pins: every M8 and M9 rectangle lies in a wire of its net there
  set supply_layers {M8 M9}
  set supply_problems {}
  set supply_shapes 0
  foreach name $supply_names {
    if {$name ni $lef_supplies} {
      lappend supply_problems "$name has no pin"
      continue
    }
    set wires {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in $supply_layers} {
          lappend wires [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set layers {}
    foreach shape [dict get $pins $name shapes] {
      lassign $shape layer x0 y0 x1 y1
      dict set layers $layer 1
      incr supply_shapes
      set inside 0
      foreach wire $wires {
        lassign $wire wire_layer wx0 wy0 wx1 wy1
        if {$wire_layer eq $layer && $x0 >= $wx0 && $y0 >= $wy0 && $x1 <= $wx1 && $y1 <= $wy1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend supply_problems "$name $layer rectangle $x0 $y0 $x1 $y1 on no wire of $name"
      }
    }
    if {[lsort [dict keys $layers]] ne $supply_layers} {
      lappend supply_problems "$name on [lsort [dict keys $layers]], not $supply_layers"
    }
  }
  foreach name $lef_supplies {
    if {$name ni $supply_names} {
      lappend supply_problems "$name is no supply net"
    }
  }
  result "supply pins" [expr {[llength $supply_problems] == 0 && [llength $supply_names] > 0}] \
    "[join $supply_names {, }] with $supply_shapes rectangles on $supply_layers[expr {[llength $supply_problems] ? ", [first $supply_problems]" : ""}]"

  # blockages: the whole outline on M1 to M7, nothing on M8 and M9
  set blocked {}
  set extra {}
  foreach box $blockages {
    set layer [lindex $box 0]
    if {[lrange $box 1 end] eq $die_box && [regexp {^M[1-7]$} $layer]} {
      lappend blocked $layer
    } elseif {$layer in $supply_layers} {
      lappend extra $layer
    }
  }
  set blocked [lsort -unique $blocked]
  result blockages [expr {[llength $blocked] == 7 && [llength $extra] == 0}] \
    "outline blocked on [join $blocked { }][expr {[llength $extra] ? ", blockages on [lsort -unique $extra]" : ""}]"
}

# Liberty: every view of the top reads
foreach mode {func shift} {
  foreach corner $corners {
    set name ${top}_$corner
    if {$mode ne "func"} {
      set name ${top}_${mode}_$corner
    }
    set file $handoff/$top/$name.lib
    if {![file exists $file]} {
      result "liberty $name" 0 "$file is missing"
      continue
    }
    set code [catch {read_liberty $file} message]
    set arcs [count_tables [read_model $file]]
    result "liberty $name" [expr {!$code && $arcs > 0}] \
      "[expr {$code ? "read_liberty: $message, " : ""}]$arcs tables"
  }
}

# timing, one session a corner and mode
# CHECK_TIMING can name fewer sessions, for tests, and the check then fails.
set sessions {}
foreach mode {func shift} {
  foreach corner $corners {
    lappend sessions $mode:$corner
  }
}
set chosen [setting CHECK_TIMING $sessions]
if {$chosen ne $sessions} {
  result "timing sessions" 0 "limited to [expr {[llength $chosen] ? $chosen : "none"}] by CHECK_TIMING"
}
foreach session $chosen {
  lassign [split $session :] mode corner
  if {$mode ni {func shift} || $corner ni $corners} {
    result "timing sessions" 0 "no session $session"
    continue
  }
  set log $work/check_${mode}_$corner.log
  set ::env(CHECK_PART) timing
  set ::env(MODE) $mode
  set ::env(CORNERS) $corner
  set ::env(HANDOFF_OUT) $handoff
  set ::env(HANDOFF_WORK) $work
  set code [catch {exec timeout 1800 openroad -exit -no_init -no_splash -threads 2 $script > $log 2>@1} message]
  set channel [open $log]
  set lines [split [read $channel] "\n"]
  close $channel
  set items 0
  foreach line $lines {
    if {[regexp {^handoff_check: (ok  |MISS) } $line -> verdict]} {
      puts $line
      incr items
      if {$verdict eq "MISS"} {
        incr failed
      } else {
        incr passed
      }
    }
  }
  set done [expr {[lsearch -exact $lines "handoff_check: session done"] >= 0}]
  if {!$done || $items == 0 || ($code && ![regexp {MISS} [join $lines]])} {
    result "timing $mode $corner" 0 "session ended early or printed no item (see $log)"
  }
}

set total [expr {$passed + $failed}]
if {$failed > 0} {
  puts "handoff_check: FAIL, $failed of $total items missed"
  exit 1
}
puts "handoff_check: pass, $total items"
exit 0
