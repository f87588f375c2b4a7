# Vienne-JET

Vienne-JET is the pileup-rejecting jet builder of a Level-1 trigger correlator
ASIC, on ASAP7 at 1.0 GHz. Every 150 core cycles it takes one event of up to 128
tracks and 256 calorimeter and particle-flow candidates, estimates the vertex
time from the tracks, drops out-of-time candidates in eight sector tiles, and
sends up to 48 seeded-cone jets beside the vertex time. The top level
(`vjet_top`) holds the feeders, the vertex-time estimator with its four track
banks, the AHB-Lite slave and the jet merger. The sector tile (`vjet_tile`) is
hardened once and placed eight times, each copy with its own candidate bank.

![The routed top level: eight tiles in two columns on the west arm, the hub in the northeast arm, the notch in the southeast](runs/top_route_1.png)

The specification, interface, integration notes and design review are in
`doc/` (reStructuredText). Runs and their records are in `runs/`.

## Targets and results

The design is **not signed off**. Both levels are routed and filled, with a
GDS at the tile (runs T5 and P5, commit 802397c); the top's GDS merge stopped
(the tile's bank has no layout in the kit and the merge refused the empty
cell), so the top has no GDS yet. Neither route is clean: the tile's router
was stopped after two iterations with 3,426 markers, and the top's after
three with 38. The tile's first whole `signoff run` fails (16 checks pass;
gatesim, equiv, rtl, structure, routing, power, ir, drc, lvs, slack,
electrical and record fail; setup -11.0 ps, hold -0.4 ps), verdict lines in
`runs/tile_signoff_1.txt`; the failures are not yet read or listed in
`signoff/pending`. No whole run of the top has been made. The top's
timing group was run on its routed layout (`signoff run --only timing`, with
the tile's views from its global route) and fails setup, hold and port skew
at the input port registers. A figure names the run in `runs/` and the commit
that made it.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS, tile placed | 1.0 GHz, 30 ps uncertainty, 5% derates | +5.3 ps worst slack, ideal clocks | T2, 40c3732 |
| core clock, setup at SS, top placed | as above | +18.2 ps worst slack, ideal clocks (+10.3 ps in CI's run P2 at 40c3732) | P4, 7853493 |
| setup and hold after routing, tile, SS and FF | 0 ps or more | -2.6 ps setup, +1.8 ps hold, flow's extracted timing (not sign-off's) | T5, 802397c |
| setup and hold after routing, top, SS and FF | 0 ps or more | -17.6 ps setup (20 endpoints), -14.9 ps hold (34), `signoff --only timing` on tile views from global route | P5, 802397c |
| port registers within the window of the mean clock arrival | 50 ps (ASAP7) | top 73 ps at SS, 123 of 226 port registers over | P5, 802397c (`--only timing`) |
| clean route | no marker | tile 3,426 markers, top 38 | T5, P5, 802397c |
| fabric clock | 250 MHz, asynchronous, AHB-Lite only | constrained; crossings bounded at 1 ns | P2, 40c3732 |
| modes | func, shift at 100 MHz | both SDCs pass `signoff --early` at both levels | T2, P2, 40c3732 |
| scan chains | at most 500 flops, within one partition and one clock | tile 25 chains of 444 to 445 flops; top 210 chains, of which 200 are the tiles', the longest 478 flops | T2, P2, 40c3732 |
| clock gating | throughout | 145 clock gates in each tile and 3 in the hub (histograms and configuration) | T2, P2, 40c3732 |
| input delay | 450 ps tracks, 400 ps candidates | in the SDC; met at placement | P2, 40c3732 |
| output delay | 500 ps jets and vertex time | in the SDC; met at placement | P2, 40c3732 |
| AHB-Lite budget | 1.8 ns each way on hclk | in the SDC; met at placement | P2, 40c3732 |
| vertex-time latency | at most 120 cycles after the last track | 75 cycles | bench runs `workload` and `latency`, 40c3732 |
| jet latency | at most 300 cycles after the last candidate | 260 cycles | bench run `latency`, 40c3732 |
| event interval | 150 cycles | 150 cycles, no loss | bench run `workload`, 40c3732 |
| Vt mix, tile and top | SLVT at most 35%, RVT at least 30%, after recovery | placed tile 0% SLVT, 62.0% RVT; placed top 0% SLVT, 78.2% RVT (before routing and recovery) | T2, P2 (`make check-vt-tile`, `check-vt-top`) |
| TT leakage | reported before and after recovery | placed tile 0.164 mW, placed top 0.531 mW with the tiles' early views (before recovery) | T2, P2 |
| tile outline | 1.5:1 at 60% utilization | 133.27 by 88.83 um core (1.500), 60.1% at floorplan, 61.2% placed | T2, 40c3732 |
| top outline | L-shape, notch of a third of the width and half the height | 469.2 by 432.0 um, notch 156.4 by 216.0 um | P2, 40c3732 |
| channels between tiles | at most 12 um | 11.99 um spine, 11.89 um rows | P2, 40c3732 |
| pin edges | inputs on the notch, jets and vertex time west, AHB-Lite north | held by the floorplan check | P2, 40c3732 |
| layers | tiles M1 to M6, top signals to M7, M8 and M9 power | routed so (the flow's layer limits); sign-off's routing check not yet run | T5, P5, 802397c |
| static IR drop | at most 3% per rail (1% tile, 2% top) | not yet | |
| testbench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | pass at both levels; coverage 99.8% lines, 99.7% branches | CI function runs, 40c3732 |
| planned size | tile 48,000 cells, top 36,000 of its own | tile 34,646 cells synthesized; top 29,779 cells synthesized, the twelve macros included | T2, P2, 40c3732 |

The own checks that stand beside `signoff` (`make checks`): the scan shift
simulation passes at both levels on the placed netlists, the four-state
simulation of the RTL passes, the Vt mix passes on the placed databases, and
flat timing has only been run on placed databases with estimated parasitics,
where it fails (func at SS -121.6 ps and hold at FF -7.1 ps, before the clock
trees and the RTL fixes of run P2).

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
with their bad cases; it runs outside CI and has not yet been run to its end.

The RTL is not frozen yet: the whole sign-off runs have not finished, and they
may call for RTL changes. The RTL files are unchanged since commit 6cf194f.
The tile's die at 60% utilization of the current netlist is 137.97 by 93.42 um
(12,889 um2), its core 133.65 by 89.10 um.
