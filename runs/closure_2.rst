Closure run, T11 and P10
========================

Runs T11 (tile) and P10 (top) are one ``make -j2 signoff SIGNOFF_FLAGS=--record``
in a clean clone of the repository with an empty build folder, the top's router
at ten threads (``TOP_ROUTE_OPENROAD="openroad -exit -no_init -threads 10"``).
The tile began at commit 98bb6b9 (synthesis to its clock tree, with
``make signoff-tile``) and the whole target was started at commit 09ddb85 and
restarted twice, each time at a commit that mended the stage that had just
stopped, keeping every stage whose inputs had not changed by their content
hashes:

- at 2823bc8, after the top's tree (run P9, below) had left 17 port registers
  98 ps from the mean; the top restarted at its tree stage;
- at 97084b7, after the top's ECO stage had stopped on its own guard
  (``STA-0101``, below); the tile's ECO stage ran again since its script
  changed, and its swap list, views, netlist and GDS came out byte for byte
  the same as before, so nothing after it ran again; the top restarted at its
  ECO stage.

The pending list was empty for the top's sign-off (commit 2220ce9), so every
miss fails its check.

Stages and times
----------------

Minutes as the stage runner printed them. The top's placement took 20.5
minutes (P8: 9.1) beside the tile's sign-off and release runs, and CI's top
placement on the early views took 23 minutes beside this run and 18.5 minutes
with little else running (at 1e9c43a); the cause of the slowdown was not
measured.

=====================  ========  =====================  ========
tile stage             minutes   top stage              minutes
=====================  ========  =====================  ========
synthesis              1.1       synthesis              2.2
floorplan              0.2       floorplan              0.2
power grid             0.6       power grid             2.8
scan                   0.5       scan                   3.3
placement              4.3       placement              20.5
clock tree             3.1       clock tree             6.0
global route           6.8       global route           6.6
detailed route         11.3      detailed route         28.4
ECO (recovery)         4.1       ECO (recovery)         3.3
final                  2.6       final                  6.8
views                  3.2       GDS                    0.4
sign-off (-j 4)        18        sign-off (-j 10)       40
=====================  ========  =====================  ========

Tile, run T11
-------------

SIGNOFF PASS, 27 checks (``runs/tile_signoff_6.txt``); the release run,
``signoff run signoff/vjet_tile.toml --release -j 4`` on the same databases,
gives SIGNOFF PASS with 28 checks (``runs/tile_release_1.txt``). The router
reached no marker in six iterations (15,147, 2,291, 1,608, 41, 3, 0).

================================  ============  ============  ============
figure                            T9            T10           T11
================================  ============  ============  ============
setup at SS, sign-off             -8.2 ps       +12.4 ps      +12.6 ps
hold at FF, sign-off              +12.0 ps      +13.1 ps      +13.3 ps
port skew                         38.9 ps       38.9 ps       39.9 ps
clock slew at TT                  42.9 ps       42.9 ps       47.2 ps
LVT share after recovery          11.5%         10.2%         10.1%
TT leakage, standard cells        0.0201 mW     0.0188 mW     0.0188 mW
power at the workload             14.26 mW      14.25 mW      14.24 mW
static drop                       0.39%         0.39%         0.39%
cells placed                      38,565        38,565        38,578
verdict                           FAIL (slack)  PASS          PASS
================================  ============  ============  ============

