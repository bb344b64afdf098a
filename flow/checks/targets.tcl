# Level targets that sign-off does not measure: openroad -exit flow/checks/targets.tcl, with LEVEL set
set level $::env(LEVEL)
set database build/$level/6_final.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
set placed_database build/$level/4_place.odb
if {[info exists ::env(CHECK_PLACED_DATABASE)]} {
  set placed_database $::env(CHECK_PLACED_DATABASE)
}
set settings flow/settings/$level.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  set settings $::env(CHECK_SETTINGS)
}
source $settings

set groups {utilization slvt clocks}
if {$level eq "gridder_top"} {
  set groups {slvt clocks keepout}
}
if {[info exists ::env(CHECK_ITEMS)]} {
  set chosen {}
  foreach group $groups {
    if {$group in $::env(CHECK_ITEMS)} {
      lappend chosen $group
    }
  }
  set groups $chosen
}
puts "targets: $level, [join $groups {, }] on $database"

set passed 0
set failed 0

proc result {item ok message} {
  upvar #0 passed passed failed failed
  if {$ok} {
    incr passed
    puts "targets: ok   $item: $message"
  } else {
    incr failed
    puts "targets: MISS $item: $message"
  }
}

# Each database is read into a database of its own, so that the placed and
# the final layout can stand side by side.
proc open_block {path} {
  if {![file isfile $path]} {
    return NULL
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    return NULL
  }
  return [$chip getBlock]
}

proc area {block skipped} {
  set units [$block getDbUnitsPerMicron]
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $skipped} {
      continue
    }
    set total [expr {$total + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return $total
}

proc core_area {block} {
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [expr {double([$core dx]) * [$core dy] / $units / $units}]
}

proc run_openroad {script environment} {
  set threads 2
  if {[info exists ::env(NUM_THREADS)]} {
    set threads $::env(NUM_THREADS)
  }
  set settings [lmap {name value} $environment {string cat $name = $value}]
  set status [catch {exec env {*}$settings [info nameofexecutable] -exit -no_init -no_splash -threads $threads $script 2>@1} output]
  return [list $status $output]
}

set block [open_block $database]
if {$block eq "NULL"} {
  result database 0 "$database can't be read"
}

# utilization
if {"utilization" in $groups} {
  set placed [open_block $placed_database]
  if {$placed eq "NULL"} {
    result utilization 0 "$placed_database can't be read"
  } else {
    set percent [expr {100.0 * [area $placed $fill_cells] / [core_area $placed]}]
    set target [expr {100.0 * $utilization}]
    set tolerance [expr {100.0 * $utilization_tolerance}]
    set final "no final layout"
    if {$block ne "NULL"} {
      set final [format "%.1f%% on the final layout, fillers left out, not judged" \
        [expr {100.0 * [area $block $fill_cells] / [core_area $block]}]]
    }
    result utilization [expr {abs($percent - $target) <= $tolerance}] \
      [format "%.1f%% of the core placed (cells, taps and macros), target %.0f%% within %.0f points; %s" \
        $percent $target $tolerance $final]
  }
}

# SLVT share
set slvt_limit 35.0
if {[info exists ::env(CHECK_SLVT_LIMIT)]} {
  set slvt_limit [expr {min($slvt_limit, $::env(CHECK_SLVT_LIMIT))}]
}
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
if {"slvt" in $groups} {
  if {$block eq "NULL"} {
    result slvt_share 0 "$database can't be read"
  } else {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isCore] || [$master getType] in $physical_types} {
        continue
      }
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
    set percent [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
    result slvt_share [expr {$cells > 0 && $percent <= $slvt_limit}] \
      [format "%d SLVT of %d logic cells, %.1f%% (at most %.0f%%)" $slvt $cells $percent $slvt_limit]
  }
}

# clock trees
# Each corner and mode gets a session of its own, since the latencies of
# generated clocks mix when several corners are loaded.
if {"clocks" in $groups} {
  foreach mode {func shift} {
    foreach corner {slow typical fast} {
      set item clocks:$mode:$corner
      set spef [file rootname $database]_$corner.spef
      if {$block eq "NULL" || ![file isfile $spef]} {
        result $item 0 "no routed database or no $spef"
        continue
      }
      lassign [run_openroad flow/checks/targets_clock.tcl \
        [list LEVEL $level CHECKPOINT $database CORNERS $corner MODE $mode SPEF $spef]] status output
      foreach line [split $output \n] {
        if {[regexp {^targets: (ok  |MISS) } $line -> verdict]} {
          if {$verdict eq "MISS"} {
            incr failed
          } else {
            incr passed
          }
          puts $line
        }
      }
      set slew_line [regexp -line "^targets: (ok  |MISS) clock_slew:$mode:$corner:" $output]
      if {!$slew_line || ($status != 0 && [string first "targets: MISS" $output] < 0)} {
        result $item 0 "the session failed: [lrange [split [string trim $output] \n] end-4 end]"
      }
    }
  }
}

