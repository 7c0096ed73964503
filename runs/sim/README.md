# Top-Level Cases at Full Length

## 1 Run

The three full-length OFDMA cases and two variant B runs were simulated on the
real top level under Verilator and checked against the bit-exact model at the
link pins. Commit `3942663`, from the repository root:

```
python3 tests/run_case.py coincident        --commit HEAD --build build/final
python3 tests/run_case.py prefix_change     --commit HEAD --build build/final
python3 tests/run_case.py mixed_prefixes_40 --commit HEAD --build build/final
python3 tests/run_case.py mixed_prefixes_40 --variant B --commit HEAD --build build/final
```

Each case runs four OFDMA channels and two to four ATDMA channels on locked
clocks with a 15 dB ADC back-off. The coincident case places the last samples of one symbol
of every channel on one sample cycle, at prefix 24, again and again. The
prefix-change case carries accepted changes in both directions and one refused
late change. The mixed case slides prefixes of 24 to 160 past each other for at
least 40 symbols a channel.

## 2 Results

Every OFDMA bin of every symbol matched the model, as the following table shows.

| Case                 | Variant | Simulated | Symbols | FFT cycles a symbol | Worst backlog (cycles) | Worst latency (µs) | Result |
|----------------------|---------|-----------|---------|---------------------|------------------------|--------------------|--------|
| coincident           | A       | 2,261 µs  | 172     | 698                 | 2,919                  | 34.6               | 26 passed, 0 failed |
| prefix_change        | A       | 2,413 µs  | 175     | 698                 | 2,535                  | 31.4               | 26 passed, 0 failed |
| mixed_prefixes_40    | A       | 2,473 µs  | 182     | 698                 | 2,375                  | 29.5               | 26 passed, 0 failed |
| mixed_prefixes_40_b  | B       | 2,360 µs  | 93      | 698                 | 1,775                  | 27.8               | 26 passed, 0 failed |

The limits are 1,048 cycles a symbol (900 targeted), a backlog of 4,192 cycles
for four coincident symbols and 100 µs from a symbol's last sample at the ADC
pins to its last bin at the link pins. Every case also checked zero FFT bank
conflicts, zero count slips on locked clocks, every frame CRC, the ATDMA slot
positions and every ATDMA sample against the model. Each took 6 to 8 s of
simulation.

The first variant B run reused the four-channel case, so the checker reported
the two channels that variant B does not carry as missing (2 failed). Its two
carried channels matched on all 95 symbols, with a worst backlog of 1,823
cycles and a worst latency of 28.3 µs.

The case `mixed_prefixes_40_b` was written for variant B and run at commit
`f4422bc`, whose design sources are those of `4f51c9a`:

```
python3 tests/run_case.py mixed_prefixes_40_b --variant B --commit HEAD --build build/varb --cases-out build/varb/cases
```

Channel 0 (44.8 MHz, 960 bins) starts at prefix 24 and changes to 128 at symbol
22. Channel 1 (95.2 MHz, 480 bins) starts at prefix 160 and changes to 40 at
symbol 16, and a late change at its symbol 30 is refused. The symbol ends of the
two channels slide past each other in both directions and come within 24 samples
at 25.6 MS/s. The ten ATDMA channels sit on a 6.4 MHz grid from 4.0 to 29.6 MHz
and from 60.0 to 85.6 MHz, between and below the two OFDMA channels, with three
bursts each. Both OFDMA channels keep running after their 44 and 40 sent
symbols, so 47 and 46 symbols were compared. All 206,755 ATDMA samples of the
ten channels matched, the refused change read back as refused, and no slip or
FFT overflow was seen. The simulation took 8 s after a 33 s build. The checker
was also run on the same outputs with channel 1's change moved one symbol later
in the resolved case and with ATDMA channel 9 detuned by 195 Hz, and it failed
on 30 symbols and on 6,346 samples.

The three variant A cases were run again at commit `4f51c9a`, after the final
half-band, the window and the ATDMA channel moved their stores into block RAM
and the multiplier registers into the DSP blocks. The command was the same with
`--build build/full_head`. Every bin matched again, and the symbol counts, FFT
cycles, backlogs and latencies were the same as in the table above.

## 3 Short Cases

The short cases of `tests/test_top.py` (coincident, prefix change, prefix
change followed by a 20 µs clock stop, clock stops of 0.1, 0.45 and 5 µs,
100 ppm drift, each domain's soft reset alone in mid-traffic, and a control
soft reset followed by a clock stop) run in CI. The ADC clock-loss flag reached
the link pins 0.45 to 0.96 µs after the last clock edge, and every channel was
back within 117 µs of the clock's return.

## 4 Drift at 100 ppm

The cases `drift_long_fast` and `drift_long_slow` run the ADC clock 100 ppm fast
and 100 ppm slow against the reference for 25.6 ms, with four OFDMA channels
(prefixes 24, 61, 97 and 160, 530 to 610 symbols) and four ATDMA channels with
twelve bursts each. Each case passes 258 count slips of one sign, more than
twice the 119 slips at which the final half-band was expected to overflow. They
run outside CI, one at a time, from the repository root:

```
python3 tests/run_case.py drift_long_fast --variant A --commit HEAD --build build/long --cases-out build/long/cases --timeout 3000
python3 tests/run_case.py drift_long_slow --variant A --commit HEAD --build build/long --cases-out build/long/cases --timeout 3000
```

Each simulation takes about 2 minutes after a 1-minute build, and the check
about 4 minutes.

### 4.1 Before the Fix

