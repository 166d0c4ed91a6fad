#!/usr/bin/env bash
# usage: tools/sim4.sh [RTL_DIR], where RTL_DIR stands in for rtl/
set -u
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
out=${SIM4_OUT:-build/sim4}
log=$out/xcheck.log

fail() {
  echo "SIM4 FAIL: $1"
  exit 1
}

command -v poppy > /dev/null || fail "poppy not found"
mkdir -p "$out" || fail "cannot make $out"

# the RTL of design.json, the cell and SRAM models, the bench
python3 - "$rtl_dir" > "$out/files.f" <<'PY' || fail "cannot read design.json"
import json
import sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[3:] if name.startswith("rtl/") else name)
PY
printf '%s\n' sim/fakeram_256x64.sv sim/fakeram7_128x64.sv sim/ICGx1_ASAP7_75t_R.v tb/xcheck_tb.sv >> "$out/files.f"
while read -r file; do
  [ -f "$file" ] || fail "missing $file"
done < "$out/files.f"

timeout 600 poppy sim -f "$out/files.f" --top xcheck_tb --seed 1 > "$log" 2>&1
status=$?
grep "^XCHECK ERROR" "$log" | head -5
[ "$status" -eq 0 ] || fail "poppy exited with $status, see $log"
grep -q "^XCHECK PASS" "$log" || fail "no pass line in $log"
echo "SIM4 PASS: every control output known after its reset ($log)"
