#!/usr/bin/env bash
# Runs make targets as checks and closes with the pass and fail counts. Checks between two "--"
# separators run side by side, and each group waits for the one before it. Checks joined by commas
# (synth,pack) run one after the other in their own slot, and the first failure there fails the rest
# of that chain without running them. With CHECK_NICE set, every chain but the first of its group runs
# at that nice level, so the first chain gets a core whenever it needs one.
set -u
build=${BUILD:-build}
check_nice=${CHECK_NICE:-0}
began=$(date +%s)
mkdir -p "$build/checks"
passed=0
failed=0
failed_names=()

run_chain() {
  local chain=$1
  local level=$2
  local blocked=""
  local target start
  for target in ${chain//,/ }; do
    if [ -n "$blocked" ]; then
      echo "$blocked" > "$build/checks/$target.log"
      echo "FAIL 0" > "$build/checks/$target.result"
      continue
    fi
    start=$(date +%s)
    if nice -n "$level" make --no-print-directory "$target" > "$build/checks/$target.log" 2>&1; then
      echo "pass $(( $(date +%s) - start ))" > "$build/checks/$target.result"
    else
      echo "FAIL $(( $(date +%s) - start ))" > "$build/checks/$target.result"
      blocked="not run, because $target before it in its chain failed"
    fi
  done
}

run_group() {
  local chains=("$@")
  local pids=()
  local chain target verdict seconds
  local level=0
  for chain in "${chains[@]}"; do
    for target in ${chain//,/ }; do
      rm -f "$build/checks/$target.result"
    done
    run_chain "$chain" "$level" &
    pids+=($!)
    level=$check_nice
  done
  for pid in "${pids[@]}"; do wait "$pid"; done
  for chain in "${chains[@]}"; do
    for target in ${chain//,/ }; do
      # A check that left no verdict did not finish, which is a failure
      verdict=FAIL
      seconds=0
      [ -f "$build/checks/$target.result" ] && read -r verdict seconds < "$build/checks/$target.result"
      if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
        echo "check $target: pass (${seconds} s)"
        # A check that passes against a list of known failures names them, so they stay in sight
        grep '^known failure' "$build/checks/$target.log" 2>/dev/null | sed 's/^/    /'
      else
        failed=$((failed + 1))
        failed_names+=("$target")
        echo "check $target: FAIL (${seconds} s), last lines of $build/checks/$target.log:"
        tail -n 25 "$build/checks/$target.log" 2>/dev/null | sed 's/^/    /'
      fi
    done
  done
}

group=()
for argument in "$@"; do
  if [ "$argument" = "--" ]; then
    [ "${#group[@]}" -gt 0 ] && run_group "${group[@]}"
    group=()
  else
    group+=("$argument")
  fi
done
[ "${#group[@]}" -gt 0 ] && run_group "${group[@]}"

if [ $((passed + failed)) -eq 0 ]; then
  echo "no checks given"
  failed=1
fi
if [ "${#failed_names[@]}" -ne 0 ]; then
  echo "failed checks: ${failed_names[*]}"
fi
echo "wall time $(( $(date +%s) - began )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
