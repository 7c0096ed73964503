#!/usr/bin/env bash
# ==============================================================================
# ooc_timing.sh
# Out-of-context synthesis and timing of the framer
# ==============================================================================

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/framer/ooc}
seed=${SEED:-1}
mkdir -p "$out" || exit 1

for tool in yosys nextpnr-ecp5; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

pkg="$rtl/ashcroft_pkg.sv"
cdc="$rtl/shell/cdc_sync.sv $rtl/shell/cdc_pulse.sv $rtl/shell/cdc_handshake.sv $rtl/shell/cdc_async_fifo.sv"
status=0

# ---- Synthesis of each unit ----------------------------------------------------

for top in framer outbuf atdma_buffer; do
  if ! yosys -m slang -p "read_slang $pkg $cdc $rtl/shell/outbuf.sv $rtl/shell/atdma_buffer.sv \
      $rtl/shell/framer.sv --top $top; synth_ecp5 -nowidelut -top $top; tee -o $out/$top.stat stat" \
      > "$out/synth_$top.log" 2>&1; then
    echo "FAIL: synthesis of $top, see $out/synth_$top.log"
    status=1
    continue
  fi
  awk -v top="$top" '
    /LUT4$/ || / LUT4 *$/ { lut = $1 }
    /TRELLIS_FF/ { ff = $1 }
    /DP16KD|PDPW16KD/ { ebr += $1 }
    /TRELLIS_DPR16X4/ { lutram = $1 }
    /CCU2C/ { carry = $1 }
    /MULT18X18D/ { mult = $1 }
    END { printf "%-13s LUT4 %5d  FF %5d  CCU2C %4d  DPR16X4 %3d  EBR %2d  MULT %d\n",
                 top, lut, ff, carry, lutram, ebr, mult }' "$out/$top.stat"
done

# ---- Place and route in the harnesses -------------------------------------------

# A third above the link clock and a third above the sample clock.
cat > "$out/harness.lpf" << 'LPF'
FREQUENCY PORT "clk_link" 160 MHZ;
FREQUENCY PORT "clk_sample" 136.5 MHZ;
LPF

for unit in framer outbuf; do
  if ! yosys -m slang -p "read_slang $pkg $cdc $rtl/shell/$unit.sv $here/${unit}_harness.sv \
      --top ${unit}_harness; synth_ecp5 -nowidelut -top ${unit}_harness -json $out/$unit.json" \
      > "$out/synth_${unit}_harness.log" 2>&1; then
    echo "FAIL: synthesis of the $unit harness, see $out/synth_${unit}_harness.log"
    status=1
    continue
  fi

  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/$unit.json" \
    --lpf "$out/harness.lpf" --lpf-allow-unconstrained --seed "$seed" \
    --report "$out/${unit}_report.json" > "$out/pnr_$unit.log" 2>&1
  pnr_status=$?

  for clock in clk_link clk_sample; do
    fmax=$(grep -E "Max frequency for clock +'[^']*$clock" "$out/pnr_$unit.log" | tail -1)
    if [ -z "$fmax" ]; then
      echo "FAIL: no $clock result for $unit, see $out/pnr_$unit.log"
      status=1
    else
      echo "$unit seed $seed: $clock ${fmax##*: }"
    fi
  done
  if [ "$pnr_status" -ne 0 ]; then
    echo "FAIL: $unit did not meet its targets, see $out/pnr_$unit.log"
    status=1
  fi
done

exit $status
