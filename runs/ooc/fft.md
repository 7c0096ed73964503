# Shared FFT, Out of Context

## 1 Run

The engine `fft_engine` (four channels) was synthesized alone and placed and routed out of context on the LFE5U-85F-8 in CABGA381, with a 136 MHz target on its clock. That is a third above the 102.4 MHz sample domain, which the engine must still meet inside a full core. The run was made from the repository root with `bash tests/unit/fft/ooc_timing.sh`, which runs the following commands, the three seeds side by side:

```
yosys -p "read_slang --top fft_engine rtl/ashcroft_pkg.sv rtl/generated/ashcroft_coeffs_pkg.sv \
  rtl/core/fft_ram.sv rtl/core/fft_twiddle.sv rtl/core/fft_radix4.sv rtl/core/fft_cmul.sv \
  rtl/core/fft_queue.sv rtl/core/fft_unload.sv rtl/core/fft_engine.sv; \
  synth_ecp5 -nowidelut -top fft_engine -json build/fft/ooc/fft.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --freq 136 --seed 1 --json build/fft/ooc/fft.json \
  --report build/fft/ooc/report_s1.json --log build/fft/ooc/nextpnr_s1.log
```

The script fails when a seed has no report or misses 136 MHz. Out of context, paths from and to the ports are not timed. Only register-to-register paths inside the engine count.

## 2 Results

The engine meets 136 MHz on all three seeds, as the following table shows.

| Seed | Fmax (MHz) | Limiting path |
|---|---|---|
| 1 | 156.27 | pass counter through the request take into the queue's group count |
| 2 | 150.90 | operand register through a MULT18X18D into its product register |
| 3 | 153.23 | operand register through a MULT18X18D into its product register |

The resources, from the nextpnr utilization report, are listed below against the plan's ceilings.

| Resource | Used | Plan |
|---|---|---|
| LUT4 (including both halves of each CCU2C) | 9,071 | 7,000 (estimate) |
| FF | 9,557 | |
| LUT RAM slices | 163 | |
| EBR (8 working, 8 unload, 6 twiddle) | 22 | 22 |
| MULT18X18D | 24 | 24 |

The last lines of the reports were:

```
Info: Max frequency for clock 'clk': 156.27 MHz (PASS at 136.00 MHz)
Info: Max frequency for clock 'clk': 150.90 MHz (PASS at 136.00 MHz)
Info: Max frequency for clock 'clk': 153.23 MHz (PASS at 136.00 MHz)
```

## 3 Causes and Fixes

The first build reached 78 MHz. Each fix below was checked against the unit testbench before the next run, and the critical path of each run decided the next fix. The following table gives the Fmax after each step.

| Step | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Critical path |
|---|---|---|---|---|
| First build | 77.87 | 90.34 | | request take into the rank adders of the four-way queue push |
| Take as a final select, queue input registered | 104.68 | 110.12 | | backlog subtract, clamp and maximum compare in one cycle |
| Status over three registered steps | 128.37 | 128.24 | 127.71 | completion register through the rank adders into the order list |
| One completion group a cycle | 143.45 | 152.98 | 139.12 | butterfly output register through a MULT18X18D |
| Icarus-compatible arrays, same function | 153.12 | 145.50 | 133.65 | butterfly output register through a MULT18X18D, 4.0 ns of routing |
| Logic-free operand register per multiplier | 156.27 | 150.90 | 153.23 | see section 2 |

The queue took up to four completions in one cycle and placed each at the fill level plus its rank, so the take of the pass sequencer ran through a 5-bit adder, a compare and a multiplexer into the clock enables of sixteen list entries. The completions of one cycle now enter as a single group, served in arrival order and by channel inside a group. The queue therefore pushes at most once a cycle, and the take only clears the lowest bit of the head group.

The backlog status subtracted the request stamp, clamped the result to 16 bits and compared it with the maximum in the cycle of the last bin. Nothing reads the status sooner than a few cycles, so the three steps are now registered separately.

With the control paths out of the way, the multiplier became the limit. A MULT18X18D without its internal registers takes 3.07 ns, and the rest of the cycle was routing from a butterfly output register that also fed a second multiplier and the bypass line. Yosys leaves the DSP registers unused and merges duplicate fabric registers, so one register per multiplier cannot be written directly. Each twiddle multiplier now has an operand register fed only by another register. The placer can then put it next to the DSP sites, and routing into and out of the multiplier fell from 4.0 ns to at most 3.2 ns. The extra stage lengthens each pass gap by one cycle, so the compute time of a symbol grew from 716 to 721 cycles.

## 4 Cycle Budget

A symbol holds the engine for five passes of 128 beats and four gaps of 16 cycles between passes, 704 cycles in all. The gap is the pipeline depth from read address to bank write, because a pass reads what the previous pass wrote. The compute time from the take to the last write is 721 cycles, against the budget of 1,048 and the design target of 900. The unit testbench measured the following with four symbols completing on one cycle, three symbol periods in a row, and no stalls on the bin stream.

| Figure | Measured | Limit |
|---|---|---|
| Compute time per symbol (`fft_cycles_last`) | 721 cycles | 1,048 (target 900) |
| Worst request to last bin (`fft_backlog_max`) | 3,322 cycles | 4,192 |

Each stage added between the bank read and the bank write lengthens every pass gap, which costs four cycles of occupancy and five of compute time a symbol.

## 5 Open Points

The engine uses 9,071 LUT4 against the unit estimate of 7,000. Most of the excess is multiplexing. The read path alone has a 4:1 channel select and a 4:1 rotation of the symbol buffer data, a two-rank swap network and a last-pass permutation on the working banks, and a final select, each 288 bits wide. The output rounding that the generated scaling added (one bit) accounts for about 300 more. The request store and the output FIFO sit in LUT RAM. The engine has not been placed inside the full core yet, so its margin there is unchecked, and hold paths were not examined out of context.