Both cases were first run on the design and model of `d0c6343` (`--commit
d0c6343 --build build/old`). At 100 ppm the slips fall at counts that lock to
one residue modulo 8, so every slip of `drift_long_fast` repeated an HB3
trigger and every slip of `drift_long_slow` skipped one. Each repeated trigger
cost the final half-band three cycles it never won back, so its input queue
overflowed at the eleventh slip (1.38 ms), not after about 119. Every OFDMA
symbol from then on could be wrong.

```
FAIL     OFDMA bins bit-exact: 2076 symbols compared, 444 wrong, first: symbol (0, 23): 960 bins differ, first bin 0: (3939, 3307) model (3908, 3326)
FAIL     OFDMA missing symbols: 248 missing [(2, 26), (1, 27), (0, 28), (3, 25), (3, 27), (0, 31)], 0 lost to a reset, 1 still due at the end
```

In `drift_long_slow` the queue held, because a skipped trigger leaves the
engine a run to spare. The model disagreed with the RTL twice instead. The
ATDMA filter cut the output of the tick before each forward slip (known from
the unit test), which the model still produced, and a label skipped inside an
OFDMA symbol abandoned that symbol in the RTL but the next one in the model.

```
FAIL     ATDMA sample values: 1032010 samples compared, 272 wrong, first: channel 0 tick 4317: (0, 0), model (-48, -74)
FAIL     OFDMA unexpected symbols: unexpected [(0, 2), (1, 2), (2, 2), (3, 2)]
FAIL     OFDMA missing symbols: 1024 missing [(0, 1), (1, 1), (2, 1), (3, 1), (1, 3), (2, 3)], 0 lost to a reset, 4 still due at the end
```

### 4.2 Fix

The final half-band now follows a run schedule (specification, section 3.3):
a trigger whose run would start more than three cycles after it arrives is
skipped, so the queue cannot fill under drift of either sign, and a
simulation assertion stops any run in which it overflows. The model follows
the RTL in the two other points (sections 3.7 and 5.5). The first run after
the fix, at `b1e470a`, passed `drift_long_slow` and failed seven symbols of
`drift_long_fast` on the slip flag alone (`symbol (3, 55): slip 1 model 0`).
The HB3 slip mark was a held level, and the window counted the mark of a
symbol's first sample, which belongs to the span before it, in every cycle
until the next sample. The mark is a pulse since `ede8d4e`.

### 4.3 Results

The following table gives both cases at `ede8d4e`.

| Case | Slips | OFDMA symbols | ATDMA samples | Cut ticks | Worst backlog (cycles) | Worst latency (µs) | Result |
|------|-------|---------------|---------------|-----------|------------------------|--------------------|--------|
| drift_long_fast | 258 | 2,324 | 1,032,202 | 0 | 3,099 | 37.6 | 26 passed, 0 failed |
| drift_long_slow | 258 | 1,296 | 1,032,010 | 838 | 2,807 | 34.8 | 26 passed, 0 failed |

Every OFDMA bin and every ATDMA sample matched the model, and every slip was
of the drift's sign. The slow case hits the ATDMA cut of known issue 12 at
838 ticks, which the checker reports as cut and sent as zero. It also
shows the cost of the window rule. Every slip of that case skipped a label, so
each channel abandoned one symbol a slip and sent 1,296 of about 2,300
symbols. The final half-band does not cause that loss. Its schedule skipped no
trigger of the slow case, where the count itself stepped over every skipped
label. In the fast case it skipped 193 of the 258 repeated triggers and ran the
other 65 as repeated labels, which end a symbol one label early and cost
nothing.

### 4.4 Short Cases

CI runs `drift_short` (seven backward slips) and `drift_short_slow` (eight
forward slips, twelve ATDMA ticks cut) on variant A, and `drift_short` on
variant B. The checker fails a drift case that sees no slip of its sign or any
slip of the other sign.

### 4.5 No Symbol Lost to a Slip

The runs of section 4.3 passed while every forward slip cost a symbol. The
window unit compared labels only with the front descriptor's start, and the
descriptor of symbol `k + 1` waited at the front during symbol `k`. A label
skipped inside symbol `k` put `Q_{k+1}` on its last sample, so symbol `k + 1`
restarted the window there and symbol `k` was lost without a count. The model
followed the same rule, so the comparison could not see the loss.

The descriptor rule now lets a symbol take only free samples, and starts the
front descriptor on the first free sample at or past its start, at most seven
labels late, with the prefix shortened by the lateness (specification,
section 3.7). The body, the derotation and the timestamp keep their schedule.
The checker also counts every scheduled symbol of every channel inside a run
between resets against the link, apart from the model, and fails when one is
missing without a reset, a link restart or the end of the run to excuse it.

Both long cases were run at commit `9efc731`, one after the other, from the
repository root:

```
python3 tests/run_case.py drift_long_slow --variant A --build build/tb --cases-out build/long/cases --timeout 3000
python3 tests/run_case.py drift_long_fast --variant A --build build/tb --cases-out build/long/cases --timeout 3000
```

The state before is the design and model of `2a3a818` under the new checker
(`--commit 2a3a818 --build build/old --cases-out build/old/cases`). The
following table gives the symbols sent against the symbols scheduled for
each channel. The last scheduled symbol of channel 3 was still within its
100 µs deadline when the run ended.

| Case | State | Channel 0 | Channel 1 | Channel 2 | Channel 3 | Symbols | Result |
|---|---|---|---|---|---|---|---|
| drift_long_slow | before (`2a3a818`) | 357 of 614 | 336 of 593 | 317 of 574 | 286 of 544 | 1,296 | 1 failed |
| drift_long_slow | after (`9efc731`) | 614 of 614 | 593 of 593 | 574 of 574 | 543 of 544 | 2,324 | 26 passed, 0 failed |
| drift_long_fast | after (`9efc731`) | 614 of 614 | 593 of 593 | 574 of 574 | 543 of 544 | 2,324 | 26 passed, 0 failed |

