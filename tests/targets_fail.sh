#!/usr/bin/env bash
# Every target check must fail on a bad copy of its input
set -euo pipefail
cd "$(dirname "$0")/.."

tile_final=${TILE_DATABASE:-build/gridder_tile/6_final.odb}
tile_placed=${TILE_PLACED_DATABASE:-build/gridder_tile/4_place.odb}
top_placed=${TOP_PLACED_DATABASE:-build/gridder_top/4_place.odb}
work=${TARGETS_TEST_DIR:-build/targets_test}
openroad="openroad -exit -no_init -no_splash -threads ${NUM_THREADS:-2}"
mkdir -p "$work"
for input in "$tile_final" "${tile_final%.odb}_slow.spef" "${tile_final%.odb}_typical.spef" "$tile_placed" "$top_placed"; do
  if [ ! -f "$input" ]; then
    echo "targets_fail: $input is missing"
    exit 1
  fi
done

passed=0
failed=0
# expect NAME pass|fail PATTERN COMMAND...: the command's result, and a line of its log matching PATTERN
expect() {
  local name=$1 outcome=$2 pattern=$3
  shift 3
  if "$@" > "$work/$name.log" 2>&1; then result=pass; else result=fail; fi
  if [ "$result" = "$outcome" ] && grep -Eq "$pattern" "$work/$name.log"; then
    echo "targets_fail: ok   $name ($result)"
    passed=$((passed + 1))
  else
    echo "targets_fail: MISS $name gave $result, wanted $outcome with '$pattern' (see $work/$name.log)"
    failed=$((failed + 1))
  fi
}

targets() {
  env "$@" $openroad flow/checks/targets.tcl
}

clock_session() {
  local corner=$1
  shift
  env LEVEL=gridder_tile MODE=func CORNERS="$corner" CHECKPOINT="$tile_final" SPEF="${tile_final%.odb}_$corner.spef" "$@" \
    $openroad flow/checks/targets_clock.tcl
}

# utilization and SLVT share
tile="LEVEL=gridder_tile CHECK_DATABASE=$tile_final CHECK_PLACED_DATABASE=$tile_placed"
expect tile_cells pass "ok   slvt_share" targets $tile CHECK_ITEMS="utilization slvt"
sed 's/^set utilization .*/set utilization 0.40/' flow/settings/gridder_tile.tcl > "$work/utilization.tcl"
expect utilization fail "MISS utilization" targets $tile CHECK_ITEMS=utilization CHECK_SETTINGS="$work/utilization.tcl"
expect slvt_limit fail "MISS slvt_share: .*at most 5%" targets $tile CHECK_ITEMS=slvt CHECK_SLVT_LIMIT=5
expect slvt_no_database fail "MISS slvt_share" targets $tile CHECK_ITEMS=slvt CHECK_DATABASE="$work/missing.odb"

# clock trees
mkdir -p "$work/no_parasitics"
ln -sf "$(realpath "$tile_final")" "$work/no_parasitics/6_final.odb"
expect no_parasitics fail "MISS clocks:func:slow" targets $tile CHECK_ITEMS=clocks CHECK_DATABASE="$work/no_parasitics/6_final.odb"
# With the slew limit tightened the session fails whatever the tree, and
# the skew item must still pass at its own limit.
expect skew_within fail "ok   clock_tree:func:core_clk:slow: .*at most 60\)" clock_session slow CHECK_SLEW_LIMIT=1
expect skew_limit fail "MISS clock_tree:func:core_clk:slow: .*at most 20\)" clock_session slow CHECK_SKEW_LIMIT=20
expect slew_limit fail "MISS clock_slew:func:typical: .*at most 20, typical" clock_session typical CHECK_SLEW_LIMIT=20
{ cat constraints/gridder_tile.func.sdc; echo "set_max_transition 15 -clock_path [all_clocks]"; } > "$work/clock_path_slew.sdc"
expect sdc_slew_limit fail "MISS clock_slew:func:typical: .*at most 15, SDC -clock_path" \
  clock_session typical CHECK_SDC="$work/clock_path_slew.sdc"

