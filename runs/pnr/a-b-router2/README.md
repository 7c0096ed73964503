# Variants A and B, Full Size: Placed, Not Routed

## 1 Runs

After the flip-flop cuts the whole design places. The runs below used
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static` with the
committed constraint file and no floorplan hook. Each was stopped by hand once
its router had shown that it was not converging, so no routed netlist, timing
report or bitstream exists.

| Build | Commit | Netlist | Runs |
|---|---|---|---|
| Flat | `848fcf3` | synthesis flattened by the SystemVerilog reader | A seeds 1 to 4, B seed 1, router2 |
| Flat, router1 | `6a09ece` | as above | A seed 1, B seed 1 |
| Hierarchical | `86b40b1` | shell and core synthesized with their hierarchy kept | A seeds 1 and 2, B seed 1, router2 |
| Single channel | `86b40b1`, `6e5a576` | one OFDMA and one ATDMA channel, for diagnosis only | one run each, routed |
| Floorplanned | `6b624dc` | hierarchical, shell confined to edge strips | A and B seed 1, router2 |

The packed designs are given in the following table.

| Build | Variant | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| Flat | A | 61,243 (73%) | 51,591 (62%) | 86 | 136 |
| Flat | B | 57,287 (68%) | 51,586 (62%) | 78 | 144 |
| Hierarchical | A | 65,193 (78%) | 55,463 (66%) | 86 | 136 |
| Hierarchical | B | 60,976 (73%) | 56,045 (67%) | 78 | 144 |

## 2 Results

Placement took about 9 minutes a seed. The placer's estimates after placement
are listed below in MHz.

| Build, variant, seed | Sample (102.4) | Link (120) | Control (50) |
|---|---|---|---|
| Flat A 1 | 50.9 | 124.5 | 64.5 |
| Flat A 2 | 63.1 | 121.4 | 56.3 |
| Flat A 3 | 57.6 | 138.5 | 49.7 |
| Flat A 4 | 59.0 | 105.8 | 63.8 |
| Flat B 1 | 69.0 | 103.4 | 54.9 |
| Hierarchical A 1 | 64.0 | 134.2 | 58.6 |
| Hierarchical A 2 | 64.8 | 106.1 | 57.2 |
| Hierarchical B 1 | 63.3 | 122.3 | 53.1 |

Router1 left 232,000 arcs unrouted after 13 minutes on variant A and was
stopped. Router2 reached 12,000 to 15,000 overused wires within about ten
iterations on every seed, and from there the overuse grew again:

```
A seed 2:  iter=7  overused=14612   iter=12 overused=12523   iter=17 overused=17246
A seed 4:  iter=6  overused=24265   iter=11 overused=24315   iter=14 overused=29811
B seed 1:  iter=5  overused=20440   iter=10 overused=14732   iter=13 overused=15874
```

The hierarchical builds fared no better (A seed 1 at 30,367 overused wires in
iteration 16, B seed 1 at 26,197 in iteration 18), nor did the analytic placer
with its density capped at 0.7 (`--placer heap --placer-heap-beta 0.7`, flat
variant A, 34,315 in iteration 9).

The single-channel build (29% of the flip-flops) routed in 169 s of router2
and reported:

```
ERROR: Max frequency for clock '$glbnet$clk_sample': 94.38 MHz (FAIL at 102.42 MHz)
Info: Max frequency for clock '$glbnet$u_shell.clk_link': 121.02 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock '$glbnet$u_shell.clk_ctrl': 68.45 MHz (PASS at 50.00 MHz)
```

Its sample-clock critical path was one route of 9.91 ns from the channelizer's
reset copy to a data input of the final half-band, which reads the reset as
data to clear its history store.

## 3 Cause

The design is larger than the specification's estimates (61,000 against about
45,000 LUTs for variant A), and at 73 to 78% of the logic with wide
multiplexed buses (the final half-band's operand rotators, the FFT crossbars
and the 288-bit buffer read bus) the router cannot clear the congestion.

The pre-route estimate of the sample clock had two causes. Synthesis of the
flattened design merged the identical valid and reset registers of the four
channelizers into single flip-flops that drove 2,600 to 7,800 loads across the
die. Keeping the hierarchy in synthesis removes that merging and raises the
estimate from about 51 to 64 MHz, at a cost of about 4,000 LUT4. The reset that
units read as data is the second cause, as the single-channel run shows.

The same single-channel build after the channelizer's per-stage reset copies
(`6e5a576`) routed in 171 s and moved the sample-clock path into the FFT
butterfly's saturation, of which 7.0 of 10.1 ns are routing:

| Clock, MHz | Before (`86b40b1`) | After (`6e5a576`) |
|---|---|---|
| Sample (102.4) | 94.38 | 99.05 |
| Link (120) | 121.02 | 105.39 |
| Control (50) | 68.45 | 70.21 |

The link clock's new limit is a route of 5.34 ns inside the output buffer's
word packer, so it depends on placement rather than logic depth.

Last, both variants at `6b624dc` were placed with the floorplan hook, which
keeps the shell in edge strips beside its banks (`doc/pinout.rst`, section 4.2),
and routed with router2. The floorplan raised the placer's estimates but did
not make the design routable:

| Variant, seed 1, floorplan | Sample (102.4) | Link (120) | Control (50) | Router2 |
|---|---|---|---|---|
| A | 83.2 | 103.4 | 59.5 | 18,484 to 19,101 overused wires in iterations 11 to 13 |
| B | 71.7 | 108.3 | 55.5 | 17,730 to 18,225 in iterations 9 to 11 |

## 4 Fixes

The following changes are in the repository:

- Synthesis keeps the hierarchy of shell and core (`86b40b1`).
- Each core unit takes its own reset copy (`986eb1d`), and each filter stage of
  the channelizer takes its own (`6e5a576`).
- Full-size runs use router2.
- The floorplan hook raises the sample-clock estimate of variant A from about
  64 to 83 MHz, and the Makefile's full-size target now applies it.

Still needed, in order: fewer LUTs in the channelizer (it is about twice its
estimate) and in the ATDMA channel, so that the design comes near the
estimated 45,000 LUTs; registered unit boundaries on the buses that cross the
die (ADC stream, descriptors, buffer read bus, bin stream).

## 5 Not Checked

No run produced a routed full-size netlist, so routed timing, hold, the
crossing delays, the bitstream and the shell comparison between variants are
all unchecked.

## 6 Pictures

`single-channel-placement.png` shows the routed single-channel build at
`6e5a576` (shell orange, core blue, darker tiles hold EBRs and multipliers).
Without the floorplan hook the placer puts the shell in the middle of the die,
away from its banks. `variant-a-placement.png` shows a placement of variant A
at `86b40b1` (seed 1, not routed).
