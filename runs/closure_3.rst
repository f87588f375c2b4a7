Closure run, T12, P11 and P12
=============================

This run closes the one miss that the closure run T11 and P10 left
(``closure_2.rst``): flat timing of the whole chip failed hold at FF, in func
and in shift, by -5.4 ps at one tile-to-merger path, where the top alone read
+5.3 ps. It was run in the workspace's checkout on a build folder that began
empty, the top's router at ten threads:

- ``make -j2 signoff SIGNOFF_FLAGS=--record TOP_ROUTE_OPENROAD="openroad
  -exit -no_init -threads 10"`` at commit 846709f (the tile's flow
  constraints with an output hold margin, below), stopped while the top's
  global route ran, once the cause of the gap had been measured on the new
  tile (below);
- the same command at bf1cd55 (the top's flow times the tiles' arcs with an
  early derate of 0.90), which kept every finished stage by its content hash
  and ran the top from its global route on: runs T12 and P11, both SIGNOFF
  PASS, and flat timing -2.0 ps at FF;
- ``make -j2 signoff-top own-checks -o signoff-tile SIGNOFF_FLAGS=--record
  TOP_ROUTE_OPENROAD=...`` at 98bd73e (the top's final stage patches hold on
  the routed database), which ran the top's final stage again on P11's ECO
  database, then its GDS, its sign-off and the own checks: run P12. The
  tile's sign-off was not repeated, since no tile file changed; the top's
  levels check read T12's report of the run before.

Stages and times
----------------

Minutes as the stage runner printed them. The top's final stage of P12 ran at
the stage's four threads beside CI and the tile's release run; most of its
36.6 minutes went to the hold patch's detailed route.

=====================  ========  =====================  ========
tile stage, T12        minutes   top stage, P11 (P12)   minutes
=====================  ========  =====================  ========
synthesis              0.9       synthesis              1.9
floorplan              0.2       floorplan              0.1
power grid             0.5       power grid             2.1
scan                   0.3       scan                   2.7
placement              3.3       placement              8.9
clock tree             2.5       clock tree             4.1
global route           5.6       global route           4.9
detailed route         9.0       detailed route         18.3
ECO (recovery)         3.6       ECO (recovery)         2.2
final                  2.2       final                  4.9 (36.6)
views                  2.6       GDS                    0.3 (0.4)
=====================  ========  =====================  ========

The top's placement took 8.9 minutes, against 20.5 in P10 and 18.5 in CI at
1e9c43a, with the same placement script and grid; the tile's sign-off ran
beside it. The cause of the earlier times was not found.

Tile, run T12
-------------

SIGNOFF PASS, 28 checks (``runs/tile_signoff_7.txt``; signoff 1.6d counts one
check more than the 27 of T11); the release run at 98bd73e on the same
databases gives SIGNOFF PASS with 29 checks (``runs/tile_release_3.txt``).
Every figure of the report equals T11's: setup +12.6 ps at SS, hold +13.3 ps
at FF, port skew 39.9 ps, clock slew 47.2 ps, 14.24 mW, static drop 0.39%,
38,578 cells placed, and the ECO stage's recovery report gives the same counts
(LVT 15,837 to 3,881, TT leakage of the cells 0.0470 to 0.0188 mW).

The tile's flow constraints of 846709f hold every output at least 20 ps after
the mean clock arrival. That margin did not bind: the layout's figures are
T11's to the last digit, and ``tjet_data[40]``, the output of P10's miss,
keeps 73.8 ps over it at FF in the flow's timing. It stays in the flow's
constraints, where it costs nothing; it was not the fix.

Why flat timing read the tiles' outputs earlier
-----------------------------------------------

Measured in scratch sessions on T12's databases and views (the scripts are not
in the repository):

- The FF view's arc from ``clk`` to ``tjet_data[40]`` reads 278.8 ps (rise)
  and 279.6 ps (fall) at its smallest load, 1.44 fF.
- The tile alone at FF, with the view's constraints (no driving cell, no
  derate) and no load on the pin, reads 278.4 ps on the latest path to that
  pin (the rise of the flop's QN, 41.0 ps) and 265.7 ps on the earliest (its
  fall, 37.9 ps), and the clock buffers read 2 to 3% apart between the late
  and the early analysis (13.58 against 13.27 ps at the first).
