#!/usr/bin/env bash
# Sign-off's bench on the top at other sizes of TERMS: tests/terms/bench_terms.sh [SIZE ...]
set -u
cd "$(dirname "$0")/../.."

# The sizes that trial synthesis accepted, besides the built one (3).
sizes=${*:-2 4}
results=build/terms/results
mkdir -p build/terms
: > $results

result() {
  echo "$*" | tee -a $results
}

for size in $sizes; do
  out=build/terms/$size
  rm -rf "$out"
  mkdir -p "$out"

  # package copy with the new size
  pattern='^  localparam int TERMS = [0-9]+;$'
  if [ "$(grep -Ec "$pattern" rtl/gridder_pkg.sv)" != 1 ]; then
    result fail "terms $size: no single TERMS line in rtl/gridder_pkg.sv"
    continue
  fi
  sed -E "s/$pattern/  localparam int TERMS = $size;/" rtl/gridder_pkg.sv > "$out/gridder_pkg.sv"

  # design description that reads the copy in place of the package
  if ! python3 - "$out" > "$out/design.log" 2>&1 <<'EOF'
import json
import sys

out = sys.argv[1]
with open("design.json") as source:
    design = json.load(source)
files = design["files"]
if files.count("rtl/gridder_pkg.sv") != 1:
    sys.exit("design.json names rtl/gridder_pkg.sv %d times" % files.count("rtl/gridder_pkg.sv"))
files[files.index("rtl/gridder_pkg.sv")] = out + "/gridder_pkg.sv"
with open(out + "/design.json", "w") as target:
    json.dump(design, target, indent=2)
EOF
  then
    cat "$out/design.log"
    result fail "terms $size: design description"
    continue
  fi

  # The run is partial by design, so its exit code and the bench line both count.
  signoff run signoff/gridder_top.toml --only design,bench -D design_file="$out/design.json" \
    --out "$out/signoff" > "$out/signoff.log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL|ERROR) |^SIGNOFF|^ +fail ' "$out/signoff.log" | cut -c1-300
  if [ "$status" -eq 0 ] && grep -q '^PASS  bench' "$out/signoff.log" \
      && grep -q "TERMS $size," "$out/signoff/bench/run.test=workload,seed=1.log"; then
    result pass "terms $size"
  else
    result fail "terms $size"
  fi
done

passed=$(grep -c '^pass' $results)
failed=$(grep -c '^fail' $results)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
