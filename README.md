# Vienne-JET

Vienne-JET is the pileup-rejecting jet builder of a Level-1 trigger correlator
ASIC, on ASAP7 at 1.0 GHz. Every 150 core cycles it takes one event of up to 128
tracks and 256 calorimeter and particle-flow candidates, estimates the vertex
time from the tracks, drops out-of-time candidates in eight sector tiles, and
sends up to 48 seeded-cone jets beside the vertex time. The top level
(`vjet_top`) holds the feeders, the vertex-time estimator with its four track
banks, the AHB-Lite slave and the jet merger. The sector tile (`vjet_tile`) is
hardened once and placed eight times, each copy with its own candidate bank.

![The routed top level, run P16 (release 1.2): eight tiles in two columns on the west arm, the hub in the northeast arm, the notch in the southeast](runs/top_route_7.png)

The specification, interface, integration notes and design review are in
`doc/` (reStructuredText). Runs and their records are in `runs/`.

## Status

The design at the head of `main` is **not yet signed off at the top**: the tile is signed off, with `--release` too, and the top's sign-off had not ended when this was written. Its RTL was mended
twice so that every frame gives one `vtx_` word and one jet frame, in event
order, after any burst outside the input contract, and so that results are
exact again after the idle time that the specification gives (Storage and
loss). Its latest build, tile T21 and top P22, is recorded in
`runs/closure_11.rst`:

| level | run, commit | verdict |
|---|---|---|
| vjet_tile | T21, 3f78fa0 (tile stages as T20's) | SIGNOFF PASS, 28 checks; setup +2.6 ps at SS, hold +9.2 ps at FF, port skew 42.9 ps, 15.36 mW, 41,612 cells placed, no router or DRC marker (`runs/tile_signoff_15.txt`); every figure equals T20's; `--release` at 3898b25: SIGNOFF PASS, 29 checks (`runs/tile_release_7.txt`) |
| vjet_top | P22 on T21, stages to the tree at 3f78fa0, from the global route on at 3898b25 | sign-off running when this was written, every check that had ended passing (27 of them, `routing` and `slack` with both modes among them, so `scan_en` and `test_mode` are met in `shift`); the route and its hold patch left no marker; flow's final figures setup +15.2 ps at SS and hold +8.1 ps at FF on the tiles' views; `--release` not run (`runs/closure_11.rst`) |

The project's own checks all pass on T21 and P22: scan shift through every
chain at both levels, the four-state simulation, the Vt mix, flat timing of
the whole chip in all six sessions (setup +6.6 ps at SS, hold +11.5 ps at FF
in func), the bad cases and both floorplan checks. The hand-off views, timing
reports and manifest were written from this build (`runs/handoff_timing_6.txt`,
`runs/handoff_manifest_6.txt`), and its SDCs carry the corrected reasons of the
`clk`/`hclk` bounds. A make in the build's checkout found every stage of both
levels up to date with 3898b25.

Every stage that repairs timing repairs slew and load again last, the global
routes stop on a pin over a limit, and the tile's slew stage buffers the long
nets that extraction of the routed tile reads within 20 ps of the slew limit
(design review C38 and C39). The top's global route gives the registers fed
by a tile 35 ps more hold margin, by delay cells beside them (C40).

The mended design's earlier builds are recorded in `runs/closure_7.rst` (T18,
P18), `runs/closure_8.rst` (P19), `runs/closure_9.rst` (T19, P20) and
`runs/closure_10.rst` (T20, P21); their tops never reached a final database,
and T19 missed its slew limit.

Release 1.2 (commit b804605) is the last design signed off at both levels,
and every one of the project's own checks passed on it, but it carries the
defect that the mended RTL removes: after frames closer than 150 cycles it
can drop events from the `vtx_` stream and pair every later event with the
wrong vertex time until the next core reset. Build A of release 1.2 (tile
T16, top P16, `runs/closure_6.rst`) gives SIGNOFF PASS at `vjet_tile` (29
checks) and `vjet_top` (31 checks), also with `--release`, and flat timing
of the whole chip passes all six mode and corner sessions (setup at SS +14.8
ps, hold at FF +4.0 ps). Build B of the same commit also passes at both
levels; its databases differ from build A's from the tile's placement on,
where 2 of the tile's cells take other orientations (design review C31).

