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
