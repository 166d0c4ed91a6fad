#!/usr/bin/env bash
# usage: tools/gls.sh scan part|top, tools/gls.sh capture part|top, tools/gls.sh bist,
# tools/gls.sh activity LOAD..., with the settings of tools/gls.mk in the environment
set -u
cd "$(dirname "$0")/.."

step=$1
shift
out=${GLS_DIR:-build/gls}
jobs=${GLS_JOBS:-3}

fail() {
  echo "GLS FAIL: $step: $1"
  exit 1
}

command -v poppy > /dev/null || fail "poppy not found"
command -v python3 > /dev/null || fail "python3 not found"
mkdir -p "$out" || fail "cannot make $out"

# A level's netlist, or its database written out as a netlist into the run's folder. Sets
# the variable named by the first argument.
netlist_of() {
  local -n result=$1
  local level=$2 source=$3 dir=$4
  [ -f "$source" ] || fail "missing $source"
  result=$source
  if [[ $source == *.odb ]]; then
    result=$dir/${level}_from_db.v
    printf 'read_db %s\nwrite_verilog %s\n' "$source" "$result" > "$dir/${level}_write_netlist.tcl"
    $PNR_RUN "$dir/${level}_write_netlist.tcl" > "$dir/${level}_write_netlist.log" 2>&1 ||
      fail "cannot write a netlist from $source, see $dir/${level}_write_netlist.log"
  fi
}

# combinational cell models from Liberty for the cells that the netlists use
cell_models() {
  local dir=$1
  shift
  python3 scripts/cell_models.py --lib $CELL_LIBS --macros $MACRO_NAMES --netlist "$@" \
    --out "$dir/cells.v" > "$dir/cells.log" 2>&1 || { cat "$dir/cells.log"; fail "no cell models"; }
}

models_after() {
  printf '%s\n' "$1/cells.v" sim/asap7_sequential.sv sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x64.sv \
    sim/fakeram7_128x64.sv
}

check_files() {
  while read -r file; do
    [ -f "$file" ] || fail "missing $file"
  done < "$1"
}

# shift every chain of one level, in four states, with the lengths of the level's scan description
scan() {
  local level=$1
  local dir=$out/scan_$level
  local part top description=${GLS_PART_SCAN_DESCRIPTION:-} defines=() netlists=() cut_options=()
  [[ $level == part || $level == top ]] || fail "level part or top, not $level"
  rm -rf "$dir"
  mkdir -p "$dir"
  [ "$level" = top ] && description=${GLS_TOP_SCAN_DESCRIPTION:-}
  [ -f "$description" ] || fail "missing $description"
  netlist_of part part "$GLS_PART_NETLIST" "$dir"
  netlists=("$part")
  if [ "$level" = top ]; then
    netlist_of top top "$GLS_TOP_NETLIST" "$dir"
    netlists+=("$top")
    defines=(+define+SCAN_TOP)
  fi
  local lengths_options=(--description "$description" --netlists "${netlists[@]}")

  # a chain cut at its first flop, in a copy of the netlist that holds the flop
  if [ -n "${SCAN_CUT:-}" ]; then
    if [ "$level" = top ] && [ "$SCAN_CUT" -ge 128 ]; then
      cut_options=(--cut "$SCAN_CUT" --netlist "$top" --cut-netlist "$dir/top_cut.v")
      top=$dir/top_cut.v
      netlists=("$part" "$top")
    else
      cut_options=(--cut "$SCAN_CUT" --netlist "$part" --cut-netlist "$dir/part_cut.v")
      part=$dir/part_cut.v
      netlists[0]=$part
    fi
  fi
  python3 scripts/scan_chains.py "${lengths_options[@]}" --lengths "$dir/lengths.txt" "${cut_options[@]}" \
    > "$dir/chains.log" 2>&1 || { cat "$dir/chains.log"; fail "no chain lengths"; }
  cat "$dir/chains.log"

  cell_models "$dir" "${netlists[@]}"
  { echo rtl/mvm_pkg.sv; models_after "$dir"; printf '%s\n' "${netlists[@]}"; echo tb/scan_shift_tb.sv; } > "$dir/files.f"
  check_files "$dir/files.f"

  local log=$dir/scan.log start=$SECONDS
  timeout "${GLS_SCAN_TIMEOUT:-900}" poppy sim -f "$dir/files.f" --top scan_shift_tb --timescale 1ns/1ps \
    --threads 1 --build-threads 2 --seed 1 "${defines[@]}" "+lengths=$dir/lengths.txt" > "$log" 2>&1
  local status=$?
  grep -E "^SCAN chain .*mismatches" "$log" | head -16
  grep -E "^SCAN ERROR" "$log" | head -4
  [ "$status" -eq 0 ] || fail "poppy exited with $status, see $log"
  local result
  result=$(grep -E "^SCAN SHIFT (PASS|FAIL)" "$log") || fail "no result line in $log"
  echo "$result ($level, $((SECONDS - start)) s, $log)"
  [[ $result == "SCAN SHIFT PASS"* ]] || exit 1
}