Release 1.3, the functional ECO on release 1.2's databases (seed at or above
SEED_THRESHOLD, ID 0x564A0101), was deferred before its top was routed (Release
below).

## Targets and results

Figures are sign-off's from release 1.2's build A (commit b804605, tile T16
and top P16, `make -j2 signoff`) unless the row says otherwise. They are not
those of the mended design at the head of `main`, whose tile figures are in
Status above and whose top has no sign-off figure yet.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup after routing, tile, every mode and corner | 0 ps or more | +12.4 ps at SS (func) | T16, b804605 |
| hold after routing, tile | 0 ps or more | +13.1 ps at FF | T16, b804605 |
| setup and hold after routing, top | 0 ps or more | setup +15.2 ps at SS, hold +12.5 ps at FF | P16, b804605 |
| flat timing of the whole chip (own check) | 0 ps or more in six sessions | setup +14.8 ps at SS; hold +4.0 ps at FF (func and shift) | P16 on T16, b804605 |
| port registers within the window of the mean clock arrival | 50 ps (ASAP7) | tile 16.0 ps in func at SS (38.9 ps in shift, window 500 ps); top 16.5 ps in func at SS (29.3 ps in shift) | T16, P16 |
| clock-pin slew at TT | 60 ps | tile 42.9 ps, top 41.3 ps | T16, P16 |
| clean route | no marker | 0 at both levels, and 0 after the top's hold patch | T16, P16 |
| DRC deck on the GDS | no marker | none at either level | T16, P16 |
| LVS (pins traced through the GDS) | no short or open | pass at both levels | T16, P16 |
| slew, load | Liberty's and the SDC's limits | pass at both levels; worst slew at SS 0.3143 ns (tile) and 0.2953 ns (top) against 0.32 | T16, P16 |
| static IR drop at the workload's power | tile 1%, top 2% per rail | tile 0.39% on VDD and 0.36% on VSS; top 1.30% on VDD and 1.25% on VSS | T16, P16 |
| power at the workload | reported | tile 14.25 mW; top 151.01 mW, each tile counted at its own run's figure | T16, P16 |
| tile outline | 1.5:1 die at 60% utilization; die area at most 12,950 um2 | die 138.94 by 92.61 um (1.500), 12,867 um2; 61.7% at the floorplan (own check), 66.8% final | T16 |
| top outline | L-shape, notch of a third of the width and half the height | 453.6 by 411.48 um, notch of W/3 by H/2 | P16 |
| fabric clock | 250 MHz, asynchronous, AHB-Lite only | crossings check passes with seven items | P16 |
| modes | func, shift at 100 MHz | both modes timed at SS, TT and FF by sign-off at both levels | T16, P16 |
| scan chains | at most 500 flops, within one partition and one clock | tile 25 chains of 444 to 445 flops; top 210 chains, longest 478; shift simulation passes through every chain at both levels | T16, P16 |
| input and output delays | 450 ps tracks, 400 ps candidates, 500 ps outputs, 1.8 ns AHB-Lite | in the SDCs, counted from the mean clock arrival | P16 |
| vertex-time latency | at most 120 cycles after the last track | 75 cycles | sign-off bench, P16 |
| jet latency | at most 300 cycles after the last candidate | 260 cycles at most (183 in the workload) | sign-off bench, P16 |
| event interval | 150 cycles | 150 cycles, no loss | sign-off bench, P16 |
| Vt mix after recovery | SLVT at most 35%, RVT at least 30% | tile 0% SLVT, 89.8% RVT; top 0% SLVT, 91.7% RVT (`make check-vt-tile`, `check-vt-top`) | T16, P16 |
| TT leakage | reported before and after recovery | see Leakage recovery below | T16, P16 |
| testbench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | tile 99.0% lines, 98.7% branches, 96.7% and 90% of mutants; top 99.8%, 99.7%, 86.7% and 80% | T16, P16 |

## Size

