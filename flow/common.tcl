# Design and libraries for every OpenROAD stage (env: LEVEL, CHECKPOINT, optional CORNERS)

set level $::env(LEVEL)
set build_dir build/$level
set checkpoint $::env(CHECKPOINT)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
source $platform/liberty_suppressions.tcl

# corners
set kit_corner(slow) SS
set kit_corner(typical) TT
set kit_corner(fast) FF
set pll_corner(slow) ss
set pll_corner(typical) tt
set pll_corner(fast) ff
set macros {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64}
set partitions {}
if {$level eq "gridder_top"} {
  set partitions {gridder_frontend gridder_tile}
}

define_corners {*}$corners
foreach corner $corners {
  set kit $kit_corner($corner)
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $nldm/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
  }

  # The kit has typical macro views only, which the constraints derate.
  foreach macro $macros {
    read_liberty -corner $corner $nldm/$macro.lib
  }

  if {$level eq "gridder_top"} {
    read_liberty -corner $corner views/core_pll/core_pll_$pll_corner($corner).lib
    foreach partition $partitions {
      read_liberty -corner $corner build/$partition/${partition}_$corner.lib
    }
  }
}

# design
if {[file extension $checkpoint] eq ".odb"} {
  read_db $checkpoint
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  if {$level eq "gridder_top"} {
    read_lef views/core_pll/core_pll.lef
    foreach partition $partitions {
      read_lef build/$partition/$partition.lef
    }
  }
  read_verilog $checkpoint
  link_design $level
}

# parasitics estimate and cell choice
source $platform/setRC.tcl
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $dont_use_cells

# constraints
if {![info exists sdc_file]} {
  set sdc_file constraints/$level.func.sdc
}
# The flow builds with sign-off's functional constraints and then its own
# additions, each with its reason. The timing views and the checks of other
# modes take sign-off's alone.
proc read_flow_sdc {sdc_file} {
  upvar #0 level level
  read_sdc $sdc_file
  if {![info exists ::signoff_constraints_only] && $sdc_file eq "constraints/$level.func.sdc"} {
    read_sdc constraints/$level.flow.sdc
  }
}
read_flow_sdc $sdc_file

# Cells that repair put over a partition or a macro, which has no rows, are
# moved just outside its nearest edge that lies in the core, so that
# legalization finds a site within its reach; at the top 163 repair and
# port buffers over the tiles were left unplaced (DPL-0036).
proc clear_of_blocks {} {
  set block [ord::get_db_block]
  set gap [expr {[$block getDbUnitsPerMicron] * 2}]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
        continue
      }
      set sides [list [list [expr {$x - $x0}] [expr {$x0 - $gap - $width}] $y] \
        [list [expr {$x1 - $x}] [expr {$x1 + $gap}] $y] \
        [list [expr {$y - $y0}] $x [expr {$y0 - $gap - $height}]] \
        [list [expr {$y1 - $y}] $x [expr {$y1 + $gap}]]]
      foreach side [lsort -integer -index 0 $sides] {
        lassign $side distance new_x new_y
        if {$new_x >= [$core xMin] && $new_x + $width <= [$core xMax] \
            && $new_y >= [$core yMin] && $new_y + $height <= [$core yMax]} {
          $inst setLocation $new_x $new_y
          incr moved
          break
        }
      }
      break
    }
  }
  puts "clear_of_blocks: $moved cells moved off macros and partitions"

  # A buffer that repair sized up in a row too short for it is sized down
  # to the widest of its flavour that fits, since legalization looks for a
  # site only within its reach. At the top the rows between the core's west
  # edge and the front end hold 16 free sites, and a visibility port's
  # buffer sized up to a BUFx12f there stopped the clock tree stage
  # (DPL-0036).
  set dbu [$block getDbUnitsPerMicron]
  set tap_width 0
  if {[info exists ::tap_cell]} {
    set tap_width [[[ord::get_db] findMaster $::tap_cell] getWidth]
  }
  set short_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < 5 * $dbu} {
      dict lappend short_rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set sized_down 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    if {![dict exists $short_rows $y] || [$inst getPlacementStatus] ne "PLACED"
        || ![regexp {^BUFx[0-9]+f?_(ASAP7_75t_[A-Z]+)$} [$master getName] -> flavour]} {
      continue
    }
    foreach span [dict get $short_rows $y] {
      lassign $span x0 x1
      set room [expr {$x1 - $x0 - 2 * $tap_width}]
      if {$x < $x0 || $x >= $x1 || [$master getWidth] <= $room} {
        continue
      }
      foreach size {BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2} {
        set smaller [[ord::get_db] findMaster ${size}_$flavour]
        if {$smaller ne "NULL" && [$smaller getWidth] <= $room} {
          $inst swapMaster $smaller
          incr sized_down
          break
        }
      }
    }
  }
  puts "clear_of_blocks: $sized_down buffers sized down to fit short rows"
}

# legalization, after moving cells off the partitions at a level that asks
# for it (move_off_blocks)
proc legalize {args} {
  if {[info exists ::move_off_blocks] && $::move_off_blocks} {
    clear_of_blocks
  }
  detailed_placement {*}$args
}