The old design passed every model comparison and failed the new check alone:

```
PASS     OFDMA bins bit-exact: 1296 symbols compared
FAIL     OFDMA symbols against the schedule: channel 0: 357 of 614 sent, ...; 1024 missing [(0, 1), (0, 4), (0, 6), (0, 8), (0, 11), (0, 13)]
```

After the change both cases pass with every bin, header and ATDMA sample
bit-exact. The slow case keeps its 838 cut ATDMA ticks and reaches a worst
latency of 37.6 µs and a worst backlog of 3,099 cycles, as the fast case
does:

```
PASS     OFDMA bins bit-exact: 2324 symbols compared
PASS     OFDMA symbols against the schedule: channel 0: 614 of 614 sent, 1 at the end of a span; channel 1: 593 of 593 sent, ...
```

The model gives the lateness of every symbol. In the slow case each channel
has 257 symbols flagged with a slip and 257 symbols late by one label, and
none later; in the fast case every start is exact. The first form of the
change (`0920bf6`, with the checker of `c18ad60`) gave the same results in
both long cases.

The short case `drift_short_slow` was also run on the old design with the new
checker, where the schedule check failed with 12 of 38 symbols missing
(channel 0 sent 12 of 19, channel 1 11 of 19). On the new design it sends 19
of 19 and 18 of 19 with one still due, and `make sim` passes all 15 short
cases at `9efc731`. The checker self-test also fails a symbol that link and
model both drop (`tests/tb_selftest/test_check_case.py`).

A start more than seven labels late is dropped and counted, and a start late
enough to miss tail samples folds fewer rows. Neither happens at the
specification's drift, so neither is covered at the top level. The window
unit case `late_starts` covers both, with starts one and two labels late at
`Ncp = Nrp` and a drop at nine. No case has run variant B at full length
under drift.

## 5 Capture Cases

### 5.1 Run

The capture cases run one capture of a channel on the real top level with the
SDRAM model on the pins, read the window back over SPI at 5 MHz and compare
every word read inside the window with the channel output of the model. The
full-length cases hold 4,096-sample windows (2,352 samples in the memory reset
case), and the short ones of `tests/test_top.py` 116 to 256 samples. Each case
was run at the nominal pad delays and at both ends of the read budget of the
specification, section 12.5 (fast: tCO 3.0 ns and tIN 0.8 ns, D = 5.0 ns;
slow: 4.0 ns and 2.8 ns, D = 8.0 ns). The runs are on commit `6607d39`, with
these commands from the repository root (`CORNER` is `nominal`, `fast` or
`slow`, and `--sdram-corner` is left out for `nominal`):

```
python3 tests/run_case.py capture_ofdma     --commit 6607d39 --build build/full --cases-out build/full/cases_CORNER --timeout 3600 --sdram-corner CORNER
python3 tests/run_case.py capture_refusals  --commit 6607d39 --build build/full --cases-out build/full/cases_CORNER --timeout 3600 --sdram-corner CORNER
python3 tests/run_case.py capture_mem_reset --commit 6607d39 --build build/full --cases-out build/full/cases_CORNER --timeout 3600 --sdram-corner CORNER
python3 tests/run_case.py capture_atdma_b --variant B --commit 6607d39 --build build/full --cases-out build/full/cases_CORNER --timeout 3600 --sdram-corner CORNER
```

The short cases (`capture_ofdma_short`, `capture_refusals_short`,
`capture_mem_reset_short`, `capture_atdma_short_b`) were run the same way.
The later commit `788c716` changes only comments and the wording of the
checkers' messages. The capture unit test passes on it, and the checker of
`788c716` gives the same verdicts on the stored runs.

### 5.2 Results

The results are given in the following table. "Start" is the time from the
start taking effect to the first sample written, and "Abort" the time from the
abort taking effect to the last valid sample, both as the checker places them
(section 5.3).

