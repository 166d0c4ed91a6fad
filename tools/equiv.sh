#!/usr/bin/env bash
# usage: tools/equiv.sh DESIGN NETLIST, with the settings of tools/equiv.mk in the
# environment. A database (.odb) in place of NETLIST is written out as a netlist first.
set -u
cd "$(dirname "$0")/.."

design=$1
source=$2
budget=${EQUIV_BUDGET:-3600}

fail() {
  echo "EQUIV FAIL: $design: $1"
  exit 1
}

for tool in gatesyn eqcheck python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$source" ] || fail "missing $source"
for file in $RTL; do
  [ -f "$file" ] || fail "missing $file"
done

# eqcheck refuses a path through a symbolic link, and inputs in its own folder
base=${EQUIV_DIR:-build/equiv}
mkdir -p "$base/$design" || fail "cannot make $base/$design"
work=$(realpath "$base/$design")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/run.log" "$work/from_db.v"
mkdir -p "$work/in"

# netlist
netlist=$source
if [[ $source == *.odb ]]; then
  printf 'read_db %s\nwrite_verilog %s\n' "$source" "$work/from_db.v" > "$work/write_netlist.tcl"
  $PNR_RUN "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 ||
    fail "cannot write a netlist from $source, see $work/write_netlist.log"
  netlist=$work/from_db.v
fi

# reference from the RTL
lib_options=()
for lib in $LIBS; do
  lib_options+=(--lib "$lib")
done
box_options=()
for box in ${BLACK_BOXES:-}; do
  box_options+=(--blackbox "$box")
done
gatesyn ref --top "$design" "${lib_options[@]}" "${box_options[@]}" --remove-port "$SCAN_OUT" \
  --findings "$work/findings.txt" --threads "$THREADS" -o "$work/in/ref.v" $RTL > "$work/ref.log" 2>&1 ||
  fail "no reference, see $work/ref.log"

# The chains are stitched after placement and the RTL's scan outputs carry
# nothing, so a copy of the netlist loses the port as the reference does.
python3 - "$design" "$SCAN_OUT" "$netlist" "$work/in/netlist.v" <<'PY' || fail "cannot take $SCAN_OUT off $netlist"
import re
import sys

design, port, source, target = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(design), text, re.S)
if not header:
    sys.exit("no module %s" % design)
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit("no port %s" % port)
ports.remove(port)
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput(\s+\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, text, count=1)
if count != 1:
    sys.exit("no declaration of %s" % port)
open(target, "w").write(text)
PY

# The Lean checker runs beside the search with as many threads again, so the
# search gets half of THREADS.
search_threads=$((THREADS > 1 ? THREADS / 2 : 1))

# job
quoted() {
  printf "'%s', " "$@" | sed 's/, $//'
}
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: $design
verilog_design2_top: $design
liberty_files: [$(quoted $LIBS)]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [$(quoted $CLOCKS)]
constants: {$SCAN_ENABLE: 0}
ignored_cells: [$(quoted $PHYSICAL_CELLS)]
threads: $search_threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
EOF

# Several clocks need the control rule off. Glitches and crossings are then
# left to timing and the sign-off.
set -- $CLOCKS
[ $# -gt 1 ] && echo "control_rule: off" >> "$work/job.yaml"

# run
start=$(date +%s)
(cd "$work" && timeout $((budget + 300)) eqcheck --config job.yaml > run.log 2>&1)
status=$?
seconds=$(($(date +%s) - start))
if [ "$status" -ne 0 ]; then
  grep -E "Found difference|diagnosis: suspect|Verdict:" "$work/run.log" | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' |
    cut -c1-300 | head -8
  fail "eqcheck exited with $status after $seconds s, see $work/run.log"
fi

# Exit 0 alone passes, and the report must agree and leave no point open.
python3 - "$work/report.json" <<'PY' || fail "the report is not a full pass, see $work/report.json"
import json
import sys

report = json.load(open(sys.argv[1]))
if report["verdict"] != "EQUIVALENT" or report["exit_code"] != 0:
    sys.exit("verdict %s" % report["verdict"])
for design in report["designs"]:
    points = design["compare_points"]
    left = {key: points[key] for key in ("one_sided", "agreed_open", "open", "broken", "cell_mismatch") if points[key]}
    left.update({key: count for key, count in points["skipped"].items() if count})
    if left:
        sys.exit("%s points not compared: %s" % (design["role"], left))
comparison = report["comparison"]
if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
    sys.exit("points compared %d of %d" % (comparison["compare_points_compared"], comparison["compare_points_comparable"]))
for assumption in report["assumes"]:
    print("  assumes " + assumption)
PY
echo "EQUIV PASS: $design: $source equal to the RTL in $seconds s ($work/report.json)"
