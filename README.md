# Vienne-JET

Vienne-JET is the pileup-rejecting jet builder of a Level-1 trigger correlator
ASIC, on ASAP7 at 1.0 GHz. Every 150 core cycles it takes one event of up to 128
tracks and 256 calorimeter and particle-flow candidates, estimates the vertex
time from the tracks, drops out-of-time candidates in eight sector tiles, and
sends up to 48 seeded-cone jets beside the vertex time. The top level
(`vjet_top`) holds the feeders, the vertex-time estimator with its four track
banks, the AHB-Lite slave and the jet merger. The sector tile (`vjet_tile`) is
hardened once and placed eight times, each copy with its own candidate bank.

![The routed top level, run P12: eight tiles in two columns on the west arm, the hub in the northeast arm, the notch in the southeast](runs/top_route_5.png)

The specification, interface, integration notes and design review are in
`doc/` (reStructuredText). Runs and their records are in `runs/`.

## Status

Both levels are **signed off**, and every one of the project's own checks
passes. The third closure run (tile T12, top P12; record
`runs/closure_3.rst`) gives SIGNOFF PASS at `vjet_tile` (28 checks) and at
`vjet_top` (30 checks), and `signoff run signoff/NAME.toml --release` gives
SIGNOFF PASS at both levels (see Release below). Flat timing of the whole chip
passes all six mode and corner sessions (hold at FF +9.5 ps in func, +12.6 ps
in shift), which the previous closure run (T11, P10) missed by 5.4 ps.

Release 1.1 is what is signed off. The flow has changed since, so that one
`make -j2 signoff` from a clean clone rebuilds the design the same way
wherever the clone lies (record `runs/closure_4.rst`, design review C18 to
C25): every stage's thread count is fixed in the makefiles; the netlists carry
no source path; the top places its broadcast registers in name order and
mirrors no cells, which made two runs on one input differ; the top's recovery
keeps 15 ps of setup; and the top's final stage closes hold, and the setup
that the tiles' views misread, against flat timing of the whole chip in rounds
on the routed database, in place of the early derate of 0.90 on the tiles'
arcs. Flat timing now takes the port budgets' reference register from the
top's own registers, as sign-off does. Release 1.2, the clean rebuild at these
commits with a second build at another path to compare, has not been run yet;
the clean builds T13 and P13 that found these causes ran at ae46e0b. T13 is
SIGNOFF PASS; P13's new final stage passed all six flat sessions after its
second round (hold at FF +10.5 ps, setup at SS +15.9 ps), and P13 was not
taken to sign-off.

## Targets and results

Figures are sign-off's unless the row says otherwise. T12 is the tile of the
third closure run (its stages ran at 846709f, its sign-off at bf1cd55), P12
its top at 98bd73e; T12's figures equal T11's to the digit.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup after routing, tile, every mode and corner | 0 ps or more | +12.6 ps at SS (func) | T12, bf1cd55 |
| hold after routing, tile | 0 ps or more | +13.3 ps at FF | T12, bf1cd55 |
| setup and hold after routing, top | 0 ps or more | setup +5.0 ps at SS, hold +12.6 ps at FF | P12, 98bd73e |
| flat timing of the whole chip (own check) | 0 ps or more in six sessions | setup +5.0 ps at SS; hold +9.5 ps at FF (func), +12.6 ps (shift) | P12 on T12, 98bd73e |
| port registers within the window of the mean clock arrival | 50 ps (ASAP7) | tile 39.9 ps; top 16.8 ps in func (23.6 ps in shift, window 500 ps) | T12, P12 |
| clock-pin slew at TT | 60 ps | tile 47.2 ps, top 41.4 ps | T12, P12 |
| clean route | no marker | tile 0 (6 iterations), top 0 (5 iterations, and 4 more for the hold patch) | T12, P12 |
| DRC deck on the GDS | no marker | none at either level | T12, P12 |
| LVS (pins traced through the GDS) | no short or open | pass at both levels | T12, P12 |
| slew, load | Liberty's and the SDC's limits | pass at both levels; worst top slew 0.302 ns at SS against 0.32 | T12, P12 |
| static IR drop at the workload's power | tile 1%, top 2% per rail | tile 0.39%; top 1.50% on VDD and 1.27% on VSS | T12, P12 |
| power at the workload | reported | tile 14.24 mW; top 150.55 mW, each tile counted at its own run's figure | T12, P12 |
| tile outline | 1.5:1 die at 60% utilization; die area at most 12,950 um2 | die 138.94 by 92.61 um (1.500), 12,867 um2; 61.7% at the floorplan (own check), 66.9% final | T12 |
| top outline | L-shape, notch of a third of the width and half the height | 453.6 by 411.48 um, notch of W/3 by H/2 | P12 |
| fabric clock | 250 MHz, asynchronous, AHB-Lite only | crossings check passes with seven items | P12 |
| modes | func, shift at 100 MHz | both modes timed at SS, TT and FF by sign-off at both levels | T12, P12 |
| scan chains | at most 500 flops, within one partition and one clock | tile 25 chains of 444 to 445 flops; top 210 chains, longest 478; shift simulation passes through every chain at both levels | T12, P12 |
| input and output delays | 450 ps tracks, 400 ps candidates, 500 ps outputs, 1.8 ns AHB-Lite | in the SDCs, counted from the mean clock arrival | P12 |
| vertex-time latency | at most 120 cycles after the last track | 75 cycles | sign-off bench, P12 |
| jet latency | at most 300 cycles after the last candidate | 260 cycles at most (183 in the workload) | sign-off bench, P12 |
| event interval | 150 cycles | 150 cycles, no loss | sign-off bench, P12 |
| Vt mix after recovery | SLVT at most 35%, RVT at least 30% | tile 0% SLVT, 89.9% RVT; top 0% SLVT, 92.3% RVT (`make check-vt-tile`, `check-vt-top`) | T12, P12 |
| TT leakage | reported before and after recovery | see Leakage recovery below | T12, P12 |
| testbench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | tile 99.0% lines, 98.7% branches, 96.7% and 90% of mutants; top 99.8%, 99.7%, 86.7% and 80% | T12, P12 |

