# Own clock trunks along the channels, taps, leaves and latency balancing (sourced by cts.tcl)
#
# The tree builder estimates straight wires, which at the top would cross
# the partitions, where only vertical M7 is free. Here every clock runs in
# buffered trunks along the channels, each sink hangs on a tap at its
# nearest trunk buffer, the tree builder grows only the registers' leaves
# below their taps, and each tap is then delayed to the latest tap of its
# clock, partitions counted with their views' insertion delay.

set dbu [$block getDbUnitsPerMicron]
source flow/clock_tap_procs.tcl

# floorplan points
set frontend_box [[lindex [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $frontend_pattern ? $inst : [continue]}
}] 0] getBBox]
set tiles [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $tile_pattern ? $inst : [continue]}
}]
set south_tops {}
set north_bottoms {}
set tile_left {}
set tile_right {}
foreach tile $tiles {
  set box [$tile getBBox]
  lappend tile_left [microns [$box xMin]]
  lappend tile_right [microns [$box xMax]]
  if {[$tile getOrient] eq "MX"} {
    lappend north_bottoms [microns [$box yMin]]
  } else {
    lappend south_tops [microns [$box yMax]]
    lappend south_bottoms [microns [$box yMin]]
  }
}
set core_box [$block getCoreArea]
set point(mid_y) [expr {([tcl::mathfunc::max {*}$south_tops] + [tcl::mathfunc::min {*}$north_bottoms]) / 2}]
set point(west_x) [expr {([microns [$frontend_box xMax]] + [tcl::mathfunc::min {*}$tile_left]) / 2}]
set point(east_x) [expr {[tcl::mathfunc::max {*}$tile_right] + $channel / 2}]
set point(north_y) [expr {[microns [$frontend_box yMax]] + $channel / 2}]
set point(south_y) [expr {([microns [$core_box yMin]] + [tcl::mathfunc::min {*}$south_bottoms]) / 2}]
set point(frontend_mid_x) [expr {([microns [$frontend_box xMin]] + [microns [$frontend_box xMax]]) / 2}]

set fifo_boxes [lmap inst [$block getInsts] {
  expr {[string match $fifo_pattern [[$inst getMaster] getName]] ? [$inst getBBox] : [continue]}
}]
set point(fifo_x) [expr {([tcl::mathfunc::min {*}[lmap box $fifo_boxes {microns [$box xMin]}]] \
  + [tcl::mathfunc::max {*}[lmap box $fifo_boxes {microns [$box xMax]}]]) / 2}]
set point(fifo_y) [expr {([tcl::mathfunc::min {*}[lmap box $fifo_boxes {microns [$box yMin]}]] \
  + [tcl::mathfunc::max {*}[lmap box $fifo_boxes {microns [$box yMax]}]]) / 2}]

set pll [lindex [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $pll_pattern ? $inst : [continue]}
}] 0]
lassign [[$pll findITerm cfg_clk] getAvgXY] found pll_clock_x pll_clock_y
set point(pll_y) [microns $pll_clock_y]

proc resolve {name} {
  upvar #0 point point root_point root_point
  if {$name eq "root_x"} {
    return [lindex $root_point 0]
  } elseif {$name eq "root_y"} {
    return [lindex $root_point 1]
  } elseif {[info exists point($name)]} {
    return $point($name)
  }
  error "clock_trunks: no floorplan point $name"
}

# nodes: name x y output_net depth
set tap_nets {}

