#!/usr/bin/env bash
# Four-state reset run
#
# Usage: tests/reset_x/run.sh [NETLIST | rtl] [PLUSARG...]
set -uo pipefail
cd "$(dirname "$0")/../.."

design=${1:-build/flow/results/asap7/adour_pcx/base/1_2_yosys.v}
shift || true
exec tests/common/run_bench.sh reset_x 600 "$design" "$@"
