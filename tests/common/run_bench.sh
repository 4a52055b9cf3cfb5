#!/usr/bin/env bash
# Icarus run of a top-level testbench
#
# Usage: tests/common/run_bench.sh NAME SECONDS [NETLIST | rtl] [PLUSARG...]
# The testbench is tests/NAME/NAME_tb.sv with top NAME_tb, and it ends its log
# with "NAME: PASS" when every check held.
set -uo pipefail
cd "$(dirname "$0")/../.."

bench=$1
seconds=$2
design=${3:-build/flow/results/asap7/adour_pcx/base/1_2_yosys.v}
shift 3 || shift $#
out=build/sim/$bench
mkdir -p "$out"

# Prepare cell models and the design
tests/sim_cells.sh build/sim/cells || { echo "$bench: FAIL (cell models)"; exit 1; }
if [ "$design" = rtl ]; then
  tests/common/elaborate_rtl.sh build/sim/rtl/adour_pcx_rtl.v || { echo "$bench: FAIL (RTL elaboration)"; exit 1; }
  source_file=build/sim/rtl/adour_pcx_rtl.v
  name=rtl
else
  test -s "$design" || { echo "$bench: FAIL (no netlist at $design)"; exit 1; }
  source_file=$design
  name=netlist
fi
echo "$bench: design $source_file"

# Compile. The kit models give one known message for their ifnone edge paths,
# which Icarus does not time; any other message fails the run.
start=$(date +%s)
iverilog -g2012 -I tests/common -s "${bench}_tb" -o "$out/$name.vvp" \
  "tests/$bench/${bench}_tb.sv" "$source_file" model/fakeregfile_32x46.v \
  build/sim/cells/cells_rvt.v build/sim/cells/cells_lvt.v build/sim/cells/cells_slvt.v build/sim/cells/physical.v \
  > "$out/$name.compile.log" 2>&1
status=$?
unexpected=$(grep -v "sorry: ifnone with an edge-sensitive path is not supported" "$out/$name.compile.log" | head -5)
if [ $status -ne 0 ] || [ -n "$unexpected" ]; then
  echo "$unexpected"
  echo "$bench: FAIL (compile, see $out/$name.compile.log)"
  exit 1
fi
echo "$bench: compiled in $(( $(date +%s) - start )) s"

# Simulate
start=$(date +%s)
timeout "$seconds" stdbuf -oL vvp -n "$out/$name.vvp" "$@" 2>&1 | tee "$out/$name.log"
status=${PIPESTATUS[0]}
echo "$bench: simulated in $(( $(date +%s) - start )) s"
if [ $status -ne 0 ]; then
  echo "$bench: FAIL (simulator exit $status, 124 is the time-out)"
  exit 1
fi
grep -q "^$bench: PASS$" "$out/$name.log" || { echo "$bench: FAIL ($name)"; exit 1; }
echo "$bench: PASS ($name)"