The specification's first estimate was a tile of about 24,000 cells, a top of
about 18,000 cells of its own, and about 210,000 placed cells in all. The
locked limits are ceilings (48,000 and 36,000), not the plan. The measured
counts are higher:

| level | first estimate | synthesized | placed | run |
|---|---|---|---|---|
| tile | 24,000 | 34,645 | 38,565 | T16 |
| top, own cells | 18,000 | 29,767 | 34,093 | P16 |
| all levels | 210,000 | | 342,613 (8 x 38,565 + 34,093) | T16, P16 |

The corrected plan is a tile of about 36,000 cells and a top of about 32,000
of its own. The tile holds the 82-entry write buffer and the per-slot
configuration snapshots, which the plan added after the first estimate
(design review, R1 to R3, and the specification's write-buffer section), and
the back end adds 3,920 cells to it from synthesis to its final database (scan
twins replace flops one for one, so these are tree, hold and repair buffers).
The top's back end adds 4,326 cells (P16). The top's synthesized count has not been
broken down by unit against the estimate.

## Leakage recovery

The ECO stage swaps LVT cells outside the clock network to their RVT twins,
which share their layout, wherever every endpoint keeps 15 ps of setup at SS
and 8 ps of hold at FF, after LVT swaps on the few paths short of the setup
margin. Figures are from the stage's own report, TT Liberty in a session of
its own; the top's standard cells exclude the tiles.

| figure | tile before | tile after | top before | top after |
|---|---|---|---|---|
| LVT cells | 15,852 (41.1%) | 3,924 (10.2%) | 7,478 (21.9%) | 2,842 (8.3%) |
| RVT cells | 22,713 (58.9%) | 34,641 (89.8%) | 26,612 (78.1%) | 31,248 (91.7%) |
| SLVT cells | 0 | 0 | 0 | 0 |
| TT leakage, standard cells, mW | 0.0470 | 0.0188 | 0.0198 | 0.0108 |
| TT leakage with macros, mW | 0.1759 | 0.1477 | 0.5354 | 0.5264 |
| worst setup at SS, flow's extraction, ps | +16.7 | +15.6 | +15.9 | +15.2 |
| worst hold at FF, flow's extraction, ps | +11.8 | +13.1 | +10.5 | +11.4 |

"Before" is the routed database after the ECO stage's LVT swaps on late paths
(tile 82 cells, top 107), "after" the recovered one; runs T16 and P16, from
each ECO stage's recovery report. The top's hold is then closed by its final
stage against flat timing of the whole chip (`runs/closure_6.rst`): P16's
patch put 3 delay cells on the pins short of its margin.

With each of the eight tiles counted at its own recovered figure (0.1477 mW),
the top's TT leakage is 1.7080 mW (`make check-vt-top`, P16: 34,093 cells,
8.34% LVT, 91.66% RVT, 0.5264 mW with its banks). Worst setup and
hold after recovery, each level alone with its sign-off SDC and extracted
parasitics, one corner a session (`make timing-reports`, summary in
`runs/handoff_timing_5.txt`), in ps:

| level, mode | SS setup / hold | TT setup / hold | FF setup / hold |
|---|---|---|---|
| tile T16, func | 12.4 / 33.0 | 231.5 / 21.0 | 297.3 / 13.1 |
| tile T16, shift | 6584.9 / 40.2 | 6710.4 / 23.4 | 6780.8 / 12.1 |
| top P16, func | 15.2 / 38.5 | 207.0 / 23.0 | 296.3 / 12.5 |
| top P16, shift | 99.5 / 38.5 | 382.4 / 23.0 | 536.3 / 13.3 |
| flat, func | 14.8 / 33.0 | 208.6 / 21.0 | 295.0 / 4.0 |
| flat, shift | 99.5 / 38.5 | 382.4 / 23.0 | 536.3 / 4.0 |

The flat rows are the whole chip's own check, beside each level's own.

## Own checks