## Size

The specification's first estimate was a tile of about 24,000 cells, a top of
about 18,000 cells of its own, and about 210,000 placed cells in all. The
locked limits are ceilings (48,000 and 36,000), not the plan. The measured
counts are higher:

| level | first estimate | synthesized | placed | run |
|---|---|---|---|---|
| tile | 24,000 | 34,645 | 38,578 | T12 |
| top, own cells | 18,000 | 29,767 | 34,167 | P12 |
| all levels | 210,000 | | 342,791 (8 x 38,578 + 34,167) | T12, P12 |

The corrected plan is a tile of about 36,000 cells and a top of about 32,000
of its own. The tile holds the 82-entry write buffer and the per-slot
configuration snapshots, which the plan added after the first estimate
(design review, R1 to R3, and the specification's write-buffer section), and
the back end adds 3,933 cells to it from synthesis to its final database (scan
twins replace flops one for one, so these are tree, hold and repair buffers).
The top's back end adds 4,400 cells (P12). The top's synthesized count has not been
broken down by unit against the estimate.

## Leakage recovery

The ECO stage swaps LVT cells outside the clock network to their RVT twins,
which share their layout, wherever every endpoint keeps 5 ps of setup at SS
(15 ps at the tile from commit 03fe2f3) and 8 ps of hold at FF, after LVT swaps
on the few paths short of the setup margin. Figures are from the stage's own
report, TT Liberty in a session of its own; the top's standard cells exclude
the tiles.

| figure | tile before | tile after | top before | top after |
|---|---|---|---|---|
| LVT cells | 15,837 (41.1%) | 3,881 (10.1%) | 7,346 (21.5%) | 2,617 (7.7%) |
| RVT cells | 22,741 (58.9%) | 34,697 (89.9%) | 26,795 (78.5%) | 31,524 (92.3%) |
| SLVT cells | 0 | 0 | 0 | 0 |
| TT leakage, standard cells, mW | 0.0470 | 0.0188 | 0.0194 | 0.0103 |
| TT leakage with macros, mW | 0.1759 | 0.1477 | 0.5350 | 0.5259 |
| worst setup at SS, flow's extraction, ps | +15.5 | +15.3 | +10.7 | +5.0 |
| worst hold at FF, flow's extraction, ps | +7.0 | +11.5 | -6.4 | -5.1 |

"Before" is the routed database after the ECO stage's LVT swaps on late paths
(tile 67 cells, top 8), "after" the recovered one; runs T12 (the same figures
as T11) and P11, whose ECO database P12 took on. The top's hold in the flow is
read with the tiles' arcs at an early derate of 0.90 (`runs/closure_3.rst`);
P12's final stage then put 26 RVT delay cells on the pins still short of
8 ps, which took it to +8.7 ps.

With each of the eight tiles counted at its own recovered figure (0.1477 mW),
the top's TT leakage is 1.7075 mW (`make check-vt-top`, P12: 34,167 cells,
7.7% LVT, 92.3% RVT, 0.5259 mW with its banks). Worst setup and
hold after recovery, each level alone with its sign-off SDC and extracted
parasitics, one corner a session (`make timing-reports`, summary in
`runs/handoff_timing_3.txt`), in ps:

| level, mode | SS setup / hold | TT setup / hold | FF setup / hold |
|---|---|---|---|
| tile T12, func | 12.6 / 34.2 | 235.9 / 22.1 | 301.1 / 13.3 |
| tile T12, shift | 6575.5 / 40.0 | 6704.9 / 23.5 | 6777.9 / 14.5 |
| top P12, func | 5.0 / 39.1 | 215.6 / 22.5 | 298.0 / 12.6 |
| top P12, shift | 83.0 / 39.1 | 379.0 / 22.5 | 544.0 / 12.6 |
| flat, func | 5.0 / 34.2 | 232.8 / 22.1 | 314.1 / 9.5 |
| flat, shift | 83.0 / 39.1 | 379.0 / 22.5 | 544.0 / 12.6 |

The flat rows are the whole chip's own check, beside each level's own.

## Own checks