foreach {clock paths} $clock_trunks {
  if {$clock eq "core_clk"} {
    set root_pin [lindex [get_pins -of_objects [get_cells $core_mux_pattern -filter "ref_name =~ AO22*"] \
      -filter "direction == output"] 0]
  } else {
    set root_pin [lindex [get_pins -of_objects [get_cells $fabric_mux_pattern -filter "ref_name =~ AO22*"] \
      -filter "direction == output"] 0]
  }
  set root_iterm [$block findITerm [get_full_name $root_pin]]
  set root_net [$root_iterm getNet]
  lassign [$root_iterm getAvgXY] found x y
  set root_point [list [microns $x] [microns $y]]

  # sinks before the trunk takes them
  set sinks [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

  # trunk buffers every trunk step along each path
  # A branch starts from the trunk buffer nearest its start, so a buffer
  # stands at every point where a branch leaves. Otherwise a branch can
  # leave from a buffer well past its corner, which then drives the extra
  # wire back, and the next trunk buffer's input goes over the clock slew
  # limit at typical.
  set branch_points {}
  foreach path $paths {
    set start [lindex $path 0]
    if {$start ne "root"} {
      lappend branch_points [list [resolve [lindex $start 0]] [resolve [lindex $start 1]]]
    }
  }
  set nodes {}
  set count 0
  foreach path $paths {
    lassign $path start corners
    if {$start eq "root"} {
      # The mux cannot drive a trunk step, so a buffer stands at its output.
      lassign $root_point x y
      set name clktrunk_${clock}_$count
      lassign [new_buffer $clock_trunk_buffer $name $x $y $root_net] inst previous_net
      set depth 1
      lappend nodes [list $name $x $y $previous_net $depth]
      incr count
      set at $root_point
    } else {
      set start_point [list [resolve [lindex $start 0]] [resolve [lindex $start 1]]]
      lassign [nearest_node $nodes {*}$start_point] name node_x node_y previous_net depth
      set at [list $node_x $node_y]
    }
    set carried 0.0
    foreach corner $corners {
      set target [list [resolve [lindex $corner 0]] [resolve [lindex $corner 1]]]
      lassign $at x0 y0
      lassign $target x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set walked [expr {$clock_trunk_step - $carried}]
      while {$walked <= $length} {
        set fraction [expr {$walked / $length}]
        set x [expr {$x0 + ($x1 - $x0) * $fraction}]
        set y [expr {$y0 + ($y1 - $y0) * $fraction}]
        set name clktrunk_${clock}_$count
        lassign [new_buffer $clock_trunk_buffer $name $x $y $previous_net] inst previous_net
        incr depth
        lappend nodes [list $name $x $y $previous_net $depth]
        incr count
        set walked [expr {$walked + $clock_trunk_step}]
      }
      set carried [expr {$length - ($walked - $clock_trunk_step)}]
      set at $target
      if {$carried > 1.0 && [lsearch -exact $branch_points $target] >= 0} {
        set name clktrunk_${clock}_$count
        lassign [new_buffer $clock_trunk_buffer $name $x1 $y1 $previous_net] inst previous_net
        incr depth
        lappend nodes [list $name $x1 $y1 $previous_net $depth]
        incr count
        set carried 0.0
      }
    }
    # a buffer at the end of every path
    if {$carried > 1.0} {
      lassign $at x y
      set name clktrunk_${clock}_$count
      lassign [new_buffer $clock_trunk_buffer $name $x $y $previous_net] inst previous_net
      incr depth
      lappend nodes [list $name $x $y $previous_net $depth]
      incr count
    }
  }
  puts "clock_trunks: $clock trunk of [llength $nodes] buffers"

  # each sink to its nearest trunk buffer
  set by_node {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set best [nearest_node $nodes [microns $x] [microns $y]]
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "partition" : "register"}]
    dict lappend by_node [lindex $best 0],$kind $iterm
  }

  # taps: partitions' pins on one buffer a node, registers on another
  foreach node $nodes {
    lassign $node name node_x node_y node_net
    foreach kind {partition register} {
      if {![dict exists $by_node $name,$kind]} {
        continue
      }
      set members [dict get $by_node $name,$kind]
      if {$kind eq "partition"} {
        set xs [lmap iterm $members {microns [lindex [$iterm getAvgXY] 1]}]
        set ys [lmap iterm $members {microns [lindex [$iterm getAvgXY] 2]}]
        set tap_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set tap_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        set master $clock_trunk_buffer
      } else {
        set tap_x $node_x
        set tap_y $node_y
        set master $clock_tap_buffer
      }
      set tap_name clktap_${kind}_[string range $name 9 end]
      lassign [new_buffer $master $tap_name $tap_x $tap_y $node_net] tap_inst tap_net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $tap_net
      }
      if {$kind eq "register"} {
        lappend tap_nets [$tap_net getName]
      }
    }
  }
}

# test trunks
# scan_clk and test_mode enter on the east edge and also reach the fabric
# clock mux on the west edge. Buffered by repair, they crossed the die on
# M2 and M3 with far over a nanosecond of slew at the mux, so each gets
# trunk buffers of its own along the fabric trunk's channels. Each of its
# sinks there takes the nearest buffer, and the repair buffers left without
# a load are removed.
proc remove_dead_buffers {net} {
  set block [ord::get_db_block]
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input_net
  }
  return $removed
}

