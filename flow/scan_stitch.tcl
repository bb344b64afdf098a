# Scan chains by location, sourced after global placement (settings: scan_chains, scan_max_length, scan_lockup)

if {![info exists ::scan_chains]} {
  set ::scan_chains 8
}
if {![info exists ::scan_max_length]} {
  set ::scan_max_length 500
}
if {![info exists ::scan_lockup]} {
  set ::scan_lockup 0
}

set scan_block [ord::get_db_block]
set scan_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set scan_latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
if {$::scan_lockup && $scan_latch_master eq "NULL"} {
  error "scan_stitch: no master for DLLx1_ASAP7_75t_R"
}
set scan_micron [$scan_block getDbUnitsPerMicron]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock domain of a flop: the port or the cell that its clock comes from,
# through buffers, inverters and clock gates. Its branch stops at the first
# clock gate instead.
proc scan_clock_root {iterm {through_gates 1}} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return unclocked
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {!$through_gates} {
        return [$inst getName]
      }
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return [$inst getName]
    }
  }
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# pin location, or nothing for a pin not yet placed
proc scan_pin_location {port} {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    return {}
  }
  set box [$port getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {from to} {
  if {$from eq {} || $to eq {}} {
    return 0
  }
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc scan_port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: the block has no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

# Drop a tie cell that no longer drives anything.
proc scan_release_tie {net} {
  set driver [scan_driver $net]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && $driver ne "NULL"
      && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# Serpentine order of a band: columns of the given width across the band,
# walked up and down in turn.
proc scan_serpentine {flops axis width} {
  set across [expr {1 - $axis}]
  set keyed {}
  foreach flop $flops {
    set point [scan_center $flop]
    set column [expr {int([lindex $point $across] / $width)}]
    set along [lindex $point $axis]
    if {$column % 2} {
      set along [expr {-$along}]
    }
    lappend keyed [list $column $along $flop]
  }
  set result {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend result [lindex $item 2]
  }
  return $result
}

# scan flops by clock domain
set scan_domains {}
foreach inst [$scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  dict lappend scan_domains [scan_clock_root [$inst findITerm CLK]] $inst
}
set scan_total 0
dict for {domain flops} $scan_domains {
  incr scan_total [llength $flops]
}
if {$scan_total > $::scan_chains * $::scan_max_length} {
  error "scan_stitch: $scan_total flops do not fit $::scan_chains chains of $::scan_max_length"
}
if {$scan_total < $::scan_chains} {
  error "scan_stitch: $scan_total flops are too few for $::scan_chains chains"
}

# Every domain gets the chains that its length limit needs, and the rest go
# one at a time to the domain with the longest chains.
set scan_share {}
dict for {domain flops} $scan_domains {
  dict set scan_share $domain [expr {max(1, ([llength $flops] + $::scan_max_length - 1) / $::scan_max_length)}]
}
set scan_given [tcl::mathop::+ {*}[dict values $scan_share]]
if {$scan_given > $::scan_chains} {
  error "scan_stitch: [dict size $scan_domains] clock domains need $scan_given chains"
}
for {} {$scan_given < $::scan_chains} {incr scan_given} {
  set longest ""
  set longest_length 0
  dict for {domain flops} $scan_domains {
    set length [expr {double([llength $flops]) / [dict get $scan_share $domain]}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr scan_share $longest
}

# chains
set scan_report {}
set scan_latches 0
set scan_next_chain 0
foreach domain [lsort [dict keys $scan_domains]] {
  set flops [dict get $scan_domains $domain]
  set count [dict get $scan_share $domain]

  # Bands run across the longer side of the domain's flops.
  set x_values {}
  set y_values {}
  foreach flop $flops {
    lassign [scan_center $flop] x y
    lappend x_values $x
    lappend y_values $y
  }
  set width [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values] + 1}]
  set height [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values] + 1}]
  set axis [expr {$height >= $width ? 1 : 0}]

  set keyed {}
  foreach flop $flops {
    lappend keyed [list [lindex [scan_center $flop] $axis] $flop]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }

  # chain numbers of this domain, in the order of their scan_in pins along the bands
  set numbers {}
  for {set k 0} {$k < $count} {incr k} {
    set number [expr {$scan_next_chain + $k}]
    set location [scan_pin_location [$scan_block findBTerm "scan_in\[$number\]"]]
    set position [expr {$location eq {} ? $number : [lindex $location $axis]}]
    lappend numbers [list $position $number]
  }
  incr scan_next_chain $count
  set numbers [lsort -integer -index 0 $numbers]

  set start 0
  for {set band 0} {$band < $count} {incr band} {
    set length [expr {([llength $sorted] * ($band + 1)) / $count - $start}]
    set members [lrange $sorted $start [expr {$start + $length - 1}]]
    incr start $length
    if {$length == 0} {
      error "scan_stitch: domain $domain has fewer flops than chains"
    }

    # column width that balances the walk across and along the band
    set band_low [lindex [scan_center [lindex $members 0]] $axis]
    set band_high [lindex [scan_center [lindex $members end]] $axis]
    set band_span [expr {max($band_high - $band_low, $scan_micron)}]
    set band_width [expr {$axis ? $width : $height}]
    set column_width [expr {max(int(sqrt(2.0 * $band_span * $band_width / $length)), $scan_micron)}]
    set order [scan_serpentine $members $axis $column_width]

    # Each clock gate's branch gets its own tree, and the top's routed
    # branches came apart by hundreds of ps. With scan_lockup set, the band
    # is walked once per branch, turning at each end, so that it crosses
    # branches as few times as it can.
    if {$::scan_lockup} {
      set ranks {}
      foreach flop $order {
        set branch [scan_clock_root [$flop findITerm CLK] 0]
        if {![dict exists $ranks $branch]} {
          dict set ranks $branch [dict size $ranks]
        }
      }
      set grouped {}
      dict for {branch rank} $ranks {
        set group {}
        foreach flop $order {
          if {[scan_clock_root [$flop findITerm CLK] 0] eq $branch} {
            lappend group $flop
          }
        }
        if {$rank % 2} {
          set group [lreverse $group]
        }
        lappend grouped {*}$group
      }
      set order $grouped
    }

    set number [lindex [lindex $numbers $band] 1]
    set input_net [scan_port_net "scan_in\[$number\]"]
    set output_net [scan_port_net "scan_out\[$number\]"]

    # walk from the end nearer to the pins
    set input_location [scan_pin_location [$scan_block findBTerm "scan_in\[$number\]"]]
    set output_location [scan_pin_location [$scan_block findBTerm "scan_out\[$number\]"]]
    set forward [expr {[scan_distance $input_location [scan_center [lindex $order 0]]]
                       + [scan_distance [scan_center [lindex $order end]] $output_location]}]
    set backward [expr {[scan_distance $input_location [scan_center [lindex $order end]]]
                        + [scan_distance [scan_center [lindex $order 0]] $output_location]}]
    if {$backward < $forward} {
      set order [lreverse $order]
    }

    # stitch
    set previous $input_net
    set previous_flop ""
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      set tie_net [$scan_input getNet]
      $scan_input disconnect
      if {$tie_net ne "NULL"} {
        scan_release_tie $tie_net
      }

      # A lock-up latch, open while the launching flop's clock is low, holds
      # each bit for half a shift cycle where the chain changes branch. It
      # adds no stage and does not invert.
      if {$::scan_lockup && $previous_flop ne ""
          && [scan_clock_root [$previous_flop findITerm CLK] 0] ne [scan_clock_root [$flop findITerm CLK] 0]} {
        set latch [odb::dbInst_create $scan_block $scan_latch_master "scan_lockup_[$flop getId]"]
        [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        set previous [odb::dbNet_create $scan_block "scan_lockup_net_[$flop getId]"]
        [$latch findITerm Q] connect $previous
        lassign [scan_center $previous_flop] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        incr scan_latches
      }
      $scan_input connect $previous
      set previous_flop $flop
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $scan_block "scan_net_[$flop getId]"]
        [$flop findITerm QN] connect $previous
      }
    }

    # The RTL drives scan_out low: a tie, or a buffer from a tie. Either
    # way a buffer from the last flop ends the chain.
    set driver [scan_driver $output_net]
    if {$driver eq "NULL"} {
      set buffer [odb::dbInst_create $scan_block $scan_buffer_master "scan_out_buffer_$number"]
      [$buffer findITerm Y] connect $output_net
    } elseif {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      set buffer [odb::dbInst_create $scan_block $scan_buffer_master "scan_out_buffer_$number"]
      [$buffer findITerm Y] connect $output_net
    } elseif {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
      set buffer_input [$buffer findITerm A]
      set old_net [$buffer_input getNet]
      set old_driver [scan_driver $old_net]
      if {$old_driver eq "NULL" || ![string match TIE* [[[$old_driver getInst] getMaster] getName]]} {
        error "scan_stitch: scan_out\[$number\] is driven by logic"
      }
      $buffer_input disconnect
      scan_release_tie $old_net
    } else {
      error "scan_stitch: scan_out\[$number\] is driven by [[$driver getInst] getName]"
    }
    [$buffer findITerm A] connect $previous
    lassign [scan_center [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # Every SDFHx1 inverts from SI to QN and the buffer does not.
    lappend scan_report [list $number $domain [llength $order] [llength $order] \
      [string map {\\ {}} [[lindex $order 0] getName]] [string map {\\ {}} [[lindex $order end] getName]]]
  }
}

# report
set channel [open $::build_dir/scan_chains.txt w]
puts $channel [format "%-6s %-30s %-7s %-11s %s" chain domain length inversions "first last"]
foreach row [lsort -integer -index 0 $scan_report] {
  lassign $row number domain length inversions first last
  puts $channel [format "%-6s %-30s %-7s %-11s %s %s" $number $domain $length $inversions $first $last]
}
close $channel
puts "scan_stitch: $scan_total flops in $::scan_chains chains, $scan_latches lock-up latches, see $::build_dir/scan_chains.txt"
