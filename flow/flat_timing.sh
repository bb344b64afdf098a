#!/usr/bin/env bash
# Flat timing in both modes at the slow and fast corners, one sta session each (LEVEL, default gridder_top)
set -uo pipefail
cd "$(dirname "$0")/.."

export LEVEL=${LEVEL:-gridder_top}
export FLAT_OUT=${FLAT_OUT:-build/flat_timing}
mkdir -p "$FLAT_OUT"
summary=$FLAT_OUT/summary.txt

if ! command -v sta > /dev/null; then
  echo "flat_timing: FAIL no sta on the path" | tee "$summary"
  exit 1
fi

# value after a key on a log line, or a dash
field() {
  awk -v key="$2" '{ for (i = 1; i < NF; i++) if ($i == key) { print $(i + 1); exit } }' <<< "$1" | grep . || echo -
}

table=$(mktemp)
trap 'rm -f "$table"' EXIT
echo "mode corner result setup_wns_ps tns_ps hold_wns_ps pll_setup_ps pll_hold_ps failures run_time_s peak_memory_mb" > "$table"
failed=0
for mode in func shift; do
  for corner in slow fast; do
    log=$FLAT_OUT/${mode}_$corner.log
    echo "flat_timing: $LEVEL $mode $corner, log in $log"
    MODE=$mode CORNER=$corner sta -exit -no_splash -threads 2 flow/flat_timing.tcl > "$log" 2>&1
    status=$?

    line=$(grep "^flat_timing: $mode $corner setup_wns_ps " "$log" | tail -1)
    usage=$(grep '^flat_timing: run_time_s ' "$log" | tail -1)
    failures=$(grep -c '^flat_timing: FAIL ' "$log")
    result=pass
    if [ "$status" -ne 0 ] || [ -z "$line" ] || ! grep -q '^flat_timing: pass$' "$log"; then
      result=fail
      failed=$((failed + 1))
    fi
    echo "$mode $corner $result $(field "$line" setup_wns_ps) $(field "$line" tns_ps) $(field "$line" hold_wns_ps)" \
      "$(field "$line" setup_ps) $(field "$line" hold_ps) $failures" \
      "$(field "$usage" run_time_s) $(field "$usage" peak_memory_mb)" >> "$table"
    if [ "$result" = fail ]; then
      grep '^flat_timing: FAIL ' "$log" | head -5
      [ -n "$line" ] || echo "flat_timing: no summary line in $log (exit status $status)"
    fi
  done
done

{
  echo "Flat timing of $LEVEL, $(date -u '+%Y-%m-%d %H:%M UTC')"
  echo
  column -t "$table"
  for log in "$FLAT_OUT"/{func,shift}_{slow,fast}.log; do
    if grep -q '^flat_timing: FAIL ' "$log"; then
      echo
      echo "$(basename "$log" .log):"
      grep '^flat_timing: FAIL ' "$log" | sed 's/^flat_timing: FAIL /  /' | head -10
    fi
  done
} > "$summary"
cat "$summary"

if [ "$failed" -gt 0 ]; then
  echo "flat_timing: $failed of 4 sessions failed"
  exit 1
fi
echo "flat_timing: all 4 sessions pass"