if {[info exists test_trunks]} {
  set fabric_mux [lindex [get_cells $fabric_mux_pattern -filter "ref_name =~ AO22*"] 0]
  lassign [[$block findInst [get_full_name $fabric_mux]] getLocation] x y
  set point(target_x) [microns $x]
  set point(target_y) [microns $y]
  foreach port $test_trunks {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set point(port_x) [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set point(port_y) [microns [expr {([$box yMin] + [$box yMax]) / 2}]]

    # sinks: the fabric mux's scan input, or every load of test_mode
    set old_nets {}
    if {$port eq "scan_clk"} {
      lassign [scan_source_pin $fabric_mux_pattern] pin path
      set sinks [list [$block findITerm [get_full_name $pin]]]
      lappend old_nets [[lindex $path 0] getName]
    } else {
      set sinks [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }

    set nodes [list [list $port $point(port_x) $point(port_y) $port_net]]
    set previous_net $port_net
    set at [list $point(port_x) $point(port_y)]
    # The port's own driver reaches the first buffer, half a step in,
    # since a whole step is over the clock slew limit at typical in shift.
    set carried [expr {$clock_trunk_step / 2}]
    set count 0
    foreach corner $test_trunk_path {
      lassign $at x0 y0
      set x1 [resolve [lindex $corner 0]]
      set y1 [resolve [lindex $corner 1]]
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set walked [expr {$clock_trunk_step - $carried}]
      while {$walked <= $length} {
        set fraction [expr {$walked / $length}]
        set name testtrunk_${port}_$count
        lassign [new_buffer $clock_trunk_buffer $name [expr {$x0 + ($x1 - $x0) * $fraction}] \
          [expr {$y0 + ($y1 - $y0) * $fraction}] $previous_net] inst previous_net
        lappend nodes [list $name [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}] $previous_net]
        incr count
        set walked [expr {$walked + $clock_trunk_step}]
      }
      set carried [expr {$length - ($walked - $clock_trunk_step)}]
      set at [list $x1 $y1]
    }
    if {$carried > 1.0} {
      lassign $at x y
      set name testtrunk_${port}_$count
      lassign [new_buffer $clock_trunk_buffer $name $x $y $previous_net] inst previous_net
      lappend nodes [list $name $x $y $previous_net]
      incr count
    }

    set moved 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      set net [lindex [nearest_node $nodes [microns $x] [microns $y]] 3]
      if {[$iterm getNet] ne $net} {
        lappend old_nets [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect $net
        incr moved
      }
    }
    set removed 0
    foreach name [lsort -unique $old_nets] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        incr removed [remove_dead_buffers $net]
      }
    }
    puts "clock_trunks: $port trunk of $count buffers, $moved sinks moved, $removed repair buffers removed"
    lappend report_lines "test_trunk $port buffers $count sinks_moved $moved repair_buffers_removed $removed"
  }
}

# lock-up latches
# A lock-up latch is clocked with the flop that launches into it, so it
# moves beside that flop, where the tree builder gives it the same leaf.
# Left beside the receiving flop, one ended 84 um from the rest of its leaf
# net, with 87.7 ps of clock slew.
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} {
    continue
  }
  set driver [launching_flop $inst]
  if {$driver eq ""} {
    error "clock_trunks: no flop launches into [$inst getName]"
  }
  $inst setLocation {*}[$driver getLocation]
}

# Trunk and tap buffers and the latches go to the nearest legal site now,
# so that the leaves are built from where they stand.
legalize

# leaves
# Every net behind a clock gate is listed too, since the builder grows a
# tree only on the nets that it is given.
set leaf_nets {}
set pending $tap_nets
while {[llength $pending] > 0} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend leaf_nets $name
  foreach iterm [[$block findNet $name] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match ICG* [$master getName]]} {
      set gated [[[$iterm getInst] findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend pending [$gated getName]
      }
    }
  }
}
# No non-default rules on the leaf trees: with them the global router
# stopped on a leaf net at the last incremental route (GRT-0183, heap
# underflow in 3D maze routing).
clock_tree_synthesis \
  -apply_ndr none \
  -clk_nets [join $leaf_nets " "] \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance

# branches below each tap, before the taps themselves are balanced
balance_clock_branches cts {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} {legalize}
