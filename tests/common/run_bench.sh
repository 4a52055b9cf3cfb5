#!/usr/bin/env bash
# Icarus run of a top-level testbench
#
# Usage: [SIM_OUT=DIR] [RUN_TAG=TEXT] [SDF=FILE [SDF_VALUE=min|max] [SDF_SCOPE=PATTERN]]
#        [PREPARE_ONLY=1] tests/common/run_bench.sh NAME SECONDS [NETLIST | rtl] [PLUSARG...]
# The testbench is tests/NAME/NAME_tb.sv with top NAME_tb, and it ends its log
# with "NAME: PASS" when every check held. SDF annotates a netlist with delays,
# and RUN_TAG keeps the files of runs that differ only in plusargs apart.
# PREPARE_ONLY=1 stops after the cell models and the annotated copies are
# prepared, so that runs started together afterwards find them ready.
# The compile defines PCX_RTL for the RTL and SDF for an annotated netlist,
# whose escaped names are renamed, so a bench can name internal nets of each.
set -uo pipefail
cd "$(dirname "$0")/../.."

bench=$1
seconds=$2
design=${3:-build/flow/results/asap7/adour_pcx/base/1_2_yosys.v}
shift 3 || shift $#
sim=${SIM_OUT:-build/sim}
out=$sim/$bench
cells=$sim/cells
sdf=${SDF:-}
mkdir -p "$out"

# Prepare cell models and the design
tests/sim_cells.sh "$cells" || { echo "$bench: FAIL (cell models)"; exit 1; }
if [ "$design" = rtl ]; then
  tests/common/elaborate_rtl.sh "$sim/rtl/adour_pcx_rtl.v" || { echo "$bench: FAIL (RTL elaboration)"; exit 1; }
  source_file=$sim/rtl/adour_pcx_rtl.v
  name=rtl
  flags="-DPCX_RTL"
else
  test -s "$design" || { echo "$bench: FAIL (no netlist at $design)"; exit 1; }
  source_file=$design
  name=netlist
fi
echo "$bench: design $source_file"

# Prepare an annotated run. The kit models state 10 ps precision, which would
# round every SDF delay, so an annotated run reads copies with 1 ps.
models="$cells/cells_rvt.v $cells/cells_lvt.v $cells/cells_slvt.v"
flags=${flags:-}
known="sorry: ifnone with an edge-sensitive path is not supported"
if [ -n "$sdf" ]; then
  [ "$name" = rtl ] && { echo "$bench: FAIL (SDF needs a netlist)"; exit 1; }
  test -s "$sdf" || { echo "$bench: FAIL (no SDF at $sdf)"; exit 1; }
  mkdir -p "$out/cells_ps"
  models=""
  for flavour in rvt lvt slvt; do
    # Write a private copy and move it into place, since runs that start
    # together read the same models
    sed 's#^`timescale 1ns/10ps#`timescale 1ns/1ps#' "$cells/cells_$flavour.v" > "$out/cells_ps/cells_$flavour.v.$$"
    grep -q '`timescale 1ns/10ps' "$out/cells_ps/cells_$flavour.v.$$" && { echo "$bench: FAIL (model precision not changed)"; exit 1; }
    mv -f "$out/cells_ps/cells_$flavour.v.$$" "$out/cells_ps/cells_$flavour.v"
    models="$models $out/cells_ps/cells_$flavour.v"
  done
  # Rename escaped names and scale the delays to ns for Icarus. SDF_SCOPE, a
  # pattern of renamed instance names, keeps the delays of those cells alone.
  scope=${SDF_SCOPE:-}
  prepared=$out/$(basename "${source_file%.v}")_$(basename "${sdf%.sdf}")${scope:+_$(echo "$scope" | md5sum | cut -c1-8)}.icarus
  if [ ! -s "$prepared.sdf" ] || [ "$sdf" -nt "$prepared.sdf" ] || [ "$source_file" -nt "$prepared.sdf" ] \
      || [ tests/common/sdf_for_icarus.py -nt "$prepared.sdf" ]; then
    # Prepare private copies and move them into place, the netlist first,
    # since the SDF's date decides whether a later run prepares again
    python3 tests/common/sdf_for_icarus.py "$source_file" "$sdf" "$prepared.v.$$" "$prepared.sdf.$$" "$scope" \
      || { rm -f "$prepared.v.$$" "$prepared.sdf.$$"; echo "$bench: FAIL (SDF not prepared)"; exit 1; }
    mv -f "$prepared.v.$$" "$prepared.v" && mv -f "$prepared.sdf.$$" "$prepared.sdf" \
      || { echo "$bench: FAIL (SDF copies not moved into place)"; exit 1; }
  fi
  [ -n "$scope" ] && echo "$bench: delays only for instances matching $scope"
  source_file=$prepared.v
  sdf=$prepared.sdf

  # OpenSTA leaves the typical value empty, so take the early or late one
  corner_value=${SDF_VALUE:-max}
  case $corner_value in min|max) ;; *) echo "$bench: FAIL (SDF_VALUE is $corner_value, min or max)"; exit 1;; esac
  flags="$flags -gspecify -ginterconnect -DSDF -T$corner_value"
  known="$known|warning: Timing checks are not supported\.( Delayed reference and data signals become copies of the original reference and data signals\.)?$"
  name=${name}_sdf
  set -- "$@" "+sdf=$sdf"
  echo "$bench: delays from $sdf, $corner_value values"
fi
name=$name${RUN_TAG:+_$RUN_TAG}
if [ "${PREPARE_ONLY:-0}" = 1 ]; then
  echo "$bench: prepared $source_file"
  exit 0
fi

# Compile. The kit models give one known message for their ifnone edge paths,
# which Icarus does not time, and with specify blocks on one more for their
# timing checks; any other message fails the run.
start=$(date +%s)
iverilog -g2012 $flags -I tests/common -s "${bench}_tb" -o "$out/$name.vvp" \
  "tests/$bench/${bench}_tb.sv" "$source_file" model/fakeregfile_32x46.v \
  $models "$cells/physical.v" \
  > "$out/$name.compile.log" 2>&1
status=$?
unexpected=$(grep -v -E "$known" "$out/$name.compile.log" | head -5)
if [ $status -ne 0 ] || [ -n "$unexpected" ]; then
  echo "$unexpected"
  echo "$bench: FAIL (compile, see $out/$name.compile.log)"
  exit 1
fi
echo "$bench: compiled in $(( $(date +%s) - start )) s"

# Simulate. The kill after the time-out is for a simulator that ignores the
# first signal, as vvp did while it read a large SDF.
start=$(date +%s)
timeout -k 30 "$seconds" stdbuf -oL vvp -n "$out/$name.vvp" "$@" 2>&1 | tee "$out/$name.log"
status=${PIPESTATUS[0]}
echo "$bench: simulated in $(( $(date +%s) - start )) s"
if [ $status -ne 0 ]; then
  echo "$bench: FAIL (simulator exit $status, 124 is the time-out)"
  exit 1
fi

# Refuse an annotation with errors, and list its warnings by kind
if [ -n "$sdf" ]; then
  if grep -q "SDF ERROR" "$out/$name.log"; then
    echo "$bench: FAIL (SDF errors, see $out/$name.log)"
    exit 1
  fi
  grep "SDF WARNING" "$out/$name.log" | sed -E 's/^SDF WARNING: [^:]*:[0-9]+: //' | sort | uniq -c | sed "s/^/$bench: SDF warning /"
fi
grep -q "^$bench: PASS$" "$out/$name.log" || { echo "$bench: FAIL ($name)"; exit 1; }
echo "$bench: PASS ($name)"