The project's own checks (`make checks`, `make check-cases`,
`flow/check_floorplan.py`) ran on T12 and P12 and all pass: the scan shift
simulation passes through all 25 tile chains and all 210 top chains, the
four-state simulation passes, the Vt mix passes at both levels, the floorplan
check passes at both levels, and flat timing of the whole chip passes all six
sessions (setup at SS +5.0 ps in func; hold at FF +9.5 ps in func and
+12.6 ps in shift). On P11, before the final stage's hold patch, flat timing
still failed hold at FF by 2.0 ps on the merger's head register, and on P10 by
5.4 ps (`runs/closure_2.rst`, `runs/closure_3.rst`). Every bad-input case of
`make check-cases` makes its check fail, as it must.

## Building and testing

The project needs the tools of its machine kind: OpenROAD-flow-scripts with
the asap7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and
Python 3, and the installed sign-off command `signoff`, which judges every
result. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs, is

    bash .ci/run

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels (the top's with six jobs), the release 1.3 ECO's configurations with
`--only lock,design,bench` in the patched copy of the tree
(`make eco-sources`, three jobs), the tile's flow through placement with early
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
routing, so the spread comes from the machine's load. The ECO step took 85 s
alone in a clean clone with an empty HOME; the whole script has not run with
it yet. `make` builds the tile, `make gds-top` the top, and every stage is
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
(`runs/closure_3.rst`); the clean builds T13 and P13 ran `make -j2 signoff`
as it stands (`runs/closure_4.rst`). `python3 flow/compare_builds.py A B`
compares two build folders stage by stage.

Hand-off: `make timing-reports` writes the ten worst setup and hold paths, the
port budgets as timed and the electrical summaries for each level, mode and
corner, one session each, beside the flat timing of the whole chip;
`make views-tile-handoff` and `make views-top-handoff` collect LEF, Liberty at
SS, TT and FF, netlist, SPEF, SDC per mode and GDS; `make manifest` lists them
with sizes and SHA-256. On the third closure run's databases (T12, P12) they
were run with `HANDOFF_NO_FLOW=1`, which takes the flow's results as they
stand; the summary of the 18 sessions is `runs/handoff_timing_3.txt` and the
views' manifest `runs/handoff_manifest_3.txt` (those of T11 and P10 are the
files numbered 2, of T9 and P8 those numbered 1). The top's Liberty views are
not part of `make signoff`; they were built before the manifest with
`make -o route-top views-top` and the closure run's router setting. With the
thread counts fixed in the makefiles, `make views-tile-handoff
views-top-handoff timing-reports manifest` after `make signoff` should find
every flow stage up to date; that has not been run on a clean build yet.

## RTL freeze

The RTL is frozen at commit 6cf194f. The closure runs called for no RTL change.
The tile's die at 60% utilization of the frozen netlist is 138.94 by 92.61 um
(12,867 um2), its core 134.62 by 88.29 um.

## Release

Release 1.1 is commit 98bd73e, whose flow made the third closure run's final
databases (T12, P12); the commits after it add records only. On those
databases, `signoff run signoff/NAME.toml --release` gave:

| level | release run | verdict | record |
|---|---|---|---|
| vjet_tile | T12, `--release -j 4` | SIGNOFF PASS, 29 checks | `runs/tile_release_3.txt` |
| vjet_top | P12 on T12, `--release -j 5` | SIGNOFF PASS, 31 checks | `runs/top_release_2.txt` |

The project's own checks all pass on the same databases, flat timing of the
whole chip among them, and `signoff/pending` is empty. P12 was not made by one
`make signoff` from an empty build folder: its stages up to the ECO stage ran
at bf1cd55, whose scripts for those stages are the same as 98bd73e's, and its
final stage at 98bd73e (`runs/closure_3.rst`). Release 1.0 (commit 97084b7,
T11 and P10) is recorded in `runs/closure_2.rst`; its flat timing missed hold
by 5.4 ps.

Release 1.2 is to be the same design rebuilt by one `make -j2 signoff` from a
clean clone, with a second clean build at another path that agrees with it.
The commits after 343917c fix what the first such builds found (design review
C18 to C25, `runs/closure_4.rst`); the two builds at the final commit have not
been run, so release 1.2 does not exist yet and release 1.1 stands.

Release 1.3 is a functional ECO on release 1.2's routed databases: a survivor
seeds at or above SEED_THRESHOLD, and the ID reads 0x564A0101. Its patch
(`eco/seed_and_id.patch`), its make targets (`eco/eco.mk`, `eco/layout.mk`:
`eco-tree`, `eco-function`, `eco-sources`, `eco-layout-tile`,
`eco-layout-views`, `eco-synth`, `eco-layout-top`), its scripts (`eco/`) and its sign-off
configurations (`signoff/vjet_tile_eco.toml`, `signoff/vjet_top_eco.toml`)
are in the tree. Its first runs, on T13 in place of release 1.2's tile, are in
`runs/eco_1.rst`; it is not signed off. The patch keeps release 1.2's twelve
bench runs, and the threshold cases are part of the `sector_edges` case and
run; its function runs on the patched and on release 1.2's RTL are in
`runs/eco_2.rst`.
