#!/usr/bin/env bash
# One hand-off step, with its command kept for the manifest: handoff_run.sh OUTPUT... -- COMMAND...
set -euo pipefail

outputs=()
while [ $# -gt 0 ] && [ "$1" != -- ]; do
  outputs+=("$1")
  shift
done
if [ $# -eq 0 ] || [ ${#outputs[@]} -eq 0 ]; then
  echo "handoff_run: usage: handoff_run.sh OUTPUT... -- COMMAND..." >&2
  exit 1
fi
shift

for output in "${outputs[@]}"; do
  mkdir -p "$(dirname "$output")"
done
mkdir -p "$HANDOFF_WORK"

start=$(date +%s)
"$@"
seconds=$(($(date +%s) - start))

command=$(printf '%q ' "$@")
names=()
for output in "${outputs[@]}"; do
  if [ ! -f "$output" ]; then
    echo "handoff_run: $1 did not write $output" >&2
    exit 1
  fi
  name=${output#"$HANDOFF_OUT"/}
  record=$HANDOFF_WORK/commands/$name
  mkdir -p "$(dirname "$record")"
  echo "${command% }" > "$record"
  names+=("$name")
done
printf '%s\t%s\n' "$seconds" "${names[*]}" >> "$HANDOFF_WORK/run_times.tsv"
echo "handoff: ${names[*]} in $seconds s"
