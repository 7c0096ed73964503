# OFDMA Channelizer and Window Unit, Out of Context

## 1 Run

Each unit was synthesized alone and placed and routed out of context on the LFE5U-85F-8 in CABGA381, with a 136 MHz target on the sample clock. That is a third above the 102.4 MHz sample domain, so the units keep their margin once the core is full. The commands were run from the repository root, for `ofdma_channelizer` and `symbol_window` in turn, on seeds 1, 2 and 3:

```
yosys -p "read_slang --top ofdma_channelizer rtl/generated/ashcroft_coeffs_pkg.sv \
  rtl/core/nco_octant.sv rtl/core/halfband_tree.sv rtl/core/halfband_fixed.sv \
  rtl/core/halfband_final.sv rtl/core/ofdma_channelizer.sv; \
  synth_ecp5 -nowidelut -top ofdma_channelizer -json build/chan/ooc/channelizer.json"
yosys -p "read_slang --top symbol_window rtl/ashcroft_pkg.sv rtl/core/symbol_window.sv; \
  synth_ecp5 -nowidelut -top symbol_window -json build/chan/ooc/window.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --freq 136 --seed 1 --json build/chan/ooc/channelizer.json \
  --report build/chan/ooc/channelizer_s1.json --log build/chan/ooc/channelizer_s1.log
```

Out of context, paths from and to the ports are not timed. Only register-to-register paths inside the unit count.

## 2 Results

Both units now meet 136 MHz on all three seeds, as the following table shows.

| Unit | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|---|---|---|---|
| `ofdma_channelizer` | 149.57 | 137.48 | 154.42 |
| `symbol_window`     | 141.76 | 153.59 | 150.76 |

The resources of one copy, from the nextpnr utilization report of seed 1, are listed below against the plan's ceilings.

| Unit | LUT4 | FF | LUT RAM slices | EBR | MULT18X18D |
|---|---|---|---|---|---|
| `ofdma_channelizer` | 6,799 | 12,462 | 21 | 2 of 2 | 18 of 18 |
| `symbol_window`     | 2,158 |  1,746 | 36 | 8 of 8 | 2 of 2 |

The LUT4 count includes both halves of every CCU2C carry cell. The last lines of the reports were:

```
Info: Max frequency for clock 'clk': 149.57 MHz (PASS at 136.00 MHz)
Info: Max frequency for clock 'clk': 141.76 MHz (PASS at 136.00 MHz)
```

## 3 Causes and Fixes

The first build missed the target in both units. Every fix below was checked against the unit testbench before the next run, and the critical path of each run decided the next fix. The following table gives seed 1 after each step.

| Step | Channelizer (MHz) | Window (MHz) | Critical path |
|---|---|---|---|
| First build | 116.88 | 121.67 | NCO table EBR output into the octant fold, taper address adder into the taper ROM |
| Table output register, taper and prefix counters | 130.19 | 118.99 | HB3 queue write enable, 45-bit passed comparator into the symbol start |
| Registered queue input and head, passed compare on next-state values | 129.92 | 132.77 | HB3 rounding and saturation in one cycle, label compare into the start fan-out |
| Split HB3 rounding, start a cycle after the label compare | 134.19 | 136.04 | HB3 tap register to a distant multiplier, prefix store mapped to an EBR |
| Tap register per multiplier, prefix store in LUT RAM | 149.57 | 141.76 | HB3 multiplier between fabric registers, window position compare |

The NCO tables had no output register, so the 4.26 ns clock-to-output of the DP16KD ran straight into the swap, negate and carry chain of the octant fold. A second register after the read now takes that delay alone, at the cost of one cycle of NCO latency. Yosys leaves it in the fabric rather than in the EBR output register (REGMODE stays NOREG).

The HB3 input queue is distributed RAM. Its write enable was decoded from the fill level, and 6 ns of the path was routing to the RAM slices. The input is now registered and writes unconditionally, and the queue has a head register, so the engine decides on flops alone.

In the window unit the passed test (start at or below the last label) and the label match sat in front of the start decision, which loads the symbol registers and resets the counters. The passed test is now compared on the next-state values a cycle early, and the label match is registered, so a symbol starts one cycle after its first sample and the window works on the stream delayed by two cycles. Symbols arrive at least four cycles apart, so nothing is lost.

The two HB3 rails shared one tap register per multiplier column, and the placer put the I and Q multipliers of a column far apart. Each multiplier now has its own tap register. Synthesis merges registers with identical inputs, so the Q rail decodes a second phase counter of its own.

Yosys retimed the asynchronous read of the 64-entry prefix store and mapped it to a ninth EBR with its slow output. A `ram_style` attribute keeps it in LUT RAM, which restores the eight-EBR budget.

## 4 Open Points

The channelizer uses about twice the 3,200 LUTs and many more flip-flops than the unit estimate. Most of the excess is the 112-sample HB3 delay line in flip-flops (4,032), its 6:1 operand multiplexers and the 46-bit HB3 adder tree. The window unit is 760 LUTs over its estimate, mainly the taper table in logic. Neither unit has been placed inside the full core yet, so the margin there is unchecked.
