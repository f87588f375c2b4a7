# Vienne-JET

Vienne-JET is the pileup-rejecting jet builder of a Level-1 trigger correlator
ASIC, on ASAP7 at 1.0 GHz. Every 150 core cycles it takes one event of up to 128
tracks and 256 calorimeter and particle-flow candidates, estimates the vertex
time from the tracks, drops out-of-time candidates in eight sector tiles, and
sends up to 48 seeded-cone jets beside the vertex time. The top level
(`vjet_top`) holds the feeders, the vertex-time estimator with its four track
banks, the AHB-Lite slave and the jet merger. The sector tile (`vjet_tile`) is
hardened once and placed eight times, each copy with its own candidate bank.

![The routed top level, run P7: eight tiles in two columns on the west arm, the hub in the northeast arm, the notch in the southeast](runs/top_route_2.png)

The specification, interface, integration notes and design review are in
`doc/` (reStructuredText). Runs and their records are in `runs/`.

## Targets and results

The design is **not signed off**. Both levels are routed, filled and streamed
to GDS, and each has a whole `signoff run` recorded: the tile in run T7 and
the top in run P7, both built with the flow of commit 9505ee5 (records
`runs/tile_route_3.rst` and `runs/top_route_2.rst`, sign-off excerpts
`runs/tile_signoff_3.txt` and `runs/top_signoff_2.txt`, figures in
`runs/signoff.csv`). Both verdicts are SIGNOFF FAIL. The tile passes 23
checks, DRC among them, and misses by one M2 short, -4.5 ps of setup on one
endpoint, -2.4 ps of hold on two and five pins 1 ps over the slew limit. The
top passes 22 checks, setup, port skew, structure and crossings among them,
and fails macros, routing, drc, lvs, ir, slack (hold), clocks (one pin's
slew) and levels. Every miss is listed in `signoff/pending`. Each figure names the
run in `runs/` and the commit of the flow that made it.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup and hold after routing, tile, every mode and corner | 0 ps or more | setup -4.5 ps at SS (1 endpoint), hold -2.4 ps at FF (2 endpoints, `scan_in` to a chain's first flop); sign-off | T7, 9505ee5 |
| setup and hold after routing, top, every mode and corner | 0 ps or more | setup +2.7 ps (passes); hold -2.4 ps at FF on one endpoint (`scan_in` to a first flop); sign-off | P7, 9505ee5 |
| port registers within the window of the mean clock arrival | 50 ps (ASAP7) | tile 37 ps, top 46 ps; sign-off's clocks check | T7, P7, 9505ee5 |
| clean route | no marker, no short | tile: 1 short (the router left 3 markers); top: 23 violations, 5 shorts, most beside input pins under the M7 straps at the notch edge | T7, P7, 9505ee5 |
| DRC deck on the GDS | no marker | tile: none; top: 14 markers in 4 rules at the same places | T7, P7, 9505ee5 |
| LVS (pins traced through the GDS) | no short or open | tile: the one short; top: the same 5 shorts | T7, P7, 9505ee5 |
| slew, load | Liberty's and the SDC's limits | tile: 5 pins at 0.321 ns against 0.32 at SS; top: pass (one clock pin at 121.8 ps against the clocks check's 60 ps at TT) | T7, P7, 9505ee5 |
| static IR drop at the workload's power | tile 1%, top 2% per rail | tile 0.39%; top 4.8% on VDD and 11.1% on VSS, at a tag bank | T7, P7, 9505ee5 |
| power at the workload | reported | tile 14.47 mW; top 152.9 mW, each tile counted at its own run's figure | T7, P7, 9505ee5 |
| fabric clock | 250 MHz, asynchronous, AHB-Lite only | five crossings listed (handshake synchronizers, reset, held data); crossings check passes | P7, 9505ee5 |
| modes | func, shift at 100 MHz | both modes timed at SS, TT and FF by sign-off at both levels | T7, P7, 9505ee5 |
| scan chains | at most 500 flops, within one partition and one clock | tile 25 chains of 444 to 445 flops; top 210 chains, 200 of them the tiles'; the shift simulation passes through every chain at both levels | T7, P7, 9505ee5 |
| clock gating | throughout | 145 clock gates in each tile and 3 in the hub (histograms and configuration) | T2, P2, 40c3732 |
| input delay | 450 ps tracks, 400 ps candidates | in the SDC, counted from the mean clock arrival | P7, 9505ee5 |
| output delay | 500 ps jets and vertex time | in the SDC, counted from the mean clock arrival | P7, 9505ee5 |
| AHB-Lite budget | 1.8 ns each way on hclk | in the SDC | P7, 9505ee5 |
| vertex-time latency | at most 120 cycles after the last track | 75 cycles | sign-off bench, T7 and P7 runs |
| jet latency | at most 300 cycles after the last candidate | 260 cycles at most (183 in the workload) | sign-off bench, T7 and P7 runs |
| event interval | 150 cycles | 150 cycles, no loss | sign-off bench, T7 and P7 runs |
| Vt mix, tile and top | SLVT at most 35%, RVT at least 30%, after recovery | tile 0% SLVT, 58.6% RVT; top 0% SLVT, 78.5% RVT (no recovery step has run) | T7, P7, 9505ee5 (`make check-vt-tile`, `check-vt-top`) |
| TT leakage | reported before and after recovery | tile 0.175 mW; top 0.535 mW with the tiles' typical view (before recovery) | T7, P7, 9505ee5 |
| tile outline | 1.5:1 at 60% utilization | core 133.65 by 89.10 um (1.500), die 137.97 by 93.42 um; 60.0% at floorplan, 61.2% placed, 66.0% at the final stage | T7, 9505ee5 |
| top outline | L-shape, notch of a third of the width and half the height | 448.4 by 414.7 um, notch of W/3 by H/2 | P7, 9505ee5 |
| channels between tiles | at most 12 um | 11.99 um spine and rows | P7, 9505ee5 |
| pin edges | inputs on the notch, jets and vertex time west, AHB-Lite north | held by the floorplan check on the final database | P7, 9505ee5 |
| layers | tiles M1 to M6, top signals to M7, M8 and M9 power | held by sign-off's routing check and the floorplan check | T7, P7, 9505ee5 |
| testbench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | pass at both levels; tile 99.0% lines, 98.7% branches, 96.7% and 90% of mutants; top 99.8%, 99.7%, 86.7% and 80% | T7, P7 sign-off runs |
| planned size | tile 48,000 cells, top 36,000 of its own | tile 34,645 cells synthesized, 37,863 placed; top 29,767 synthesized | T7, P7, 9505ee5 |

The project's own checks that stand beside `signoff` (`make checks`,
`make check-cases`, `flow/check_floorplan.py`), run on the final databases of
T7 and P7: the scan shift simulation passes through all 25 tile chains and
all 210 top chains; the four-state simulation of the RTL passes; the Vt mix
passes at both levels; the floorplan check passes at the top and fails at the
tile on one item, the final utilization of 66.0% against 60% +- 3 (61.2% when
placed; the tree and the repairs add the rest). Flat timing (both levels' final netlists and parasitics in one session, six mode-corner sessions) fails four of six: func setup -4.5 ps at SS (the tile's setup miss is the same figure), and hold -17.5 ps at FF and -2.3 ps at TT in func and -9.2 ps at FF in shift, whose worst paths run from `scan_in` ports into first flops; its first run on these databases read the SDC before the tree was marked built and is not counted. The bad-input cases (`make check-cases`: a bypassed chain, a low RVT share, an unknown control input, a tight clock) each make their check fail, as they must, on these databases.

Open items, each with its figure, are in `signoff/pending`. Known weaknesses
not yet mended: the top's layout carries the placed tile's abstract, whose
obstructions differ from the routed tile's LEF (sign-off's macros check); the
top's tree stage hangs too many port branches on two upper nets (run P7's
record); the ECO stage skips its round while a route keeps any marker, so no
ECO round has run at either level.

