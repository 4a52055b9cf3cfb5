#!/usr/bin/env bash
# Gate-level clock switch run
set -uo pipefail
cd "$(dirname "$0")/../.."

design=${1:-build/flow/results/asap7/adour_pcx/base/1_2_yosys.v}
shift || true
seed=${SEED:-$(( $(date +%s) % 100000 ))}
ring_period=${RING_PERIOD:-0.8}
out=build/sim/switch
mkdir -p "$out"

# Prepare cell models and the design
tests/sim_cells.sh build/sim/cells || { echo "switch: FAIL (cell models)"; exit 1; }
if [ "$design" = rtl ]; then
  tests/common/elaborate_rtl.sh build/sim/rtl/adour_pcx_rtl.v || { echo "switch: FAIL (RTL elaboration)"; exit 1; }
  source_file=build/sim/rtl/adour_pcx_rtl.v
  name=rtl
else
  test -s "$design" || { echo "switch: FAIL (no netlist at $design)"; exit 1; }
  source_file=$design
  name=netlist
fi
echo "switch: design $source_file, seed $seed"

# Compile, failing on any message but the known one from the kit models
start=$(date +%s)
iverilog -g2012 -I tests/common -s switch_tb -o "$out/$name.vvp" \
  tests/switch/switch_tb.sv "$source_file" model/fakeregfile_32x46.v \
  build/sim/cells/cells_rvt.v build/sim/cells/cells_lvt.v build/sim/cells/cells_slvt.v build/sim/cells/physical.v \
  > "$out/$name.compile.log" 2>&1
status=$?
unexpected=$(grep -v "sorry: ifnone with an edge-sensitive path is not supported" "$out/$name.compile.log" | head -5)
if [ $status -ne 0 ] || [ -n "$unexpected" ]; then
  echo "$unexpected"
  echo "switch: FAIL (compile, see $out/$name.compile.log)"
  exit 1
fi
echo "switch: compiled in $(( $(date +%s) - start )) s"

# Simulate
start=$(date +%s)
timeout 900 stdbuf -oL vvp -n "$out/$name.vvp" +seed=$seed +ring_period=$ring_period "$@" 2>&1 | tee "$out/$name.log"
status=${PIPESTATUS[0]}
echo "switch: simulated in $(( $(date +%s) - start )) s"
if [ $status -ne 0 ]; then
  echo "switch: FAIL (simulator exit $status, 124 is the time-out)"
  exit 1
fi
grep -q "^switch: PASS$" "$out/$name.log" || { echo "switch: FAIL ($name, seed $seed)"; exit 1; }
echo "switch: PASS ($name, seed $seed)"
