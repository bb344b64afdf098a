# Clock trunk procedures: buffers, partition insertion delays and tap latencies

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# partition insertion delays, from the slow views
proc view_insertion {master pin} {
  set channel [open build/$master/${master}_slow.lib]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "clock_trunks: no pin $pin in the slow view of $master"
  }
  set end [string first "pin(" $text [expr {$start + 5}]]
  set section [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)} $section -> value]} {
    error "clock_trunks: no max_clock_tree_path on $master/$pin"
  }
  return $value
}

# The flop that launches into a lock-up latch, back through the buffers
# that repair put on the scan path, or "" if none is found.
proc launching_flop {latch} {
  set input [$latch findITerm D]
  set driver ""
  for {set step 0} {$step < 12 && $input ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential]} {
      break
    }
    set input [$driver findITerm A]
  }
  if {$driver eq "" || ![[$driver getMaster] isSequential]} {
    return ""
  }
  return $driver
}

proc new_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return [list $inst $net]
}

# A chain of delay buffers ahead of a pin, at its cell. A net held from
# repair is released while the chain goes in. Returns the nets, the pin's
# old net first.
proc delay_chain {iterm buffers prefix first} {
  upvar #0 clock_delay_buffer clock_delay_buffer
  set net [$iterm getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  lassign [[$iterm getInst] getLocation] x y
  set nets [list $net]
  for {set index 0} {$index < $buffers} {incr index} {
    lassign [new_buffer $clock_delay_buffer $prefix[expr {$first + $index}] [microns $x] [microns $y] $net] inst net
    lappend nets $net
  }
  $iterm disconnect
  $iterm connect $net
  [lindex $nets 0] setDoNotTouch $kept
  return $nets
}

# the node {name x y ...} nearest a point, by Manhattan distance
proc nearest_node {nodes x y} {
  set best ""
  foreach node $nodes {
    set distance [expr {abs([lindex $node 1] - $x) + abs([lindex $node 2] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

namespace eval clock_trunks {
  # clock pins of the registers and macros below a net, through buffers and gates
  proc register_pins {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending] > 0} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        } elseif {[$master isSequential] || [$master isBlock]} {
          lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
    return $pins
  }

  # A tap's latency is the mean arrival at its registers' clock pins, or at
  # its partition pins plus the partition's insertion delay.
  proc tap_latency {tap} {
    lassign $tap clock inst members
    set times {}
    if {[llength $members] > 0} {
      foreach iterm $members {
        set master [[[$iterm getInst] getMaster] getName]
        set pin_name [[$iterm getMTerm] getName]
        set arrival [get_property [get_pins [[$iterm getInst] getName]/$pin_name] arrival_max_rise]
        lappend times [expr {$arrival + [view_insertion $master $pin_name]}]
      }
    } else {
      foreach pin [register_pins [[$inst findITerm Y] getNet]] {
        lappend times [get_property [get_pins $pin] arrival_max_rise]
      }
    }
    if {[llength $times] == 0} {
      return ""
    }
    return [expr {double([::tcl::mathop::+ {*}$times]) / [llength $times]}]
  }
}

# The taps of a level by name: a partition tap with the partition pins that
# it drives, a register tap with none.
proc find_clock_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clktap_* $name]} {
      continue
    }
    set clock [expr {[string match *core_clk* $name] ? "core_clk" : "fabric_clk"}]
    set members {}
    if {[string match clktap_partition_* $name]} {
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
          lappend members $iterm
        }
      }
    }
    lappend taps [list $clock $inst $members]
  }
  return $taps
}

