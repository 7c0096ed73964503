# Variants A and B after the Size Cuts: Placed, Not Routed

## 1 Changes

The design was cut in three steps, each checked bit-exact by the unit tests and
the short top-level cases. The final half-band keeps its history in block RAM
instead of banked distributed RAM and needs no operand rotation (`59efff5`).
The window's prefix store and taper table and the ATDMA channel's comb history
and filter stores followed (`e9d7c78`, `460edb5`). The operand and product
registers of the multipliers moved into the DSP blocks wherever timing allowed
(`6ca7580`, `574fdb0`, `29edb81`). The packed designs are given in the following
table (nextpnr `--pack-only`, `make pack`).

| Commit | Variant | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| `0f5c458` | A | 65,181 (78%) | 55,491 (66%) | 86 | 136 |
| `59efff5` | A | 56,456 (67%) | 53,319 (64%) | 146 | 136 |
| `59efff5` | B | 56,608 (68%) | 54,973 (66%) | 108 | 144 |
| `390336c` | A | 51,680 (62%) | 53,197 (64%) | 178 | 136 |
| `390336c` | B | 49,760 (59%) | 54,667 (65%) | 172 | 144 |
| `f3c4fa5` | A | 51,341 (61%) | 46,453 (56%) | 178 | 136 |
| `f3c4fa5` | B | 49,416 (59%) | 45,351 (54%) | 172 | 144 |

At `f3c4fa5` synthesis counts about 47,200 LUT4 equivalents for variant A and
46,300 for variant B (specification, section 11), against estimates of 45,300
and 46,900. The packer adds the RAM-write LUTs and pass-through LUTs on top.

## 2 Runs

