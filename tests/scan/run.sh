#!/usr/bin/env bash
# ============================================================================
# run.sh    scan shift simulation of the placed netlist
# ============================================================================
#
# Usage: tests/scan/run.sh [netlist]
# Without a netlist, one is written from build/sfrm/place.odb. SCAN_ODB,
# SCAN_CHAINS and SCAN_ORDER name other inputs, SCAN_BUILD another work
# folder.

set -euo pipefail

fail() {
  echo "run.sh: $*" >&2
  echo "scan: FAIL"
  exit 1
}

netlist=""
if [ $# -gt 0 ]; then
  [ -f "$1" ] || fail "$1 not found"
  netlist=$(realpath "$1")
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${SCAN_BUILD:-$root/build/ownchecks/scan}
odb=${SCAN_ODB:-$root/build/sfrm/place.odb}
chains=${SCAN_CHAINS:-$root/build/sfrm/scan_chains.txt}
order=${SCAN_ORDER:-$root/build/sfrm/scan_chains_placed.txt}
time_limit=${SCAN_TIME_LIMIT:-1800}

# ============================================================================
# Tools and inputs
# ============================================================================

for tool in openroad iverilog vvp sed awk grep timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
for file in "$chains" "$order" tests/scan/scan_tb.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_64x64.sv; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$build"

# ============================================================================
# Netlist
# ============================================================================

if [ -z "$netlist" ]; then
  [ -f "$odb" ] || fail "$odb not found, run make place first"
  netlist=$build/$(basename "$odb" .odb).v
  rm -f "$netlist"
  FLOW_BUILD=build/sfrm FLOW_RTL="" FLOW_SDC="" SCAN_ODB=$odb SCAN_NETLIST=$netlist SCAN_ORDER=$order \
    openroad -exit -no_init -no_splash tests/scan/write_netlist.tcl > "$build/write_netlist.log" 2>&1 \
    || { tail -n 20 "$build/write_netlist.log"; fail "netlist could not be written"; }
  grep -qxF "netlist: $netlist" "$build/write_netlist.log" || fail "write_netlist.tcl did not finish"
  grep -qxF "netlist: chains follow $order" "$build/write_netlist.log" \
    || { grep "chain" "$build/write_netlist.log" | tail -n 5; fail "the database's chains differ from $order"; }
  [ -s "$netlist" ] || fail "$netlist was not written"
fi

# ============================================================================
# Chain description
# ============================================================================

# Every line must be the title, the column header or one chain row.
plusargs=()
declare -A lengths=()
while IFS= read -r line; do
  case "$line" in
    "# "*) continue ;;
    "chain "*) continue ;;
  esac
  if [[ $line =~ ^([0-7])\ +(clk_core|clk_tx|hclk)\ +scan_in\[([0-7])\]\ +scan_out\[([0-7])\]\ +([0-9]+)\ (true|inverting)$ ]]; then
    number=${BASH_REMATCH[1]}
    length=${BASH_REMATCH[5]}
    parity=${BASH_REMATCH[6]}
    [ "${BASH_REMATCH[3]}" = "$number" ] && [ "${BASH_REMATCH[4]}" = "$number" ] \
      || fail "chain $number is not on scan_in[$number] and scan_out[$number]: $line"
    [ -z "${lengths[$number]:-}" ] || fail "chain $number is listed twice"
    lengths[$number]=$length
    plusargs+=("+length$number=$length" "+invert$number=$([ "$parity" = inverting ] && echo 1 || echo 0)")
  else
    fail "unparsed line in $chains: $line"
  fi
done < "$chains"
[ "${#lengths[@]}" -eq 8 ] || fail "$chains lists ${#lengths[@]} chains, not 8"

# The order file must give each chain exactly its stated length.
for number in "${!lengths[@]}"; do
  listed=$(awk -v chain="$number" '$1 == chain' "$order" | wc -l)
  [ "$listed" -eq "${lengths[$number]}" ] \
    || fail "chain $number: $listed flops in $order, ${lengths[$number]} in $chains"