# load, capture and unload every chain of one level, once in four states and once in two
capture() {
  local level=$1
  local dir=$out/scan_capture/$level part top dut=mvm_partition
  local trace_options=() netlists=() defines=()
  [[ $level == part || $level == top ]] || fail "level part or top, not $level"
  [ -n "${GATE_HOLD:-}" ] && dir=${dir}_held
  rm -rf "$dir"
  mkdir -p "$dir"
  [ -f "$GLS_PART_SCAN" ] || fail "missing $GLS_PART_SCAN"
  netlist_of part part "$GLS_PART_NETLIST" "$dir"
  trace_options=(--part-netlist "$part" --part-report "$GLS_PART_SCAN")
  if [ "$level" = top ]; then
    [ -f "$GLS_TOP_SCAN" ] || fail "missing $GLS_TOP_SCAN"
    netlist_of top top "$GLS_TOP_NETLIST" "$dir"
    trace_options+=(--top-netlist "$top" --top-report "$GLS_TOP_SCAN")
    defines=(+define+SCAN_TOP)
    dut=levanzo_mvm
  fi
  if [ -n "${GATE_HOLD:-}" ]; then
    trace_options+=(--hold "$GATE_HOLD" --hold-part "$dir/part_held.v" --hold-top "$dir/top_held.v")
  fi
  python3 scripts/scan_capture.py "${trace_options[@]}" --flops "$dir/flops.txt" --gates "$dir/gates.txt" \
    --probes "$dir/scan_capture_probes.svh" > "$dir/chains.log" 2>&1 ||
    { cat "$dir/chains.log"; fail "no chain table"; }
  cat "$dir/chains.log"

  # the copy with the gate held replaces its netlist
  [ -f "$dir/part_held.v" ] && part=$dir/part_held.v
  [ "$level" = top ] && [ -f "$dir/top_held.v" ] && top=$dir/top_held.v
  netlists=("$part")
  [ "$level" = top ] && netlists+=("$top")
  cell_models "$dir" "${netlists[@]}"
  { echo rtl/mvm_pkg.sv; models_after "$dir"; printf '%s\n' "${netlists[@]}"; echo tb/scan_capture_tb.sv; } \
    > "$dir/files.f"
  check_files "$dir/files.f"

  # The two-state run starts the SRAMs and the non-scan flops from random values, so that no
  # D pin is unknown at capture.
  local failed=0 states
  for states in four two; do
    local log=$dir/capture_$states.log start=$SECONDS state_options=()
    [ "$states" = two ] && state_options=(--two-state=random:1 --two-state-module "$dut" +two_state)
    timeout "${GLS_CAPTURE_TIMEOUT:-1800}" poppy sim -f "$dir/files.f" --top scan_capture_tb --timescale 1ns/1ps \
      --threads 1 --build-threads 2 --seed 1 "${defines[@]}" "${state_options[@]}" "+incdir+$dir" \
      "+flops=$dir/flops.txt" "+gates=$dir/gates.txt" > "$log" 2>&1
    local status=$?
    grep -E "^SCAN chain .*FAIL" "$log" | head -8
    grep -E "^SCAN gate .*([1-9][0-9]* unloaded wrong|unchecked)" "$log" | head -8
    grep -E "^SCAN ERROR" "$log" | head -4
    grep -E "^SCAN (pattern [0-9]+|load|capture):" "$log"
    local result
    if [ "$status" -ne 0 ]; then
      echo "GLS FAIL: capture: poppy exited with $status in $states states, see $log"
      failed=1
    elif ! result=$(grep -E "^SCAN CAPTURE (PASS|FAIL)" "$log"); then
      echo "GLS FAIL: capture: no result line in $log"
      failed=1
    else
      echo "$result ($level, $states states, $((SECONDS - start)) s, $log)"
      [[ $result == "SCAN CAPTURE PASS"* ]] || failed=1
    fi
  done
  [ "$failed" -eq 0 ] || exit 1
}

