#!/usr/bin/env bash
# ============================================================================
# run.sh    builds and runs the clock controller simulation
# ============================================================================
#
# Usage: tests/occ/run.sh [controller RTL file]
# OCC_SEEDS sets the seeds that are run (default 1 to 10).

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/occ
occ_rtl=${1:-$root/rtl/sfrm_occ.sv}
seeds=${OCC_SEEDS:-1 2 3 4 5 6 7 8 9 10}

fail() {
  echo "run.sh: $*" >&2
  exit 1
}

# ============================================================================
# Tools and kit
# ============================================================================

for tool in iverilog vvp sed; do
  command -v "$tool" > /dev/null || fail "$tool not found on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -f "$occ_rtl" ] || fail "$occ_rtl not found"
occ_rtl=$(realpath "$occ_rtl")

# ============================================================================
# SLVT cell models from the RVT ones
# ============================================================================

# The RVT and SLVT cells share their logic, so the names are changed. Edge
# paths with ifnone are dropped because Icarus cannot read them, and every
# cell output gets 10 ps so that races resolve by path depth, not by event
# order.
mkdir -p "$build/models"
models=()
for name in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101; do
  source_file=$stdcell/asap7sc7p5t_$name.v
  [ -f "$source_file" ] || fail "$source_file not found"
  model=$build/models/asap7sc7p5t_${name/RVT/SLVT}.v
  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' \
      -e '/ifnone *(\(neg\|pos\)edge/d' \
      -e 's/^\([[:space:]]*\)\(and\|or\|not\|buf\) (\(Y\|QN\|GCLK\),/\1\2 #0.010 (\3,/' \
      "$source_file" > "$model"
  models+=("$model")
done

for cell in AO22x2 INVx2 ICGx2 DFFASRHQNx1; do
  grep -q "^module ${cell}_ASAP7_75t_SL " "${models[@]}" || fail "no model for ${cell}_ASAP7_75t_SL"
done
delays=$(grep -c '#0.010 (' "${models[@]}" | awk -F: '{ total += $2 } END { print total }')
[ "$delays" -gt 0 ] || fail "no cell output delay was inserted"

# ============================================================================
# Build
# ============================================================================

iverilog -g2012 -s occ_tb -o "$build/occ_tb.vvp" \
  "$root/tests/occ/occ_tb.sv" \
  "$root/rtl/sfrm_clock_gate.sv" \
  "$root/rtl/sfrm_clock_mux.sv" \
  "$occ_rtl" \
  "${models[@]}" \
  > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; fail "compilation failed"; }
if [ -s "$build/compile.log" ]; then
  cat "$build/compile.log"
  fail "compiler messages"
fi

# ============================================================================
# Run each seed
# ============================================================================

total_passed=0
total_failed=0
status=0
for seed in $seeds; do
  log=$build/occ_tb_seed$seed.log
  set +e
  vvp -n "$build/occ_tb.vvp" "+seed=$seed" > "$log" 2>&1
  code=$?
  set -e
  cat "$log"

  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
  if [ -z "$summary" ]; then
    echo "run.sh: seed $seed ended without a summary line (exit code $code)" >&2
    status=1
    continue
  fi
  passed=${summary%% passed*}
  failed=${summary#*, }
  failed=${failed%% failed}
  pass_lines=$(grep -c '^PASS  ' "$log" || true)
  fail_lines=$(grep -c '^FAIL  ' "$log" || true)
  if [ "$pass_lines" -ne "$passed" ] || [ "$fail_lines" -ne "$failed" ]; then
    echo "run.sh: seed $seed summary does not match its check lines" >&2
    status=1
  fi
  if [ "$passed" -eq 0 ] || [ "$failed" -ne 0 ] || [ "$code" -ne 0 ]; then
    status=1
  fi
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
done

echo "occ: $total_passed passed, $total_failed failed over seeds $seeds"
exit $status
