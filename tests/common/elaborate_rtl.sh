#!/usr/bin/env bash
# RTL elaboration for Icarus
set -euo pipefail

out=${1:-build/sim/rtl/adour_pcx_rtl.v}
window=${WINDOW:-8}
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$(dirname "$out")"

# Icarus cannot parse parts of the RTL, so slang elaborates it and yosys writes
# it back as behavioural Verilog, without synthesis. The kit cells that the RTL
# instantiates and the queue macro are read from Liberty as black boxes and
# simulated later from their own models.
libs=""
for file in SEQ_RVT_SS_nldm_220123.lib SEQ_SLVT_SS_nldm_220123.lib \
    SIMPLE_RVT_SS_nldm_211120.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    INVBUF_RVT_SS_nldm_220122.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz \
    AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz; do
  test -f "$lib/asap7sc7p5t_$file" || { echo "elaborate_rtl: missing $lib/asap7sc7p5t_$file"; exit 1; }
  libs="$libs $lib/asap7sc7p5t_$file"
done
test -f "$lib/fakeregfile_32x46.lib" || { echo "elaborate_rtl: missing queue macro Liberty"; exit 1; }

echo "elaborate_rtl: rtl/*.sv at WINDOW $window into $out"
yosys -q -l "${out%.v}.log" -p "
  read_liberty -lib $libs $lib/fakeregfile_32x46.lib
  read_slang $(ls rtl/*.sv | tr '\n' ' ') --top adour_pcx -G WINDOW=$window --keep-hierarchy --ignore-assertions --blackboxed-module fakeregfile_32x46
  proc
  opt_clean
  write_verilog -noattr $out
"
grep -q "^module adour_pcx(" "$out" || { echo "elaborate_rtl: no top module written"; exit 1; }