# latency balancing
# Each tap that is early gets delay buffers ahead of it, in two rounds, the
# second one trimming what the first left; a third round only measures.
# The caller gives the commands that bring parasitics up to date before a
# measure and that settle new buffers after a round.
proc balance_clock_taps {stage measure settle} {
  upvar #0 clock_delay_step clock_delay_step clock_balance_tolerance clock_balance_tolerance \
    clock_delay_buffer clock_delay_buffer report_lines report_lines
  set block [ord::get_db_block]
  set taps [find_clock_taps]
  set delay_count 0
  foreach round {1 2 3} {
    uplevel #0 $measure
    set latency {}
    set latest {}
    foreach tap $taps {
      set clock [lindex $tap 0]
      set value [::clock_trunks::tap_latency $tap]
      if {$value eq ""} {
        continue
      }
      dict set latency [[lindex $tap 1] getName] $value
      if {![dict exists $latest $clock] || $value > [dict get $latest $clock]} {
        dict set latest $clock $value
      }
    }
    set spread {}
    foreach tap $taps {
      lassign $tap clock inst
      set name [$inst getName]
      if {![dict exists $latency $name]} {
        continue
      }
      set short [expr {[dict get $latest $clock] - [dict get $latency $name]}]
      dict lappend spread $clock $short
      puts [format "clock_trunks: %s round %d %s %s latency %.1f ps, %.1f ps early" $stage $round $clock $name \
        [dict get $latency $name] $short]
      # Rounded down, since a delay buffer is often slower than the step
      # and an overshoot makes every other tap late.
      set buffers [expr {int(floor($short / $clock_delay_step))}]
      if {$round == 3 || $short < $clock_balance_tolerance || $buffers == 0} {
        continue
      }
      delay_chain [$inst findITerm A] $buffers clkdelay_${stage}_ $delay_count
      incr delay_count $buffers
    }
    set ::tap_latest $latest
    dict for {clock values} $spread {
      lappend report_lines [format "tap_balance %s round %d clock %s latest_ps %.1f spread_ps %.1f taps %d" \
        $stage $round $clock [dict get $latest $clock] [tcl::mathfunc::max {*}$values] [llength $values]]
    }
    if {$round < 3} {
      uplevel #0 $settle
    }
  }
  lappend report_lines "tap_delay_buffers $stage $delay_count"

  # Port delays count from the registers' mean clock arrival, which the
  # balancing has moved, so the constraints are read again.
  read_flow_sdc $::sdc_file
  set_propagated_clock [all_clocks]
}

# branch balancing
# Below a register tap the tree builder grows one tree for the registers
# and one for the clock gates, and each gate's own tree below that, but it
# balances none of them against the others. The routed branches of one
# tap can lie over 100 ps apart (the registers' tree early, the gated trees
# late), which no tap delay can mend. Each branch (a clock
# gate, or a buffer on a tap net with only registers below it) is delayed
# towards the latest branch of its clock, in two rounds like the taps.
proc clock_branches {} {
  set branches {}
  foreach tap [find_clock_taps] {
    lassign $tap clock inst members
    if {[llength $members] > 0} {
      continue
    }
    set pending [list [[$inst findITerm Y] getNet]]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        # a macro's twin follows its leaf buffer after the taps are balanced
        if {[string match clkbuf_macro_* [$load getName]]} {
          continue
        }
        set output_net NULL
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set output_net [$output getNet]
          }
        }
        if {$output_net eq "NULL"} {
          continue
        }
        if {[string match ICG* $master]} {
          lappend branches [list [$inst getName] $iterm [::clock_trunks::register_pins $output_net]]
        } elseif {[string match BUF* $master]} {
          if {[has_clock_gate $output_net]} {
            lappend pending $output_net
          } else {
            lappend branches [list [$inst getName] $iterm [::clock_trunks::register_pins $output_net]]
          }
        }
      }
    }
  }
  return $branches
}

