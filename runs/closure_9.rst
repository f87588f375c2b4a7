Second mend: one layout of both levels
======================================

The RTL changed again at 40b1d19: the counts of held-back events in the
estimator, in each tile's vertex-time queue and in each tile's slot table are
32 bits wide, so a long burst outside the input contract no longer wraps them.
This record covers the layout of that RTL at both levels, tile T19 and top
P20, from one build folder emptied of nothing but rebuilt by content from
synthesis on.

Tile floorplan
--------------

The mended netlist synthesized to 6,639 um2 (37,715 cells), 277 um2 more than
T18's, and filled the RTL-freeze core of 134.62 by 88.29 um to 63.3% at the
floorplan, over the floorplan check's 60% +- 3. A variant of the counts with
one adder of a signed step gave the same area (6,641 um2), so the growth is
the 208 extra flops and their logic, not the form of the adders. The die
stays 138.94 by 92.61 um, since the top is built around it, and the core's
margin is half a grid step (1.08 um) instead of a whole one (e582968). The
core is 136.78 by 90.45 um, and the floorplan reads 60.8%.

Tile T19
--------

=====================  ======  =============================================
tile stage             min     result
=====================  ======  =============================================
placement              8.2     setup +39.4 ps, hold -22.4 ps, 62.0%
tree                   9.4
global route           17.7    setup +10.1 ps, hold +13.9 ps after repair
route                  31.6    0 markers
ECO                    8.8     extracted: setup -6.2 ps before the LVT
                               swaps, +15.7 ps after recovery; hold +13.0
                               ps at FF; LVT 40.2% to 11.0%
final                  4.6     setup +15.7 ps, hold +13.0 ps, 0 markers
=====================  ======  =============================================

Sign-off of T19 (``signoff run signoff/vjet_tile.toml -j 4 --record``)
passed 27 checks and failed one, ``electrical``: 18 pins over the 0.32 ns
slew limit at SS, 9 at TT and 8 at FF, the same in both modes. Its timing
passes: setup +6.5 ps at SS and hold +8.5 ps at FF. ``scan_en`` and
``test_mode`` are timed in ``shift`` and pass.

.. code-block:: text

   fail slew/func/SS: 18 pins over; worst place2506/A 0.4026 ns (at most 0.32),
        u_write_buffer.g_entry[37].value[5]$_DFF_P_/D 0.3982 ns (at most 0.32)

The nets are long write-buffer data and enable nets and one scan net:
``u_write_buffer.odd_word[5]`` (an OA21x2 driving ten entries, 0.4026 ns),
the net of ``place2280/A`` and entries' ``value[24]`` (0.3562 ns), the scan
net into ``g_entry[53].value[37]/SI`` (0.3575 ns), and two nets just over the
limit. The flow saw them too. Global route's ``repair_design`` found 43 slew
violations and fixed them, but the setup and hold repairs that follow it (345
hold buffers) and the incremental route left 18 pins over the limit, and the
tile's flow, unlike the top's, has no slew repair after its timing repair.
The ECO stage's LVT swaps took the worst pin from 0.4490 to 0.4026 ns, and
its report lists the 18 violators before and after recovery; no stage fails
on them.

A patch on the routed database (``flow/tile/slew_patch.tcl``, outside the
make flow) puts a BUFx6f at the driver of each net with a pin within 20 ps of
the limit: 24 nets. In a scratch folder on T19's ECO database it took up
1,222 nets (the patched ones and every signal net of a cell within 1 um of a
new one), stopped once on DRT-1231 at the SE pin of
``u_write_buffer.g_entry[65].value[30]``, and routed clean in a third session
with that pin's net taken up. The final stage on it read no slew, load or
fanout violation, setup +12.2 ps and hold +14.3 ps. Its timing views,
though, differ from T19's in 278 pins, by up to 48.9 ps (``scan_out[21]``,
``cfg_data[3]``, ``scan_in[19]`` at FF), because some patched nets lie on
port paths and the reroute moved others. The top P20 was already routed on
T19's views, and a top built on other views starts again at synthesis, so
the patch is left for the next build of both levels. The miss is listed in
``signoff/pending``; a second sign-off run of T19 with that row gives the
tile's verdict.

Top P20: global route
---------------------

The top's stages up to the tree ran on T19's views. The first global route
read -40.8 ps of setup before repair and +5.4 ps after the first round's
setup repair, but the flow's slew loop then ran three more rounds of
``repair_design`` and rerouting, and the second round's 22 wire buffers in 8
nets left setup at -188.6 ps (TNS -433.8 ps):