done
unparsed=$(awk 'NF != 2 || $1 !~ /^[0-7]$/' "$order" | wc -l)
[ "$unparsed" -eq 0 ] || fail "$unparsed unparsed lines in $order"

total=0
for number in "${!lengths[@]}"; do
  total=$((total + lengths[$number]))
done
# Spare flops belong to no chain.
spare_prefix=$(sed -n 's/^set spare_prefix  *\([A-Za-z0-9_]*\) *$/\1/p' flow/config.tcl)
[ -n "$spare_prefix" ] || fail "no spare_prefix in flow/config.tcl"
scan_flops=$(grep -E '^ +SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ ' "$netlist" | grep -cvE "^ +[A-Za-z0-9_]+ ${spare_prefix}_c[0-9]+_" || true)
spare_flops=$(grep -cE "^ +SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ ${spare_prefix}_c[0-9]+_" "$netlist" || true)
[ "$scan_flops" -eq "$total" ] || fail "$scan_flops scan flops in the netlist, $total in the chains"
echo "scan: $scan_flops chained flops, $spare_flops spare flops left out"

# ============================================================================
# Cell models from the kit
# ============================================================================

# Kit cell models, converted for Icarus
source "$root/tests/lib/cell_models.sh"

# Every cell of the netlist must have a model.
missing=0
for cell in $(grep -oE '^ +[A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+ ' "$netlist" | sort -u); do
  if ! grep -q "^module $cell " "${models[@]}"; then
    echo "run.sh: no model for $cell" >&2
    missing=$((missing + 1))
  fi
done
[ "$missing" -eq 0 ] || fail "$missing cells have no model"

# ============================================================================
# Build and run
# ============================================================================

start=$(date +%s)
lanes=$(sed -n 's/^ *localparam int LANES *= *\([0-9][0-9]*\);.*/\1/p' rtl/sfrm_pkg.sv)
[ -n "$lanes" ] || fail "no LANES in rtl/sfrm_pkg.sv"

iverilog -g2012 -s scan_tb -Pscan_tb.LANES=$lanes -o "$build/scan_tb.vvp" \
  tests/scan/scan_tb.sv \
  "$netlist" \
  "${models[@]}" \
  tb/models/fakeram_256x64.sv \
  tb/models/fakeregfile_64x64.sv \
  > "$build/compile.log" 2>&1 || { tail -n 40 "$build/compile.log"; fail "compilation failed"; }
if [ -s "$build/compile.log" ]; then
  head -n 40 "$build/compile.log"
  fail "compiler messages in $build/compile.log"
fi
built=$(date +%s)

log=$build/scan_tb.log
set +e
timeout "$time_limit" vvp -n "$build/scan_tb.vvp" "${plusargs[@]}" > "$log" 2>&1
code=$?
set -e
finished=$(date +%s)
cat "$log"
echo "scan: compile $((built - start)) s, simulation $((finished - built)) s"

[ "$code" -ne 124 ] || fail "simulation timed out after $time_limit s"
unparsed=$(grep -cvE '^((PASS|FAIL)  .*|      .*|[0-9]+ passed, [0-9]+ failed|.*: \$finish called at [0-9]+ \(1ps\))$' "$log" || true)
[ "$unparsed" -eq 0 ] || fail "$unparsed unparsed lines in $log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
[ -n "$summary" ] || fail "simulation ended without a summary line (exit code $code)"
passed=${summary%% passed*}
failed=${summary#*, }
failed=${failed%% failed}
pass_lines=$(grep -c '^PASS  ' "$log" || true)
fail_lines=$(grep -c '^FAIL  ' "$log" || true)
[ "$pass_lines" -eq "$passed" ] && [ "$fail_lines" -eq "$failed" ] || fail "summary does not match the check lines"
[ "$failed" -eq 0 ] || fail "$failed checks failed"
[ "$code" -eq 0 ] || fail "simulator exit code $code"
[ "$passed" -eq 11 ] || fail "$passed checks passed, 11 expected"
echo "scan: PASS"
