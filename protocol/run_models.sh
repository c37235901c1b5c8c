#!/usr/bin/env bash
# Checks the replay models with rumur. Each model runs once as written, where it
# must find no error, and once for each switch turned off, where it must find the
# error named in the table below. SHORT_WAITS is a size switch rather than a rule:
# turned off, it runs the pipeline with the waits of the held-write case. Fails on
# any other outcome or on a time-out.
# Arguments, if given, name the runs to do (replay_pipeline-FIX_R2, say).
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
OUT=${MODEL_OUT:-$ROOT/build/protocol}
THREADS=${MODEL_THREADS:-4}
LIMIT=${MODEL_LIMIT:-300}
mkdir -p "$OUT"

for tool in rumur cc timeout; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# model, switches turned off (none = as written), expected result (one of those
# separated by |, since the four threads may find any of them first)
RUNS="
replay_messages none pass
replay_messages FIX_R4 deadlock
replay_messages BARRIER_ON_RESPONSES pass
replay_messages FIX_C2,BARRIER_ON_RESPONSES 'remote write performed in another emulated cycle'
replay_pipeline none pass
replay_pipeline FIX_R2 'committed data matches the emulation|remote write performed in another emulated cycle'
replay_pipeline FIX_R3 'committed data matches the emulation|changed afterwards|next cycle'
replay_pipeline FIX_R4 'remote write performed in another emulated cycle'
replay_pipeline FIX_R7,FIX_C5 'lie in the window'
replay_pipeline FIX_C1 'committed data matches the emulation'
replay_pipeline FIX_C2 'remote write performed in another emulated cycle'
replay_pipeline FIX_C3 'did not make'
replay_pipeline FIX_C5 'lie in the window'
replay_pipeline FIX_RELABEL 'local port open'
replay_pipeline FIX_CLEAR_BITS 'allocated stamp is still squashed'
replay_pipeline FIX_STAMP_BITS 'closes only for'
replay_pipeline SHORT_WAITS pass
replay_pipeline SHORT_WAITS,FIX_HELD_WRITE 'a write of a squashed cycle is written'
"

failures=0
while read -r model switch expected; do
  [ -z "$model" ] && continue
  expected=${expected//\'/}
  name=$model
  source=$ROOT/protocol/$model.m
  [ "$switch" != none ] && name=$model-${switch//,/+}
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  if [ "$switch" != none ]; then
    source=$OUT/$name.m
    cp "$ROOT/protocol/$model.m" "$source"
    missing=0
    for one in ${switch//,/ }; do
      grep -q "^  $one: true;" "$source" || missing=1
      sed -i "s/^\(  $one: \)true;/\1false;/" "$source"
    done
    if [ $missing -ne 0 ]; then
      echo "FAIL  $name: switch not found"
      failures=$((failures + 1))
      continue
    fi
  fi

  rumur --quiet --threads "$THREADS" --pack-state off --output "$OUT/$name.c" "$source" \
    && cc -O2 -mcx16 -o "$OUT/$name" "$OUT/$name.c" -lpthread
  if [ $? -ne 0 ]; then
    echo "FAIL  $name: does not build"
    failures=$((failures + 1))
    continue
  fi

  start=$(date +%s)
  timeout "$LIMIT" "$OUT/$name" > "$OUT/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$OUT/$name.log" | tail -1)

  if [ $status -eq 124 ]; then
    result="time-out after $LIMIT s"
  elif grep -q 'No error found' "$OUT/$name.log"; then
    result=pass
  elif grep -q 'error(s) found' "$OUT/$name.log"; then
    result=$(grep -A2 'error trace for the error' "$OUT/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')
    [ -z "$result" ] && result=$(grep -m1 -i 'failed\|violated\|deadlock' "$OUT/$name.log")
  else
    result="no verdict (exit $status)"
  fi

  matched=0
  IFS='|' read -ra choices <<< "$expected"
  for choice in "${choices[@]}"; do
    [[ "$result" == *"$choice"* ]] && matched=1
  done
  if { [ "$expected" = pass ] && [ "$result" = pass ]; } || \
     { [ "$expected" != pass ] && [ "$result" != pass ] && [ $matched -eq 1 ]; }; then
    echo "ok    $name: $result ($states, $seconds s)"
  else
    echo "FAIL  $name: $result, expected $expected ($states, $seconds s)"
    failures=$((failures + 1))
  fi
done <<< "$RUNS"

[ $failures -eq 0 ] || { echo "$failures model run(s) failed"; exit 1; }
echo "all model runs as expected"
