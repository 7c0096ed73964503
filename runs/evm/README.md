# OFDMA EVM on the Bit-Exact Model

## 1 Run

The run feeds a 12-bit ADC stream through the bit-exact channelizer, receive window, derotation and FFT, and measures recovered 1024-QAM subcarriers against the transmitted points. It was made from the repository root with:

```
PYTHONPATH=model python3 -m ashcroft_model.evm_run --budget
```

Each scenario carries the wanted channel (960 subcarriers), a neighbouring OFDMA channel 10 dB stronger per subcarrier whose nearest subcarrier sits 13.6 MHz from the wanted centre, and one further OFDMA channel at the wanted level. The neighbour has its own prefix (96) and symbol timing. The composite is quantized with its RMS 15 dB below the ADC full-scale peak. The first four symbols of the wanted channel are QPSK probes at the mean 1024-QAM power, and the per-subcarrier gain is estimated from them only. EVM is measured over the following 60 symbols. The limit of -45 dB is applied to the mean over all subcarriers and to the worst subcarrier alone.

## 2 Results

Every scenario met the limit, as the following table shows.

| Scenario | m | Prefix | Roll-off | Neighbour | EVM (dB) | Worst subcarrier (dB) |
|---|---|---|---|---|---|---|
| m1200_p24_above  | 1200 | 24  | 8  | above | -54.1 | -48.0 |
| m1200_p24_below  | 1200 | 24  | 8  | below | -55.7 | -48.8 |
| m1200_p160_above | 1200 | 160 | 56 | above | -54.5 | -48.8 |
| m1200_p160_below | 1200 | 160 | 56 | below | -56.2 | -49.2 |
| m600_p61_above   | 600  | 61  | 24 | above | -54.4 | -47.1 |
| m2400_p97_below  | 2400 | 97  | 32 | below | -54.6 | -48.7 |
| m2400_p40_above  | 2400 | 40  | 16 | above | -54.5 | -49.2 |
| m3400_p128_below | 3400 | 128 | 48 | below | -54.4 | -47.8 |
| m1200_hb2_alias  | 1200 | 24  | 8  | at 81.2 MHz | -56.1 | -49.4 |
| m1200_hb1_image  | 1200 | 24  | 8  | at 72.4 MHz | -56.0 | -50.6 |

The last two scenarios check the first two half-bands. A channel 10 dB stronger at 81.2 MHz sits 51.2 MHz above the wanted, on the alias band of HB2, and one at 72.4 MHz puts its negative-frequency image on the alias band of HB1. Their terms were -71.7 dB and -70.6 dB. Below 30.0 MHz there is no room for a full 24 MHz neighbour, so the lower neighbour of the m = 1200 scenarios is 448 subcarriers wide, still 10 dB above the wanted per subcarrier. The last lines of the report were:

```
headroom: wanted alone at 12 dB back-off, 12 symbols, peak bin 21583 of 32767, 22 ADC samples clipped, 0 symbols saturated
10 scenarios, 0 failures, limit -45.0 dB
```

## 3 Error Budget

Each term is the power of the difference between two runs that differ in one source only, over the power of the sent points, after the same per-subcarrier gain. The floating-point runs use the same taps and scaling as the bit-exact chain. The terms of the least favourable scenario (m1200_p24_above) are listed below.

| Term | Source of the difference | EVM (dB) |
|---|---|---|
| ADC quantization at 15 dB back-off  | float chain on ADC codes against unquantized input | -57.7 |
| Neighbour alias and other channels  | float chain with and without the other channels | -60.0 |
| Filter ripple and ISI               | float chain, wanted alone, against the sent points | -60.0 |
| NCO tables                          | 18-bit octant tables against exact phasors | -101.2 |
| Channelizer and window rounding     | bit-exact window output against the float chain | -78.0 |
| FFT rounding                        | 18-bit FFT against a float FFT of the same input | -69.9 |
| 16-bit output                       | output rounding and saturation | -74.0 |
| Total (bit-exact chain)             | | -54.1 |

The terms add in power to -54.1 dB, the measured total. No term of another scenario is more than 1 dB worse than here. The neighbour term is spread over the band as an average, but its alias reaches -53 dB on the few subcarriers nearest the band edge facing away from the neighbour, where the final half-band has its 62.7 dB minimum. The ripple term comes from the far tails of the 111-tap half-band, which outlast the part of the prefix left after both roll-offs, so it is nearly the same at prefix 24 and prefix 160. The worst subcarriers are at the band edges, where alias, tails and quantization each lie between -53 and -58 dB.

## 4 Filters and Multipliers

The filter figures below come from `python3 model/gen_coeffs.py --report` and the ATDMA design.

| Filter | Taps | Shift | Stopband start | Rejection (dB) | Multipliers per channel |
|---|---|---|---|---|---|
| Mixer (two samples a cycle)      | | 11 | | | 4 |
| HB1, 204.8 to 102.4 MS/s        | 11  | 11 | 90.4 MHz | 80.2 | 0 (10 CSD digits) |
| HB2, 102.4 to 51.2 MS/s         | 19  | 12 | 39.2 MHz | 75.1 | 0 (15 CSD digits) |
| HB3, 51.2 to 25.6 MS/s          | 111 | 17 | 13.6 MHz | 62.7 | 14 |
| Receive window and derotation    | | 17 | | | 2 |
| FFT (shared)                     | | 1 per pass, output 1 | | | 24 |
| ATDMA CIC, order 4, by 10        | 37 | 14 | 17.28 MHz | 59.6 | 0 |
| ATDMA matched filter, RRC 0.25   | 39 | 23 | 4.0 MHz | 41.0 | 4 |
| ATDMA mixer                      | | 11 | | | 4 |

An OFDMA channel therefore uses 18 multipliers in its channelizer and 2 in its window unit, and an ATDMA channel uses 8.

## 5 Cause and Fix

The first full run estimated the gain from the first four 1024-QAM symbols. Subcarriers whose training points were inner constellation points got a noisy gain, and one scenario missed the limit on its worst subcarrier. The first symbols now carry QPSK probes of the same mean power, which is how a headend trains its equalizer. The mean EVM did not move, as the following table shows.

| Scenario | Training | EVM (dB) | Worst subcarrier (dB) |
|---|---|---|---|
| m2400_p40_above | four 1024-QAM symbols | -54.4 | -44.7 (fail) |
| m2400_p40_above | four QPSK probes      | -54.5 | -49.2 |

An earlier trial gave the neighbour a transmit roll-off of 16 samples. Its own spectral skirt then reached -41 dB on the wanted subcarriers next to it, which is a property of that transmitter and not of this receiver. The scenarios use a roll-off of 56 for the neighbour, whose skirt stays below -54 dB there.

## 6 Not Covered

The run does not include ADC thermal noise, clock jitter or a sample clock offset, and it places the neighbour no closer than 13.6 MHz to the wanted centre. A neighbour whose subcarriers enter the 12.0 to 13.6 MHz transition band is passed by the final half-band at up to 0 dB, so such placements are outside what this run shows. The ATDMA chain was checked separately for its own MER (-41.1 dB with an ideal root-raised-cosine transmitter) and is not part of this run.
