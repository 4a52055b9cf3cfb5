#!/usr/bin/env bash
# Four-state reset run
set -uo pipefail
cd "$(dirname "$0")/../.."

design=${1:-build/flow/results/asap7/adour_pcx/base/1_2_yosys.v}
shift || true
out=build/sim/reset_x
mkdir -p "$out"

# Prepare cell models and the design
tests/sim_cells.sh build/sim/cells || { echo "reset_x: FAIL (cell models)"; exit 1; }
if [ "$design" = rtl ]; then
  tests/common/elaborate_rtl.sh build/sim/rtl/adour_pcx_rtl.v || { echo "reset_x: FAIL (RTL elaboration)"; exit 1; }
  source_file=build/sim/rtl/adour_pcx_rtl.v
  name=rtl
else
  test -s "$design" || { echo "reset_x: FAIL (no netlist at $design)"; exit 1; }
  source_file=$design
  name=netlist
fi
echo "reset_x: design $source_file"

# Compile. The kit models give one known message for their ifnone edge paths,
# which Icarus does not time; any other message fails the run.
start=$(date +%s)
iverilog -g2012 -I tests/common -s reset_x_tb -o "$out/$name.vvp" \
  tests/reset_x/reset_x_tb.sv "$source_file" model/fakeregfile_32x46.v \
  build/sim/cells/cells_rvt.v build/sim/cells/cells_lvt.v build/sim/cells/cells_slvt.v build/sim/cells/physical.v \
  > "$out/$name.compile.log" 2>&1
status=$?
unexpected=$(grep -v "sorry: ifnone with an edge-sensitive path is not supported" "$out/$name.compile.log" | head -5)
if [ $status -ne 0 ] || [ -n "$unexpected" ]; then
  echo "$unexpected"
  echo "reset_x: FAIL (compile, see $out/$name.compile.log)"
  exit 1
fi
echo "reset_x: compiled in $(( $(date +%s) - start )) s"

# Simulate
start=$(date +%s)
timeout 600 stdbuf -oL vvp -n "$out/$name.vvp" "$@" 2>&1 | tee "$out/$name.log"
status=${PIPESTATUS[0]}
echo "reset_x: simulated in $(( $(date +%s) - start )) s"
if [ $status -ne 0 ]; then
  echo "reset_x: FAIL (simulator exit $status)"
  exit 1
fi
grep -q "^reset_x: PASS$" "$out/$name.log" || { echo "reset_x: FAIL ($name)"; exit 1; }
echo "reset_x: PASS ($name)"
