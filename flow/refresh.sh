#!/usr/bin/env bash
# Keeps the flow's stage results in step with the content of their sources, not their dates.
# usage: refresh.sh RESULTS STAGE:SOURCE[,SOURCE...] ...
# A stage whose sources changed since its result was made loses that result and every later one.
# Results that stay are then dated in stage order, so that make's own date checks rebuild
# nothing else.
set -eu
export LC_ALL=C
results="$1"
shift
mkdir -p "$results"

changed=""
for entry in "$@"; do
  stage="${entry%%:*}"
  sources="${entry#*:}"
  sum=$(cat ${sources//,/ } | sha256sum | cut -c1-64)
  stamp="$results/$stage.sources"
  if [ -z "$changed" ] && ls "$results/$stage"* 2>/dev/null | grep -qv '\.sources$' &&
     { [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; }; then
    changed="$stage"
  fi
  if [ -n "$changed" ]; then
    echo "$stage: sources changed, rebuilding from here"
    rm -f "$results/$stage"*
  fi
  echo "$sum" > "$stamp"
done

# Stages without sources of their own (the tap cells, resizing, the tree's later steps, routing)
# follow the changed stage too. Left in place, a tap-cell result of the old macro placement was
# dated after the new one and carried the old floorplan into route_15.
if [ -n "$changed" ]; then
  for path in "$results"/[0-9]*; do
    name=$(basename "$path")
    if [[ "$name" != *.sources && ! "$name" < "$changed" ]]; then
      rm -f "$path"
    fi
  done
fi

# date the remaining results in stage order, after the newest source
now=$(date +%s)
base=$((now - 1000))
for entry in "$@"; do
  sources="${entry#*:}"
  for source in ${sources//,/ }; do
    stamp=$(stat -c %Y "$source")
    if [ "$stamp" -ge "$base" ]; then
      base=$((stamp + 1))
    fi
  done
done
now=$((base + 1000))
step=0
for result in $(ls "$results" | grep -v '^[0-9]'; ls "$results" | grep '^[0-9]' | grep -v '\.sources$' | sort); do
  touch -d "@$((now - 1000 + step))" "$results/$result"
  step=$((step + 1))
done
