#!/usr/bin/env bash
# ============================================================================
# run.sh    four-state reset simulation of the RTL
# ============================================================================
#
# Usage: tests/reset/run.sh [RTL file ...]
# Each file given replaces the design.json file of the same name. RESET_BUILD
# names another work folder.

set -euo pipefail

fail() {
  echo "run.sh: $*" >&2
  echo "reset: FAIL"
  exit 1
}

# Replacements are named from the caller's folder.
replacements=()
for replacement in "$@"; do
  [ -f "$replacement" ] || fail "$replacement not found"
  replacements+=("$(realpath "$replacement")")
done

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${RESET_BUILD:-$root/build/ownchecks/reset}
runs=("together 1" "core_last 2" "tx_last 3" "ahb_last 4")
checks_per_run=16
time_limit=${RESET_TIME_LIMIT:-300}

# ============================================================================
# Tools and inputs
# ============================================================================

for tool in yosys iverilog vvp python3 sed grep timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
for file in design.json tests/reset/reset_tb.sv tests/reset/convert.tcl \
            tb/models/fakeram_256x64.sv tb/models/fakeregfile_64x64.sv; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$build"

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json could not be read"
[ -n "$rtl_files" ] || fail "design.json lists no RTL files"

# Replacements by file name
for replacement in "${replacements[@]}"; do
  name=$(basename "$replacement")
  found=0
  files=()
  for file in $rtl_files; do
    if [ "$(basename "$file")" = "$name" ]; then
      files+=("$replacement")
      found=1
    else
      files+=("$file")
    fi
  done
  [ "$found" -eq 1 ] || fail "$name is not an RTL file of design.json"
  rtl_files="${files[*]}"
  echo "reset: $name replaced by $replacement"
done
for file in $rtl_files; do
  [ -f "$file" ] || fail "$file not found"
done

# ============================================================================
# RTL as plain Verilog
# ============================================================================

start=$(date +%s)
verilog=$build/sfrm_rtl.v
rm -f "$verilog"
FLOW_BUILD=$build FLOW_RTL=$rtl_files FLOW_SDC="" RESET_VERILOG=$verilog \
  yosys -q -l "$build/convert.log" -c tests/reset/convert.tcl > /dev/null 2>&1 \
  || { tail -n 20 "$build/convert.log"; fail "the RTL could not be converted"; }
[ -s "$verilog" ] || fail "$verilog was not written"
if grep -q '^Warning:' "$build/convert.log"; then
  grep '^Warning:' "$build/convert.log" | head -n 20
  fail "conversion warnings in $build/convert.log"
fi

# A remaining if or case would resolve an unknown select optimistically.
if grep -qE '^\s*(if|case[xz]?) *\(' "$verilog"; then
  fail "$verilog still holds if or case statements"
fi

# ============================================================================
# Cell models from the kit
# ============================================================================

# Kit cell models, converted for Icarus
source "$root/tests/lib/cell_models.sh"

cells=$(grep -oE '^ +[A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+ ' "$verilog" | sort -u || true)
[ -n "$cells" ] || fail "no kit cells found in $verilog"
for cell in $cells; do
  grep -q "^module $cell " "${models[@]}" || fail "no model for $cell"
done

# ============================================================================
# Build
# ============================================================================

lanes=$(sed -n 's/^ *localparam int LANES *= *\([0-9][0-9]*\);.*/\1/p' rtl/sfrm_pkg.sv)
[ -n "$lanes" ] || fail "no LANES in rtl/sfrm_pkg.sv"

iverilog -g2012 -s reset_tb -Preset_tb.LANES=$lanes -o "$build/reset_tb.vvp" \
  tests/reset/reset_tb.sv \
  "$verilog" \
  "${models[@]}" \
  tb/models/fakeram_256x64.sv \
  tb/models/fakeregfile_64x64.sv \
  > "$build/compile.log" 2>&1 || { tail -n 40 "$build/compile.log"; fail "compilation failed"; }
if [ -s "$build/compile.log" ]; then
  head -n 40 "$build/compile.log"
  fail "compiler messages in $build/compile.log"
fi
built=$(date +%s)

# ============================================================================
# Runs
# ============================================================================

status=0
for run in "${runs[@]}"; do
  read -r order seed <<< "$run"
  log=$build/reset_tb_$order.log
  set +e
  timeout "$time_limit" vvp -n "$build/reset_tb.vvp" "+order=$order" "+seed=$seed" > "$log" 2>&1
  code=$?
  set -e
  cat "$log"

  # Every line of the log must be one that the testbench prints.
  unparsed=$(grep -cvE '^(order [a-z_]+, seed [0-9]+|(PASS|FAIL)  .*|      .*|[0-9]+ passed, [0-9]+ failed|.*: \$finish called at [0-9]+ \(1ps\))$' "$log" || true)
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
  if [ "$code" -eq 124 ]; then
    echo "run.sh: $order timed out after $time_limit s" >&2
    status=1
  elif [ "$unparsed" -ne 0 ]; then
    echo "run.sh: $order printed $unparsed unparsed lines" >&2
    status=1
  elif [ -z "$summary" ]; then
    echo "run.sh: $order ended without a summary line (exit code $code)" >&2
    status=1
  else
    passed=${summary%% passed*}
    failed=${summary#*, }
    failed=${failed%% failed}
    pass_lines=$(grep -c '^PASS  ' "$log" || true)
    fail_lines=$(grep -c '^FAIL  ' "$log" || true)
    if [ "$pass_lines" -ne "$passed" ] || [ "$fail_lines" -ne "$failed" ]; then
      echo "run.sh: $order summary does not match its check lines" >&2
      status=1
    elif [ "$failed" -ne 0 ]; then
      echo "run.sh: $order failed $failed checks" >&2
      status=1
    elif [ "$code" -ne 0 ] || [ "$passed" -ne "$checks_per_run" ]; then
      echo "run.sh: $order passed $passed of $checks_per_run checks (exit code $code)" >&2
      status=1
    fi
  fi
done
finished=$(date +%s)
echo "reset: conversion and compile $((built - start)) s, simulation $((finished - built)) s"

[ "$status" -eq 0 ] || fail "a run failed"
echo "reset: PASS"
