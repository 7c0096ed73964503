# Variant A, first placement: not legalizable

Commit `c98714e`, variant A (four OFDMA channels, ATDMA not yet built),
`make build/pnr/A/seed1/timing.txt` with `--placer static --seed 1`, and a
second attempt with `--placer heap --seed 1 --no-route` on the same netlist.
No floorplan constraints were applied.

## Result

Both placers stopped before routing. The static placer spent about 20 minutes
in strict legalization and gave up:

```
Info: Strict legalising 73166 cells...
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

The analytic placer failed on a flip-flop of the final half-band:

```
ERROR: Unable to find legal placement for cell 'u_core.g_ofdma[0].u_channelizer.u_hb3.correction_TRELLIS_FF_Q_6'
of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
```

The packed design is given in the following table.

| Cell         | Used   | Available | Share |
|--------------|--------|-----------|-------|
| TRELLIS_FF   | 68,861 | 83,640    | 82%   |
| TRELLIS_COMB | 54,860 | 83,640    | 65%   |
| DP16KD       | 78     | 208       | 37%   |
| MULT18X18D   | 104    | 156       | 66%   |

## Cause

The flip-flop count, not the LUT count, fills the device. Each slice holds two
flip-flops that share clock, clock enable and set/reset, so 82% of the
flip-flops with many distinct control sets leaves the legalizer no room. A
hierarchical synthesis of one channelizer showed where they sit:

| Block                              | Flip-flops |
|------------------------------------|------------|
| Final half-band (111-tap history, operand, product and sum registers) | 7,092 |
| Its two adder trees                | 644        |
| First and second half-bands with their adder trees | 3,200 |
| NCO                                | 287        |
| Mixer, label and side-band delays  | 2,053      |

Four channelizers hold about 46,000 flip-flops. Adding the ATDMA bank
(about 2,300 per channel) brings the packed design to 79,407 (95%).

## Fix

The channelizer history and side-band delays move to LUT RAM and its pipeline
registers are thinned, with the FFT and window units trimmed as well, so the
whole design comes to well under three quarters of the flip-flops. The shell
is also confined to edge strips by the floorplan hook, which keeps packer
clusters in one region. The next full-size run records the outcome.

## Not checked

No routing, timing or bitstream was produced by this run.
