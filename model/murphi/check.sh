#!/usr/bin/env bash
# Protocol model check
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=${MODEL_SOURCE_DIR:-$root/model/murphi}
build_dir=${MODEL_BUILD_DIR:-$root/build/model}
threads=4
time_limit=300

# Check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
mkdir -p "$build_dir" || exit 1

# The pipeline model is explored to a depth of 12 clock edges from reset.
models="pe_messages: pe_pipeline:--bound=12"
status=0

for item in $models; do
  name=${item%%:*}
  extra=${item#*:}
  model=$source_dir/$name.m
  log=$build_dir/$name.log
  echo "== $name"

  if [ ! -f "$model" ]; then
    echo "FAIL: $model missing"
    status=1
    continue
  fi

  # Generate and compile the verifier
  echo "generating verifier"
  if ! rumur --threads $threads --deadlock-detection stuck $extra \
       --output "$build_dir/$name.c" "$model" > "$build_dir/$name.rumur.log" 2>&1; then
    cat "$build_dir/$name.rumur.log"
    echo "FAIL: $name does not translate"
    status=1
    continue
  fi
  echo "compiling"
  if ! cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread \
       > "$build_dir/$name.cc.log" 2>&1; then
    cat "$build_dir/$name.cc.log"
    echo "FAIL: $name does not compile"
    status=1
    continue
  fi

  # Run with a time limit
  echo "checking (limit ${time_limit} s, $threads threads)"
  start=$(date +%s)
  timeout $time_limit "$build_dir/$name" > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))

  if [ $code -eq 124 ]; then
    echo "FAIL: $name timed out after ${time_limit} s"
    status=1
    continue
  fi

  # Accept only an exit code of 0 with both summary lines present
  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)
  if [ $code -ne 0 ] || ! grep -q 'No error found\.' "$log" || [ -z "$summary" ]; then
    grep -A2 'error trace for the error' "$log" | sed -n '3p'
    echo "FAIL: $name (exit $code, log $log)"
    status=1
    continue
  fi
  echo "PASS: $name, $(echo "$summary" | sed -e 's/^[[:space:]]*//' -e 's/ in [0-9]*s\.$//'), ${seconds} s"
done

if [ $status -ne 0 ]; then
  echo "model check FAILED"
else
  echo "model check passed"
fi
exit $status