| Case                    | Variant | Pads    | Simulated | Simulation | Words compared | Wrong | Start (µs) | Abort (µs) | Result              |
|-------------------------|---------|---------|-----------|------------|----------------|-------|------------|------------|---------------------|
| capture_ofdma           | A       | nominal | 46.7 ms   | 378 s      |          4,096 |     0 |      0.940 |          - | 33 passed, 0 failed |
| capture_ofdma           | A       | fast    | 46.7 ms   | 389 s      |          4,096 |     0 |      0.940 |          - | 33 passed, 0 failed |
| capture_ofdma           | A       | slow    | 46.7 ms   | 283 s      |          4,096 |     0 |      0.940 |          - | 33 passed, 0 failed |
| capture_refusals        | A       | nominal | 46.8 ms   | 379 s      |          4,096 |     0 |      0.940 |          - | 43 passed, 0 failed |
| capture_refusals        | A       | fast    | 46.8 ms   | 326 s      |          4,096 |     0 |      0.940 |          - | 43 passed, 0 failed |
| capture_refusals        | A       | slow    | 46.8 ms   | 297 s      |          4,096 |     0 |      0.940 |          - | 43 passed, 0 failed |
| capture_mem_reset       | A       | nominal | 27.6 ms   | 265 s      |          2,352 |     0 |      0.652 |     +0.241 | 37 passed, 0 failed |
| capture_mem_reset       | A       | fast    | 27.6 ms   | 189 s      |          2,352 |     0 |      0.652 |     +0.241 | 37 passed, 0 failed |
| capture_mem_reset       | A       | slow    | 27.6 ms   | 158 s      |          2,352 |     0 |      0.652 |     +0.241 | 37 passed, 0 failed |
| capture_atdma_b         | B       | nominal | 46.8 ms   | 350 s      |          4,096 |     0 |      0.710 |          - | 33 passed, 0 failed |
| capture_atdma_b         | B       | fast    | 46.8 ms   | 269 s      |          4,096 |     0 |      0.710 |          - | 33 passed, 0 failed |
| capture_atdma_b         | B       | slow    | 46.8 ms   | 235 s      |          4,096 |     0 |      0.710 |          - | 33 passed, 0 failed |
| capture_ofdma_short     | A       | nominal | 3.8 ms    | 30 s       |            256 |     0 |      0.940 |          - | 33 passed, 0 failed |
| capture_ofdma_short     | A       | fast    | 3.8 ms    | 22 s       |            256 |     0 |      0.940 |          - | 33 passed, 0 failed |
| capture_ofdma_short     | A       | slow    | 3.8 ms    | 23 s       |            256 |     0 |      0.940 |          - | 33 passed, 0 failed |
| capture_refusals_short  | A       | nominal | 2.5 ms    | 15 s       |            128 |     0 |      0.940 |          - | 43 passed, 0 failed |
| capture_refusals_short  | A       | fast    | 2.5 ms    | 14 s       |            128 |     0 |      0.940 |          - | 43 passed, 0 failed |
| capture_refusals_short  | A       | slow    | 2.5 ms    | 14 s       |            128 |     0 |      0.940 |          - | 43 passed, 0 failed |
| capture_mem_reset_short | A       | nominal | 2.4 ms    | 15 s       |            116 |     0 |      0.652 |     -0.118 | 37 passed, 0 failed |
| capture_mem_reset_short | A       | fast    | 2.4 ms    | 14 s       |            116 |     0 |      0.652 |     -0.118 | 37 passed, 0 failed |
| capture_mem_reset_short | A       | slow    | 2.4 ms    | 14 s       |            116 |     0 |      0.652 |     -0.118 | 37 passed, 0 failed |
| capture_atdma_short_b   | B       | nominal | 3.1 ms    | 22 s       |            192 |     0 |      0.710 |          - | 33 passed, 0 failed |
| capture_atdma_short_b   | B       | fast    | 3.1 ms    | 17 s       |            192 |     0 |      0.710 |          - | 33 passed, 0 failed |
| capture_atdma_short_b   | B       | slow    | 3.1 ms    | 14 s       |            192 |     0 |      0.710 |          - | 33 passed, 0 failed |

Simulation times are wall-clock on a shared machine, three runs side by side.
Every readback word inside every window matched the model, and the SDRAM
model reported no violation in any run. The window registers agreed with
section 10.1 of the specification, the refusal bits and the window held
through a refused start, and in the memory reset cases the capture ended with
cause 2, the status read in the first control cycle after the reset showed
it, and the model saw the mode register loaded again.

### 5.3 Cause and Fix

At `c9bd134` every readback word failed, one 16-bit beat late. The read path
was moved one cycle earlier and the capture edge was centred on the read
budget (`f15201f`, `506c500`), which the top-level cases above confirm at both
ends of D. The capture unit test had kept a zero pad delay and a capture clock
2.0 ns after `clk_mem`, so it failed every readback against the corrected
path. It now carries the pad model of the top-level testbench, the 2.75 ns
read clock, and runs at all three settings.

Two faults of the RTL were found by the unit test on the way. A memory reset cleared
the data enable of `sdram_dq` at once, so with the reset 0.6 ns before the
SDRAM clock edge in a write burst the data pins changed 0.6 ns before that
edge. The unit test now places the reset there, and with the SDRAM
controller and pin registers of `585c413` it reports:

```
TB ERROR: memory reset during a capture: SDRAM pins changed 3400 ps after a clk_mem edge
TB ERROR: SDRAM input setup: write data changed 600 ps before the clock, 1500 ps needed
```

The controller now takes `rst_mem` through two flip-flops and resets on the
clock, and the enable follows the controller without a reset of its own, so
the pins change only on `clk_mem` edges and are idle five edges after the
assertion (specification, sections 8.3 and 10.4). With the reset inside a
burst, the status report sent just after the release still carried the ready
bit of the snapshot before the reset, so the control side could accept a start
before the SDRAM was initialized again. The store now clears its published
flags in reset. The unit test's own expectation for a start and a stop in one
write contradicted the rule. It now checks both
situations against the rule of the interface document, section 7.

The latency limits are those of the specification, section 10.6 (start reach
0.5 µs, stop reach 0.3 µs, write lag 1.0 µs). The unit test measures them
exactly, as listed in the following table (`bash tests/unit/capture/run.sh`
at `6607d39`, every corner alike).

| Quantity                               | Measured          | Limit  |
|----------------------------------------|-------------------|--------|
| First sample written after the start   | 0.120 to 0.149 µs | 0.5 µs |
| Last valid sample after a stop         | 0.017 to 0.035 µs | 0.3 µs |
| Oldest sample not counted, memory reset| 0.415 µs          | 1.0 µs |

The top-level checker places a sample at its ADC time plus the model's group
delay and a write at the rise of `spi_cs_n`, so it widens each limit by
0.5 µs. The OFDMA start then reads 0.940 µs against 1.0 µs, 0.8 µs above what
the unit test measures for the same path, which leaves that check 0.06 µs of
margin.

### 5.4 Not Checked

The placement error of the top-level checker has not been measured, only
bounded by the comparison above. The gate-level smoke case was not repeated
with a capture. The pin budget of section 12.5 rests on assumed figures.

## 6 ATDMA Delay and Read Margin

