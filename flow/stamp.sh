#!/usr/bin/env bash
# Stage stamp

set -euo pipefail

if [[ $# -lt 1 ]]; then
  echo "usage: $0 STAMP FILE... [-- SETTING...]" >&2
  exit 2
fi

stamp=$1
shift

files=()
settings=()
while [[ $# -gt 0 ]]; do
  if [[ $1 == -- ]]; then
    shift
    settings=("$@")
    break
  fi
  files+=("$1")
  shift
done

# refuse a missing input rather than stamp without it
for file in "${files[@]}"; do
  if [[ ! -f $file ]]; then
    echo "stamp: missing input $file for $stamp" >&2
    exit 1
  fi
done

mkdir -p "$(dirname "$stamp")"
fresh=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$fresh"' EXIT

{
  if [[ ${#files[@]} -gt 0 ]]; then
    sha256sum "${files[@]}"
  fi
  for setting in "${settings[@]}"; do
    printf 'setting %s\n' "$setting"
  done
} >"$fresh"

# keep the old date when nothing changed, so that make sees no new input
if [[ -f $stamp ]] && cmp -s "$fresh" "$stamp"; then
  echo "stamp: $stamp unchanged"
else
  mv "$fresh" "$stamp"
  echo "stamp: $stamp renewed"
fi
