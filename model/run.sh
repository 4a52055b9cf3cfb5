#!/usr/bin/env bash
# Model check runner
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
mkdir -p "$out"

if [ $# -eq 0 ]; then
  set -- "$root/model/request_order.m" "$root/model/window_pipeline.m"
fi

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found" >&2
    exit 1
  fi
done

failed=0
for model in "$@"; do
  name=$(basename "$model" .m)
  log=$out/$name.log

  # generate the verifier
  echo "== $name: rumur"
  rumur --threads 2 --pack-state off --deadlock-detection stuck \
    --output "$out/$name.c" "$model"

  # compile it
  echo "== $name: cc"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  # run it for at most five minutes
  echo "== $name: checking, log in $log"
  start=$(date +%s)
  status=0
  timeout 300 "$out/$name" > "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  grep -E 'states explored' "$log" | tail -n 1 || true

  # pass only on a complete search without error
  states=$(grep -oE '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 || true)
  if [ $status -eq 0 ] && grep -q 'No error found' "$log" \
      && ! grep -q 'error trace' "$log"; then
    echo "PASS: $name, $states, $seconds s"
  elif [ $status -eq 124 ]; then
    echo "FAIL: $name timed out after $seconds s" >&2
    failed=1
  else
    echo "FAIL: $name, status $status after $seconds s, $states" >&2
    grep -A 2 'error trace for the error' "$log" | tail -n 1 >&2 || true
    failed=1
  fi
done

exit $failed