- A view written from constraints without ``set_timing_derate`` gives the same
  arc to the digit, so the derates are not built into it.
- A top of one tile instance read in sta scales the arc by the early derate
  (291.9 ps at 10 fF, 277.3 ps with the global 0.95, 262.7 ps with 0.90 on
  the instance).

So the view's clock-to-output arc is the latest arrival at the pin, which
write_timing_model uses for every arc (read in OpenSTA's MakeTimingModel
source), and the top applies its early derate to that, while flat timing
times the earliest path: about 4.6% apart here, 12.7 ps on this arc without
derate. The top's flow now times the tiles' arcs with an early derate of 0.90
in place of the SDC's 0.95 at global route and in the ECO stage (commit
bf1cd55); sign-off's constraints are unchanged.

Top, run P11
------------

SIGNOFF PASS, 30 checks (``runs/top_signoff_6.txt``): setup +5.0 ps at SS,
hold +8.1 ps at FF, port skew 23.6 ps, clock slew 41.4 ps at TT, static drop
1.50%, 150.55 mW, 34,141 cells placed, no router or DRC marker. Flat timing
of the whole chip still failed hold at FF in func and shift, by -2.0 ps, on
``g_tile[6].u_tile/tjet_data[0]`` into ``u_merger.head_data[270]``, with five
more endpoints of the merger's head register between -1.3 and 0.0 ps.

Global route's hold repair, with the new derate, found 282 endpoints short of
its 15 ps margin at FF and inserted 7 hold buffers, and stopped with
RSZ-0064 (unable to repair all hold checks within margin); the stage's last
report read +4.1 ps at FF. On the routed extraction the ECO stage read
-5.1 ps at FF (with the 0.90 derate) at ``u_merger.head_data[277]``. That
path leaves the tile's clock pin at 152.7 ps and its capture register's clock
arrives at 465.7 ps, and two HB4 delay cells already sit on it. Why the repair
stopped short of its margin was not studied.

Top, run P12: hold patch on the routed database
-----------------------------------------------

The top's final stage now patches hold before fill (commit 98bd73e): on the
route's extraction, with the tiles' arcs at 0.90, every register pin short of
8 ps of hold at FF gets a delay cell at the pin, sized by its shortfall, where
setup at SS keeps at least 50 ps; only the new cells are legalized, the nets
that they cut are rerouted incrementally, and the stage fails on any router
marker. On P11's ECO database it placed 26 cells in one round (11 HB1, 15 HB2),
24 on the merger's head data register and 2 on its head end and valid bits,
whose setup at SS had 296 to 585 ps; the
worst hold at FF in the flow went from -5.1 to +8.7 ps; the router needed four
iterations (80, 56, 55, 0 markers).

SIGNOFF PASS, 30 checks (``runs/top_signoff_7.txt``), with the levels check
reading T12's run. The hold patch's cells changed the top's figures only at
hold and in its cell count:

