#!/usr/bin/env bash
# Scan shift simulation of one level's netlist: tests/scan_shift/scan_shift.sh LEVEL
# (env: CHECKPOINT, a file name under build/<level>/, default 4_place.odb;
# NETLIST, a netlist of the level to use as it is)
set -u

level=${1:-${LEVEL:-gridder_tile}}
checkpoint=${CHECKPOINT:-4_place.odb}
here=tests/scan_shift
out=build/scan_shift
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
partitions="gridder_frontend gridder_tile"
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

case $level in
  gridder_tile|gridder_frontend) netlists=$level ;;
  gridder_top) netlists="$level $partitions" ;;
  *) result fail "unknown level $level"; finish ;;
esac

# netlists from the checkpoints, without power pins
for name in $netlists; do
  target=$out/$name.v
  if [ "$name" = "$level" ] && [ -n "${NETLIST:-}" ]; then
    if [ ! -s "$NETLIST" ]; then
      result fail "netlist $NETLIST is missing"
      finish
    fi
    continue
  fi
  source=build/$name/$checkpoint
  if [ ! -s "$source" ]; then
    result fail "checkpoint $source is missing"
    finish
  fi
  # Runs of two levels share the partitions' netlists, so each is written
  # under a name of its own and then moved into place.
  partial=$target.$$
  case $source in
    *.odb)
      if ! CHECKPOINT=$source NETLIST=$partial openroad -exit -no_init -no_splash -threads 1 \
          $here/write_netlist.tcl > $partial.log 2>&1 || [ ! -s $partial ]; then
        tail -5 $partial.log
        rm -f $partial $partial.log
        result fail "write_verilog of $source"
        finish
      fi
      rm -f $partial.log
      ;;
    *.v) cp "$source" $partial ;;
    *) result fail "checkpoint $source is neither an odb nor a netlist"; finish ;;
  esac
  mv $partial $target
done

# A given netlist names the run, so that its results stand apart.
run=$level
netlist=$out/$level.v
if [ -n "${NETLIST:-}" ]; then
  netlist=$NETLIST
  run=$(basename $NETLIST .v)
fi

# expected chains: the level's own, then the partitions' behind the top's pins
chains=$out/$run.chains
: > $chains
append_chains() {
  local file=build/$1/scan_chains.txt offset=$2
  if [ ! -s "$file" ]; then
    result fail "$file is missing"
    return
  fi
  awk -v offset=$offset 'NR > 1 && NF >= 4 { print $1 + offset, $3, $4 }' "$file" >> $chains
}
append_chains $level 0
if [ "$level" = gridder_top ]; then
  append_chains gridder_frontend 8
  for tile in 0 1 2 3; do
    append_chains gridder_tile $((16 + 8 * tile))
  done
fi

# every scan flop of the level sits in a chain
flops=$(grep -cE '^ *SDFHx1_ASAP7_75t_(R|L|SL) ' $netlist)
chained=$(awk 'NR > 1 && NF >= 4 { sum += $3 } END { print sum + 0 }' build/$level/scan_chains.txt 2>/dev/null)
if [ "$flops" -gt 0 ] && [ "$flops" = "$chained" ]; then
  result pass "scan flops: $flops in the netlist, $chained in build/$level/scan_chains.txt"
else
  result fail "scan flops: $flops in the netlist, ${chained:-none} in build/$level/scan_chains.txt"
fi

# The kit has RVT models only. LVT and SLVT cells have the same function, so
# they are simulated as their RVT twins.
simulated=$out/$run.sim.v
for name in $netlists; do
  file=$out/$name.v
  [ "$name" = "$level" ] && file=$netlist
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $file
done > $simulated

# compile and shift
define=$(echo $level | tr a-z A-Z)
libraries=""
for file in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v \
    asap7sc7p5t_OA_RVT_TT_201020.v empty.v; do
  libraries="$libraries -l $kit/$file"
done
if ! iverilog -g2012 -D$define -s scan_shift_tb -o $out/$run.vvp \
    $here/scan_shift_tb.sv $here/macro_stubs.v $simulated $libraries > $out/$run.compile.log 2>&1; then
  grep -v 'sorry: ifnone' $out/$run.compile.log | tail -20
  result fail "compile of $netlist"
  finish
fi
vvp -n $out/$run.vvp +chains=$chains > $out/$run.log 2>&1
grep -E '^(pass|fail) ' $out/$run.log
passed=$((passed + $(grep -c '^pass ' $out/$run.log)))
failed=$((failed + $(grep -c '^fail ' $out/$run.log)))
if ! grep -q '^scan_shift_tb: ' $out/$run.log; then
  tail -5 $out/$run.log
  result fail "simulation of $netlist did not finish"
fi
finish
