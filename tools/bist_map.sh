#!/usr/bin/env bash
# usage: tools/bist_map.sh rtl|gls [check], with the settings of tools/bist_map.mk in the environment
set -u
cd "$(dirname "$0")/.."

level=${1:-}
step=${2:-run}
out=${BIST_MAP_DIR:-build/bist_map}/$level
jobs=${BIST_MAP_JOBS:-4}
misnumber=${BIST_MAP_MISNUMBER:-}

fail() {
  echo "BIST MAP FAIL: $level: $1"
  exit 1
}

[[ $level == rtl || $level == gls ]] || fail "level rtl or gls, not '$level'"
[[ $step == run || $step == check ]] || fail "step run or check, not '$step'"
command -v poppy > /dev/null || fail "poppy not found"
command -v python3 > /dev/null || fail "python3 not found"

# sram_fault terms and instance path of macro m of partition p
terms_of() {
  local p=$1 m=$2
  if [ "$m" -lt 8 ]; then
    echo "u_part[$p],g_bank[$((m / 4))].g_sram[$((m % 4))]"
  elif [ "$m" -eq 8 ]; then
    echo "u_part[$p],u_command"
  else
    echo "u_part[$p],u_slope"
  fi
}

leaf_of() {
  local m=$1
  if [ "$m" -lt 8 ]; then
    echo "u_mat.g_bank[$((m / 4))].g_sram[$((m % 4))].u_sram.u_macro"
  elif [ "$m" -eq 8 ]; then
    echo "u_vec.u_command.u_macro"
  else
    echo "u_vec.u_slope.u_macro"
  fi
}

# runs as NAME MACRO STUCK
runs_file=$out/runs.txt
write_runs() {
  if [ "$level" = rtl ]; then
    for macro in $(seq 0 79); do
      echo "m${macro}_s0 $macro 0"
      echo "m${macro}_s1 $macro 1"
    done
  else
    # one macro a partition: both banks, the command and the slope memory
    local p=0
    for m in 0 5 8 9 3 6 1 4; do
      echo "m$((10 * p + m))_s$((p % 2)) $((10 * p + m)) $((p % 2))"
      p=$((p + 1))
    done
  fi
}

files_rtl() {
  python3 - > "$out/files.f" <<'PY' || fail "cannot read design.json"
import json
for name in json.load(open("design.json"))["files"]:
    print(name)
PY
  printf '%s\n' sim/fakeram_256x64.sv sim/fakeram7_128x64.sv sim/ICGx1_ASAP7_75t_R.v tb/levanzo_mvm_tb.sv \
    >> "$out/files.f"
}

# the final netlists with the cell models and the march monitor, as make gls-bist reads them
files_gls() {
  local part=${GLS_PART_NETLIST:-} top=${GLS_TOP_NETLIST:-}
  [ -f "$part" ] || fail "missing partition netlist '$part'"
  [ -f "$top" ] || fail "missing top netlist '$top'"
  [ -n "${CELL_LIBS:-}" ] || fail "CELL_LIBS not set"
  python3 scripts/cell_models.py --lib $CELL_LIBS --macros ${MACRO_NAMES:-} --netlist "$part" "$top" \
    --out "$out/cells.v" > "$out/cells.log" 2>&1 || { cat "$out/cells.log"; fail "no cell models"; }
  printf '%s\n' rtl/mvm_pkg.sv "$out/cells.v" sim/asap7_sequential.sv sim/ICGx1_ASAP7_75t_R.v \
    sim/fakeram_256x64.sv sim/fakeram7_128x64.sv sim/sram_march_monitor.sv "$part" "$top" tb/levanzo_mvm_tb.sv \
    > "$out/files.f"
}

run_one() {
  local name=$1 macro=$2 stuck=$3 given=$2 begin=$EPOCHREALTIME status
  local log=$out/runs/$name.log
  [ "$macro" = "$misnumber" ] && given=$(((macro + 1) % 80))
  timeout "$run_timeout" poppy sim -f "$out/files.f" --top levanzo_mvm_tb --timescale 1ns/1ps --threads 1 \
    --build-threads 2 --seed 1 --cache "$out/cache" +test=bist_fault \
    "+sram_fault=$(terms_of $((macro / 10)) $((macro % 10)))" "+sram_stuck=$stuck" "+fault_macro=$given" \
    > "$log" 2>&1
  status=$?
  echo "fault_macro given $given" >> "$log"
  awk -v begin="$begin" -v end="$EPOCHREALTIME" 'BEGIN { printf "time %.1f s\n", end - begin }' >> "$log"
  echo "exit $status" >> "$log"
}

