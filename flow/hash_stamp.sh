#!/bin/bash
# Stage runner keyed on input content: hash_stamp.sh STAMP "OUTPUT..." "INPUT..." COMMAND...
set -euo pipefail

stamp=$1
outputs=$2
inputs=$3
shift 3

# One stage of a level at a time, whichever make runs it: under make -j the
# top's build and a partition's sign-off both walk the partition's stages.
exec 9>"$(dirname "$stamp")/.lock"
flock 9

# File dates are not used, because a fresh checkout dates every file anew.
digest=$(
  for file in $inputs; do
    if [ ! -f "$file" ]; then
      echo "hash_stamp: missing input $file" >&2
      exit 1
    fi
    printf '%s %s\n' "$(sha256sum < "$file" | cut -c1-64)" "$file"
  done | tee "$stamp.inputs" | sha256sum | cut -c1-64
)

# up to date
current=yes
for file in $outputs; do
  [ -f "$file" ] || current=no
done
if [ $current = yes ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "${stamp%.stamp}: up to date"
  exit 0
fi

# run
rm -f "$stamp"
"$@"
for file in $outputs; do
  if [ ! -f "$file" ]; then
    echo "hash_stamp: $* did not write $file" >&2
    exit 1
  fi
done
echo "$digest" > "$stamp"