The runs of this section were made with ``D = 8``. Because the derived worst
case missed the read margin, D is 10 since `cc4b09f`; the short cases were run
again there and found D = 10 on every channel with a least margin of 2.2 ticks
(specification, section 12.3).

The checker finds the delay `D` of every ATDMA channel from the samples themselves, separately in every segment between sample-domain restarts and slips, and measures the least time from the store's tag write of a tick to the framer's read of its slot. The following short cases were run at commit `e7a02e7`, from the repository root:

```
python3 tests/run_case.py CASE --variant V --commit e7a02e7 --build build/rec --cases-out build/rec/cases
```

The results are listed in the following table. The count error is the sample count against the master at the snapshots of each segment.

| Case | Variant | ATDMA channels | Segments | D (ticks) | Least margin per segment (ticks) | Count error (samples) |
|---|---|---|---|---|---|---|
| `coincident_short` | A | 0-3 | 1 | 8 | 0.598 | -1 to 0 |
| `prefix_change_short` | A | 0-1 | 1 | 8 | 0.598 | -1 to 0 |
| `adc_loss_0p1us` | A | 0-1 | 2 | 8 | 0.598, 0.698 | -1 to 0, 1 to 2 |
| `adc_loss_0p45us` | A | 0-1 | 2 | 8 | 0.598, 0.648 | -1 to 0, 0 to 2 |
| `adc_loss_5us` | A | 0-1 | 2 | 8 | 0.598, 0.548 | -1 to 0, -2 to 0 |
| `prefix_change_loss_short` | A | 0-1 | 2 | 8 | 0.598, 0.698 | -1 to 0, 1 to 2 |
| `drift_short` (100 ppm fast) | A | 0-1 | 8 | 8 | 0.612, then 0.927 to 0.930 | -1 to 9, then 6 to 9 |
| `adc_loss_5us` | B | 0-1 | 2 | 8 | 0.598, 0.548 | -1 to 0, -2 to 0 |
| `drift_short` | B | 0-1 | 8 | 8 | as in A | as in A |
| `atdma_five_short` | B | 0-4 | 2 | 8 | 0.598, 0.548 | -1 to 0, -2 to 0 |
| `mixed_prefixes_40_b` | B | 0-9 | 1 | 8 | 0.598 | -1 to 0 |
| `coincident_short` | A5 | 0-3 | 1 | 8 | 0.598 | -1 to 0 |
| `adc_loss_5us` | A5 | 0-1 | 2 | 8 | 0.598, 0.548 | -1 to 0, -2 to 0 |
| `atdma_five_short` | A5 | 0-4 | 2 | 8 | 0.598, 0.548 | -1 to 0, -2 to 0 |

D is 8 ticks on every channel, in every variant and on both sides of every restart. The least margin always falls on channel 0, the first word of a pair window. The checker leaves out the ticks that the reset rule already excuses, and after a clock stop the ticks of the up to 0.87 µs before the loss is taken (48 samples in `adc_loss_0p1us`). Without that rule the 0.1 µs stop showed ten samples written up to 0.37 ticks after their read, because the count trails the master by the stopped 20 samples until the snapshot catches it, and those slots went out as zero.

`drift_short_slow` (the ADC 100 ppm slow) was run at `bcd9d20`, after the fix for one-sided drift was merged, in variants A and B with the command above and `--commit bcd9d20`. D was 8 ticks on both channels in all 8 segments. With the count 6 to 9 samples behind the master, the least margin fell to 0.202 ticks (19.7 ns) in every segment, 0.40 ticks below the locked cases, which confirms the count term of the specification, section 12.3.

The checker was seen to fail on the outputs of `atdma_five_short` in A5 with a model one tick late (`ATDMA delay D` found 7 ticks and `ATDMA sample values` failed) and with every store write moved 0.5 ticks later (`ATDMA read margin` 0.048 ticks against 0.1). The checker self-tests plant the same two faults.

## 7 Saturation

`saturation_short` adds two bursts of impulse noise, clipped by the ADC, to channel 0 (15 MHz) inside its symbols 1 and 3, and leaves channel 1 (55 MHz) in range. It was run at `e7a02e7` in variants A and B with the command of section 6. In both, symbols 1 and 3 of channel 0 left with header bit 43 set and matched the model, no FFT overflow occurred, and the reads 30 µs after the last symbol gave `CHANNEL_STATUS[3]` 1 and `SATURATIONS` 2 on channel 0 and 0 and 0 on channel 1, as the model predicts. `prefix_change_short` reads both registers of its three channels as 0.

The checker was seen to fail on the variant A outputs with a model that leaves the last 600 samples of a symbol out of its mark: symbol (0, 3) then failed on its overflow bit and `SATURATIONS` of channel 0 on 2 against 1.

## 8 Register Test

The case `registers` reads every register of the interface, section 5, after power-on, writes each writable one with three patterns, reads it back and restores it, writes read-only and unlisted addresses and reads them again, and reads the self-clearing bits as 0. The ADC clock stays off, so the sample domain stays in reset and its status is fixed. It was run at `e7a02e7` in variants A and B with the command of section 6, and took 26 s and 34 s of simulation. The following table gives the result by group.

| Group | Reads | Result |
|---|---|---|
| Power-on values (and the final values after every restore) | 194 | pass |
| Written registers read back | 313 | pass |
| Read-only registers ignore writes | 26 | pass |
| Unlisted addresses | 674 | pass |
| Capture registers, 0x300 to 0x31F | 96 | 20 wrong |

At `e7a02e7` the capture registers were not built, so they read 0: `CAPTURE_POST` did not reset to 1, and no written capture register read back. The capture unit was merged at `ce88ec0`, and at `bcd9d20` the case passed in both variants with every group, the 96 capture reads included. The checker was seen to fail on a `PREFIX` read changed from 0x18 to 0x19 in the log, and on the variant A log checked as variant B.

