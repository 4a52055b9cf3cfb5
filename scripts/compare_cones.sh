#!/bin/bash
# Register cone comparison
#
# Usage: compare_cones.sh OLD NEW EXPECTED REPORT
set -uo pipefail

start_time=$(date +%s)
script_dir=$(cd "$(dirname "$0")" && pwd)
report=
confirm_limit=${CONFIRM_LIMIT:-64}

fail() {
  echo "compare_cones: FAIL $*"
  if [ -n "$report" ] && [ -d "$(dirname "$report")" ]; then
    echo "compare_cones: FAIL $*" >> "$report"
  fi
  exit 1
}

if [ $# -ne 4 ]; then
  echo "usage: compare_cones.sh OLD NEW EXPECTED REPORT" >&2
  fail "expected four arguments, got $#"
fi

# Check the inputs and tools
mkdir -p "$(dirname "$4")" || fail "cannot create the folder of $4"
report=$(realpath "$4")
: > "$report" || fail "cannot write $report"
for file in "$1" "$2" "$3"; do
  [ -r "$file" ] && [ -f "$file" ] || fail "cannot read $file"
done
old_netlist=$(realpath "$1")
new_netlist=$(realpath "$2")
expected_file=$(realpath "$3")
for tool in yosys yosys-abc timeout awk sort comm zcat; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -r "$script_dir/compare_cones.ys" ] || fail "cannot read $script_dir/compare_cones.ys"
export YOSYS_MAX_THREADS=${YOSYS_MAX_THREADS:-4}

