#!/usr/bin/env bash
# Gate-level clock switch run
#
# Usage: SEED=N RING_PERIOD=NS tests/switch/run.sh [NETLIST | rtl] [PLUSARG...]
set -uo pipefail
cd "$(dirname "$0")/../.."

design=${1:-build/flow/results/asap7/adour_pcx/base/1_2_yosys.v}
shift || true
seed=${SEED:-$(( $(date +%s) % 100000 ))}
ring_period=${RING_PERIOD:-0.8}
echo "switch: seed $seed, ring clock period $ring_period ns"
# The time-out is a guard against a hung run. On the routed netlist the run
# took 790 s alone and passed 900 s beside the sign-off run
# (route-window8, p2e and p2f).
exec tests/common/run_bench.sh switch 3600 "$design" +seed=$seed +ring_period=$ring_period "$@"