T11 is the flow of T10 (the tile's
scripts did not change from 3e4a15d to 97084b7 but for the guard below, which
the tile never reaches), yet it is not T9's layout taken further: placement
reads the same slack as T9 (+18.6 ps), global route differs (+8.8 against
+8.0 ps in the flow's report), and so does everything after it. In this clone
the tile's ECO stage, run twice, gave the same bytes; the clone at another
path gave another global route. The cause was not looked for.

Top, run P9 (stopped after global route)
----------------------------------------

P9 is the first top on T11's views, with the grid and the slew repair of
09ddb85. Its tree stage ended with 17 port registers beyond the 50 ps window
(worst 98.2 ps, ``u_cand1_tracker.word_data``), which took hold at FF to
-14.5 ps at global route::

    port registers: worst 98.2 ps from the mean, 17 beyond 50 ps
    clknet_leaf_165_clk_regs  5  -  -  75.9  no ancestor nearer the mean

Leaves 155 and 165 hang below ``wire13663``, a repeater that the tree builder's
own repair put into ``clknet_4_3_0_clk_regs``. The walk up from a late leaf to
find an earlier feed for its own branch took only ``clkbuf*`` cells as tree
stages and stopped there, so these registers got no branch. It now takes any
buffer (commit 2823bc8). P9 was stopped in detailed routing.

================================  ==============  ==============
tree stage, flow's estimate       P9              P10
================================  ==============  ==============
port registers beyond 50 ps       17              0
worst port register               98.2 ps         30.2 ps
hold at FF, global route          -14.5 ps        +0.5 ps
================================  ==============  ==============

Top, run P10
------------

SIGNOFF PASS, 29 checks (``runs/top_signoff_5.txt``), with the pending list
empty: slack, electrical, clocks, ir, routing, drc, lvs, macros and levels
(T11's run says PASS) among them. The router reached no marker in five
iterations (9,909, 858, 523, 24, 0).

================================  ==============  ==============
figure                            P8              P10
================================  ==============  ==============
die, um                           453.6 x 411.5   453.6 x 411.5
setup at SS, sign-off             +5.9 ps         +5.1 ps
hold at FF, sign-off              +8.7 ps         +5.3 ps
port skew, sign-off's figure      44.6 ps         33.4 ps
clock slew at TT                  42.3 ps         50.0 ps
worst slew, func at SS            0.389 ns        0.282 ns
router markers                    0               0
DRC markers                       0               0
static drop, VDD and VSS          2.25%, 2.31%    1.30%, 1.30%
power at the workload             151.1 mW        150.9 mW
cells placed (top's own)          34,479          34,449
verdict                           FAIL            PASS
================================  ==============  ==============

P10's port-skew figure is the shift mode's, whose window is 500 ps; in func its
worst is 22.7 ps (FF) against 50 ps. The worst static drop lies at the first tag
bank (VDD, 9.1 mV) and at a clock leaf buffer in the hub, at (399.5, 242.5) um
(VSS, 9.08 mV). The top's own
leakage recovery took LVT from 21.4% to 6.7% of its cells (TT leakage of its
cells 0.0197 to 0.0099 mW), setup at SS in the flow from +14.7 to +5.1 ps;
hold stayed at +2.4 ps in the flow, on ``scan_en`` paths that sign-off's func
mode holds by case analysis.

Slew after global route
-----------------------

P8 failed electrical on one pin, ``wire7764/A`` at 0.389 ns against 0.32 ns.
Its slew was already 0.459 ns in P8's global-route report, after the stage's
one repair round: the global routes put long repeater nets on M2 and M3, where
the placement estimate had seen no miss (nine pins up to 0.490 ns before the
round). The stage now repairs and reroutes again on the new routes until no
pin is within 10% of its limit, at most four rounds (commit 09ddb85). On P8's
tree database two rounds left none over, the worst 12.4% inside its limit; on
P9, the first round left one pin 87% over its limit and the second none, the
worst 15.9% inside; on P10 one round sufficed (seven pins up to
0.447 ns before it, +15.9% after).

Static drop at the tag banks
----------------------------

P8 read 2.25% on VDD and 2.31% on VSS at the tag banks, against 2%, with two
M8 and M9 strap pairs a mesh pitch. The grid now lays four pairs a pitch, adds
M7 straps of the banks' own (0.544 um at 2.7 um) joined to M8, keeps a bump
only where an M9 strap of its net lies under it, and moves the VSS bumps half
a pitch east of the VDD bumps instead of north (commit 09ddb85). The grid
stage took 2.8 minutes (P8: 1.9).

===============================  ===========  ===========
grid                             VDD          VSS
===============================  ===========  ===========
P7, sign-off                     4.79%        11.10%
P8, sign-off (feeds at vias,     2.25%        2.31%
two pairs a pitch)
four pairs and bank M7 straps,   1.38%        1.84%
on P7's layout, not routed
P10, sign-off                    1.30%        1.30%
===============================  ===========  ===========

The ECO stage's guard
---------------------

The stage runner fails a stage on any ``STA-... '...' not found`` line, so
that a wrong name in a script stops the run. P10's top ECO stage stopped on 24
of them, ``object 'NULL' not found``. Traced in a copy of the session: leakage
recovery asked for the neighbours of a miss's pins, and on paths from the
input ports the first pin is a port, for which the timer gives the net as
NULL. The port's pin now stands for itself (commit 97084b7); the next pin on
the path lies on the port's net and brings its cells, so the recovery's
choices are the same. The rerun's recovery report gives the same counts as
the stopped one (5,057 cells swapped, 1,814 reverted, 2,317 LVT left).

Own checks
----------

``make signoff`` ran the own checks on T11 and P10 (``checks``,
``check-cases`` and the floorplan checks); ``checks`` failed, on flat timing.

- Scan shift passes through all 25 tile chains and all 210 top chains.
- The four-state simulation passes.
- Vt mix passes at both levels: tile 0% SLVT, 10.1% LVT, 89.9% RVT, TT leakage
  0.1477 mW with its bank; top 0% SLVT, 6.7% LVT, 93.3% RVT, 0.5255 mW with its
  banks, and 1.7071 mW with the eight tiles at 0.1477 mW each.
- The floorplan check passes at both levels.
- Flat timing of the whole chip passes four of its six sessions and fails
  hold at FF in both modes, by -5.4 ps at one endpoint; setup passes in all
  six (func at SS +5.1 ps)::

      flat timing func fast: setup 313.6 ps, hold -5.4 ps over 197064 endpoints
      flat timing shift fast: setup 547.1 ps, hold -5.4 ps over 197064 endpoints

  The path runs from ``g_tile[7].u_tile/tjet_data[40]$_SDFFCE_PP0P_`` through
  the tile's output buffer straight to ``u_merger.head_data[355]$_DFF_P_/D``
  (an LVT flop, hold time 5.3 ps). The top alone, with the tile's FF view,
  reads +5.3 ps there, with the same capture clock (402.0 ps) and hold time:
  its data arrives 10.7 ps later (420.6 against 409.9 ps), so the view's
  clock-to-output arc is that much slower than the tile's netlist. The next endpoints in flat timing read +0.7 to
  +1.8 ps. No fix was made in this run: the top's flow must hold paths from
  the tiles' outputs with margin for the view's early arcs from its global
  route on, and keep it through detailed routing,
  which means a new top run. The miss is listed in ``signoff/pending`` as the
  project's own row. Two observations for that run, both made after P10:
  P10's global route reported its hold repair done at the 15 ps margin on
  every endpoint (final WNS +15.0 ps), yet after detailed routing the same
  endpoint read +5.3 ps in the flow's own timing on the extracted route
  (``8_route.spef``, flow SDC and sign-off SDC alike), so about 10 ps went
  between global route's estimate and extraction on this path; and a scratch
  global route on P10's tree database with ``set_timing_derate -early
  -cell_delay 0.95`` on the tile instances changed nothing in the repair (231
  endpoints found, 3 hold buffers, as without it), so that derate does not
  act on the tiles' view arcs there and is not the fix as it stands.
- Every bad-input case of ``make check-cases`` makes its check fail, as it
  must.

Hand-off
--------

``make timing-reports HANDOFF_NO_FLOW=1`` and ``make views-tile-handoff
views-top-handoff manifest HANDOFF_NO_FLOW=1`` ran in the closure run's build
folder (``runs/handoff_timing_2.txt``, ``runs/handoff_manifest_2.txt``). The
top's Liberty views, which ``make signoff`` does not build, came first from
``make views-top``. Run without the closure run's
``TOP_ROUTE_OPENROAD`` setting, that command found the top's route stage's
command changed and started the route again; it was stopped within a minute,
before it wrote a database (``8_route.odb`` is still the one of 06:41 UTC), but
the stage's stamp was deleted and its log overwritten (the router figures
above were read before). The views were then built with
``make -o route-top views-top``, which left the route alone and found the ECO
and final stages up to date.

Release runs
------------

In the same clean clone at 97084b7, after ``make signoff``, with the pending
list empty:

- ``signoff run signoff/vjet_tile.toml --release -j 4``: SIGNOFF PASS, 28
  checks (``runs/tile_release_2.txt``, 17 minutes). An earlier release run of
  the same tile databases at 09ddb85 also passed (``runs/tile_release_1.txt``).
- ``signoff run signoff/vjet_top.toml --release -j 10``: SIGNOFF PASS, 30
  checks, levels and record among them (``runs/top_release_1.txt``, 38
  minutes, with the tile's release run beside it).

The ``lock`` check is not applicable in a clone outside the workspace, which
has no lock to compare; ``signoff lock`` in the workspace's checkout passed
(two locked files, none missing or changed).