================================  ==============  ==============  ==============
figure                            P10             P11             P12
================================  ==============  ==============  ==============
setup at SS, sign-off             +5.1 ps         +5.0 ps         +5.0 ps
hold at FF, sign-off              +5.3 ps         +8.1 ps         +12.6 ps
port skew in func (worst corner)  22.7 ps         16.8 ps         16.8 ps
port skew, sign-off's figure      33.4 ps         23.6 ps         23.6 ps
clock slew at TT                  50.0 ps         41.4 ps         41.4 ps
worst slew, func at SS            0.282 ns        0.302 ns        0.302 ns
router markers                    0               0               0
DRC markers                       0               0               0
static drop, VDD and VSS          1.30%, 1.30%    1.50%, 1.27%    1.50%, 1.27%
power at the workload             150.9 mW        150.55 mW       150.55 mW
cells placed (top's own)          34,449          34,141          34,167
flat timing, hold at FF           -5.4 ps         -2.0 ps         +9.5 ps
verdict                           PASS            PASS            PASS
================================  ==============  ==============  ==============

The sign-off figure of port skew is the shift mode's, whose window is 500 ps.
The worst static drop lies at the clock buffer ``clkbuf_4_10_0_clk_regs`` in
the hub, at (404.0, 235.7) um, on both rails (VDD 10.5 mV, VSS 8.9 mV); P10's
lay at the first tag bank and a hub clock leaf. P12's worst slew is 0.302 ns
at ``_28482_/Y``, 5.6% inside its limit, where global route's repair had left
every pin 12.6% inside on its estimate.

Own checks
----------

``make -j2 signoff-top own-checks`` ran the own checks on T12 and P12, and
all passed:

- scan shift passes through all 25 tile chains and all 210 top chains;
- the four-state simulation passes;
- Vt mix passes at both levels: tile 0% SLVT, 10.1% LVT, 89.9% RVT, TT
  leakage 0.1477 mW with its bank; top 0% SLVT, 7.7% LVT, 92.3% RVT of 34,167
  cells, 0.5259 mW with its banks, and 1.7075 mW with the eight tiles;
- the floorplan check passes at both levels;
- flat timing of the whole chip passes all six sessions::

      flat timing func slow: setup 5.0 ps, hold 34.2 ps over 197060 endpoints
      flat timing func fast: setup 314.1 ps, hold 9.5 ps over 197060 endpoints
      flat timing func typical: setup 232.8 ps, hold 22.1 ps over 197060 endpoints
      flat timing shift slow: setup 83.0 ps, hold 39.1 ps over 197060 endpoints
      flat timing shift fast: setup 544.0 ps, hold 12.6 ps over 197060 endpoints
      flat timing shift typical: setup 379.0 ps, hold 22.5 ps over 197060 endpoints

- every bad-input case of ``make check-cases`` makes its check fail, as it
  must.

On P11 the same flat timing had failed func and shift at FF (hold -2.0 ps) and
passed the other four sessions. The two project rows of ``signoff/pending``
(flat timing at FF in func and shift) are removed, since nothing fails under
them.

Release runs
------------

In the same build folder, with the flow files of 98bd73e and
``runs/signoff.csv`` as the run's sign-offs had written it (committed in
b5bc850), on the final databases, with the project's two pending rows for
flat timing still listed (they name no check of sign-off's, and were removed
afterwards):

- ``signoff run signoff/vjet_tile.toml --release -j 4 --out
  build/signoff/vjet_tile_release``: SIGNOFF PASS, 29 checks
  (``runs/tile_release_3.txt``), beside the top's final stage.
- ``signoff run signoff/vjet_top.toml --release -j 5 --out
  build/signoff/vjet_top_release``: SIGNOFF PASS, 31 checks, levels and
  record among them (``runs/top_release_2.txt``, 70 minutes, beside the top's
  own sign-off run; its drc check took 4,157 s of them).

``signoff lock`` in the workspace's checkout passes (two locked files, none
missing or changed).

Hand-off
--------

In the closure run's build folder, after the runs above:
``make -o route-top views-top TOP_ROUTE_OPENROAD=...`` (the top's Liberty
views, which ``make signoff`` does not build; the route was left alone), then
``make timing-reports HANDOFF_NO_FLOW=1`` (``runs/handoff_timing_3.txt``) and
``make views-tile-handoff views-top-handoff manifest HANDOFF_NO_FLOW=1``
(``runs/handoff_manifest_3.txt``). The tile's LEF, its three Liberty views and
its netlist have the same SHA-256 as T11's in ``runs/handoff_manifest_2.txt``;
its SPEF and GDS differ, which was not looked into.

Left open and noticed
---------------------

- The hold patch's detailed route took most of the final stage's 36.6
  minutes at four threads for 26 cells: its first iteration went over the
  whole die, and three more followed (80, 56, 55, 0 markers).
- The tile's flow carries the output hold margin of 846709f, which did not
  bind in T12.
- P11's global route stopped its hold repair short of the margin (RSZ-0064)
  with 7 buffers for 282 endpoints; not studied.
- P12's worst slew at SS is 0.302 ns against 0.32 (5.6% inside), though global
  route left every pin at least 12.6% inside on its estimate; it passes, and
  was not looked into.
- The top's placement took 8.9 minutes in P11 against 20.5 in P10 with the
  same script; the cause of the slower runs was not found.