## 9 Sample Reset Copies

### 9.1 Check

The sample reset synchronizer sits in the shell with a lead tap, and every
shell unit with sample-domain loads takes its own copy of the reset from that
tap. The top-level testbench compares every copy with `rst_sample` in every
case (`sim/tb/README.rst`, section 7). The seven shell copies must release on
the edge that releases `rst_sample`, the core's copies one `clk_sample` edge
later, and the windows' own copies one edge after their core copy. Every copy must be asserted 1 ps after
`rst_sample` rises, with or without a running clock.

### 9.2 Bad Inputs

The check was run on the sample reset distribution of `79684fe` with the
testbench of `ea4f310`, from the repository root:

```
python3 tests/run_case.py coincident_short --variant A
python3 tests/run_case.py adc_loss_5us --variant A
```

Each edit of the following table was made in the working tree, run and
undone, with the window copies held to two edges
(`TB_WINDOW_RESET_LAG` 2), so that each run shows the edit alone
(section 9.3).

| Edit | Case | Result | First report |
|---|---|---|---|
| none | `coincident_short` | 29 passed, 0 failed | |
| framer copy set from `rst_sample` instead of the lead tap, so it releases one edge late | `coincident_short` | 26 passed, 3 failed | `shell sample reset copy 1 reads 1 at a falling clock edge, expected 0` at 60,473.634 ns |
| core copy 8 (FFT) set from core copy 0, so it releases one edge late | `coincident_short` | 26 passed, 3 failed | `core sample reset copy 8 reads 1 at a falling clock edge, expected 0` at 60,483.399 ns |
| capture copy made a plain flip-flop of the lead tap, so it is asserted on the next edge | `adc_loss_5us` | 28 passed, 3 failed | `shell sample reset copy 0 reads 0 after the root was asserted, expected 1` at 0.001 ns and at 452,640.001 ns with the clock stopped, then at the first falling edge after it returned |
| none | `adc_loss_5us` | 31 passed, 0 failed | |

The three failures of each bad run are the simulation's exit status, the
testbench assertions and the reset copy figures. No other check of the case
noticed the late framer or FFT copy.

### 9.3 Window Copies

Each window sets its `rst_front` and `rst_buffer` from the core's copy
`rst_copy[2c + 1]`, so they release two edges after `rst_sample`, one after
the core copy that sets them (specification, section 8.1). The check was
first written with one edge for them, and `make sim` then failed 23 of its 24
tests at `c876fa7` on exactly these copies (8 failures in A and 4 in B per
release of `rst_sample`) and on no other check. The register test passed,
because its ADC clock stays off and `rst_sample` is never released. That
rule was wrong, not the window, whose copies are unchanged and whose outputs
match the model in every case. The testbench now holds them to two edges
(`TB_WINDOW_RESET_LAG`), and with it all 24 tests of `make sim` passed in an
exported copy of `f205ff9`, whose design is that of `c876fa7`, in 20 min 44 s.

### 9.4 Unit Tests

`tests/unit/resetcopy` runs the check on a lead-tap synchronizer with one
copy of each kind through three releases, one of them requested while the
clock is stopped. The good copies pass, and a copy released an edge late or
early, or set only by the clock, is named in each of five runs. `make unit`
passed at `c876fa7` in 18 min 2 s and at `d37a967` in 13 min 26 s, each with
`make sim` running beside it. The
shell control unit test instantiates no shell, so its sample reset comes from
a synchronizer of its own and it has no copies to check.

## 10 Capture Starts Around a Sample Reset Release

Design review R18 found that a capture start accepted while the control
domain still saw the sample domain in reset could leave the capture unit
stuck. The fix of `921c888` refuses such a start with `CAPTURE_STATUS[7]`
and sends a stop after every start that the command crossing has taken. The
capture unit test `release` checks it, run from the repository root as
`tests/unit/capture/run.sh` does:

```
build/capture/unit/obj_base/tb_capture +test=release +sdram_output_ps=3500 +sdram_input_ps=1150 +delayg_tap_ps=25
```

A start is written in each control cycle from three before to seven after a
release of `rst_sample`, with the release moved by a quarter control cycle in
each of four phases, 44 starts in all. A start before the release must be
refused, and one more than three control cycles after it accepted, as the
interface specification, section 7, states. An accepted capture must still
run 5 µs later, on the sample side too, and end with cause 1 on a stop. After
every start a new capture must be accepted, complete with its window and be
read back. A start 20 µs into a 50 µs clock loss must be refused and leave
the last window in place.

The results are given in the following table. The unfixed unit is the merge
`abd98c3` with `rtl/shell/capture_regs.sv` of `b80df32`, built from a copied
source tree, and the fixed unit is `abd98c3` itself, both with the test of
`f205ff9`.

| Unit | Starts refused | Starts accepted | Errors | Result |
|---|---|---|---|---|
| unfixed | 0 | 44 | 112 | fail |
| fixed | 25 (up to 38.76 ns after the release) | 19 (from 49.94 ns after it) | 0 | pass |

On the unfixed unit every start before the release was accepted and ended at
once with cause 3, and so was the start during the clock loss. The start two
control cycles after a release in phase 3 was accepted in the last cycle in
which the control domain saw the reset, reached the writer before the write
buffer had reopened and was dropped there. The control side then showed a
running capture that no stop could end, and the next start and the readback
were refused:

