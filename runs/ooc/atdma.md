# ATDMA Channelizer and Bank, Out of Context

## 1 Run

`atdma_channelizer` (one channel with its own timebase) and `atdma_bank` with ten channels on one shared timebase were each synthesized alone and placed and routed out of context on the LFE5U-85F-8 in CABGA381, with a 136 MHz target on the sample clock, on seeds 1, 2 and 3. The commands were run from the repository root:

```
yosys -p "read_slang --top atdma_channelizer rtl/generated/ashcroft_coeffs_pkg.sv \
  rtl/core/atdma_timebase.sv rtl/core/atdma_datapath.sv rtl/core/atdma_channelizer.sv \
  rtl/core/atdma_bank.sv; \
  synth_ecp5 -nowidelut -top atdma_channelizer -json build/atdma/ooc/atdma_channelizer.json"
yosys -p "read_slang --top atdma_bank -G NUM_ATDMA=10 rtl/generated/ashcroft_coeffs_pkg.sv \
  rtl/core/atdma_timebase.sv rtl/core/atdma_datapath.sv rtl/core/atdma_channelizer.sv \
  rtl/core/atdma_bank.sv; \
  synth_ecp5 -nowidelut -top atdma_bank -json build/atdma/ooc/atdma_bank10.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --freq 136 --seed 1 --json build/atdma/ooc/atdma_bank10.json \
  --report build/atdma/ooc/bank_s1.json --log build/atdma/ooc/bank_s1.log
```

Out of context, paths from and to the ports are not timed, so only register-to-register paths inside the unit count.

## 2 Results

Both units now meet 136 MHz on all three seeds, as the following table shows.

| Unit | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|---|---|---|---|
| `atdma_channelizer`         | 166.33 | 175.84 | 166.06 |
| `atdma_bank`, ten channels  | 146.58 | 140.57 | 140.98 |

The last lines of the bank reports were:

```
Info: Max frequency for clock 'clk': 146.58 MHz (PASS at 136.00 MHz)
Info: Max frequency for clock 'clk': 140.57 MHz (PASS at 136.00 MHz)
Info: Max frequency for clock 'clk': 140.98 MHz (PASS at 136.00 MHz)
```

The resources, from the nextpnr utilization report of seed 1, are listed below. A channel of the bank is the bank total divided by ten, so it carries a tenth of the shared timebase. The LUT4 count is the TRELLIS_COMB count, which includes both halves of every CCU2C carry cell and the four LUTs of every LUT RAM.

| Unit | LUT4 | FF | LUT RAM (RAMW) | EBR | MULT18X18D |
|---|---|---|---|---|---|
| `atdma_channelizer`         |  3,115 |  3,685 |  82 |  2 |  8 |
| `atdma_bank`, ten channels  | 23,883 | 27,372 | 694 | 20 | 80 |
| One channel of the bank     |  2,388 |  2,737 |  69 |  2 |  8 |
| Plan, one channel           | about 1,800 | about 1,800 | | 2 | 8 |

The latency from the cycle in which the sample with count 20T is presented to the cycle in which `atdma_valid` carries tick T is 50 sample cycles (100 ADC samples, 5 ticks). It is the same for every channel and for any `NUM_ATDMA`, since all channels run on one timebase and share its strobe. The unit testbench measures it on every output.

## 3 Causes and Fixes

The first build reached less than half the target. Every change below was checked against the unit testbench (`tests/unit/atdma/run.sh`) before the next run, and the critical path of each run decided the next change. The following table gives seed 1 after each step.

| Step | Channelizer (MHz) | Bank of ten (MHz) | Critical path |
|---|---|---|---|
| First build | 53.90 | 57.81 | count residue modulo 5, built as a divider |
| Residue tables, shared integrator adders, one accumulator per rail | 133.08 | not run | residue table into its register |
| Residue over two stages | 128.63 | not routed | primed comb read address into the history store |
| Registered history read controls, LUT RAM sample delay, tick queue | 136.97 | not run | mixer multiplier |
| Control registers in every channel | 138.01 | 85.51 | tap register of channel 9 into a multiplier of channel 6 |
| Keep attribute on the channel registers | not run | 117.05 | multiplier output to its product register, 3.47 ns of route |
| Second product register, a tap register per multiplier | 172.53 | 122.52 | timebase job state into the store address registers of the channels |
| Filter store addresses and strobes registered in the timebase | not run | 124.18 | shared sample negation into the mixer operands of channel 7 |
| Sample register per channel, second operand register per multiplier | 166.33 | 146.58 | second operand register into the mixer multiplier of channel 0 |

The residue of the count modulo 20, which marks the CIC and matched-filter outputs, was written as a `%` of a 48-bit digit sum. Yosys built a divider from carry chains, 18 ns deep. The residue is now taken from small modulo-5 tables of the hex digits over two stages, since 16 is 1 modulo 5. The same step shared the first adder of each dual-rate integrator stage between its two outputs and summed the two parity terms of the matched filter before one accumulator per rail, which holds the rounding constant from its first term.

The comb of a primed output computed its history read address (index minus 5, 10 or 15) in the cycle of the LUT RAM read, so the address adder, the store and its read multiplexer formed one path. The read controls are now registered one cycle earlier. The filter job start was moved with them and meets the primed comb output exactly; one cycle earlier fails the slip cases of the unit test. The sample delay to the mixer moved from 288 flip-flops into a 16-entry LUT RAM, and the ticks of the outputs wait in a four-entry queue instead of two 32-bit delay lines.

In the bank every enable and store address of the ten datapaths was driven from the timebase, so the integrator enables alone reached more than a thousand flip-flops. Each channel now registers the controls itself, and the timebase delays the samples, the taps and the strobe by the same cycle. The next bank run showed the tap register of channel 9 driving the multipliers of channel 6: synthesis had merged the per-channel registers, whose inputs are identical, back into one. A `keep` attribute on the control and tap registers holds them per channel.

With ten channels the 80 multipliers are spread over the multiplier rows, and the placer kept the operand and product registers with the logic that feeds and reads them. In the worst run a multiplier sat 50 columns from its product register, 3.47 ns of route on top of the 3.07 ns of the multiplier. Every operand and every product is now registered twice, so the register at the multiplier has the long route in a cycle of its own. The filter taps got a register per multiplier and the samples a register per channel, because one shared negator fed the mixers of all ten channels. The reload operands enter at the last operand register, which keeps the phase reload timing.

The filter store read addresses left the timebase from the address adders on the job state. They now leave from a register, with the taps and strobes delayed by the same cycle. A first version delayed the store writes as well and failed the slip cases of the unit test, because a primed CIC output must be written before the next output replaces the rounding register. The writes now leave from flops computed on next-state values and keep their timing.

## 4 Open Points

The unit is over the plan in flip-flops and LUTs. Per channel about 980 flip-flops and 1,000 LUTs are in the CIC (four dual-rate integrators of 32 bits per rail, the comb and its 32-entry history), and about 530 flip-flops are the second operand and product registers of the eight multipliers that closed timing in the bank. The internal input and output registers of the MULT18X18D would take those 530 flip-flops out of the fabric, but yosys does not pack them, and instantiating the primitive needs the ECP5 cell library in the core synthesis and a simulation model. Neither is done.

The bank has not been placed inside the full core or next to the frozen shell, so the margin there is unchecked. Out of context the ports are not timed and hold is not reported.
