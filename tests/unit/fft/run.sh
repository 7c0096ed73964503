#!/usr/bin/env bash
#==============================================================================
# run.sh
# Build and run the FFT unit testbench
#==============================================================================

set -euo pipefail

repo=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$repo"

for tool in verilator python3 make; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

out=${FFT_BUILD:-build/fft}/unit
rm -rf "$out"
mkdir -p "$out"

# ---- Build --------------------------------------------------------------------

verilator --binary --timing --assert --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_fft_engine -Mdir "$out/obj" -o tb_fft_engine \
  rtl/ashcroft_pkg.sv rtl/generated/ashcroft_coeffs_pkg.sv rtl/core/dsp_multiply.sv rtl/core/fft_*.sv \
  tests/unit/fft/tb_fft_engine.sv > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; echo "FAIL: testbench build"; exit 1; }

case_tool="python3 tests/unit/fft/fft_case.py"
status=0

# ---- Coincident symbols, no stalls, budget checked ----------------------------

$case_tool generate coincident --out "$out/coincident" --seed 7
"$out/obj/tb_fft_engine" +dir="$out/coincident" +verilator+error+limit+1000 \
  > "$out/coincident/sim.log" 2>&1 || { tail -20 "$out/coincident/sim.log"; status=1; }
$case_tool check "$out/coincident" --budget || status=1

# ---- Every content kind and bin range, back to back, with stalls --------------

$case_tool generate mixed --out "$out/mixed" --seed 11
"$out/obj/tb_fft_engine" +dir="$out/mixed" +stall=30 +verilator+error+limit+1000 \
  > "$out/mixed/sim.log" 2>&1 || { tail -20 "$out/mixed/sim.log"; status=1; }
$case_tool check "$out/mixed" || status=1

# ---- Reset while computing, completions in the first cycles after it --------

$case_tool generate reset --out "$out/reset" --seed 5
"$out/obj/tb_fft_engine" +dir="$out/reset" +verilator+error+limit+1000 \
  > "$out/reset/sim.log" 2>&1 || { tail -20 "$out/reset/sim.log"; status=1; }
$case_tool check "$out/reset" || status=1

# ---- Checker self-test: one changed golden bin must fail ----------------------

cp -r "$out/mixed" "$out/mixed_corrupt"
$case_tool corrupt "$out/mixed_corrupt"
if $case_tool check "$out/mixed_corrupt" > "$out/mixed_corrupt/check.log" 2>&1; then
  echo "FAIL: checker accepted a corrupted golden"
  status=1
else
  echo "checker rejects a corrupted golden: $(grep -m1 FAIL "$out/mixed_corrupt/check.log")"
fi

if [ "$status" -ne 0 ]; then
  echo "FAIL: FFT unit test"
  exit 1
fi
echo "PASS: FFT unit test"