# PLL keep-out and VDDA on the final layout
if {"keepout" in $groups} {
  # the floorplan check's own keep-out and supply items
  set floorplan_items {keepout_cells keepout_pins keepout_wires keepout_routing vdd_cut vdda_only_pll vss_joined}
  lassign [run_openroad flow/checks/floorplan_check.tcl \
    [list LEVEL $level CHECK_DATABASE $database CHECK_SETTINGS $settings]] status output
  foreach item $floorplan_items {
    if {[regexp -line "^floorplan_check: (ok  |MISS) $item: (.*)\$" $output -> verdict text]} {
      result floorplan:$item [expr {$verdict eq "ok  "}] $text
    } else {
      result floorplan:$item 0 "not reported by the floorplan check: [lindex [split [string trim $output] \n] end]"
    }
  }

  set pll NULL
  if {$block ne "NULL"} {
    foreach inst [$block getInsts] {
      if {[string match $pll_pattern [[$inst getMaster] getName]]} {
        set pll $inst
      }
    }
  }
  if {$pll eq "NULL"} {
    result keepout_wire_extent 0 "no $pll_pattern instance in $database"
    result vdda_connections 0 "no $pll_pattern instance in $database"
  } else {
    set units [$block getDbUnitsPerMicron]
    set ring [expr {round($pll_ring * $units)}]
    set box [$pll getBBox]
    set ring_lx [expr {[$box xMin] - $ring}]
    set ring_ly [expr {[$box yMin] - $ring}]
    set ring_ux [expr {[$box xMax] + $ring}]
    set ring_uy [expr {[$box yMax] + $ring}]
    set pll_nets {}
    foreach iterm [$pll getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pll_nets [[$iterm getNet] getName]
      }
    }

    # Signal wires are taken at their drawn width, vias on both metal layers,
    # so that a wire along the ring's edge counts.
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set walker [odb::dbWirePathItr]
    set routed 0
    set intruders {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      incr routed
      if {[$net getName] in $pll_nets} {
        continue
      }
      $walker begin $wire
      set inside ""
      while {$inside eq "" && [$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {[$shape xMin] >= $ring_ux || [$shape xMax] <= $ring_lx || [$shape yMin] >= $ring_uy || [$shape yMax] <= $ring_ly} {
            continue
          }
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set layers [list [[$shape getTechLayer] getName]]
          }
          foreach layer $layers {
            if {$layer in $keepout_layers} {
              set inside "[$net getName] on $layer"
            }
          }
          if {$inside ne ""} {
            break
          }
        }
      }
      if {$inside ne ""} {
        lappend intruders $inside
      }
    }
    result keepout_wire_extent [expr {$routed > 0 && [llength $intruders] == 0}] \
      [format "%d routed signal nets, %d other than the PLL's within %.1f um of it on %s %s" \
        $routed [llength $intruders] $pll_ring [join $keepout_layers {, }] [lrange $intruders 0 4]]

    # VDDA reaches the PLL and nothing else
    set vdda [$block findNet VDDA]
    set others {}
    set pll_pins 0
    if {$vdda ne "NULL"} {
      foreach iterm [$vdda getITerms] {
        if {[$iterm getInst] eq $pll} {
          incr pll_pins
        } else {
          lappend others [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
      }
    }
    set unjoined {}
    foreach iterm [$pll getITerms] {
      if {[string match VDDA* [[$iterm getMTerm] getName]] && ([$iterm getNet] eq "NULL" || [$iterm getNet] ne $vdda)} {
        lappend unjoined [[$iterm getMTerm] getName]
      }
    }
    set signal_wire [expr {$vdda ne "NULL" && [$vdda getWire] ne "NULL"}]
    result vdda_connections [expr {$vdda ne "NULL" && $pll_pins > 0 && [llength $others] == 0 && [llength $unjoined] == 0 && !$signal_wire}] \
      "VDDA on $pll_pins PLL pins and [llength $others] others [lrange $others 0 4], PLL VDDA pins off the net: [llength $unjoined], signal routing on VDDA: $signal_wire"
  }
}

puts "targets: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