```
[3018.313 us] TB ERROR: start 2 control cycles after a sample reset release, phase 3: time-out after 100 us waiting for the end of the stopped capture, CAPTURE_STATUS 00000201
[3020.733 us] TB ERROR: capture after a start 2 control cycles after a release, phase 3: CAPTURE_STATUS after the start reads 00000281, bits 0000008d should be 00000001
[3321.473 us] TB ERROR: capture after a start 2 control cycles after a release, phase 3: CAPTURE_CONTROL after readback was set reads 00000000, bits 00000004 should be 00000004
```

No start of the sweep left the writer running a capture that the control
side showed ended, which is the other outcome R18 describes, so the check
for it was never seen to fire. The stop that follows a start taken in the
cycle of the end is not reached either, because it needs a reset asserted
within a control cycle of an accepted start. A top-level start during a
clock loss was not run.

## 11 Full-Length Cases at the Closing Commits

Every full-length case was run again on the design of `538961e` and of
`543fbc3`, which change the core's timing structure (capture select, window
start and late-start logic, half-band range tests and reset copies) but no
output cycle, with the SDRAM model at nominal pad delays. From the repository
root, for each case and its variant:

```
python3 tests/run_case.py CASE --variant V --commit COMMIT --build BUILD --cases-out BUILD/cases --timeout 5400
```

The checker is that of `142c884`, whose ATDMA delay check decides a segment
whose few samples fit two delays by the zeros sent in it (section 6). On the
design of `7a3c827`, before that change, `drift_long_fast` and
`drift_long_slow` failed that check once each, on a segment of channel 0
that held one sample, (-2, -1), equal to the model's samples of two
neighbouring ticks, so that delays 9 and 10 both fit; the other checks,
every sample value included, passed. The checker of `142c884` passes both
runs on the same outputs with D = 10 in all 258 segments, and its self-tests
cover the decided and the undecided tie. The results of `538961e` are given
in the following table.

| Case | Variant | Checks | FFT cycles a symbol | Worst backlog (cycles) | Worst latency (µs) | OFDMA symbols | ATDMA samples | Simulation |
|---|---|---|---|---|---|---|---|---|
| `coincident` | A | 30 passed, 0 failed | 698 | 2,919 | 34.6 | 172 | 75,040 | 36 s |
| `prefix_change` | A | 31 passed, 0 failed | 698 | 2,535 | 31.4 | 175 | 41,083 | 38 s |
| `mixed_prefixes_40` | A | 30 passed, 0 failed | 698 | 2,375 | 29.5 | 182 | 83,722 | 42 s |
| `mixed_prefixes_40_b` | B | 31 passed, 0 failed | 698 | 1,775 | 27.8 | 93 | 206,735 | 35 s |
| `drift_long_fast` | A | 30 passed, 0 failed | 698 | 3,099 | 37.6 | 2,324 | 1,032,194 | 295 s |
| `drift_long_slow` | A | 30 passed, 0 failed | 698 | 3,099 | 37.6 | 2,324 | 1,032,002 | 319 s |
| `capture_ofdma` | A | 37 passed, 0 failed | 698 | 1,187 | 18.9 | 1,061 | 476,344 | 506 s |
| `capture_atdma_b` | B | 37 passed, 0 failed | 698 | 1,187 | 22.1 | 1,137 | 955,103 | 469 s |
| `capture_refusals` | A | 47 passed, 0 failed | 698 | 1,027 | 15.2 | 1,121 | 478,044 | 648 s |
| `capture_mem_reset` | A | 41 passed, 0 failed | 698 | 1,187 | 19.0 | 666 | 280,422 | 243 s |
| `registers` | A | 13 passed, 0 failed | - | - | - | - | - | 91 s |

The results of `543fbc3`:

| Case | Variant | Checks | FFT cycles a symbol | Worst backlog (cycles) | Worst latency (µs) | OFDMA symbols | ATDMA samples | Simulation |
|---|---|---|---|---|---|---|---|---|
| `coincident` | A | 30 passed, 0 failed | 698 | 2,919 | 34.6 | 172 | 75,040 | 33 s |
| `prefix_change` | A | 31 passed, 0 failed | 698 | 2,535 | 31.4 | 175 | 41,083 | 44 s |
| `mixed_prefixes_40` | A | 30 passed, 0 failed | 698 | 2,375 | 29.5 | 182 | 83,722 | 42 s |
| `mixed_prefixes_40_b` | B | 31 passed, 0 failed | 698 | 1,775 | 27.8 | 93 | 206,735 | 39 s |
| `drift_long_fast` | A | 30 passed, 0 failed | 698 | 3,099 | 37.6 | 2,324 | 1,032,194 | 482 s |
| `drift_long_slow` | A | 30 passed, 0 failed | 698 | 3,099 | 37.6 | 2,324 | 1,032,002 | 476 s |
| `capture_ofdma` | A | 37 passed, 0 failed | 698 | 1,187 | 18.9 | 1,061 | 476,344 | 1029 s |
| `capture_atdma_b` | B | 37 passed, 0 failed | 698 | 1,187 | 22.1 | 1,137 | 955,103 | 866 s |
| `capture_refusals` | A | 47 passed, 0 failed | 698 | 1,027 | 15.2 | 1,121 | 478,044 | 568 s |
| `capture_mem_reset` | A | 41 passed, 0 failed | 698 | 1,187 | 19.0 | 666 | 280,422 | 329 s |
| `registers` | A | 13 passed, 0 failed | - | - | - | - | - | 96 s |

Every case passed every check on both commits. The four cases of section 2 give
the symbols, FFT cycles, backlogs and latencies recorded there. The drift
cases compared 1,032,194 and 1,032,002 ATDMA samples, where the table of
section 4.3 gives 1,032,202 and 1,032,010 at `ede8d4e`; the difference of 8
samples in each was not traced. The capture cases' backlogs and latencies were not
recorded before. The simulation times of `543fbc3` are longer because the
runs shared the machine with eight full-size place-and-route runs. The
registers case reads every register of the interface specification over SPI;
its figures are those of section 8. The SDRAM pad delay corners of section 5
were not run again on these commits.

