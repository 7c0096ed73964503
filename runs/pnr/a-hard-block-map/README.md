# Variant A Placed and Routed: Hard-Block Map and Compact Shell Strips

## 1 Result

Variant A routes. The full-size rule (`make build/pnr/A/seed1/timing.txt`)
was run at commit `582b005` in a detached worktree of that commit, with a
build folder of its own under `/var/cache`. The synthesized netlist is that of
the RTL at `f3c4fa5`, which is unchanged since. The rule placed with
`--placer static` on seed 1, routed with router2 in 86 iterations (450 s of
router time), wrote the routed netlist, the report and the bitstream, and ran
the timing and crossing checks. The last invocation, which reused the
synthesized netlist of an earlier one in the same build folder, took 1,054 s
from the row map to the bitstream.

| Clock | Achieved (MHz) | Required (MHz) | Result |
|---|---|---|---|
| Sample, `clk_sample` | 79.59 | 102.43 | missed |
| Link, `clk_link` | 110.68 | 120.03 | missed |
| Control, `clk_ctrl` | 60.43 | 50.00 | met |
| Reference, `ref_clk` | 262.33 | 25.00 | met |
| Memory, `clk_mem` | 1,375.52 | 125.00 | met |

The required column is the constraint that nextpnr timed each clock against.
nextpnr reports no hold violation after routing. The crossing check lists
every crossing of the design (C1 to C22, 47 rows) within its bound. The
timing check of commit `fe12ea9`, which also fails any clock constrained below
the specification's frequency, was run by hand on the same report and log and
gave the same table. Both missed clocks are in the README's known issues.

Utilization (nextpnr, routed):

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT sites) | 51,341 | 83,640 | 61% |
| TRELLIS_FF | 46,453 | 83,640 | 55% |
| DP16KD | 178 | 208 | 85% |
| MULT18X18D | 136 | 156 | 87% |
| TRELLIS_RAMW | 548 | 10,455 | 5% |

Report excerpts (`build/pnr/A/seed1/nextpnr.log`, `timing.txt` and
`crossings.txt` of the run above):

```
Info:     iter=1 wires=1054777 overused=75697 overuse=94294 archfail=NA
Info:     iter=10 wires=1118358 overused=4950 overuse=4970 archfail=NA
Info:     iter=40 wires=1131463 overused=55 overuse=55 archfail=NA
Info:     iter=86 wires=1131924 overused=0 overuse=0 archfail=0
Info: Router2 time 450.10s
Info: Routing complete.
hold violations after routing: 0
C1       control   sample    snapshot count                    48    48  skew to strobe     1.26     9.77  pass
C2       control   sample    configuration bundle             584   584  delay              2.93    40.00  pass
C3       control   sample    descriptor write pointer          12    12  skew               0.74     9.77  pass
result: every crossing listed and within its bound
```

The critical paths of the two missed clocks, from the same log:

```
clk_sample: 0.40 clk-to-q  u_core.g_reset[3].u_replica.rst_out (92,37)
            4.06 routing   u_core.rst_copy[3] (92,37) -> (53,65)
            2.60 routing   u_core.g_ofdma[1].u_window.enable... (53,65) -> (47,65)
            ...  carry chain of u_core.g_ofdma[1].u_window.desc_ready ...   12.56 ns in all
clk_link:   0.40 clk-to-q  u_shell.u_framer.stage3 (111,30)
            3.27 routing   u_shell.u_framer.ob_data... (111,30) -> (111,28)
            2.49 routing   u_shell.u_framer.ob_data... (111,28) -> (111,25)
            1.89 routing   ... (111,29) -> (111,53)  to atdma_missed_count CE   9.03 ns in all
```

The sample clock's worst path starts at a reset replica placed 39 columns and
28 rows from the window it resets, where the reset is read as data by the
window's enable logic. The link clock's worst path spends 5.8 ns on routes of
two and three tiles inside the link strip, which is the mark of a congested
strip.

## 2 Cause of the Earlier Stalls

The run records before this one (`runs/pnr/a-b-size-cuts/` and earlier) found
router2 stalling at 6,000 to 16,000 overused wires on every setting. The
placement of that record (commit `f3c4fa5`, committed strips, seed 1) was read
back and measured net by net; the half-perimeter wirelength of every net by
its length gave:

| Net length (tiles) | Nets | Share of wirelength, `f3c4fa5` | Share, this run's placement |
|---|---|---|---|
| up to 2 | 81,124 | 4.7% | 6.1% |
| 3 to 5 | 19,429 | 11.4% | 14.9% |
| 6 to 10 | 13,403 | 15.4% | 17.6% |
| 11 to 20 | 9,193 | 20.1% | 19.8% |
| 21 to 40 | 5,171 | 21.8% | 19.7% |
| over 40 | 2,671 | 26.6% | 21.9% |
| total wirelength | | 662,766 | 551,383 |

