Second mend: both levels rebuilt, the top's tile-fed hold margin
===================================================================

Run P21 (``runs/closure_10.rst``) stopped in its final stage, and its build
folder was not kept, so this record covers a build of both levels from
synthesis in an empty build folder: tile T21 and top P22, made by
``make -j2 gds-top power-sources-top`` with the tile's sign-off run by hand
beside the top's stages.

Tile T21
--------

The tile's stages (3f78fa0) are those of T20 and repeat it exactly: every
figure of the stage reports below and of sign-off equals T20's.

=====================  ======  =============================================
tile stage             min     result
=====================  ======  =============================================
synthesis to scan      3.6
placement              6.7     setup +39.4 ps, hold -22.4 ps
tree                   4.8
global route           17.9    three slew rounds (18 pins over a limit
                               after the first, 0 after the second, the
                               worst 10.1% inside its limit after the
                               third)
route                  25.0
ECO                    7.6
slew                   16.3    19 nets, 1,024 nets routed again
final                  4.2     setup +12.1 ps, hold +12.5 ps, 0 markers,
                               no pin over a slew or load limit
views                  5.3     one corner a session
=====================  ======  =============================================

Sign-off of T21 (``signoff run signoff/vjet_tile.toml -j 4 --record``,
``runs/tile_signoff_15.txt``) gives SIGNOFF PASS with 28 checks, in 37
minutes beside the top's synthesis and placement. Setup +2.6 ps at SS, hold
+9.2 ps at FF, 15.36 mW, 37,714 cells synthesized; ``--record`` left
``runs/signoff.csv`` unchanged. ``gatesim`` runs the bench's cases on the
layout's netlists, ``five_frames``, ``long_burst``, ``flood`` and
``recovery`` among them (24 items).

``signoff run signoff/vjet_tile.toml --release -j 4`` on T21 at 3898b25 gives
SIGNOFF PASS with 29 checks (``runs/tile_release_7.txt``), ``record`` among
them, against the tile's rows of ``runs/signoff.csv``.

Top P22
-------

Synthesis, floorplan, grid, scan, placement and the tree (3f78fa0) repeat
P21's figures: placement setup +49.0 ps and hold -37.1 ps (43.1 min), the
tree's split of the same two clock nets and hold -35.9 ps at FF after its
repair (12.6 min).

The tile-fed hold margin
~~~~~~~~~~~~~~~~~~~~~~~~

P20 and P21 both left the merger's head registers behind tiles 6 and 7 short
of hold after routing, although the global route had repaired them to its
15 ps margin: +11.6 and +14.9 ps or better on the global route's estimate,
-7.4 and -16.2 ps on the route's extraction, and -19.0 and -21.9 ps in the
final stage's flat sessions at FF. Each run then needed hold-patch routes of
40 to 90 minutes in its final stage. The global route now repairs these
registers to 50 ps (``tile_output_hold_extra`` of 35 ps over the margin, in
``flow/top/settings.tcl``).

The first form (3f78fa0) put the 35 ps as hold uncertainty on the clock pins
of the 281 registers whose hold path from a tile read under 50 ps, for the
global route's hold repair only. ``repair_timing`` then put its HB4xp67
cells at the tiles' output pins, where they drove the wire to the merger:
after the first slew round 74 pins read over the slew limit, the worst at
8.8 times it, and after four rounds 2 were still over, so the stage stopped
on its slew check after 39.2 minutes, as it should.

The second form (3898b25) puts the cells beside each register instead
(``patch_tile_fed_hold`` in ``flow/top/global_route.tcl``): up to three HB
cells at the register's input, each sized by the shortfall and timed again,
while the register's setup slack at SS keeps four times the shortfall over
the setup margin; the tile's own driver keeps the long wire. In P22:

- 294 cells for the 281 registers, none left under 50 ps; the worst before,
  ``u_merger.head_data[210]`` at -1.8 ps, took an HB4xp67 and an HB2xp67 and
  read +57.1 ps; setup at those inputs about 390 ps
  (``7_groute.tile_fed.rpt``);
- one slew round, the worst pin 16.9% inside its limit;
- setup -0.8 ps on the ``hclk`` to ``clk`` crossing bound from
  ``u_slave.index[2]`` to ``u_bridge.read_data[11]``, and hold +14.9 ps at
  FF, the same figures as P21's global route; 11.9 min.

This global route ran in a copy of the build folder while P21's form of the
stage ran in the build folder itself, and its database, reports and stamp
were copied back, so that the make run went on from it; the stamp hashes the
same inputs under the same relative paths.

Route and ECO
~~~~~~~~~~~~~

=====================  ======  =============================================
top stage              min     result
=====================  ======  =============================================
route                  52.8    0 markers (twelve threads)
ECO                    5.0     extracted: setup -15.2 ps and hold -12.3 ps
                               at FF before; setup +15.2 ps and hold -9.3
                               ps at FF after the LVT swaps on late paths
                               and recovery (LVT 22.8% to 8.5%)
=====================  ======  =============================================