.. code-block:: text

   -188.6  u_merger.remaining[3]$_SDFFE_PP1P_/QN  u_merger.picked_data[15]$_DFF_P_/D
   -140.8  u_merger.remaining[3]$_SDFFE_PP1P_/QN  u_merger.picked_data[36]$_DFF_P_/D
   -104.4  u_merger.remaining[3]$_SDFFE_PP1P_/QN  u_merger.picked_data[34]$_DFF_P_/D

The worst path runs from the merger's rank register through the tile-data
select and four wire buffers in a row (``wire17017`` to ``wire17015``,
``wire7034``), about 1,015 ps of data path. The route had started on that
database; it was stopped. Every slew round now repairs setup after its slew
repair (f3ddd5f, design review C37), and the global-route stage ran again
from the tree database: setup +5.4 ps at SS and hold +11.6 ps at FF after
four rounds, the worst path into ``u_vertex.u_peak.quarter_value[86]``.

Top P20: route, ECO and final stage
-----------------------------------

=====================  ======  =============================================
top stage              min     result
=====================  ======  =============================================
global route           14.2    setup +5.4 ps, hold +11.6 ps at FF
route                  53.9    0 markers, at twelve threads
ECO                    5.0     extracted: setup -1.4 ps, hold -8.4 ps;
                               after recovery setup +15.1 ps, hold -7.4 ps;
                               LVT 22.84% to 8.37%, TT leakage of the top's
                               cells 0.0204 to 0.0107 mW
=====================  ======  =============================================

With the tile-edge strips of design review C35, the route had no marker at
any tile's edge, or anywhere else.

Round 0 of the final stage's hold closure read flat timing of the whole chip:

==============  ============  ==========
session         setup, ps     hold, ps
==============  ============  ==========
func, FF        +276.8        -19.0
func, TT        +188.6        +22.4
func, SS        +11.2         +34.1
shift, FF       +544.9        -19.0
shift, TT       +373.5        +22.4
shift, SS       +67.4         +34.1
==============  ============  ==========

The hold misses are 56 pins of the merger's head registers behind tiles 6
and 7 (``head_data[270]`` to ``[359]``, two ``head_valid`` bits), worst
``u_merger.head_data[345]`` at -19.0 ps; the tiles' views read them with a
few ps in hand. The patch put 59 delay cells (HB1 and HB2), 3 of them for the
views' margin, and no LVT swap, and took up 1,120 nets. Its route read 887
markers after the first iteration and 149 after the second, and stopped in
the third on DRT-1231 at the SE pin of
``u_vertex.u_histogram.counts[179]`` (net ``net639``). The stage's fresh
session then took up that net and routed again from the patch's database.

CI
--

``bash .ci/run`` in a clean clone with an empty HOME passed at d270cf4 in
3,815 s, beside the tile's layout and the top's placement; its top placement
took 2,420 s. The commits after it change the top's global-route script, add
the tile's slew patch outside the make flow, and change records and
``signoff/pending``; CI runs none of those scripts.

The fresh session took up ``net639`` and routed clean: 907 markers after its
first iteration, 108 after the second and none after the third (40
minutes). Round 1 then read flat timing in ``func``:

==============  ============  ==========
session         setup, ps     hold, ps
==============  ============  ==========
func, FF        +276.7        +1.9
func, TT        +188.6        +22.3
func, SS        +11.2         +33.9
==============  ============  ==========

Two pins are still inside the patch's flat margin of 4 ps
(``u_merger.head_data[308]`` at +1.9 ps and ``head_data[295]`` at +3.9 ps),
so round 1 patches them and routes again before a last round times the
result. The session was stopped there, with round 1's shift sessions still
running: P20 has no final database, and the top's sign-off, the own checks,
the release runs and the hand-off did not run on it.

Open
----

- The tile's slew miss (C38): wire the patch into the tile's flow, or add a
  slew round after the timing repairs of the tile's global route, and
  rebuild both levels, since the tile's views move.
- P20's final stage from the ECO database: about 40 minutes a patch route
  over the whole die (once more when the router finds a pin without
  access), so a round of the hold closure takes 50 to 90 minutes.
- The ECO stage's recovery and the tile's final stage report the tile's 18
  slew violators and do not fail on them.
- Bench: the recovery rule is measured over the shapes listed in the
  specification's commit, not proven. The old RTL's failure in
  ``long_burst`` shows only as missing outputs, because the 12 null frames
  pair with the burst's free lines. The ``recovery`` case passes with about
  2,600 cycles in hand and does not probe how tight the rule is.
