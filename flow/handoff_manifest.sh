#!/usr/bin/env bash
# Manifest of the hand-off folder: each file's size, digest and the command that built it
set -euo pipefail

out=$HANDOFF_OUT
work=$HANDOFF_WORK
manifest=$out/manifest.tsv
draft=$(mktemp "$work/manifest.XXXXXX")

# Status runs without optional locks, so that it never rewrites the index.
commit=$(git rev-parse HEAD)
changes=$(git --no-optional-locks status --porcelain)

{
  echo "# Lakeshore-GRD hand-off views, built $(date -u '+%Y-%m-%d %H:%M UTC')"
  echo "# commit $commit"
  if [ -z "$changes" ]; then
    echo "# tree clean"
  else
    echo "# tree dirty: $(wc -l <<< "$changes") paths differ from the commit"
    sed 's/^/#   /' <<< "$changes"
  fi
  printf 'file\tbytes\tsha256\tcommand\n'
  (cd "$out" && find . -type f ! -name manifest.tsv | sed 's|^\./||' | LC_ALL=C sort) |
  while read -r name; do
    record=$work/commands/$name
    if [ ! -f "$record" ]; then
      echo "handoff_manifest: no command kept for $name" >&2
      exit 1
    fi
    printf '%s\t%s\t%s\t%s\n' "$name" "$(stat -c %s "$out/$name")" \
      "$(sha256sum < "$out/$name" | cut -c1-64)" "$(cat "$record")"
  done
} > "$draft"
mv "$draft" "$manifest"
echo "handoff: $(grep -c $'\t' "$manifest" | awk '{print $1 - 1}') files in $manifest"