Nearly half the wire was in nets longer than 20 tiles, and the largest share
of those were nets inside one unit: 74,400 tiles of wire on 1,914 nets of the
final half-bands (39 tiles a net) and 42,000 on 1,230 nets of the ATDMA
channels (34 a net). The placer had scattered each unit's multipliers and
block RAMs: the final half-band of channel 0 had its fourteen multipliers in
rows 34 and 58 and its fifteen block RAMs in row 82, and lane 0's RAM copies
sat 30 columns from lane 0's multipliers. The heat maps of this record's first
runs then showed the remaining overuse in the link strip (packed to 70%) and
where the host strip, ten rows along the whole bottom edge, meets the core.

Static placement is not reproducible between runs of identical inputs. One
invocation of the full-size rule at `9c56122` printed an initial density
penalty of 0.814322 where the experimental placement of the same netlist, row
map and strips printed 0.000062, and ended at a wirelength of 610,480 where
that one ended at 556,257; it was stopped and not routed. The cause lies
inside nextpnr and was not found. The two invocations at `582b005`, in two
worktrees, both printed 0.000062 and reached 551,638, as did the experimental
placement with the same row map and strips.

## 3 Changes

- `flow/hard_blocks.py` assigns every multiplier and block RAM of the core to a
  site by a row map: each final half-band takes fourteen neighbouring
  multipliers in one row and its fifteen RAM copies in the next RAM row, in
  lane order; each ATDMA channel its eight multipliers in row 10 and RAMs in
  row 22; the FFT its multipliers in row 58 and RAMs in rows 46 and 70; the
  mixers and oscillator tables of all four OFDMA channels sit in rows 10 and
  22 beside the ADC strip; the window banks sit in rows 70 and 82 right of the
  host strip, bank by bank with the four channels side by side. The floorplan
  hook binds them (`HARD_BLOCKS`); the fabric is left to the placer.
- `flow/floorplan.py` fills the link and host strips to 55% instead of 70%,
  and the host strip is a block of 71 columns by 22 rows in the bottom-left
  corner (columns 2 to 72, rows 71 to 93) instead of ten rows along the whole
  bottom edge.
- Router2 gets a search margin of 12 tiles around each net (default 3) and a
  congestion-cost rise of 1.2 an iteration (default 2.0), through the
  netlist's settings (`flow/nextpnr_settings.py`), which no command-line
  option reaches.
- Placement and routing are separate nextpnr runs. The routing run takes its
  clock constraints from the placement log (`flow/nextpnr_clocks.py`): a
  netlist read back unpacked keeps none of the PLL-derived constraints, and
  was otherwise timed against nextpnr's 12 MHz default.

## 4 Runs

All runs below used the synthesized netlists of the RTL at `f3c4fa5`, nextpnr-ecp5
0.11.1, `--placer static`, seed 1 unless stated, and router2. Rows marked
"experiment" were made with uncommitted copies of the hooks in a scratch
folder, routed from the written placement with the settings given; the last
row is the committed rule. "Least" and "last" give the overused wires that
router2 reported and the iteration; a run stopped by hand is not converged.