The project's own checks (`make checks`, `make check-cases`,
`flow/check_floorplan.py`) have not run on the second mend's build T19 and
P20, whose top has no final database yet. They ran in `make signoff` on
release 1.2's T16 and P16 and all passed:
the scan shift simulation passes through all 25 tile chains and all 210 top
chains, the four-state simulation passes, the Vt mix passes at both levels,
the floorplan check passes at both levels, and flat timing of the whole chip
passes all six sessions (setup at SS +14.8 ps in func; hold at FF +4.0 ps in
func and shift). Every bad-input case of `make check-cases` makes its check
fail, as it must. `make view-margin` measures how much better the tile's
timing views read than its netlist, by port group and corner (integration
notes, section Timing by the tile's views; `runs/view_margin_1.tsv` on T13).

## Building and testing

The project needs the tools of its machine kind: OpenROAD-flow-scripts with
the asap7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and
Python 3, and the installed sign-off command `signoff`, which judges every
result. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs, is

    bash .ci/run

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels (the top's with six jobs), the tile's flow through placement with early
views of the placed tile, the top's synthesis and placement on those views,
`signoff run --early` at both levels, and the floorplan and scan check with its
bad case. Its longest step is the top's placement, which waits for the tile's
placement and the top's synthesis. It passed in 19 minutes (1145 s) in the CI
run of commit a147374, and in a clean clone with an empty HOME in 27.7 minutes
(1661 s) at 12d6b59 and 27.3 minutes (1640 s) at 25c4a70, each time beside a
top's final stage; at 12d6b59 the top's
placement took 17.5 minutes. The same script took 11.4 and 24.7 minutes in
the two clean builds at ae46e0b with the same input and the same number of
placer iterations (1,056 and 1,053), the slower one beside the other build's
routing, so the spread comes from the machine's load. With the ECO step
(133 s at three jobs), CI passed in a clean clone with an empty HOME in
29.8 minutes (1785 s) at 348667c, beside the two clean builds of release 1.2,
and in 39.0 minutes (2338 s) at 44f194a beside release 1.2's release runs and
second build, its top placement taking 24.5 minutes. Without the ECO step it
passed at 5f81924 in a clean clone with an empty HOME in 57.7 minutes
(3,462 s), beside the mended design's clean build (`runs/closure_7.rst`), at 1362d8c in
52.1 minutes (3,124 s), beside the top's route of run P19 (`runs/closure_8.rst`),
at d270cf4 in 63.6 minutes (3,815 s), beside the tile's layout and the
top's placement of the second mend's build (`runs/closure_9.rst`), and at
4fa1ebf (3,740 s) and 33e745e (3,877 s) beside the build of T20 and P21
(`runs/closure_10.rst`), and at 3f78fa0 (3,593 s) beside T21's sign-off and
P22's placement (`runs/closure_11.rst`).
`make` builds the tile, `make gds-top` the top, and every stage is
redone when the content of its inputs changes. The build folder
`build/` may be a link to a cache folder.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs
`signoff run` in full at the tile and then at the top, and the own checks with
their bad cases. Every step runs even when an earlier one fails, and the target
fails at the end if any did. After a change that moves the main figures,
`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. Every
stage's thread count is fixed in the makefiles, since the router's result
depends on it, so `make -j2 signoff` needs no variable. The third closure run
(release 1.1) routed the top at ten threads from the command line
(`runs/closure_3.rst`); the clean builds of release 1.2 ran `make -j2 signoff`
as it stands (`runs/closure_5.rst`). `python3 flow/compare_builds.py A B`
compares two build folders stage by stage.

Hand-off: `make timing-reports` writes the ten worst setup and hold paths, the
port budgets as timed and the electrical summaries for each level, mode and
corner, one session each, beside the flat timing of the whole chip;
`make views-tile-handoff` and `make views-top-handoff` collect LEF, Liberty at
SS, TT and FF, netlist, SPEF, SDC per mode and GDS; `make manifest` lists them
with sizes and SHA-256. After `make signoff` in release 1.2's build A,
`make views-tile-handoff views-top-handoff timing-reports manifest` found
every flow stage up to date, ran only the top's three view stages, which
`make signoff` does not build, and the twelve level sessions, and took the flat
logs of the own checks as they stood, in 22 minutes (`runs/closure_6.rst`,
commit b804605). The summary is `runs/handoff_timing_5.txt` and the views'
manifest `runs/handoff_manifest_5.txt` (those of earlier runs carry lower
numbers).
`HANDOFF_NO_FLOW=1` leaves the flow's stages out, for a build folder copied
from another place.

## RTL freeze

The RTL was frozen at commit 6cf194f, and the closure runs of releases 1.0 to
1.2 called for no RTL change. It changed twice since: at 3720678, to keep one
output per event outside the input contract (`runs/closure_7.rst`), and at
40b1d19, where the counts of held-back events became 32 bits wide so that no
burst wraps them (`runs/closure_9.rst`). The tile's die at 60% utilization
of the frozen netlist is 138.94 by 92.61 um (12,867 um2), and the tile keeps
that die. The second mend's netlist (37,715 cells synthesized, 3,070 more
than the frozen one) would fill the frozen core of 134.62 by 88.29 um to
63.3%, so the core's margin is 1.08 um instead of 2.16 and the core is
136.78 by 90.45 um, which it fills to 60.8% (design review C36).

## Release

Release 1.2 is commit b804605, the design of release 1.1 rebuilt by one
`make -j2 signoff` in a clean clone with an empty build folder, with the flow
fixes of `runs/closure_4.rst` and the synthesis fix of design review C32. A
second clean build of the same commit at another path ran beside it
(`runs/closure_6.rst`). A first pair at 53fef6a (`runs/closure_5.rst`) gave
SIGNOFF PASS in its build A, but a third build of that commit stopped in
synthesis on a race in the platform's makefile (C32), so the pair was built
again at the fixed commit. The commits after b804605 add records, the release
1.3 ECO's targets and the view-margin measurements; they change no stage's
script or input. Release 1.2's stages do not repeat exactly: the tile's
placement gives two cells one of two orientations (design review C31), so a
rebuild can differ from build A from the tile's placement on. On build A's
databases (T16, P16), `signoff run signoff/NAME.toml --release` gave:

| level | release run | verdict | record |
|---|---|---|---|
| vjet_tile | T16, `--release -j 4` | SIGNOFF PASS, 29 checks | `runs/tile_release_5.txt` |
| vjet_top | P16 on T16, `--release -j 5` | SIGNOFF PASS, 31 checks | `runs/top_release_4.txt` |

`make signoff` exited without error in both builds (SIGNOFF PASS at both
levels, every own check passing), and `signoff/pending` was empty. The top's
rows of `runs/signoff.csv` are P16's, from
`signoff run signoff/vjet_top.toml --record --only bench,size,placement,routing,power,slack,exceptions`
on build A.

Release 1.1 (commit 98bd73e, T12 and P12, `runs/closure_3.rst`) gave SIGNOFF
PASS at both levels with `--release` (`runs/tile_release_3.txt`,
`runs/top_release_2.txt`), but P12 was not made by one `make signoff`: its
stages up to the ECO stage ran at bf1cd55 and its final stage at 98bd73e.
Release 1.0 (commit 97084b7, T11 and P10) is recorded in
`runs/closure_2.rst`; its flat timing missed hold by 5.4 ps.

Release 1.3, a functional ECO on release 1.2's routed databases (a survivor
seeds at or above SEED_THRESHOLD, and the ID reads 0x564A0101), was deferred
before its top's ECO was routed. The mended design does not carry it, and its
ID still reads 0x564A0100. The ECO's patch `eco/seed_and_id.patch`, its
scripts and makefiles in `eco/` and its configurations
`signoff/vjet_tile_eco.toml` and `signoff/vjet_top_eco.toml` stay in the tree,
outside the build and CI. They run at commit 8dc9115, where `make eco` after
`make signoff` builds both ECO databases from release 1.2's and
`make eco-sources` checks the patched copy. On release 1.2's build A
(`runs/eco_4.rst`) the tile's ECO on T16 added 112 cells with 35 LVT swaps
(setup at SS +16.6 ps, hold at FF +13.1 ps in the flow's extraction), and
its sign-off passed 28 checks and failed only `record`, for want of a
`vjet_tile_eco` row in `runs/signoff.csv`. Release 1.2's tile netlists fail
nine of the patched bench's twelve runs at gate level
(`make eco-old-netlists-tile`). The top's ECO never ran, so release 1.3 is
not signed off.
