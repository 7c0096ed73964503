# Top-Level Cases at Full Length

## 1 Run

The three full-length OFDMA cases and two variant B runs were simulated on the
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

## 4 Not Run

Variant A5 was built but not simulated. The EVM was measured on the model, not
on the RTL's output, and the RTL matches the model bit for bit on these cases.