| Placement | Router settings | Least (iteration) | Last (iteration) |
|---|---|---|---|
| `f3c4fa5` strips (experiment, the earlier record's placement) | margin 8 | 9,884 (12) | 10,493 (16), stopped |
| same | margin 16 | 10,232 (10) | stopped |
| same | history weight 2 | 12,334 (10) | stopped |
| same | cost rise 1.5 | 9,941 (15) | 10,595 (19), stopped |
| same | margin 8, rise 1.3 | 9,564 (16) | 10,177 (20), stopped |
| same | margin 12, rise 1.2 | 8,975 (17) | 9,604 (20), stopped |
| core logic kept off slice D outside carry chains, strips (experiment) | default | 14,001 (11) | 14,484 (15), stopped |
| same, no strips | default | 12,779 (11) | 22,411 (19), stopped |
| analytic placer, density 0.72, no strips (experiment) | margin 8, rise 1.3 | 19,053 (10) | stopped |
| first row map, old strips (experiment) | margin 8, rise 1.3 | 13,512 (10) | stopped |
| second row map, old strips (experiment) | margin 8, rise 1.3 | 9,178 (14) | 9,283 (16), stopped |
| second map, host corner block and link strip at 55% (experiment) | margin 8, rise 1.3 | 3,468 (18) | 4,919 (25), stopped |
| same, link strip at 70% (experiment) | margin 8, rise 1.3 | 3,288 (19) | 4,409 (26), stopped |
| second map, corner block, link 55%, seed 2 (experiment) | margin 12, rise 1.2 | 3,091 (22) | 4,381 (29), stopped |
| banks interleaved (experiment) | margin 12, rise 1.2 | 2,877 (21) | 3,307 (28), stopped |
| same, host block at 62% (experiment) | margin 12, rise 1.2 | 1,443 (27) | 4,037 (46), stopped |
| committed map of `5153c95`, committed strips (experiment) | margin 12, rise 1.2, no clock constraints | 0 (90) | routed |
| same placement (experiment) | margin 12, rise 1.2, clocks from the placement log | 0 (116) | routed: sample 78.33 MHz, link 104.94 MHz |
| committed rule at `582b005` | margin 12, rise 1.2, clocks from the placement log | 0 (86) | routed, section 1 |
| committed rule at `582b005`, second worktree | same | 0 (86) | routed, same timing |
| committed rule at `da4a90c`, shell lock applied | same | 0 (194) | routed, section 5 |
| variant B, committed rule at `fe12ea9`, no lock | same | 1,671 (27) | 2,504 (41), stopped |

The `--parallel-refine` option gave a placement identical to the default's.
A router2 run on a placed netlist that keeps its stored settings ran router1
instead (the stored `router` setting outranks `--router`); the rule now stores
`router=router2` in the netlist.

## 5 Second Run, Shell Lock and Variant B

A second invocation of the rule at `582b005`, in another worktree, placed the
design identically (same wirelength, 551,638) and routed it in the same 86
iterations, with the same timing table.

The shell lock was then written from the routed netlist of section 1
(`make shell-lock`, `constraints/shell_lock.json`: 18,338 named shell cells and
360 packer-made carry cells), and the rule applies it whenever it exists
(`da4a90c`). Variant A placed again with the lock at `da4a90c` routed in 194
iterations (531 s of router time):

| Clock | Achieved (MHz) | Required (MHz) | Result |
|---|---|---|---|
| Sample | 67.35 | 102.43 | missed |
| Link | 101.92 | 120.03 | missed |
| Control | 65.01 | 50.00 | met |
| Reference | 262.33 | 25.00 | met |
| Memory | 1,375.52 | 125.00 | met |

No hold violation, every crossing within its bound, and `flow/compare_shell.py`
on the two routed netlists of variant A:

```
compare_shell: PASS, all 18698 shell cells at the same location
```

The locked placement moved the core (wirelength 545,641) and the sample clock
lost 12 MHz: its worst path now has an 8.40 ns route over 4 columns and 7 rows
from `u_core.g_ofdma[3].u_channelizer.expected_count` to the final
half-band's label logic, a detour around congestion.

Variant B without the lock (`fe12ea9`) placed at a wirelength of 569,711 and
router2 stalled: least 1,671 overused wires at iteration 27, 2,504 at
iteration 41, where it was stopped.

Variant B with the lock (`da4a90c`) placed (wirelength 570,045) but its
routing stopped at once:

```
ERROR: Failed to route arc 4.0 of net 'u_shell.u_regfile.ofdma_prefix_TRELLIS_FF_Q_DI[4]',
from X30/Y84/F0_SLICE to X29/Y83/DI0_SLICE.
```

The lock puts each shell flip-flop and each shell LUT back where variant A had
it. In variant A the packer gave this register-file flip-flop
(`ofdma_prefix_TRELLIS_FF_Q_14`) its data through general routing (its `M`
input, `SD=0`); in variant B it gave it the same net on the slice's direct LUT
input (`DI`, `SD=1`), which only the LUT of the same slice can drive, and the
lock had put that LUT one tile away. The shell netlist is the same in both
variants; the packer's choice differs. The lock holds sites, not the packer's
LUT and flip-flop pairs, and variant B has no routed build (README known issues 1 and 6).
`flow/nextpnr_lock.py` now checks every locked flip-flop fed on its direct
input and stops the placement when the lock puts the feeding LUT elsewhere; on
variant B's netlist it names 16 such register-file flip-flops, on variant A's
none.

## 6 Not Checked

- The bitstreams were written but not loaded into a device; no silicon result
  exists.
- nextpnr models no clock-network skew on this device, so its hold check
  covers the data paths only.

## 7 Picture

`variant-a-placement.png` shows the placement of the run of section 1, drawn
by `flow/placement_png.py` from the placed netlist (shell orange, core blue,
darker tiles hold block RAMs and multipliers): the ADC strip on the left edge,
the link strip on the right edge, the host block in the bottom-left corner.
