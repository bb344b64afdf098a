# Synthesis of one level: yosys -c flow/synth.tcl, with LEVEL set
yosys -import

set level $::env(LEVEL)
set build_dir build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
file mkdir $build_dir

# slow-corner cell libraries
set vt_tags {L R SL}
set logic_libs {}
set flop_libs {}
foreach vt {LVT RVT SLVT} {
  lappend logic_libs \
    $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend flop_libs $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs {}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  lappend macro_libs $nldm/$macro.lib
}

# DFFHQx4 has no scan twin, and the platform keeps the xp sizes out to ease routing
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DFFL* DFFASR* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# kit cells, macros and black boxes
foreach lib [concat $logic_libs $flop_libs $macro_libs] {
  read_liberty -lib $lib
}

set blackboxes {}
if {$level eq "gridder_top"} {
  set blackboxes {gridder_frontend gridder_tile}
}
# The partitions' files are read too, since slang resolves every module
# below a black box although it builds none of them.
set files [exec tclsh flow/rtl_files.tcl $level]
set threads 4
if {[info exists ::env(NUM_THREADS)]} {
  set threads $::env(NUM_THREADS)
}
set slang_args [list --top $level --ignore-assertions --threads $threads]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$files
hierarchy -check -top $level

# A hardened block is instantiated without parameters, but slang hands the
# black box the block's local parameters and generate variables as well.
foreach module $blackboxes {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# Register wires are kept until the flops are named, so that a flop takes the
# name of its own register and not that of a wire it feeds one level up (the
# last stage of a synchronizer, for example). The RTL keeps cells only, so
# every wire's keep is dropped again after naming.
setattr -set keep 1 t:\$*dff* %co:+\[Q\] t:\$*dff* %d

# generic synthesis
synth -top $level -flatten -noabc -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Register cells take the name of the register bit that they drive, so
# that equivalence checks and scan exclusion can match them by name.
splitnets
opt_clean -purge
yosys rename -wire -suffix _reg t:\$_*DFF*
setattr -unset keep w:*
opt_clean -purge
select -assert-none t:\$_DLATCH* t:\$_SR*

# flops: plain DFFHQNx1, which scan insertion swaps for SDFHx1
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge

# logic at the slow corner, against the core clock
# The flow's delay script, with sizing against a target that leaves 300 ps of
# the period for clock-to-output, setup, uncertainty, derate and wires.
set clock_period 888
set delay_target [expr {$clock_period - 300}]
set abc_script [list "&get -n; &st; &dch; &nf"]
for {set pass 0} {$pass < 5} {incr pass} {
  lappend abc_script "&st; &syn2; &if -g -K 6; &synch2; &nf"
}
lappend abc_script "&put; buffer -c; topo; stime -c; upsize -c {D}; dnsize -c {D}"
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_R"
puts $channel "set_load 3.898"
close $channel

setundef -zero
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc -script "+[join $abc_script {; }]" -D $delay_target -constr $constraints {*}$liberty_args {*}$dont_use_args

# Every constant gets its own tie cell. Scan stitching replaces the ties on
# scan_out, which is only simple when no other pin shares them.
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# checks
select -assert-none t:\$*
select -assert-none t:DFFHQx4* t:DHL* t:DLL* t:DFFL* t:DFFASR*
tee -o $build_dir/1_synth.check check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# statistics
set all_libs [concat $logic_libs $flop_libs $macro_libs]
set stat_args {}
foreach lib $all_libs {
  lappend stat_args -liberty $lib
}
tee -q -o $build_dir/1_synth.cells stat {*}$stat_args

proc count {pattern} {
  set listing [string trim [tee -q -s result.string select -list {*}$pattern]]
  if {$listing eq ""} {
    return 0
  }
  return [llength [split $listing "\n"]]
}

set standard_cells 0
foreach vt $vt_tags {
  set vt_cells($vt) [count "t:*_ASAP7_75t_$vt"]
  incr standard_cells $vt_cells($vt)
}
set flops [count "t:DFFHQN*"]
set clock_gates [count "t:ICG*"]
set macros [count "t:fake*"]
set blocks [count "t:gridder_frontend t:gridder_tile t:core_pll"]

# areas from the cell table of the report
set standard_area 0.0
set macro_area 0.0
set channel [open $build_dir/1_synth.cells]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s+\d+\s+([0-9.Ee+-]+)\s+(\S+)$} $line -> area cell]} {
    if {[string match *_ASAP7_75t_* $cell]} {
      set standard_area [expr {$standard_area + $area}]
    } elseif {[string match fake* $cell]} {
      set macro_area [expr {$macro_area + $area}]
    }
  }
}
close $channel
set slvt_share [expr {100.0 * $vt_cells(SL) / $standard_cells}]

set channel [open $build_dir/1_synth.stat w]
puts $channel "level          $level"
puts $channel "cells          $standard_cells"
puts $channel "flops          $flops"
puts $channel "clock_gates    $clock_gates"
puts $channel "lvt            $vt_cells(L)"
puts $channel "rvt            $vt_cells(R)"
puts $channel "slvt           $vt_cells(SL)"
puts $channel [format "slvt_percent   %.1f" $slvt_share]
puts $channel "macros         $macros"
puts $channel "blocks         $blocks"
puts $channel [format "cell_area_um2  %.1f" $standard_area]
puts $channel [format "macro_area_um2 %.1f" $macro_area]
close $channel
puts [exec cat $build_dir/1_synth.stat]

# the specification allows at most 35% SLVT cells at each level
if {$slvt_share > 35.0} {
  error "synth: SLVT share [format %.1f $slvt_share]% is over 35%"
}
