#!/bin/bash
# Hand-off views
#
# Usage: scripts/write_views.sh VARIANT [VIEWS]
# Run from the repository's root after make signoff FLOW_VARIANT=VARIANT,
# whose extracted parasitics the views reuse.

set -u
: "${FLOW_HOME:?write_views: FLOW_HOME is not set}"
: "${PYTHON_EXE:?write_views: PYTHON_EXE is not set}"
variant=${1:?usage: scripts/write_views.sh VARIANT [VIEWS]}
views=${2:-build/views}
results=build/flow/results/asap7/adour_pcx/$variant
parasitics=build/signoff/adour_pcx_$variant/parasitics
# The sign-off modes' constraint files, read in order
sdc_files=${VIEWS_SDC:-constraints/adour_pcx.sdc}
jobs=${VIEW_JOBS:-2}
openroad="timeout ${VIEW_TIMEOUT:-1800} openroad -exit -no_init -no_splash -threads 1"

fail() {
  echo "write_views: FAIL $*"
  exit 1
}

# Check the inputs
for file in $results/6_final.odb $results/6_final.gds $parasitics/SS.spef $parasitics/TT.spef \
  $parasitics/FF.spef $sdc_files; do
  [ -r "$file" ] || fail "cannot read $file"
done
echo "write_views: variant $variant into $views, constraints $sdc_files"

# Clear the earlier views
mkdir -p "$views"
rm -rf "$views"/adour_pcx* "$views"/logs "$views"/work
mkdir -p "$views"/logs "$views"/work

# Run sessions side by side, at most $jobs at once
names=()
start() {
  local name=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  echo "write_views: $name"
  (env "$@" > "$views/logs/$name.log" 2>&1; echo $? > "$views/logs/$name.status") &
  names+=("$name")
}
finish() {
  wait
  local failed=0
  for name in "${names[@]}"; do
    if [ "$(cat "$views/logs/$name.status" 2>/dev/null)" != 0 ]; then
      echo "write_views: FAIL $name, see $views/logs/$name.log"
      failed=1
    fi
  done
  names=()
  return $failed
}

# Copy the GDS and the extracted parasitics
cp $results/6_final.gds "$views"/adour_pcx.gds || fail "cannot copy the GDS"
for corner in SS TT FF; do
  cp $parasitics/$corner.spef "$views"/adour_pcx_$corner.spef || fail "cannot copy $corner.spef"
done
echo "write_views: GDS and SPEF of SS, TT and FF copied"

# Copy the spare list of a layout with spares
if [ -e $results/spares.txt ]; then
  cp $results/spares.txt "$views"/adour_pcx_spares.txt || fail "cannot copy the spare list"
  echo "write_views: spare list copied, $(grep -vc '^#' "$views"/adour_pcx_spares.txt) spares"
fi

# Write the abstract, the netlist and each mode's constraints
start layout ODB=$results/6_final.odb OUT="$views" $openroad scripts/write_views_layout.tcl
for mode in fast slow shift; do
  start sdc_$mode VIEW=sdc MODE=$mode CORNERS="SS TT FF" ODB=$results/6_final.odb SPEF_DIR=$parasitics \
    SDC="$sdc_files" OUT="$views" WORK="$views"/work $openroad scripts/write_views_timing.tcl
done
finish || fail "abstract, netlist or constraints"

# Write each Liberty view in a session of its own
for mode in fast slow; do
  for corner in SS TT FF; do
    start liberty_${mode}_$corner VIEW=liberty MODE=$mode CORNERS=$corner ODB=$results/6_final.odb \
      SPEF_DIR=$parasitics OUT="$views" WORK="$views"/work $openroad scripts/write_views_timing.tcl
  done
done
finish || fail "Liberty"

# Read the GDS back
# The queue macros have no layout in the kit, so their cells are the only
# empty ones that the GDS may hold.
size=$(sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' "$views"/adour_pcx.lef)
$PYTHON_EXE - "$views"/adour_pcx.gds $size <<'EOF' || fail "GDS read-back"
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
width, height = float(sys.argv[2]), float(sys.argv[3])
tops = [cell.name for cell in layout.top_cells()]
box = layout.top_cells()[0].dbbox()
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print(f"write_views: GDS top cell {' '.join(tops)}, {box.width():.3f} x {box.height():.3f} um, "
      f"{layout.cells()} cells, empty: {' '.join(empty)}")
faults = []
if tops != ["adour_pcx"]:
    faults.append(f"top cells {tops}")
if (box.left, box.bottom) != (0, 0) or abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
    faults.append(f"outline {box} against the abstract's {width} x {height} um")
if empty != ["fakeregfile_32x46"]:
    faults.append(f"empty cells {empty}")
for fault in faults:
    print(f"write_views: FAIL GDS {fault}")
sys.exit(1 if faults else 0)
EOF

# Read the abstract back with each Liberty view
for liberty in "$views"/adour_pcx_{fast,slow}_{SS,TT,FF}.lib; do
  name=read_$(basename "$liberty" .lib)
  start $name CHECK=block VIEWS="$views" LIBERTY="$liberty" OUT="$views"/work $openroad scripts/read_views.tcl
done

# Time the netlist flat, reading each SDC and SPEF view once
for pair in fast:SS slow:TT shift:FF; do
  start read_flat_${pair%:*} CHECK=flat MODE=${pair%:*} CORNER=${pair#*:} VIEWS="$views" OUT="$views"/work \
    $openroad scripts/read_views.tcl
done
finish || fail "read-back"
grep -h "^read_views: PASS" "$views"/logs/read_*.log
ls -l "$views"
echo "write_views: PASS"
