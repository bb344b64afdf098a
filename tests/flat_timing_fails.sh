#!/usr/bin/env bash
# Flat timing must pass on the routed level as it is and fail on bad copies of its inputs
set -uo pipefail
cd "$(dirname "$0")/.."

level=${LEVEL:-gridder_top}
corner=${CORNER:-slow}
inputs=${FLAT_BUILD_DIR:-build}
work=${FLAT_TEST_DIR:-build/flat_timing/fails}
mkdir -p "$work"

names=$level
if [ "$level" = gridder_top ]; then
  names="$level gridder_frontend gridder_tile"
fi
for name in $names; do
  for file in 6_final.v 6_final_$corner.spef; do
    if [ ! -f "$inputs/$name/$file" ]; then
      echo "flat_timing_fails: $inputs/$name/$file is missing, finish $name first"
      exit 1
    fi
  done
done

# A case's inputs are links to the real files, some of which it then replaces.
link_inputs() {
  local case_dir=$work/$1/inputs
  rm -rf "$case_dir"
  for name in $names; do
    mkdir -p "$case_dir/$name"
    for file in 6_final.v 6_final_$corner.spef; do
      ln -s "$(realpath "$inputs/$name/$file")" "$case_dir/$name/$file"
    done
  done
  echo "$case_dir"
}

passed=0
failed=0
expect() {
  local name=$1 outcome=$2 message=$3
  shift 3
  local log=$work/$name.log
  if env LEVEL="$level" MODE=func CORNER="$corner" FLAT_OUT="$work/$name" "$@" \
      sta -exit -no_splash -threads 2 flow/flat_timing.tcl > "$log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  if [ "$result" = "$outcome" ] && { [ -z "$message" ] || grep -q "^flat_timing: FAIL .*$message" "$log"; }; then
    echo "flat_timing_fails: ok   $name ($result)"
    passed=$((passed + 1))
  else
    echo "flat_timing_fails: MISS $name gave $result, wanted $outcome ${message:+with '$message'} (see $log)"
    failed=$((failed + 1))
  fi
}

# the routed level as it is
expect as_is pass "" FLAT_BUILD_DIR="$inputs"

# a partition's parasitics, or the level's own, left out
last=${names##* }
dir=$(link_inputs missing_spef)
rm "$dir/$last/6_final_$corner.spef"
expect missing_spef fail "missing .*$last/6_final_$corner.spef" FLAT_BUILD_DIR="$dir"

# every clock period cut to 60%
expect tight_clock fail "negative setup slack" FLAT_BUILD_DIR="$inputs" FLAT_PERIOD_SCALE=0.6

# a netlist cell whose master no library has
dir=$(link_inputs broken_netlist)
rm "$dir/$level/6_final.v"
sed -E '0,/^( +[A-Za-z0-9]+_ASAP7_75t_(L|R|SL)) /s//\1_MISSING /' "$inputs/$level/6_final.v" > "$dir/$level/6_final.v"
if ! grep -q '_MISSING ' "$dir/$level/6_final.v"; then
  echo "flat_timing_fails: no cell to rename in $inputs/$level/6_final.v"
  exit 1
fi
expect broken_netlist fail "link of $level failed" FLAT_BUILD_DIR="$dir"

# a net with loads dropped from the level's SPEF
dir=$(link_inputs unannotated_net)
rm "$dir/$level/6_final_$corner.spef"
awk '
  /^\*D_NET / && !done { block = $0 "\n"; inside = 1; next }
  inside {
    block = block $0 "\n"
    if ($1 == "*I") loads++
    if ($1 == "*P") port = 1
    if ($1 == "*END") {
      inside = 0
      if (loads >= 2 && !port) done = 1; else printf "%s", block
      loads = 0; port = 0
    }
    next
  }
  { print }
' "$inputs/$level/6_final_$corner.spef" > "$dir/$level/6_final_$corner.spef"
if cmp -s "$dir/$level/6_final_$corner.spef" "$inputs/$level/6_final_$corner.spef"; then
  echo "flat_timing_fails: no net to drop in $inputs/$level/6_final_$corner.spef"
  exit 1
fi
expect unannotated_net fail "unannotated drivers" FLAT_BUILD_DIR="$dir"

# outputs without a delay
sdc=$work/no_output_delay.sdc
grep -v 'set_output_delay' "constraints/$level.func.sdc" > "$sdc"
expect no_output_delay fail "check_setup" FLAT_BUILD_DIR="$inputs" FLAT_SDC="$sdc"

# the PLL configuration checks cut away
if [ "$level" = gridder_top ]; then
  sdc=$work/pll_cut.sdc
  { cat "constraints/$level.func.sdc"; echo 'set_false_path -to [get_pins {u_pll/cfg[*]}]'; } > "$sdc"
  expect pll_cut fail "u_pll/cfg.* has no setup check" FLAT_BUILD_DIR="$inputs" FLAT_SDC="$sdc"
fi

echo "flat_timing_fails: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