# BIST through the TAP on both netlists, in four states, with the march monitor in every SRAM
bist() {
  local dir=$out/bist part top plusargs=(+test=bist_once)
  rm -rf "$dir"
  mkdir -p "$dir"
  netlist_of part part "$GLS_PART_NETLIST" "$dir"
  netlist_of top top "$GLS_TOP_NETLIST" "$dir"
  if [ -n "${SRAM_FAULT:-}" ]; then
    plusargs+=("+sram_fault=$SRAM_FAULT")
    echo "stuck bit in the SRAM models named by $SRAM_FAULT"
  fi
  cell_models "$dir" "$part" "$top"
  { echo rtl/mvm_pkg.sv; models_after "$dir"; echo sim/sram_march_monitor.sv; echo "$part"; echo "$top"
    echo tb/levanzo_mvm_tb.sv; } > "$dir/files.f"
  check_files "$dir/files.f"

  local log=$dir/bist.log start=$SECONDS
  timeout "${GLS_BIST_TIMEOUT:-3600}" poppy sim -f "$dir/files.f" --top levanzo_mvm_tb --timescale 1ns/1ps \
    --threads 1 --build-threads 2 --seed 1 "${plusargs[@]}" > "$log" 2>&1
  local status=$?
  grep -E "^(ERROR|BIST done|sram fault|BENCH)" "$log" | head -12
  local full partial
  full=$(grep -c "^SRAM MARCH full" "$log")
  partial=$(grep -c "^SRAM MARCH partial" "$log")
  grep "^SRAM MARCH partial" "$log" | head -5
  # fail bit 4 + 10p + m of BIST_STATUS is macro m of partition p
  grep -oE "BIST_STATUS fail bits .* seen [01]+" "$log" | head -1 | awk '{
    bits = $NF
    for (i = length(bits); i >= 1; i--)
      if (substr(bits, i, 1) == "1") {
        macro = length(bits) - i
        printf "BIST_STATUS through the TAP: macro %d failed (partition %d, SRAM %d)\n", macro, int(macro / 10), macro % 10
      }
  }'
  [ "$status" -eq 0 ] || fail "poppy exited with $status, see $log"
  grep -q "^BENCH PASS" "$log" || fail "the bench did not pass, see $log"
  [ "$full" -eq 80 ] && [ "$partial" -eq 0 ] ||
    fail "$full of 80 macros marched at every word, $partial partly, see $log"
  echo "GLS BIST PASS: 80 of 80 macros written with zeros and ones and read back at every word," \
    "BIST_STATUS clean through the TAP ($((SECONDS - start)) s, $log)"
}