proc has_clock_gate {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        return 1
      }
      if {[string match BUF* $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

proc balance_clock_branches {stage measure settle} {
  upvar #0 clock_delay_step clock_delay_step clock_balance_tolerance clock_balance_tolerance \
    clock_delay_buffer clock_delay_buffer report_lines report_lines
  set delay_count 0
  foreach round {1 2 3} {
    uplevel #0 $measure
    set branches [clock_branches]
    set means {}
    set latest {}
    foreach branch $branches {
      lassign $branch tap iterm pins
      set times {}
      foreach pin $pins {
        lappend times [get_property [get_pins $pin] arrival_max_rise]
      }
      if {[llength $times] == 0} {
        lappend means ""
        continue
      }
      set mean [expr {double([::tcl::mathop::+ {*}$times]) / [llength $times]}]
      lappend means $mean
      if {![dict exists $latest $tap] || $mean > [dict get $latest $tap]} {
        dict set latest $tap $mean
      }
    }
    set worst 0.0
    foreach branch $branches mean $means {
      if {$mean eq ""} {
        continue
      }
      lassign $branch tap iterm pins
      set inst [$iterm getInst]
      set short [expr {[dict get $latest $tap] - $mean}]
      set worst [expr {max($worst, $short)}]
      puts [format "clock_branches: %s round %d %s %s/%s %d sinks, mean %.1f ps, %.1f ps early" $stage $round \
        $tap [$inst getName] [[$iterm getMTerm] getName] [llength $pins] $mean $short]
      set buffers [expr {int(floor($short / $clock_delay_step))}]
      if {$round == 3 || $short < $clock_balance_tolerance || $buffers == 0} {
        continue
      }
      delay_chain $iterm $buffers clkbranch_${stage}_ $delay_count
      incr delay_count $buffers
    }
    lappend report_lines [format "branch_balance %s round %d spread_ps %.1f branches %d taps %d" \
      $stage $round $worst [llength $branches] [dict size $latest]]
    if {$round < 3} {
      uplevel #0 $settle
    }
  }
  lappend report_lines "branch_delay_buffers $stage $delay_count"
}

# Scan clock matched at the two muxes
# In shift mode scan_clk reaches the core mux beside its pin and the fabric
# mux across the die. Every tap of a clock is balanced to its latest, so
# the early mux's scan input gets delay buffers until the flops of both
# clocks, the partitions' included, see the scan clock at the same time.
# The nets on the way are kept from later repair.
proc scan_source_pin {mux_pattern} {
  set block [ord::get_db_block]
  foreach pin [get_pins -of_objects [get_cells $mux_pattern -filter "ref_name =~ AO22*"] -filter "direction == input"] {
    set iterm [$block findITerm [get_full_name $pin]]
    set net [$iterm getNet]
    set path [list $net]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net NULL
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      lappend path $net
    }
    if {$net ne "NULL" && [[lindex [$net getBTerms] 0] getName] eq "scan_clk"} {
      return [list $pin $path]
    }
  }
  error "clock_trunks: no scan clock input on $mux_pattern"
}

proc match_scan_clock {} {
  upvar #0 core_mux_pattern core_mux_pattern fabric_mux_pattern fabric_mux_pattern \
    clock_delay_buffer clock_delay_buffer clock_delay_step clock_delay_step \
    report_lines report_lines tap_latest tap_latest
  lassign [scan_source_pin $core_mux_pattern] core_pin core_path
  lassign [scan_source_pin $fabric_mux_pattern] fabric_pin fabric_path

  estimate_parasitics -placement
  set core_output [get_pins -of_objects [get_cells $core_mux_pattern -filter "ref_name =~ AO22*"] -filter "direction == output"]
  set fabric_output [get_pins -of_objects [get_cells $fabric_mux_pattern -filter "ref_name =~ AO22*"] -filter "direction == output"]
  set core_tree [expr {[dict get $tap_latest core_clk] - [get_property $core_output arrival_max_rise]}]
  set fabric_tree [expr {[dict get $tap_latest fabric_clk] - [get_property $fabric_output arrival_max_rise]}]

  create_clock -name scan_probe -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_probe]
  set core_shift [expr {[get_property $core_pin arrival_max_rise] + $core_tree}]
  set fabric_shift [expr {[get_property $fabric_pin arrival_max_rise] + $fabric_tree}]
  delete_clock [get_clocks scan_probe]

  set difference [expr {$fabric_shift - $core_shift}]
  if {$difference > 0} {
    set early_pin $core_pin
    set path $core_path
  } else {
    set early_pin $fabric_pin
    set path $fabric_path
  }
  set buffers [expr {int(floor(abs($difference) / $clock_delay_step))}]
  set block [ord::get_db_block]
  set iterm [$block findITerm [get_full_name $early_pin]]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  for {set index 0} {$index < $buffers} {incr index} {
    lassign [new_buffer $clock_delay_buffer scan_clock_delay_$index [microns $x] [microns $y] $net] delay_inst net
    lappend path $net
  }
  if {$buffers > 0} {
    $iterm disconnect
    $iterm connect $net
  }
  foreach net [concat $core_path $fabric_path $path] {
    set_dont_touch [get_nets [$net getName]]
  }
  lappend report_lines [format "scan_clock shift arrival at the flops core %.1f fabric %.1f ps, %d delay buffers ahead of %s" \
    $core_shift $fabric_shift $buffers [get_full_name $early_pin]]
}
