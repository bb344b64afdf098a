#!/usr/bin/env bash
# The hand-off check must fail on bad copies of the hand-off folder (HANDOFF_OUT, default build/handoff)
set -uo pipefail
cd "$(dirname "$0")/.."

handoff=${HANDOFF_OUT:-build/handoff}
work=${HANDOFF_TEST_DIR:-${handoff}_test}
top=gridder_top
if [ ! -f "$handoff/manifest.tsv" ]; then
  echo "handoff_check_fails: $handoff/manifest.tsv is missing, run make handoff first"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# A case's folder links to every hand-off file, and a case then replaces some.
copy_folder() {
  local folder=$work/$1/handoff
  mkdir -p "$work/$1"
  cp -rs "$(realpath "$handoff")" "$folder"
  echo "$folder"
}

# Timing runs at the slow corner in functional mode only, which alone makes
# the check fail, so every case names the item it must miss or pass.
passed=0
failed=0
expect() {
  local name=$1 item=$2
  local folder=$work/$name/handoff
  [ -d "$folder" ] || folder=$handoff
  local log=$work/$name.log
  if HANDOFF_OUT=$folder HANDOFF_WORK=$work/$name/work CHECK_TIMING=func:slow \
      openroad -exit -no_init -no_splash -threads 2 flow/checks/handoff_check.tcl > "$log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  if [ "$result" = fail ] && grep -q "^handoff_check: FAIL" "$log" && grep -Eq "^handoff_check: $item" "$log"; then
    echo "handoff_check_fails: ok   $name ($result, $(grep -E -m1 "^handoff_check: $item" "$log" | cut -c16-90))"
    passed=$((passed + 1))
  else
    echo "handoff_check_fails: MISS $name gave $result without '$item' (see $log)"
    failed=$((failed + 1))
  fi
}

# the folder as it is: the items that the bad copies break must pass here
expect as_is "ok   pin sides"
if grep -q "^handoff_check: ok   timing func slow vis_tdata\[0\] setup" "$work/as_is.log"; then
  echo "handoff_check_fails: ok   as_is (vis_tdata[0] setup within tolerance)"
  passed=$((passed + 1))
else
  echo "handoff_check_fails: MISS as_is without vis_tdata[0] setup within tolerance"
  failed=$((failed + 1))
fi

# one pin of the abstract moved from the west edge to the east
folder=$(copy_folder moved_pin)
lef=$folder/$top/$top.lef
rm "$lef"
python3 - "$handoff/$top/$top.lef" "$lef" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
width = float(re.search(r"SIZE ([0-9.]+) BY", text).group(1))
pin = re.search(r"  PIN vis_tdata\[0\]\n.*?  END vis_tdata\[0\]\n", text, re.S)
rect = re.search(r"RECT\s+([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;", pin.group(0))
x0, y0, x1, y1 = (float(value) for value in rect.groups())
moved = pin.group(0).replace(rect.group(0), "RECT  %.3f %.3f %.3f %.3f ;" % (width - (x1 - x0), y0, width, y1))
open(sys.argv[2], "w").write(text.replace(pin.group(0), moved))
EOF
expect moved_pin "MISS pin sides: 1 differ"

# a setup arc of the slow Liberty 20 ps looser
folder=$(copy_folder changed_arc)
lib=$folder/$top/${top}_slow.lib
rm "$lib"
python3 - "$handoff/$top/${top}_slow.lib" "$lib" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
pin = re.search(r'pin\("vis_tdata\[0\]"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)', text, re.S)
start, end = pin.span(1)
open(sys.argv[2], "w").write(text[:start] + "%.5f" % (float(pin.group(1)) - 20) + text[end:])
EOF
expect changed_arc "MISS timing func slow vis_tdata\[0\] setup"

# a Liberty whose tables do not parse
folder=$(copy_folder unparsed_liberty)
lib=$folder/$top/${top}_slow.lib
rm "$lib"
sed 's/values(/table(/' "$handoff/$top/${top}_slow.lib" > "$lib"
expect unparsed_liberty "MISS timing func slow liberty: no timing arc"

# a fast-corner Liberty missing
folder=$(copy_folder missing_liberty)
rm "$folder/$top/${top}_fast.lib"
expect missing_liberty "MISS liberty ${top}_fast: .* is missing"

echo "handoff_check_fails: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