# PLL keep-out and VDDA, on copies of the placed top with a wire or two drawn in
cat > "$work/keepout_copy.tcl" <<'EOF'
read_db $::env(SOURCE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set pll [$block findInst u_pll]
set box [$pll getBBox]
set core [$block getCoreArea]

proc draw {net layer x0 y0 x1 y1} {
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
}

# a wire well away from the PLL, so that the layout counts as routed
set x [expr {[$core xMin] + 20 * $units}]
set y [expr {[$core yMin] + 20 * $units}]
draw [[$block findBTerm {scan_in[0]}] getNet] M3 $x $y [expr {$x + 10 * $units}] $y

switch $::env(VARIANT) {
  cell_in_ring {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isSequential]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$box xMin] - 3 * $units}] [$box yMin]
        break
      }
    }
  }
  wire_in_ring {
    set net [[[$block findInst u_tile0] findITerm core_clk] getNet]
    set y [expr {[$box yMin] - 2 * $units}]
    draw $net M3 [expr {[$box xMin] - 6 * $units}] $y [$box xMin] $y
  }
  vdda_on_tap {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set iterm [$inst findITerm VDD]
        $iterm disconnect
        $iterm connect [$block findNet VDDA]
        break
      }
    }
  }
}
write_db $::env(TARGET)
EOF
for variant in clear cell_in_ring wire_in_ring vdda_on_tap; do
  if ! env SOURCE="$top_placed" TARGET="$work/top_$variant.odb" VARIANT=$variant \
      $openroad "$work/keepout_copy.tcl" > "$work/keepout_copy_$variant.log" 2>&1; then
    echo "targets_fail: could not write the $variant copy, see $work/keepout_copy_$variant.log"
    exit 1
  fi
done
top="LEVEL=gridder_top CHECK_ITEMS=keepout"
expect top_unrouted fail "MISS keepout_wire_extent: 0 routed" targets $top CHECK_DATABASE="$top_placed"
expect top_clear pass "ok   vdda_connections" targets $top CHECK_DATABASE="$work/top_clear.odb"
expect cell_in_ring fail "MISS floorplan:keepout_cells: 1 cells" targets $top CHECK_DATABASE="$work/top_cell_in_ring.odb"
expect wire_in_ring fail "MISS keepout_wire_extent: .*, 1 other" targets $top CHECK_DATABASE="$work/top_wire_in_ring.odb"
expect vdda_on_tap fail "MISS vdda_connections" targets $top CHECK_DATABASE="$work/top_vdda_on_tap.odb"

# IR split, on made-up reports in sign-off's form
python3 - "$work" <<'EOF'
import json, sys

def report(path, name, drops, figure=True, error=None):
    items = [{"name": f"drop/{net}", "status": "pass", "text": f"{value:.5g} % (at most 5), 1 mV at u_x (1, 2)"}
             for net, value in drops.items()]
    if error:
        items.append({"name": f"drop/{error}", "status": "error", "text": "no value was measured (got None)"})
    figures = {"ir_drop_pct": max(drops.values(), default=0.0), "ir_drop_mv": 1.0} if figure else {}
    with open(f"{sys.argv[1]}/{path}", "w") as stream:
        json.dump({"name": name, "figures": figures, "checks": {"ir": {"status": "pass", "items": items}}}, stream)

report("ir_top.json", "gridder_top", {"VDD": 1.3, "VDDA": 0.4, "VSS": 1.1})
report("ir_tile.json", "gridder_tile", {"VDD": 0.45, "VSS": 0.4})
report("ir_frontend.json", "gridder_frontend", {"VDD": 0.3, "VSS": 0.3})
report("ir_tile_high.json", "gridder_tile", {"VDD": 0.7, "VSS": 0.4})
report("ir_top_high.json", "gridder_top", {"VDD": 1.6, "VDDA": 0.4})
report("ir_top_no_vdda.json", "gridder_top", {"VDD": 1.3})
report("ir_top_no_figure.json", "gridder_top", {"VDD": 1.3, "VDDA": 0.4}, figure=False)
report("ir_tile_unmeasured.json", "gridder_tile", {"VSS": 0.4}, error="VDD")
EOF
ir_split() {
  local top=$1
  shift
  python3 flow/checks/ir_split.py --top "$work/$top" $(for partition in "$@"; do echo --partition "$work/$partition"; done)
}
expect ir_within pass "ok   chip:VDD" ir_split ir_top.json ir_tile.json ir_frontend.json
expect ir_partition_high fail "MISS gridder_tile:VDD" ir_split ir_top.json ir_tile_high.json ir_frontend.json
expect ir_top_high fail "MISS chip:VDD" ir_split ir_top_high.json ir_tile.json ir_frontend.json
expect ir_no_vdda fail "MISS gridder_top:VDDA" ir_split ir_top_no_vdda.json ir_tile.json ir_frontend.json
expect ir_no_figure fail "MISS gridder_top:ir_drop_pct" ir_split ir_top_no_figure.json ir_tile.json ir_frontend.json
expect ir_unmeasured fail "MISS gridder_tile:VDD: not measured" ir_split ir_top.json ir_tile_unmeasured.json ir_frontend.json
expect ir_no_report fail "MISS .*missing.json: can't be read" ir_split ir_top.json missing.json

echo "targets_fail: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
