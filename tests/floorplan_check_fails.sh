#!/usr/bin/env bash
# The floorplan check must pass on the placed tile and fail on two bad copies
set -euo pipefail
cd "$(dirname "$0")/.."

level=gridder_tile
database=build/$level/4_place.odb
work=build/flow_place/check_test
mkdir -p "$work"
if [ ! -f "$database" ]; then
  echo "floorplan_check_fails: $database is missing, place the tile first"
  exit 1
fi

run_check() {
  LEVEL=$level openroad -exit -no_init -no_splash flow/checks/floorplan_check.tcl > "$work/$1.log" 2>&1
}

passed=0
failed=0
expect() {
  local name=$1 outcome=$2 item=$3
  if run_check "$name"; then result=pass; else result=fail; fi
  if [ "$result" = "$outcome" ] && { [ -z "$item" ] || grep -q "MISS $item" "$work/$name.log"; }; then
    echo "floorplan_check_fails: ok   $name ($result)"
    passed=$((passed + 1))
  else
    echo "floorplan_check_fails: MISS $name gave $result, wanted $outcome ${item:+on $item}"
    failed=$((failed + 1))
  fi
}

# the placed tile as it is
expect placed pass ""

# a utilization target that the tile does not meet
sed 's/^set utilization .*/set utilization 0.40/' flow/settings/$level.tcl > "$work/utilization.tcl"
CHECK_SETTINGS=$work/utilization.tcl expect utilization fail utilization
unset CHECK_SETTINGS

# a bank turned so that its pins face its neighbour's back
cat > "$work/turn_bank.tcl" <<EOF
read_db $database
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeregfile_* [[\$inst getMaster] getName]] && [\$inst getOrient] eq "R0"} {
    set box [\$inst getBBox]
    set x [\$box xMin]
    set y [\$box yMin]
    \$inst setPlacementStatus PLACED
    \$inst setOrient MY
    \$inst setLocation \$x \$y
    \$inst setPlacementStatus FIRM
    break
  }
}
write_db $work/turned.odb
EOF
if ! openroad -exit -no_init -no_splash "$work/turn_bank.tcl" > "$work/turn_bank.log" 2>&1; then
  echo "floorplan_check_fails: could not write the turned copy, see $work/turn_bank.log"
  exit 1
fi
export CHECK_DATABASE=$work/turned.odb
expect turned_bank fail orientation
unset CHECK_DATABASE

echo "floorplan_check_fails: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
