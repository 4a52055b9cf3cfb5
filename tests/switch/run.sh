#!/usr/bin/env bash
# Gate-level clock switch run
#
# Usage: [CASE=switch|resets|reset_switch] [SEED=N] [RING_PERIOD=NS]
#        [PHASE_ALLOWANCE=NS] [SDF=FILE [SDF_VALUE=min|max] [SDF_SCOPE=PATTERN]]
#        tests/switch/run.sh [NETLIST | rtl] [PLUSARG...]
set -uo pipefail
cd "$(dirname "$0")/../.."

design=${1:-build/flow/results/asap7/adour_pcx/base/1_2_yosys.v}
shift || true
case_name=${CASE:-switch}

# Take the case's first listed seed unless SEED names one
seed=${SEED:-$(awk -v name="$case_name" '$1 == name { print $2; exit }' tests/cases/switch_seeds.txt)}
if [ -z "$seed" ]; then
  echo "switch: FAIL (no seed for case $case_name in tests/cases/switch_seeds.txt)"
  exit 1
fi
ring_period=${RING_PERIOD:-0.8}
echo "switch: case $case_name, seed $seed, ring clock period $ring_period ns"

# Allow each clock phase to fall short of half its source period by 5 ps at
# zero delay, for rounding only. With SDF delays the switch and the forward
# buffer fall later than they rise, which narrows the low phase by the
# difference (30 ps at SS, 16 ps at FF on the routed p2f netlist), so an
# annotated run allows 40 ps.
allowance=${PHASE_ALLOWANCE:-0.005}
[ -n "${SDF:-}" ] && allowance=${PHASE_ALLOWANCE:-0.040}
echo "switch: phase allowance $allowance ns"

# The time-out is a guard against a hung run. On the routed netlist the run
# took 790 s alone and passed 900 s beside the sign-off run
# (route-window8, p2e and p2f). Annotated runs are about three times slower.
seconds=3600
[ -n "${SDF:-}" ] && seconds=10800
RUN_TAG=${RUN_TAG:-$case_name} exec tests/common/run_bench.sh switch $seconds "$design" +case=$case_name +seed=$seed +ring_period=$ring_period +phase_allowance=$allowance "$@"
