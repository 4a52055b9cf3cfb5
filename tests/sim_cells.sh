#!/usr/bin/env bash
# Cell models for gate-level runs
set -euo pipefail

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
final=${1:-build/sim/cells}
mkdir -p "$final"

# Build in a private directory and move the files into place at the end,
# because two runners may start at once and read the same models
out=$(mktemp -d "$final/build.XXXXXX")
trap 'rm -rf "$out"' EXIT

# Check the kit models
for group in AO INVBUF OA SIMPLE; do
  test -f "$kit/asap7sc7p5t_${group}_RVT_TT_201020.v" || { echo "sim_cells: missing $group model in $kit"; exit 1; }
done
test -f "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" || { echo "sim_cells: missing SEQ model in $kit"; exit 1; }

# Delay every edge-triggered flop output by 20 ps. The netlist gates clocks
# through ICGs at zero delay, so a flop on an ungated branch would otherwise
# change its output before a gated flop of the same edge has sampled it.
sed -E '/^module (DFF|SDF)/,/^endmodule/ s/^(\s*)buf \((QN?), /\1buf #0.02 (\2, /' \
  "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/seq_rvt.v"
if [ "$(grep -c 'buf #0.02' "$out/seq_rvt.v")" -lt 16 ]; then
  echo "sim_cells: flop delay not applied"
  exit 1
fi

# Gather the RVT models
cat "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$out/seq_rvt.v" > "$out/cells_rvt.v"

# Make the LVT and SLVT flavours, which the kit lacks, by renaming
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$out/cells_rvt.v" > "$out/cells_lvt.v"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$out/cells_rvt.v" > "$out/cells_slvt.v"

# Give the physical-only cells, which have no model in the kit, empty modules,
# so a placed netlist that lists them still elaborates
: > "$out/physical.v"
for flavour in R L SL; do
  for cell in TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
    echo "module ${cell}_ASAP7_75t_${flavour} (); endmodule" >> "$out/physical.v"
  done
done

mv -f "$out"/cells_rvt.v "$out"/cells_lvt.v "$out"/cells_slvt.v "$out"/physical.v "$final"/
echo "sim_cells: models in $final (RVT from the kit, LVT and SLVT renamed, flops delayed 20 ps)"
