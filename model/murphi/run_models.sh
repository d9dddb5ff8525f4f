#!/usr/bin/env bash
set -u

out=${1:-build/murphi}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "model: $tool not found (apt-get install rumur gcc)" >&2
    exit 1
  fi
done

# model file | constant overrides | expected: pass, or the error text a fault must raise
runs=(
  "context_pipeline.m|SWEPT=0|pass"
  "context_pipeline.m|SCRUB=false|pass"
  "context_pipeline.m|SCRUB=false,AGE_MARK=false|sweep released a live context"
  "context_pipeline.m|BYPASS_DEPTH=0|context admitted twice while busy"
  "context_pipeline.m|BYPASS_DEPTH=1|context admitted twice while busy"
  "context_pipeline.m|BYPASS_DEPTH=2|context admitted twice while busy"
  "context_pipeline.m|BYPASS_DEPTH=3|context admitted twice while busy"
  "context_pipeline.m|SCRUB_GUARD=false|table matches ownership"
  "request_lifecycle.m|CONTEXTS=1|pass"
  "request_lifecycle.m|CREDITS=false|pass"
  "request_lifecycle.m|SEGMENTS=1|pass"
  "request_lifecycle.m|CONTEXTS=1,MARK_RETURN_ORDER=false|result sent before all its lanes returned"
  "request_lifecycle.m|CONTEXTS=1,SKIP_WITHIN_TAG=false|result carries another request's index"
  "request_lifecycle.m|CONTEXTS=1,FLUSH_UNISSUED=false|liveness property"
  "request_lifecycle.m|CONTEXTS=1,LOST_COUNT=false|liveness property"
  "request_lifecycle.m|CONTEXTS=1,CREDIT_REPEAT=false|liveness property"
  "request_lifecycle.m|SEGMENTS=1,CREDIT_REPEAT=false|liveness property"
  "request_lifecycle.m|PRIORITY=true,CONTEXTS=3,SEGMENTS=1,CREDITS=false,TAGS=1,SLOTS=3|pass"
  "request_lifecycle.m|PRIORITY=true,CONTEXTS=3,SEGMENTS=1,CREDITS=false,TAGS=1,SLOTS=3,KEEP_HEAD=false|priority admission made a waiting head BUSY"
  "request_lifecycle.m|PRIORITY=true,CONTEXTS=3,SEGMENTS=1,CREDITS=false,TAGS=1,SLOTS=3,NORMAL_CAP_OWN=false|priority entry took a normal entry's place"
  "request_lifecycle.m|PRIORITY=true,CONTEXTS=3,SEGMENTS=1,CREDITS=false,TAGS=1,SLOTS=3,RESERVE_KEPT=false|normal requests stay out of the reserved entries"
)

passed=0
failed=0

for entry in "${runs[@]}"; do
  IFS='|' read -r model overrides expect <<< "$entry"
  name=${model%.m}
  src="$here/$model"
  thread_option=${threads:+--threads $threads}
  if [ -n "$overrides" ]; then
    name="$name-$(echo "$overrides" | tr ',=' '-_')"
  fi
  # One thread gives the shortest counterexample
  if [ "$expect" != "pass" ]; then
    thread_option="--threads 1"
  fi
  work="$out/$name"
  mkdir -p "$work"
  cp "$src" "$work/model.m"

  # Apply constant overrides, failing if a constant is not found
  ok=1
  IFS=',' read -ra pairs <<< "$overrides"
  for pair in "${pairs[@]}"; do
    key=${pair%%=*}
    value=${pair#*=}
    if ! grep -Eq "^  $key +: [A-Za-z0-9_]+;" "$work/model.m"; then
      echo "FAIL $name: constant $key not found in $model"
      ok=0
      continue
    fi
    sed -Ei "s/^(  $key +: )[A-Za-z0-9_]+;/\1$value;/" "$work/model.m"
  done
  if [ $ok -eq 0 ]; then
    failed=$((failed + 1))
    continue
  fi

  # Generate, compile, run
  if ! rumur $thread_option --deadlock-detection stuck --output "$work/model.c" "$work/model.m" > "$work/rumur.log" 2>&1; then
    echo "FAIL $name: rumur could not generate the verifier (see $work/rumur.log)"
    failed=$((failed + 1))
    continue
  fi
  if ! cc -O2 -mcx16 -o "$work/verifier" "$work/model.c" -lpthread > "$work/cc.log" 2>&1; then
    echo "FAIL $name: verifier did not compile (see $work/cc.log)"
    failed=$((failed + 1))
    continue
  fi
  start=$(date +%s)
  timeout "$limit" "$work/verifier" > "$work/run.log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$work/run.log" | tail -1)
  error=$(grep -E 'Assertion failed|invariant .* failed|liveness property .* violated|deadlock|read of undefined|out of range' "$work/run.log" | head -1 | sed 's/^[[:space:]]*//')

  if [ $rc -eq 124 ]; then
    echo "FAIL $name: no result within ${limit} s"
    failed=$((failed + 1))
  elif [ "$expect" = "pass" ]; then
    if [ $rc -eq 0 ] && grep -q 'No error found' "$work/run.log"; then
      echo "PASS $name: ${states:-?} in ${seconds} s"
      passed=$((passed + 1))
    else
      echo "FAIL $name: ${error:-exit $rc} (see $work/run.log)"
      failed=$((failed + 1))
    fi
  else
    if [ $rc -ne 0 ] && grep -qF "$expect" "$work/run.log"; then
      echo "PASS $name: fault found as expected: $error (${states:-?})"
      passed=$((passed + 1))
    elif [ $rc -ne 0 ]; then
      echo "FAIL $name: fault raised another error: ${error:-exit $rc}"
      failed=$((failed + 1))
    else
      echo "FAIL $name: fault not found"
      failed=$((failed + 1))
    fi
  fi
done

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