## Building and testing

The project needs the tools of its machine kind: OpenROAD-flow-scripts with
the asap7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and
Python 3, and the installed sign-off command `signoff`, which judges every
result. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs, is

    bash .ci/run

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the tile's flow through placement with early views of the placed tile,
the top's synthesis and placement on those views, `signoff run --early` at
both levels, and the floorplan and scan check with its bad case. `make` builds
the tile, `make place-top` the top through placement, `make route-tile` and
the later tile stages continue to the routed block, and `make checks` runs the
project's own checks. Every stage is redone when the content of its inputs
changes. The build folder `build/` may be a link to a cache folder.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs
`signoff run` in full at the tile and then at the top, and the own checks
with their bad cases; it runs outside CI. It has not been run as one command
to its end: runs T7 and P7 made the same stages with `make views-tile` and
`make gds-top`, and the two whole `signoff run ... --record` commands and the
own checks were started by hand on their results.

## RTL freeze

The RTL is frozen at commit 6cf194f: the files under `rtl/` are unchanged
since then, and the whole sign-off runs of T7 and P7 called for no RTL change
(the inputs that the specification leaves unread are listed in the sign-off
configurations). From here an RTL change needs a reason from a report, a
review or a failing test. The tile's die at 60% utilization of the frozen
netlist is 137.97 by 93.42 um (12,889 um2), its core 133.65 by 89.10 um.