# Checks one log apart from the bench's own check. Prints the fail bits seen, or the problem.
check_one() {
  local name=$1 macro=$2 stuck=$3
  local log=$out/runs/$name.log p=$((macro / 10)) m=$((macro % 10)) faults lines
  [ -f "$log" ] || { echo "missing"; return 1; }
  grep -q "^exit 0$" "$log" || { echo "simulation $(tail -1 "$log")"; return 1; }
  grep -q "^BENCH PASS" "$log" || { echo "the bench did not pass"; return 1; }
  faults=$(grep -c "^sram fault: " "$log")
  [ "$faults" -eq 1 ] || { echo "$faults macros took the fault"; return 1; }
  grep "^sram fault: " "$log" | grep -F "u_part[$p]" | grep -F "$(leaf_of "$m")" |
    grep -q "stuck at $stuck$" || { echo "fault in the wrong macro: $(grep "^sram fault: " "$log")"; return 1; }
  lines=$(grep -c "^BIST fault .*: STATUS 0x[0-9a-f]*, BIST_STATUS [01xz]*$" "$log")
  [ "$lines" -eq 2 ] || { echo "$lines of 2 BIST_STATUS readings"; return 1; }
  if [ "$level" = gls ]; then
    local full partial
    full=$(grep -c "^SRAM MARCH full" "$log")
    partial=$(grep -c "^SRAM MARCH partial" "$log")
    [ "$full" -eq 80 ] && [ "$partial" -eq 0 ] || { echo "$full of 80 macros marched whole, $partial partly"; return 1; }
  fi

  # the failure flag in STATUS, done and hold alone in the flags, and exactly bit 4 + 10p + m
  grep "^BIST fault " "$log" | awk -v bit=$((4 + macro)) '
    function hex(text,    value, i) {
      value = 0
      for (i = 3; i <= length(text); i++) value = value * 16 + index("0123456789abcdef", substr(text, i, 1)) - 1
      return value
    }
    {
      sub(/,$/, "", $(NF - 2))
      status = hex($(NF - 2))
      bits = $NF
      width = length(bits)
      set = ""
      for (i = 1; i <= width; i++) {
        c = substr(bits, i, 1)
        if (c != "0" && c != "1") { print "BIST_STATUS holds " c; bad = 1; exit }
        if (c == "1" && width - i >= 4) set = set (set == "" ? "" : ",") (width - i)
      }
      if (width != 84) { print "BIST_STATUS of " width " bits"; bad = 1; exit }
      if (int(status / 16) % 2 != 1) { printf "STATUS 0x%08x without the failure flag\n", status; bad = 1; exit }
      if (substr(bits, width - 3) != "0110") { print "BIST_STATUS flags " substr(bits, width - 3); bad = 1; exit }
      if (set != bit) { print "fail bits " (set == "" ? "none" : set) ", not " bit; bad = 1; exit }
      seen = set
    }
    END { if (!bad) print seen; exit bad }'
}

mkdir -p "$out/runs" || fail "cannot make $out"
write_runs > "$runs_file"
if [ "$level" = rtl ]; then
  expected_runs=160
  run_timeout=${BIST_MAP_TIMEOUT:-300}
else
  expected_runs=8
  run_timeout=${BIST_MAP_TIMEOUT:-1800}
fi

if [ "$step" = run ]; then
  rm -rf "$out/runs" "$out/cache" "$out/map.txt"
  mkdir -p "$out/runs"
  "files_$level"
  while read -r file; do
    [ -f "$file" ] || fail "missing $file"
  done < "$out/files.f"
  [ -n "$misnumber" ] && echo "macro $misnumber is given +fault_macro=$(((misnumber + 1) % 80)) on purpose"

  # The first run compiles into the cache alone, so that the others load its image.
  start=$SECONDS
  read -r name macro stuck < "$runs_file"
  run_one "$name" "$macro" "$stuck" < /dev/null
  grep -q "^test bist_fault" "$out/runs/$name.log" || fail "the first run did not start, see $out/runs/$name.log"
  echo "compile and first run: $(grep "^time " "$out/runs/$name.log" | cut -d' ' -f2) s"
  running=0
  while read -r name macro stuck; do
    [ -f "$out/runs/$name.log" ] && continue
    while [ "$running" -ge "$jobs" ]; do
      wait -n
      running=$((running - 1))
    done
    run_one "$name" "$macro" "$stuck" < /dev/null &
    running=$((running + 1))
  done < "$runs_file"
  wait
  echo "$(wc -l < "$runs_file") runs in $((SECONDS - start)) s with $jobs at once"
fi

# the map, one row a run
failed=0
passed=0
total=0
{
  printf '%-6s %-9s %-4s %-5s %-52s %-7s %-5s %s\n' run partition sram stuck instance "fail bit" time result
  while read -r name macro stuck; do
    total=$((total + 1))
    seen=$(check_one "$name" "$macro" "$stuck")
    result=$?
    time=$(grep -s "^time " "$out/runs/$name.log" | cut -d' ' -f2)
    if [ "$result" -eq 0 ]; then
      passed=$((passed + 1))
      printf '%-6s %-9s %-4s %-5s %-52s %-7s %-5s %s\n' "$name" $((macro / 10)) $((macro % 10)) "$stuck" \
        "u_part[$((macro / 10))].$(leaf_of $((macro % 10)))" "$seen" "${time:--}" PASS
    else
      failed=$((failed + 1))
      printf '%-6s %-9s %-4s %-5s %-52s %-7s %-5s %s\n' "$name" $((macro / 10)) $((macro % 10)) "$stuck" \
        "u_part[$((macro / 10))].$(leaf_of $((macro % 10)))" "-" "${time:--}" "FAIL: $seen"
    fi
  done < "$runs_file"
} > "$out/map.txt"
cat "$out/map.txt"

for name in $(awk '/FAIL/ { print $1 }' "$out/map.txt" | head -5); do
  grep -E "^(ERROR|BENCH)" "$out/runs/$name.log" 2> /dev/null | head -4 | sed "s/^/$name: /"
done
macros=$(awk '$NF == "PASS" { print $2 * 10 + $3 }' "$out/map.txt" | sort -u | wc -l)
[ "$failed" -eq 0 ] && [ "$passed" -eq "$total" ] && [ "$total" -eq "$expected_runs" ] ||
  fail "$failed of $total runs failed or missing ($expected_runs expected), see $out/map.txt"
echo "BIST MAP PASS: $passed of $total runs, $macros macros, each with its own fail bit 4 + 10p + m alone" \
  "and the failure flag in STATUS ($out/map.txt)"
