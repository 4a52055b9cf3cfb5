#!/usr/bin/env bash
# Scan shift run
#
# Usage: tests/scan/run.sh [NETLIST] [PLUSARG...]
# CHAIN_REPORT names the chain order report written with the netlist's database.
set -uo pipefail
cd "$(dirname "$0")/../.."

design=${1:-build/scan/placed.v}
shift || true
report=${CHAIN_REPORT:-build/flow/reports/asap7/adour_pcx/base/scan_chains.txt}

# Take the chain lengths from the report
test -s "$report" || { echo "scan: FAIL (no chain report at $report)"; exit 1; }
lengths=$(awk '$1 == "chain" { printf "+length%d=%d ", $2, $4 }' "$report")
if [ "$(echo "$lengths" | wc -w)" -ne 17 ]; then
  echo "scan: FAIL (17 chains expected in $report)"
  exit 1
fi
echo "scan: chain lengths from $report"

# The time-out is a guard against a hung run. The routed netlist, with its
# hold buffers, took over 900 s in Icarus (route-window8, p2e).
exec tests/common/run_bench.sh scan 3600 "$design" $lengths "$@"
