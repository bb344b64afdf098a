# Hand-off views of a routed level: the top's abstract, or one corner and mode of a level's timing model

set level $::env(LEVEL)
set view $::env(VIEW)
set out_dir $::env(HANDOFF_OUT)/$level
set work_dir $::env(HANDOFF_WORK)
file mkdir $out_dir $work_dir

# abstract
# write_abstract_lef with -bloat_occupied_layers blocks the whole outline on
# every occupied layer, M8 and M9 among them, and gives the supply nets every
# shape they have from M1 up. M8 and M9 carry nothing but the three supply
# meshes, so their blockages are dropped and the supply pins keep only their
# M8 and M9 shapes, where the bumps land.
if {$view eq "abstract"} {
  set supply_layers {M8 M9}
  read_db $::env(CHECKPOINT)
  set block [ord::get_db_block]

  # The blockages on M8 and M9 may go only while no signal is routed there.
  set lowest [[[[ord::get_db] getTech] findLayer [lindex $supply_layers 0]] getRoutingLevel]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] >= $lowest} {
        error "handoff_views: [$net getName] is routed on [$layer getName]"
      }
    }
  }

  set raw $work_dir/${level}_raw.lef
  write_abstract_lef -bloat_occupied_layers $raw
  set channel [open $raw]
  set lines [split [read $channel] "\n"]
  close $channel

  set header {}
  set body {}
  set in_macro 0
  set pin {}
  set in_obs 0
  set keep_layer 1
  set supply_shapes {}
  foreach line $lines {
    if {!$in_macro} {
      if {[regexp {^MACRO } $line]} {
        set in_macro 1
        lappend body $line
      } else {
        lappend header $line
      }
      continue
    }

    # supply pins
    if {[regexp {^  PIN (\S+)} $line -> name]} {
      set pin [list $line]
      continue
    }
    if {[llength $pin] > 0} {
      lappend pin $line
      if {[regexp {^  END } $line]} {
        if {[lsearch -regexp $pin {USE (POWER|GROUND) ;}] < 0} {
          lappend body {*}$pin
        } else {
          set kept {}
          set layer_line ""
          set shapes 0
          foreach pin_line $pin {
            if {[regexp {^\s+LAYER (\S+) ;} $pin_line -> layer]} {
              set keep_layer [expr {$layer in $supply_layers}]
              set layer_line $pin_line
            } elseif {[regexp {^\s+RECT } $pin_line]} {
              if {$keep_layer} {
                if {$layer_line ne ""} {
                  lappend kept $layer_line
                  set layer_line ""
                }
                lappend kept $pin_line
                incr shapes
              }
            } elseif {![regexp {^\s+VIA } $pin_line]} {
              lappend kept $pin_line
            }
          }
          dict set supply_shapes $name $shapes
          lappend body {*}[split [regsub -all {\n    PORT\n    END} [join $kept "\n"] ""] "\n"]
        }
        set pin {}
      }
      continue
    }

    # blockages
    if {[regexp {^  OBS} $line]} {
      set in_obs 1
      set keep_layer 1
    } elseif {$in_obs && [regexp {^  END} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      set keep_layer [expr {$layer ni $supply_layers}]
    }
    if {!$in_obs || $keep_layer} {
      lappend body $line
    }
  }

  # Via definitions that no kept shape uses are dropped.
  set used {}
  foreach line $body {
    if {[regexp {^\s+VIA \S+ \S+ (\S+) ;} $line -> via]} {
      dict set used $via 1
    }
  }
  set kept_header {}
  set via {}
  foreach line $header {
    if {[regexp {^VIA (\S+)} $line -> name]} {
      set via $name
    }
    if {($via eq "" || [dict exists $used $via])
        && !($line eq "" && [lindex $kept_header end] eq "")} {
      lappend kept_header $line
    }
    if {$via ne "" && [regexp {^END (\S+)} $line]} {
      set via {}
    }
  }

  set channel [open $out_dir/$level.lef w]
  puts -nonewline $channel [join [list {*}$kept_header {*}$body] "\n"]
  close $channel
  dict for {name count} $supply_shapes {
    puts "handoff_views: supply pin $name has $count shapes on $supply_layers"
    if {$count == 0} {
      error "handoff_views: supply pin $name has no shape on $supply_layers"
    }
  }
  exit
}

# timing model
# As in flow/views.tcl: one corner a session, because with several corners
# loaded the fast view got the slow clock-to-output, and no driving cell,
# because write_timing_model adds it into every arc.
set corner $::env(CORNERS)
set mode $::env(MODE)
if {[llength $corner] != 1} {
  error "handoff_views: give one corner a session, not '$corner'"
}

# In shift mode the scan enable's case analysis is left out as well:
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# which left every gated register untimed and its ports without arcs. With
# scan_en free, shift and capture paths are both timed at the scan clock,
# as in flat timing.
set source_sdc constraints/$level.$mode.sdc
if {[info exists ::env(SDC)]} {
  set source_sdc $::env(SDC)
}
set sdc_file $work_dir/${level}_${mode}_$corner.sdc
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

source flow/common.tcl

read_spef -corner $corner [file rootname $checkpoint]_$corner.spef
set_propagated_clock [all_clocks]

set name ${level}_$corner
if {$mode ne "func"} {
  set name ${level}_${mode}_$corner
}
write_timing_model -scene $corner -library_name $name $out_dir/$name.lib