# Read the expected list
expected_list=$(mktemp)
trap 'rm -f "$expected_list"' EXIT
awk '
  /^[ \t]*(#|$)/ { next }
  NF != 1 { print "line " FNR " holds more than one name" > "/dev/stderr"; bad = 1; next }
  { print $1 }
  END { exit bad }
' "$expected_file" | sort > "$expected_list" || fail "cannot parse $expected_file"
duplicate=$(uniq -d "$expected_list" | head -n 1)
[ -z "$duplicate" ] || fail "$expected_file names $duplicate twice"
echo "compare_cones: $(wc -l < "$expected_list") registers expected to differ ($3)"

# Prepare the work folder next to the report
report_name=$(basename "$report")
work="$(dirname "$report")/${report_name%.*}.work"
rm -rf -- "$work"
mkdir -p "$work" || fail "cannot create $work"
cd "$work" || fail "cannot enter $work"
ln -s "$old_netlist" old.v
ln -s "$new_netlist" new.v

# List the SS libraries that synthesis reads, sequential cells as black boxes
library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
: > cells.ys
sequential_libraries=()
for vt in LVT RVT SLVT; do
  for family in AO INVBUF OA SIMPLE SEQ; do
    matches=("$library_dir"/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*)
    [ ${#matches[@]} -eq 1 ] && [ -r "${matches[0]}" ] ||
      fail "expected one $family $vt SS library in $library_dir, found ${#matches[@]}"
    if [ "$family" = SEQ ]; then
      echo "read_liberty -lib ${matches[0]}" >> cells.ys
      sequential_libraries+=("${matches[0]}")
    else
      echo "read_liberty -ignore_miss_func ${matches[0]}" >> cells.ys
    fi
  done
done
macro_library=$library_dir/fakeregfile_32x46.lib
[ -r "$macro_library" ] || fail "cannot read $macro_library"
echo "read_liberty -lib $macro_library" >> cells.ys
sequential_libraries+=("$macro_library")

# Classify black box cell types by their Liberty groups
zcat -f "${sequential_libraries[@]}" | awk '
  /^[ \t]*cell[ \t]*\(/ {
    name = $0
    sub(/^[^(]*\([ \t"]*/, "", name)
    sub(/[ \t"]*\).*$/, "", name)
    kind[name] = "macro"
  }
  /^[ \t]*ff[ \t]*\(/ { kind[name] = "register" }
  /^[ \t]*latch[ \t]*\(/ { kind[name] = "latch" }
  /clock_gating_integrated_cell/ { kind[name] = "clock_gate" }
  END { for (name in kind) print name "\t" kind[name] }
' | sort > cell_kinds.tsv || fail "cannot read the sequential libraries"

# Cut both netlists at every flop, clock gate and macro
echo "compare_cones: reading $old_netlist and $new_netlist"
timeout 600 yosys -q -l prepare.log -s "$script_dir/compare_cones.ys" > /dev/null 2>&1
status=$?
[ $status -eq 0 ] || fail "Yosys preparation ended with code $status (see $work/prepare.log)"
[ -s ports.txt ] && [ -s prepared.il ] || fail "Yosys preparation wrote no ports"

# Collect every port with its side, direction and width
awk '
  /^module \\gold$/ { side = "gold"; next }
  /^module \\gate$/ { side = "gate"; next }
  /^ *wire / {
    width = 1; direction = ""
    for (i = 2; i < NF; i++) {
      if ($i == "width" || $i == "offset") { if ($i == "width") width = $(i + 1); i++ }
      else if ($i == "input" || $i == "output") { direction = $i; i++ }
      else if ($i != "upto" && $i != "signed") { print "unknown wire field " $i > "/dev/stderr"; bad = 1 }
    }
    if (side == "" || direction == "" || $NF !~ /^\\/) {
      print "cannot parse: " $0 > "/dev/stderr"; bad = 1; next
    }
    print side "\t" substr($NF, 2) "\t" direction "\t" width
  }
  END { exit bad }
' ports.txt > ports.tsv || fail "cannot parse the port list $work/ports.txt"

# Name the owner of every cut pin
awk '
  /^New module port: / {
    line = $0
    sub(/^New module port: /, "", line)
    if (!match(line, /^(gold|gate)\/.+\.[^. ]+ \([^ ()]+\)$/)) {
      print "cannot parse: " $0 > "/dev/stderr"; bad = 1; next
    }
    side = substr(line, 1, 4)
    type = line; sub(/^.* \(/, "", type); sub(/\)$/, "", type)
    name = substr(line, 6); sub(/ \([^ ()]+\)$/, "", name)
    pin = name; sub(/^.*\./, "", pin)
    owner = substr(name, 1, length(name) - length(pin) - 1)
    print side "\t" name "\t" owner "\t" pin "\t" type
  }
  END { exit bad }
' prepare.log > pins.tsv || fail "cannot parse the cut pins in $work/prepare.log"
[ -s pins.tsv ] || fail "no flop, clock gate or macro was found"

# Join ports, pins and kinds into one table of points
awk -F'\t' -v OFS='\t' '
  FILENAME == "cell_kinds.tsv" { kind[$1] = $2; next }
  FILENAME == "pins.tsv" {
    if (!($5 in kind)) { print "no Liberty kind for " $5 > "/dev/stderr"; bad = 1 }
    owner[$1, $2] = $3; pin[$1, $2] = $4; type[$1, $2] = kind[$5]
    next
  }
  {
    if (($1, $2) in owner) print $1, $2, owner[$1, $2], pin[$1, $2], type[$1, $2], $3, $4
    else print $1, $2, $2, "-", ($3 == "output" ? "output" : "input"), $3, $4
  }
  END { exit bad }
' cell_kinds.tsv pins.tsv ports.tsv > points.tsv || fail "cannot classify the cut pins"

# Match owners by name, pins, directions and widths
awk -F'\t' -v OFS='\t' '
  { signature[$1, $3] = signature[$1, $3] " " $4 ":" $6 ":" $7; kind[$3] = $5; seen[$3] = 1 }
  END {
    for (owner in seen) {
      if (!((("gold", owner) in signature))) print owner, kind[owner], "only in new"
      else if (!((("gate", owner) in signature))) print owner, kind[owner], "only in old"
      else if (sorted(signature["gold", owner]) != sorted(signature["gate", owner]))
        print owner, kind[owner], "pins differ"
    }
  }
  function sorted(text,    items, count, i, j, swap, result) {
    count = split(text, items, " ")
    for (i = 2; i <= count; i++)
      for (j = i; j > 1 && items[j - 1] > items[j]; j--) { swap = items[j]; items[j] = items[j - 1]; items[j - 1] = swap }
    result = ""
    for (i = 1; i <= count; i++) result = result " " items[i]
    return result
  }
' points.tsv | sort > unmatched.tsv
awk -F'\t' 'FILENAME == "unmatched.tsv" { skip[$1] = 1; next } ($3 in skip) { print $1 "/" $2 }' unmatched.tsv points.tsv > unmatched.sel
awk -F'\t' -v OFS='\t' 'FILENAME == "unmatched.tsv" { skip[$1] = 1; next }
  $1 == "gold" && !($3 in skip) && $6 == "output" { print $2, $3, $4, $5 }' unmatched.tsv points.tsv | sort > compared.tsv
echo "compare_cones: $(wc -l < compared.tsv) compare points, $(wc -l < unmatched.tsv) cells or ports unmatched"

# Build the miter with one mismatch output per point
unmatched_commands=
if [ -s unmatched.sel ]; then
  unmatched_commands=$'select -read unmatched.sel\ndelete -port\nselect -clear'
fi
cat > miter.ys <<EOF
read_rtlil prepared.il
$unmatched_commands
miter -equiv -make_outcmp gold gate miter
flatten miter
hierarchy -top miter
delete -port miter/w:trigger
EOF
# Invert each compare output into a mismatch flag. ABC then proves a point by
# reducing its output to constant 0.
cat >> miter.ys <<'EOF'
chtype -map $eqx $ne
techmap
aigmap
write_aiger -map miter.map miter.aig
EOF
echo "compare_cones: building the miter"
timeout 600 yosys -q -l miter.log -s miter.ys > /dev/null 2>&1
status=$?
[ $status -eq 0 ] || fail "Yosys miter ended with code $status (see $work/miter.log)"

# Name every miter output
awk '
  $1 == "output" {
    if (NF != 4 || $2 !~ /^[0-9]+$/ || $3 != "0" || $4 !~ /^cmp_/) { print "cannot parse: " $0 > "/dev/stderr"; bad = 1; next }
    print $2 "\t" substr($4, 5)
  }
  $1 != "output" && $1 != "input" { print "cannot parse: " $0 > "/dev/stderr"; bad = 1 }
  END { exit bad }
' miter.map | sort -n > outputs.tsv || fail "cannot parse $work/miter.map"
if ! cmp -s <(cut -f2 outputs.tsv | sort) <(cut -f1 compared.tsv | sort); then
  fail "the miter outputs do not match the compare points"
fi

# Sweep, solve and collapse the miter, writing the AIG after each pass.
# SAT leaves the XOR trees of the ingress hash undecided even at 100,000
# conflicts, while BDDs prove them in under a minute.
echo "compare_cones: proving $(wc -l < outputs.tsv) points with ABC"
rm -f swept.aig proved.aig
timeout 420 yosys-abc -c "&r miter.aig; &ps; &fraig -C 1000; &ps; &sat -a -z -C 1000; &ps; &w swept.aig; &put; collapse; strash; &get; &ps; &w proved.aig" > abc.log 2>&1
status=$?
if [ $status -eq 0 ] && [ -s proved.aig ] && ! grep -q -i '^error' abc.log; then
  result_aig=proved.aig
elif [ -s swept.aig ]; then
  echo "compare_cones: the BDD pass did not finish (code $status), so the SAT pass result is used"
  result_aig=swept.aig
else
  fail "ABC ended with code $status before writing a result (see $work/abc.log)"
fi

# Read the output literals, where 0 is a proof of equality
header=$(head -n 1 "$result_aig")
read -r format variables inputs latches output_count rest <<< "$header"
[ "$format" = aig ] && [ "$latches" = 0 ] && [ "$output_count" = "$(wc -l < outputs.tsv)" ] ||
  fail "unexpected AIGER header in $result_aig: $header"
head -n $((output_count + 1)) "$result_aig" | tail -n "$output_count" > literals.txt
[ "$(grep -c -E '^[0-9]+$' literals.txt)" = "$output_count" ] || fail "cannot parse the outputs of $result_aig"
paste outputs.tsv literals.txt | awk -F'\t' '$3 != 0 { print $2 }' > candidates.txt
echo "compare_cones: $(wc -l < candidates.txt) points not proved equal by ABC"

# Confirm each remaining point with a counterexample from the Yosys SAT solver
: > confirm.log
if [ -s candidates.txt ]; then
  head -n "$confirm_limit" candidates.txt | sed 's#^#miter/cmp_#' > candidates.sel
  {
    echo "read_rtlil prepared.il"
    echo "$unmatched_commands"
    echo "miter -equiv -make_outcmp gold gate miter"
    echo "flatten miter"
    echo "hierarchy -top miter"
    echo "select -read candidates.sel"
    echo "select % %ci*"
    echo "delete % %n"
    echo "select -clear"
    index=0
    while read -r point; do
      index=$((index + 1))
      echo "miter/cmp_$point" > "candidate_$index.sel"
      echo "select -read candidate_$index.sel"
      echo "select -write cone_$index.txt % %ci* miter/i:* %i"
      echo "select -clear"
      echo "tee -q -o result_$index.txt sat -prove \\cmp_$point 1 -show-inputs -show \\gold_$point -show \\gate_$point -timeout 60"
    done < <(head -n "$confirm_limit" candidates.txt)
  } > confirm.ys
  echo "compare_cones: confirming $(wc -l < candidates.sel) points"
  timeout 600 yosys -q -l confirm.log -s confirm.ys > /dev/null 2>&1
  status=$?
  [ $status -eq 0 ] || echo "compare_cones: Yosys SAT ended with code $status, unconfirmed points stay undecided"
fi

# Judge every point from the ABC proof or the SAT result
index=0
: > verdicts.tsv
while read -r point; do
  index=$((index + 1))
  verdict=undecided
  detail="no result"
  result=result_$index.txt
  if [ "$index" -gt "$confirm_limit" ]; then
    detail="over the limit of $confirm_limit confirmed points"
  elif [ -s "$result" ] && grep -q 'SAT proof finished - model found: FAIL!' "$result"; then
    verdict=differ
    detail=$(awk -v point="$point" '
      FILENAME ~ /^cone_/ { name = $0; sub(/^miter\//, "", name); cone[name] = 1; next }
      /Signal Name/ { table = 1; next }
      table && $1 ~ /^\\/ && NF >= 4 {
        name = substr($1, 2)
        if (name == "gold_" point) old_value = $NF
        else if (name == "gate_" point) new_value = $NF
        else if (name in cone) values = values " " substr(name, 4) "=" $NF
      }
      END { printf "old %s new %s when%s", old_value, new_value, values }
    ' "cone_$index.txt" "$result")
  elif [ -s "$result" ] && grep -q 'SAT proof finished - no model found: SUCCESS!' "$result"; then
    verdict=equal
    detail="proved by SAT"
  elif [ -s "$result" ]; then
    detail="SAT gave no verdict"
  fi
  printf '%s\t%s\t%s\n' "$point" "$verdict" "$detail" >> verdicts.tsv
done < candidates.txt

# Sum the points per owner
awk -F'\t' -v OFS='\t' '
  FILENAME == "verdicts.tsv" { verdict[$1] = $2; detail[$1] = $3; next }
  FILENAME == "unmatched.tsv" { print $1, $2, "unmatched", "-", $3; next }
  {
    point = $1; owner = $2; kind[owner] = $4
    state = (point in verdict) ? verdict[point] : "equal"
    if (state == "differ") {
      differ_pins[owner] = differ_pins[owner] (differ_pins[owner] == "" ? "" : ",") $3
      if (!(owner in first_detail)) first_detail[owner] = detail[point]
    } else if (state == "undecided") {
      undecided_pins[owner] = undecided_pins[owner] (undecided_pins[owner] == "" ? "" : ",") $3
      if (!(owner in first_detail)) first_detail[owner] = detail[point]
    }
  }
  END {
    for (owner in kind) {
      if (owner in differ_pins) print owner, kind[owner], "differ", differ_pins[owner], first_detail[owner]
      else if (owner in undecided_pins) print owner, kind[owner], "undecided", undecided_pins[owner], first_detail[owner]
      else print owner, kind[owner], "equal", "-", "-"
    }
  }
' verdicts.tsv unmatched.tsv compared.tsv | sort > owners.tsv

# Compare the differing owners with the expected list
awk -F'\t' '$3 == "differ" { print $1 }' owners.tsv | sort > differing.txt
comm -23 differing.txt "$expected_list" > unexpected.txt
comm -13 differing.txt "$expected_list" > missing.txt
awk -F'\t' -v OFS='\t' '
  FILENAME == "owners.tsv" { state[$1] = ($3 == "equal" ? "proved equal" : $3); next }
  { print $1, ($1 in state) ? state[$1] : "in neither netlist" }
' owners.tsv missing.txt > missing.tsv

# Write the report
{
  echo "Register cone comparison"
  echo
  echo "old netlist  $old_netlist"
  echo "new netlist  $new_netlist"
  echo "expected     $expected_file ($(wc -l < "$expected_list") names)"
  echo
  awk -F'\t' '
    { kinds[$2] = 1; count[$2, $3]++ }
    END {
      printf "%-12s %9s %9s %9s %9s %9s\n", "kind", "compared", "equal", "differ", "unmatched", "undecided"
      split("register latch clock_gate macro output input", order, " ")
      for (i = 1; i <= 6; i++) {
        k = order[i]
        if (!(k in kinds)) continue
        compared = count[k, "equal"] + count[k, "differ"] + count[k, "undecided"]
        label = k; sub(/_/, " ", label)
        printf "%-12s %9d %9d %9d %9d %9d\n", label, compared, count[k, "equal"] + 0, count[k, "differ"] + 0, count[k, "unmatched"] + 0, count[k, "undecided"] + 0
      }
    }
  ' owners.tsv
  echo
  awk -F'\t' '$3 != "equal" { printf "%-10s %-11s %s  %s  %s\n", $3, $2, $1, $4, $5 }' owners.tsv
  sed 's/^/unexpected /' unexpected.txt
  awk -F'\t' '{ printf "missing    %s  %s\n", $1, $2 }' missing.tsv
} >> "$report"

# Judge the run
registers=$(awk -F'\t' '$2 == "register" && $3 != "unmatched"' owners.tsv | wc -l)
differ_count=$(wc -l < differing.txt)
unmatched_count=$(wc -l < unmatched.tsv)
undecided_count=$(awk -F'\t' '$3 == "undecided"' owners.tsv | wc -l)
echo "compare_cones: $registers registers compared, $differ_count cells or ports differ, $unmatched_count unmatched, $undecided_count undecided"
while read -r owner; do echo "compare_cones: $owner differs but is not expected"; done < unexpected.txt
while IFS=$'\t' read -r owner state; do echo "compare_cones: $owner is expected to differ but is $state"; done < missing.tsv
echo "compare_cones: report in $report, took $(( $(date +%s) - start_time )) s"

problems=()
[ -s unexpected.txt ] && problems+=("$(wc -l < unexpected.txt) unexpected ($(paste -sd' ' unexpected.txt))")
[ -s missing.txt ] && problems+=("$(wc -l < missing.txt) missing ($(paste -sd' ' missing.txt))")
[ "$unmatched_count" -gt 0 ] && problems+=("$unmatched_count unmatched")
[ "$undecided_count" -gt 0 ] && problems+=("$undecided_count undecided")
if [ ${#problems[@]} -gt 0 ]; then
  summary=
  for problem in "${problems[@]}"; do
    summary="${summary:+$summary, }$problem"
  done
  fail "$summary"
fi
echo "compare_cones: PASS $registers registers compared, $differ_count differ as expected" | tee -a "$report"
