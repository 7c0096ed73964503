# Top-Level Cases at Full Length

## 1 Run

The three full-length OFDMA cases and one variant B run were simulated on the
real top level under Verilator and checked against the bit-exact model at the
link pins. Commit `3942663`, from the repository root:

```
python3 tests/run_case.py coincident        --commit HEAD --build build/lead/final
python3 tests/run_case.py prefix_change     --commit HEAD --build build/lead/final
python3 tests/run_case.py mixed_prefixes_40 --commit HEAD --build build/lead/final
python3 tests/run_case.py mixed_prefixes_40 --variant B --commit HEAD --build build/lead/final
```

Each case runs four OFDMA channels and two to four ATDMA channels on locked
clocks with a 15 dB ADC back-off. The coincident case places the last samples of one symbol
of every channel on one sample cycle, at prefix 24, again and again. The
prefix-change case carries accepted changes in both directions and one refused
late change. The mixed case slides prefixes of 24 to 160 past each other for at
least 40 symbols a channel.

## 2 Results

Every OFDMA bin of every symbol matched the model, as the following table shows.

| Case (variant A)   | Simulated | Symbols | FFT cycles a symbol | Worst backlog (cycles) | Worst latency (µs) | Result |
|--------------------|-----------|---------|---------------------|------------------------|--------------------|--------|
| coincident         | 2,261 µs  | 172     | 698                 | 2,919                  | 34.6               | 26 passed, 0 failed |
| prefix_change      | 2,413 µs  | 175     | 698                 | 2,535                  | 31.4               | 26 passed, 0 failed |
| mixed_prefixes_40  | 2,473 µs  | 182     | 698                 | 2,375                  | 29.5               | 26 passed, 0 failed |

The limits are 1,048 cycles a symbol (900 targeted), a backlog of 4,192 cycles
for four coincident symbols and 100 µs from a symbol's last sample at the ADC
pins to its last bin at the link pins. Every case also checked zero FFT bank
conflicts, zero count slips on locked clocks, every frame CRC, the ATDMA slot
positions and every ATDMA sample against the model. Each took 6 to 8 s of
simulation.

The variant B run reused the four-channel case, so the checker reported the two
channels that variant B does not carry as missing (2 failed). Its two carried
channels matched on all 95 symbols, with a worst backlog of 1,823 cycles and a
worst latency of 28.3 µs. A two-channel full-length case for variant B was not
run.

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

## 4 Not Run

Variant A5 was built but not simulated. The EVM was measured on the model, not
on the RTL's output, and the RTL matches the model bit for bit on these cases.
