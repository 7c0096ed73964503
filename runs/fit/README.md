# Core Fit of Variants A, B and A5

## 1 Cause and Fix

Design review R15 showed that variant A5 would run out of core block RAM once
the capture unit was built. The floorplan script reserved every strip's EBR
sites at the logic fill target, `ceil(need / 0.7)`, so the link strip took 20
sites for 14 block RAMs and the host strip 3 for 2, and a capture unit at its
16-EBR estimate would have taken 23. The core would then have kept 162 sites
against the 170 that A5 needs, and no script compared the two.

The strips now take exactly one EBR site per shell block RAM, at the site the
shell lock holds it where the lock has one (`cee4edb`). `flow/floorplan.py`
fails when a linked netlist's core needs more EBR or multiplier sites than the
strips leave, and `flow/hard_blocks.py` checks the same totals before it binds
anything. `make fit` runs both counts on every variant's netlist in CI
(`0ab0fe9`).

## 2 Runs

The figures below come from `make synth pack fit` at `ce59b7d`, which holds the
capture unit of `ba7a49a`, in `build/pnr/fit_<variant>.txt`. The lines of
variant A5 are:

```
  DP16KD           192 of    208   core needs    170 (89%)
  MULT18X18D       156 of    156   core needs    144 (92%)
The core's EBR and multipliers fit the sites left to it.
variant A5  EBR              186 of     208   89.4%
variant A5  multiplier       144 of     156   92.3%
```

The core's sites before and after the fix are given in the following table.

| Shell EBR reserved at | Commit | Core EBR sites | A need | B need | A5 need |
|---|---|---|---|---|---|
| fill target, no capture unit | `d0c6343` | 185 | 162 | 156 | 170 |
| fill target, capture unit at 16 EBR (review R15) | computed | 162 | 162 | 156 | 170 (fails) |
| exact count, locked sites | `0ab0fe9` | 192 | 162 | 156 | 170 |
| exact count, capture unit of `ba7a49a` (no EBR) | `ce59b7d` | 192 | 162 | 156 | 170 |
| exact count, lock of `6757c0a` | `cd61ce8` | 192 | 162 | 156 | 170 |

Every core keeps all 156 multiplier sites. A5 needs 144 of them.

The check was seen to fail on a copy of the A5 netlist of `73e472b` with 23 more
core block RAMs:

```
floorplan: /tmp/budget_bad_A5.json: the core needs 193 EBR sites and the strips leave it 192
hard_blocks: the core needs 193 DP16KD sites and 192 are left to it
```

## 3 CI Time

The synthesis branch of `.ci/run` (`make -j3 synth`, then `make pack` and
`make fit`) was timed from an empty build folder in fresh clones, on the shared
machine at a load average near 20. It took 194 s for A and B at `d0c6343` and
320 s for A, B and A5 at `2859ccb`. It runs beside the lint, model, unit and
simulation stages, which took 528 s together at `2859ccb` (lint 14.5 s, model
tests 83.4 s, unit tests 312.9 s, top-level cases 117.2 s), so the longer
synthesis branch adds nothing to the total. The lint of A5 adds about 3 s and
the new flow tests about 2 s. The whole of `.ci/run` was not run.

## 4 Not Checked

Variant A5 has not been placed. The hard-block row map stops on it because
multiplier row 58 is asked for 60 sites of 52 (`hb3_2` 14, `hb3_3` 14, `atd_4`
8, `fft` 24). The full-size rule's placement hooks were started on variant A
at `ce59b7d`. The floorplan hook accepted the strips at their exact EBR count
(link 14 of 14, host 2 of 2, core 162 of 192) and bound all 298 hard blocks,
and the run was stopped once the placer began. With the lock hook in front,
that run stops before placement:

```
nextpnr_lock: 7 locked flip-flops take their direct input from a LUT the lock puts elsewhere
```

The flip-flops are in the register file, which the capture unit's registers
changed. The same hook binds all 18,694 shell cells of the variant A netlist of
`2859ccb`, before the capture unit was merged.