The ECO stage's hold report at FF has two paths under zero, both from
top-level scan inputs into the first flop of a chain:
``scan_in[204]`` into ``u_counters.u_jets.high[2]`` (-9.3 ps, also short in
P21) and ``scan_in[203]`` into ``u_vertex.gen_bank[3].u_tag_queue.data[111]``
(-5.5 ps). No head register of the merger is among the paths under +15 ps
that it lists, where P21's report had five behind tiles 6 and 7. The final
stage's hold closure patches what the flat sessions find short.

CI
--

``bash .ci/run`` passed in a clean clone with an empty HOME at 3f78fa0 in
3,593 s, beside the end of T21's sign-off and P22's placement and tree. The
commit after it, 3898b25, changes the top's global-route script, which CI
does not run.

Final stage
~~~~~~~~~~~

The final stage's hold closure (``flow/top/hold_closure.sh``) extracted the
ECO stage's database and ran the six flat sessions of the whole chip, both
netlists with their parasitics:

=========  ==========  ==========  ===================================
mode       corner      setup (ps)  hold (ps)
=========  ==========  ==========  ===================================
func       SS          +6.6        +39.2
func       TT          +196.1      +21.6
func       FF          +282.4      +11.2
shift      SS          +62.6       +39.2
shift      TT          +370.0      +21.6
shift      FF          +545.2      +11.2
=========  ==========  ==========  ===================================

Every session passed, with no pin short of the flat patch margin of 4 ps.
The patch also reads the top on the tiles' views with the flow's SDC, and
there the two scan inputs of the ECO stage were short of its 8 ps margin, so
round 0 put an HB3xp67 at ``u_counters.u_jets.high[2]/SI`` (17.3 ps short)
and an HB2xp67 at ``u_vertex.gen_bank[3].u_tag_queue.data[111]/SI`` (13.5
ps short) and routed 124 nets again. That incremental detailed route runs
its iterations over the whole die.
That route reached 0 violations in its sixth iteration, about 45 minutes in.

Round 1 extracted the patched database and ran the six sessions again; all
passed (func: setup +6.6 ps at SS, hold +11.5 ps at FF; shift: setup +63.0
ps at SS, hold +11.5 ps at FF), and the patch found no pin short on either
margin, so the stage ended on round 0's patched database. Its final report
(``final.rpt``, on the tiles' views) reads setup +15.2 ps and hold +8.1 ps at
FF, and its electrical check no pin over a slew or load limit. The stage took
87.2 minutes. The layout picture is ``runs/top_route_8.png``.

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

On P22 and T21, at 3898b25, run as their make targets:

- scan shift simulation through every chain, tile and top: PASS;
- four-state simulation (``check-xprop``): PASS;
- Vt mix, tile and top: PASS (top: the eight tiles at 0.1494 mW of TT
  leakage each, 1.7217 mW in all);
- flat timing of the whole chip, six sessions on the final databases' netlists
  and parasitics: all PASS, with the figures of the hold closure's round 1
  (func: setup +6.6 ps at SS, hold +11.5 ps at FF; shift: setup +63.0 ps at
  SS, hold +11.5 ps at FF). The first session ran inside ``make
  own-checks``; the make was stopped there for time and the other five were
  run as their own targets, three at a time at two threads each;
- the bad cases (``check-cases``): each failed as it must, and the target
  exited 0;
- floorplan checks of both levels: PASS, 0 checks missed.

The top's sign-off
~~~~~~~~~~~~~~~~~~

``signoff run signoff/vjet_top.toml -j 10 --record`` on P22, in the build's
checkout at dac1d88 with ``signoff/pending`` empty, started when the GDS was
written, beside the own checks and the hand-off. Every check that had ended
when this record was written passed: lock, rebuilt, size, design, equiv,
structure, bench (16 items), coverage, crossings, gatesim (24 items, the
bench's cases on the layout's netlists), rtl, mutants, placement, power, lvs,
grid, parasitics, electrical, slack (36 items), corners, ir, macros,
clocks, constrained, exceptions, sdc and routing (6 items, no marker);
antenna and frozen are not applicable. ``slack`` covers both modes at every
corner, so ``scan_en`` and ``test_mode`` in ``shift``, timed against 3 ns on
``clk`` and ``scan_en`` also on ``hclk``, are met at the top. The run's
``drc`` and the checks after it, and its verdict, are not in this record.

Hand-off
~~~~~~~~

``make views-tile-handoff views-top-handoff``, the twelve level sessions,
``make timing-reports`` and ``make manifest`` ran in the same checkout
(``runs/handoff_timing_6.txt``, ``runs/handoff_manifest_6.txt``). Every level
session has 0 violators; the flat rows are the flat check's. The written
``vjet_top_func.sdc`` carries the crossing bounds' reasons: from ``clk`` to
``hclk`` the acknowledge enters a two-stage synchronizer and the read data
are held, from ``hclk`` to ``clk`` the request does and the address and
write data are held.

Open
----

- The top's sign-off verdict (see above), and ``--release`` at the top,
  which did not run.
- The tile's sign-off setup slack is +2.6 ps.
- The hold patch's incremental detailed route runs its iterations over the
  whole die: about 45 minutes for 2 delay cells in P22.
- Bench weaknesses and mutant survivors as listed in ``closure_9.rst``.
