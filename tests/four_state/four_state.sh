#!/usr/bin/env bash
# Four-state reset check of the top's RTL: tests/four_state/four_state.sh
# (env: RTL_REPLACE, files that stand in for the RTL files of the same name)
set -u

here=tests/four_state
out=build/four_state
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
passed=0
failed=0
mkdir -p $out

result() {
  echo "$1 $2"
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}

# RTL with the PLL model in place of its synthesis stub
if ! rtl=$(tclsh flow/rtl_files.tcl gridder_top); then
  result fail "RTL file list"
  finish
fi
sources=""
for file in $rtl; do
  case $file in
    */core_pll_stub.sv) file=views/core_pll/core_pll.sv ;;
  esac
  for replacement in ${RTL_REPLACE:-}; do
    if [ "$(basename $replacement)" = "$(basename $file)" ]; then
      echo "note $file replaced by $replacement"
      file=$replacement
    fi
  done
  sources="$sources $file"
done

# Icarus has no concurrent assertions, so they are left out
# (-gsupported-assertions) rather than failing the compile.
if ! iverilog -g2012 -gsupported-assertions -s four_state_tb -o $out/four_state.vvp \
    tb/gridder_pll_stimulus_pkg.sv $sources views/macros/*.sv $here/four_state_tb.sv \
    -l $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v -l $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    -l $kit/asap7sc7p5t_AO_RVT_TT_201020.v > $out/compile.log 2>&1; then
  grep -v 'sorry:' $out/compile.log | tail -20
  result fail "compile of the RTL"
  finish
fi

vvp -n $out/four_state.vvp > $out/four_state.log 2>&1
grep -vE '^four_state_tb: [0-9]+ passed|\$finish called' $out/four_state.log
passed=$((passed + $(grep -c '^pass ' $out/four_state.log)))
failed=$((failed + $(grep -c '^fail ' $out/four_state.log)))
if ! grep -q '^four_state_tb: [0-9]* passed' $out/four_state.log; then
  result fail "simulation did not finish"
fi
finish