# SAIF of each load over its power window, two states, one simulation a load
activity() {
  local dir=$out/activity part top
  [ $# -gt 0 ] || fail "no load given"
  mkdir -p "$dir"
  for load in "$@"; do
    rm -f "$dir/$load.saif" "$dir/$load.window" "$dir/$load.log" "$dir/$load.saif.new" "$dir/$load.window.new"
  done
  netlist_of part part "$GLS_PART_NETLIST" "$dir"
  netlist_of top top "$GLS_TOP_NETLIST" "$dir"
  cell_models "$dir" "$part" "$top"
  { echo rtl/mvm_pkg.sv; models_after "$dir"; echo "$part"; echo "$top"; echo tb/levanzo_mvm_tb.sv
    echo tb/activity_window.sv; } > "$dir/files.f"
  check_files "$dir/files.f"

  # Names that begin with an underscore (most of the netlists' nets) are left out of the
  # record without --trace-underscore. Parameters would add the package as a second root
  # scope, which OpenSTA's read_saif refuses.
  local start=$SECONDS
  rm -rf "$dir/obj"
  poppy verilate --cc --exe --build --timing --trace-saif --trace-underscore --no-trace-params --threads 1 \
    -j "${GLS_BUILD_JOBS:-4}" --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --prefix Vbench --top-module levanzo_mvm_tb --Mdir "$dir/obj" \
    -f "$dir/files.f" "$PWD/tools/activity_main.cpp" > "$dir/build.log" 2>&1 ||
    { tail -20 "$dir/build.log"; fail "build failed, see $dir/build.log"; }
  echo "activity build: $((SECONDS - start)) s"

  local running=0
  for load in "$@"; do
    while [ "$running" -ge "$jobs" ]; do
      wait -n
      running=$((running - 1))
    done
    ( begin=$SECONDS
      timeout "${GLS_ACTIVITY_TIMEOUT:-7200}" "$dir/obj/Vbench" "+test=$load" "+activity_load=$load" \
        "+activity_saif=$dir/$load.saif.new" "+activity_window=$dir/$load.window.new" > "$dir/$load.log" 2>&1
      status=$?
      echo "time $((SECONDS - begin)) s" >> "$dir/$load.log"
      echo "exit $status" >> "$dir/$load.log" ) &
    running=$((running + 1))
  done
  wait

  local failed=0
  for load in "$@"; do
    local log=$dir/$load.log problem=""
    grep -q "^exit 0$" "$log" || problem="simulation $(tail -1 "$log")"
    [ -z "$problem" ] && ! grep -q "^BENCH PASS" "$log" && problem="the bench did not pass"
    [ -z "$problem" ] && [ ! -s "$dir/$load.saif.new" ] && problem="no SAIF"
    [ -z "$problem" ] && [ ! -s "$dir/$load.window.new" ] && problem="no window"
    # the SAIF must span the window to the picosecond
    if [ -z "$problem" ] && ! problem=$(python3 - "$dir/$load.saif.new" "$dir/$load.window.new" 2>&1 <<'PY'
import re
import sys
header = open(sys.argv[1]).read(4096)
duration = re.search(r"\(DURATION\s+(\d+)\)", header)
scale = re.search(r"\(TIMESCALE\s+1ps\)", header)
start, end = (float(value) for value in open(sys.argv[2]).read().split())
if not duration or not scale:
    sys.exit("SAIF header without DURATION or with a time unit other than 1ps")
if abs(int(duration.group(1)) / 1000.0 - (end - start)) > 0.002:
    sys.exit("SAIF spans {} ps, the window {:.3f} ns".format(duration.group(1), end - start))
PY
    ); then
      problem=${problem:-"SAIF and window not compared"}
    fi
    grep -E "^(ERROR|BENCH|ACTIVITY)" "$log" | head -6 | sed "s/^/$load: /"
    if [ -n "$problem" ]; then
      echo "$load: $problem, see $log"
      rm -f "$dir/$load.saif.new" "$dir/$load.window.new"
      failed=1
    else
      mv "$dir/$load.saif.new" "$dir/$load.saif"
      mv "$dir/$load.window.new" "$dir/$load.window"
      echo "$load: window $(cat "$dir/$load.window") ns, $(du -h "$dir/$load.saif" | cut -f1) SAIF," \
        "$(grep "^time " "$log" | cut -d' ' -f2) s"
    fi
  done
  [ "$failed" -eq 0 ] || fail "see the loads above"
  echo "GLS ACTIVITY PASS: $* ($((SECONDS - start)) s, $dir)"
}

case $step in
  scan) scan "$@" ;;
  capture) capture "$@" ;;
  bist) bist ;;
  activity) activity "$@" ;;
  *) fail "unknown step" ;;
esac
