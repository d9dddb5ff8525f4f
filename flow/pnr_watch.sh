#!/usr/bin/env bash
# Runs nextpnr with its log in LOG and stops it when the static placer's spreading has stalled.
# usage: flow/pnr_watch.sh LOG MAX_ITERATIONS nextpnr-ecp5 ARGS...
#
# The static placer legalises the block RAMs only once their overlap falls below 15%, and on some seeds the
# overlap settles above that and the spreading loop never ends. Spreading converges in about 600 iterations on
# this design, so a run past MAX_ITERATIONS is stopped and fails with status 3.
set -u
log=$1
limit=$2
shift 2

"$@" > "$log" 2>&1 &
pid=$!

while kill -0 "$pid" 2>/dev/null; do
  sleep "${PNR_WATCH_POLL:-20}"
  if ! grep -q '^Info: Strict legalising' "$log"; then
    iteration=$(grep -o '^Info: iter=[0-9]*' "$log" | tail -1 | cut -d= -f2)
    if [ -n "$iteration" ] && [ "$iteration" -gt "$limit" ]; then
      kill "$pid"
      wait "$pid" 2>/dev/null
      overlap=$(grep '^Info: overlap:' "$log" | tail -1)
      echo "static placer stalled: no legalisation after $iteration iterations (${overlap#Info: })" | tee -a "$log"
      exit 3
    fi
  fi
done

wait "$pid"