## 12 Full-Length Cases Under the Rewritten Shell

The SDRAM controller's power-up flags and the framer's `ATDMA_MISSED` count
changed in the shell after `543fbc3` (`1ce06f9`, `8b87a5e`, `137bcfa`), and
the checker gained the `ATDMA_MISSED`, disabled-slot and crossing checks
(`9f59491`). Every full-length case was run again on the design of `6757c0a`,
with the SDRAM model at nominal pad delays, eleven at a time on 15 cores, by
the command of section 11 with `--commit 6757c0a`.

| Case | Variant | Checks | FFT cycles a symbol | Worst backlog (cycles) | Worst latency (µs) | OFDMA symbols | ATDMA samples | Simulation |
|---|---|---|---|---|---|---|---|---|
| `coincident` | A | 31 passed, 0 failed | 698 | 2,919 | 34.6 | 172 | 74,955 | 26 s |
| `prefix_change` | A | 32 passed, 0 failed | 698 | 2,535 | 31.4 | 175 | 41,041 | 31 s |
| `mixed_prefixes_40` | A | 31 passed, 0 failed | 698 | 2,375 | 29.5 | 182 | 83,637 | 26 s |
| `mixed_prefixes_40_b` | B | 32 passed, 0 failed | 698 | 1,775 | 27.8 | 93 | 206,524 | 20 s |
| `drift_long_fast` | A | 31 passed, 0 failed | 698 | 3,099 | 37.6 | 2,324 | 1,032,109 | 238 s |
| `drift_long_slow` | A | 31 passed, 0 failed | 698 | 3,099 | 37.6 | 2,324 | 1,031,917 | 230 s |
| `capture_ofdma` | A | 38 passed, 0 failed | 698 | 1,187 | 18.9 | 1,061 | 476,323 | 391 s |
| `capture_atdma_b` | B | 38 passed, 0 failed | 698 | 1,187 | 22.1 | 1,137 | 955,060 | 363 s |
| `capture_refusals` | A | 48 passed, 0 failed | 698 | 1,027 | 15.2 | 1,121 | 478,023 | 394 s |
| `capture_mem_reset` | A | 42 passed, 0 failed | 698 | 1,187 | 19.0 | 666 | 280,401 | 245 s |
| `registers` | A | 13 passed, 0 failed | - | - | - | - | - | 106 s |

Every case passed every check. Symbols, FFT cycles, backlogs and latencies
equal those of section 11. Each case has one check more than in section 11
(`disabled ATDMA slots carry zero`), and the ATDMA sample counts are 21 to
211 lower. The checker of `6757c0a` with the model of `543fbc3`, run on the
link words of `coincident` from this run, compares 75,040 samples, and with
the model of `6757c0a` 74,955: since `9f59491` the model also leaves out the
ticks whose inputs (counts 20t - 422 to 20t) meet the span of an enable
change, about 21 ticks a channel and enable (85 in `coincident`, four
channels). The link words decode to the same 91,454 samples with either
checker. The SDRAM pad delay
corners of section 5 were not run again at full length; their short cases run
in CI.

## 13 Window Registers While a Capture Runs

The interface document (section 5.5) has the capture window registers read 0
from an accepted start until the capture ends. At `966d44c` the capture unit
test reads `CAPTURE_TRIGGER_ADDR`, `CAPTURE_START_ADDR`, `CAPTURE_LENGTH`,
`CAPTURE_TIME_LO` and `CAPTURE_TIME_HI` after every accepted start, between
two `CAPTURE_STATUS` reads that show the capture running. Most of those starts
follow a finished window, so the reads also show that the old values are
cleared. The one-sample capture with `CAPTURE_POST` 0 is left out, because it
ends about 0.6 µs after its start, before the reads are done. The refusal
cases read the same five registers at the pins after their first status read
of the running capture.

The check was run on `966d44c` and on a copy of it whose start sets the
trigger address to all ones (`result_trigger_addr <= '1` at the accepted
start in the capture registers), with the results in the following table.

| Run | Design | Result |
|---|---|---|
| `bash tests/unit/capture/run.sh` | `966d44c` | 6 runs pass, 2,453 words read back (2,383 before, because the stop and reset phases now wait from a start that returns 0.6 µs later) |
| `bash tests/unit/capture/run.sh` | trigger address set at the start | every one of the 6 runs fails on `CAPTURE_TRIGGER_ADDR while the capture runs is 8388607` |
| `capture_refusals_short`, A | `966d44c` | 49 passed, 0 failed |
| `capture_refusals_short`, A | trigger address set at the start | 47 passed, 1 failed: `CAPTURE_TRIGGER_ADDR 7fffff` while the capture runs |
| `capture_refusals`, A, full length | `966d44c` | 49 passed, 0 failed, 1,121 symbols and 478,023 ATDMA samples bit-exact, FFT 698 cycles, backlog 1,027 cycles, latency 15.2 µs, 388 s |

The planted run of the short case was made without `--commit` and has no
export check, so it counts one check fewer. In the top-level cases the window
registers already read 0 before the start, since it is the first capture after
reset, so they show the start setting a value but not the clearing of an old
one. The unit test covers the clearing.

## 14 Not Run

Variant A5 was built but not simulated. The EVM was measured on the model, not
on the RTL's output, and the RTL matches the model bit for bit on these cases.
The gate-level smoke case and the planted-fault run were not repeated with the
SDRAM model on the pins.