Every run used nextpnr-ecp5 0.11.1 with `--placer static --router router2` on
seed 1 and the committed strips (the Makefile's full-size rule, fill 0.7),
unless the table says otherwise. The command was the full-size rule's:

```
python3 flow/floorplan.py --netlist build/syn/top_A.json --out build/pnr/regions.json
FLOORPLAN_REGIONS=build/pnr/regions.json nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json build/syn/top_A.json --lpf constraints/ashcroft.lpf --placer static --router router2 \
  --pre-place flow/nextpnr_floorplan.py --seed 1 --router2-heatmap build/pnr/A/heat \
  --report build/pnr/A/report.json --detailed-timing-report --write build/pnr/A/routed.json
```

The single-channel build came from `make OFDMA_S=1 ATDMA_S=1 build/syn/top_S.json`.
The strip variants of the table (fill 0.45, a top strip, the freed units, the
unused enclosed sites, the ATDMA bank's region) were made with edited copies of `flow/floorplan.py` and
`flow/nextpnr_floorplan.py` that are not committed, because none of them
helped. The overuse is the count of overused wires
that router2 reports after each iteration. Each run was stopped by hand once it
was clear that it was not converging, so no routed full-size netlist exists.

| Commit | Variant | Placement or router | Least overuse (iteration) | Last (iteration) |
|---|---|---|---|---|
| `0f5c458` | A | strips | 20,723 (7) | 20,723 (7) |
| `0f5c458` | A | no strips, seed 2 | 22,507 (9) | 24,143 (11) |
| `0f5c458` | 3 OFDMA, 4 ATDMA | strips | 11,054 (13) | 11,535 (15) |
| `59efff5` | A | strips | 9,707 (15) | 10,209 (17) |
| `59efff5` | A | strips, seed 2 | 9,075 (16) | 10,211 (20) |
| `390336c` | A | strips | 11,145 (14) | 11,508 (16) |
| `390336c` | A | strips at fill 0.45 | 48,512 (5) | 48,512 (5) |
| `390336c` | A | no strips | 24,334 (7) | 25,117 (8) |
| `390336c` | A | trackers and timestamp in a top strip | 35,840 (4) | 35,840 (4) |
| `390336c` | B | strips | 5,854 (17) | 15,942 (35) |
| `f3c4fa5` | A | strips | 12,577 (12) | 13,897 (16) |
| `f3c4fa5` | A | strips, seed 2 | 15,996 (11) | 16,470 (13) |
| `f3c4fa5` | A | strips, seed 3 | 14,706 (9) | 14,706 (9) |
| `f3c4fa5` | A | no strips | 29,355 (6) | 29,620 (7) |
| `f3c4fa5` | A | strips, `--no-tmdriv` | 19,205 (7) | 20,306 (9) |
| `f3c4fa5` | A | strips, `--router2-alt-weights` | 15,131 (20) | 15,131 (20) |
| `f3c4fa5` | A | strips, multiplier and EBR sites inside a strip's box left unused | 14,821 (11) | 14,821 (11) |
| `f3c4fa5` | A | trackers and configuration receivers free in the core | 23,152 (8) | 23,218 (9) |
| `f3c4fa5` | A | analytic placer, no strips | 25,640 (7) | 25,708 (8) |
| `f3c4fa5` | A | strips, ATDMA bank kept to columns 0 to 64 | 22,757 (7) | 22,757 (7) |
| `f3c4fa5` | B | strips | 6,181 (17) | 7,445 (22) |
| `f3c4fa5` | B | trackers and configuration receivers free in the core | 11,807 (13) | 11,807 (13) |

The analytic placer (`--placer heap`) found no legal placement of variant A
at `390336c` with the strips at its default density, or at a density of 0.7
with or without them. At `f3c4fa5` it placed the design without the strips at
its default density, and router2 stalled as the table shows. The failures read:

```
ERROR: Unable to find legal placement for cell 'u_shell.u_regfile.ts_sync_value_TRELLIS_FF_Q_31'
of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
```

Router1 on the `390336c` placement of variant A left 223,101 of about 242,000
arcs after 57,000 iterations with the strips, and 147,276 after 242,000 without
them, and on the `f3c4fa5` placement 203,567 after 90,000 iterations at about a
minute for each thousand. It was stopped each time. The router2 log of the
`f3c4fa5` run of variant A, seed 1, reads:

```
Info:     iter=1 wires=1086652 overused=81261 overuse=98842 archfail=NA
Info:     iter=5 wires=1169055 overused=21250 overuse=21787 archfail=NA
Info:     iter=10 wires=1198404 overused=13198 overuse=13532 archfail=NA
Info:     iter=12 wires=1206559 overused=12577 overuse=13045 archfail=NA
Info:     iter=16 wires=1220210 overused=13897 overuse=14419 archfail=NA
```

The placer's estimates of the sample clock after placement were 54 to 87 MHz
against 102.4 MHz, and 78, 87 and 76 MHz for variant A at `f3c4fa5` on seeds 1
to 3.

## 3 Congestion

The router2 heat maps (`--router2-heatmap`) place the overuse as follows.

- At `0f5c458` the final half-band held 28% of the congestion after iteration 4,
  on its banked RAM, the operand rotation, the products and the coefficients.
  The block RAM history removed that hot spot.
- At `f3c4fa5` the overuse of variant A sits along the link strip on the right
  edge, where the ATDMA channels are placed against the strip, and in the host
  strip along the bottom edge, where the trackers, the register file and the
  configuration receivers share ten rows.
- A single-channel build of `f3c4fa5` (one OFDMA and one ATDMA channel, 31%
  of the LUTs and 26% of the flip-flops) routes both ways. With the committed
  strips router2 needs 151 iterations, without them 93. With the trackers and configuration
  receivers placed freely in the core it had not converged after 130
  iterations (109 overused wires) and was stopped.

The routed single-channel builds gave the following figures in MHz. Neither
has a hold violation, and the crossing check lists every crossing within its
bound on both.

| Single channel, `f3c4fa5` | Sample (102.4) | Link (120) | Control (50) | Router2 iterations |
|---|---|---|---|---|
| Committed strips | 82.79 | 90.54 | 66.16 | 151 |
| No strips | 92.72 | 118.37 | 73.45 | 93 |

Lines of the crossing check on the build without strips:

```
C1       control   sample    snapshot count                    48    48  skew to strobe     0.71     9.77  pass
C3       control   sample    descriptor RAM read              720   720  delay              5.79     9.77  pass
C8       sample    link      header RAM read                   92    92  delay              2.95     8.33  pass
result: every crossing listed and within its bound
```

## 4 Cause

The total size is not the only cause. Variant A came down from 56,456 to 51,341
LUTs and from 53,319 to 46,453 flip-flops between `59efff5` and `f3c4fa5`, and
router2 stalled at about the same overuse. The strips concentrate part of it:
in the full design the overuse sits in and beside them, and even the
single-channel build, on seed 1, needs 60% more router iterations and loses
10 MHz on the sample clock and 28 MHz on the link clock with them. Without the strips the
shell mixes into the middle of the full design and the overuse is two to three
times higher, so the strips are not simply to be dropped. Freeing the trackers
and configuration receivers raised the overuse of the full design.

The remaining levers are a shell floorplan that gives the control units a
compact area instead of a ten-row strip along the whole bottom edge, further
cuts in flip-flops (the ATDMA channel still holds about 1,900 and the
channelizer about 5,200), and the shell's trackers, which take about 4,600
LUT4 equivalents against the 2,000 estimated for the timestamp and scheduler.

## 5 Not Checked

No full-size run produced a routed netlist, so the routed timing of every
clock, hold, the crossing bounds, the bitstream and the shell comparison of the
two variants remain unchecked for variants A and B. The timing check reads the
hold count of nextpnr's analysis, and both checks were run on the routed
single-channel builds of section 3.

## 6 Picture

`variant-a-placement.png` shows the placement of variant A at `f3c4fa5`, seed
1, with the committed strips (shell orange, core blue, darker tiles hold EBRs
and multipliers). It was written from `nextpnr --no-route --write placed.json`
by `flow/placement_png.py`.
