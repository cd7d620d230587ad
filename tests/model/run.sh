#!/usr/bin/env bash
# ============================================================================
# run.sh    build and run the reference model self-test
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/model}
mkdir -p "$out"

verilator --binary -j 4 -Wno-fatal --top-module model_selftest --Mdir "$out/obj" -o selftest \
  "$root/rtl/sfrm_pkg.sv" "$root/model/sfrm_model_pkg.sv" "$root/tests/model/model_selftest.sv" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

"$out/obj/selftest" | tee "$out/selftest.log"
grep -q '^MODEL SELFTEST PASS$' "$out/selftest.log"
