Second mend: slew repaired in the tile's flow, one build of both levels
=======================================================================

Run T19 of the second mend (``runs/closure_9.rst``) ended SIGNOFF OPEN on 18
pins over the 0.32 ns slew limit at SS. This record covers the flow's mend
and the build of both levels from ``main`` that follows it, tile T20 and top
P21, in the build folder of T19 and P20, rebuilt by content with
``make -j2 signoff SIGNOFF_FLAGS=--record``.

The flow's mend
---------------

Every stage that repairs timing was read for the order of its repairs. The
tile's global route repaired slew first and then setup and hold, the tile's
and the top's placement and tree-repair stages did the same, and the top's
global route ended its slew rounds on a check but not on a repair. At
55201f7:

- Both levels' global routes run slew rounds: slew and load repair, setup
  repair, hold repair in the first round only, slew and load repair again,
  the changed nets rerouted and the parasitics estimated on the new routes.
  The rounds stop when no pin is over a slew or load limit and none is
  within half the margin (5%) of its slew limit, after four at most. The
  stage stops with an error if a pin is still over a limit. On T19's global
  route database the check reads ``18 slew and 0 capacitance violations``
  and stops the stage, as it should.
- Placement and the tree-repair stage at both levels repair slew and load
  again after their timing repairs (``repair_electrical_last`` in
  ``flow/common/checks.tcl``). In T20 both found nothing to repair.
- The final stages count the pins that extraction reads over a limit.

Tile T20's global route took three rounds: after the first (345 hold
buffers) the estimate read the same 18 pins over the limit as T19's, the
second repaired 7 nets and left none over, and the third ended with the
worst pin 10.1% inside its limit.

The route's extraction still read 7 pins over the limit in the ECO stage,
the worst 359.8 ps at ``cfg_data_q[3]/D``, where the global route's
estimate had read none within 10% of it. The ECO stage only swaps Vt, and its
recovery made one of them worse: it refused only new violators, so the scan
flop ``u_write_buffer.write_pointer[81]``, whose net read 320.1 ps, took its
RVT twin, and the final extraction read 393.5 ps at its output and 400.3
ps at the farthest of the three gates and the scan input that it drives, up
to 50 um away. The tile's sign-off on that database passed every check but
``electrical`` (5 pins over the limit). The build was stopped there
and mended at 4fa1ebf:

- Leakage recovery leaves alone every driver of a net with a pin within
  32 ps of the slew limit (``slew_tight_drivers`` in
  ``flow/common/recover.tcl``). In T20 that kept 8 cells at LVT.
- A new stage, ``slew-tile``, between the ECO and final stages
  (``flow/tile/slew.sh`` running ``flow/tile/slew_patch.tcl``): nets that
  extraction of the ECO stage's database reads within 20 ps of the limit get
  a BUFx6f at their driver and are routed again, with every signal net of a
  cell within 1 um of a new buffer. With no such net the ECO stage's
  database passes on unchanged.

Tile T20
--------

The tile's netlist and its stages up to the tree came out as T19's (43 slew
repairs and 345 hold buffers at global route, the same slacks).

=====================  ======  =============================================
tile stage             min     result
=====================  ======  =============================================
placement              10.6    setup +39.4 ps, hold -22.4 ps, 62.0%
tree                   7.1     setup +12.2 ps, hold +7.9 ps
global route           21.5    three slew rounds; setup +10.1 ps, hold
                               +13.9 ps, no pin over a limit
route                  29.2    0 markers
ECO                    7.3     extracted: setup +0.0 ps and hold +4.3 ps
                               before; 102 cells to LVT on late paths,
                               12,083 to RVT; setup +15.7 ps, hold +8.6
                               ps after; 5 pins over the slew limit
slew                   17.5    19 nets within 20 ps of the limit, 19
                               buffers, 1,024 nets routed again, 0 markers
final                  4.2     setup +12.1 ps, hold +12.5 ps, 0 markers,
                               no pin over a slew or load limit
=====================  ======  =============================================

Sign-off of T20 (``signoff run signoff/vjet_tile.toml -j 4 --record``,
``runs/tile_signoff_14.txt``) gives SIGNOFF PASS with 28 checks; the checks
marked not applicable are those of the release (``frozen``, ``rebuilt``,
``record``), of the top (``levels``) and of other kits (``antenna``,
``faults``). Setup +2.6 ps at SS, hold +9.2 ps at FF, port skew 42.9 ps
against 50, power 15.36 mW, 41,612 cells placed, no marker from the router
or the DRC deck, IR drop 0.40%. The make's own first run of it, on the same
database, failed only because ``signoff/pending`` still listed the tile's
slew row, which nothing failed under; the row was removed (a32686a) and the
run repeated. ``runs/signoff.csv``'s tile rows are T20's, and the route
picture is ``runs/tile_route_9.png``.

Sign-off's setup slack is 9.5 ps under the flow's final figure (+12.1 ps);
T19's was 9.2 ps under (+6.5 against +15.7). The slew stage's reroute took
the flow's setup from +15.7 to +12.1 ps, so the ECO stage's 15 ps margin,
which allows for that gap, has 3.6 ps less in T20. The cause of the gap
itself was not looked into in this run.

Top P21
-------

The top started again from synthesis on T20's views, in the same make run.

=====================  ======  =============================================
top stage              min     result
=====================  ======  =============================================
synthesis              3.1
floorplan, grid, scan  12.7
placement              46.4    setup +49.0 ps, hold -37.1 ps, 59.7%; no
                               pin over a slew or load limit after the
                               last repair
tree                   12.2    hold -69.3 ps at FF after repair (74 hold
                               buffers, RSZ-0064); 5 clock pins over the
                               slew limit
global route           19.2    stopped by its slew check after four rounds
=====================  ======  =============================================

The global route's first estimate read setup -41.2 ps and hold -70.9 ps at
FF. Its first slew round left 53 pins over a limit after the hold repair and
the reroute; the second left 6, and the third and fourth did not move them,
since they are clock pins, which no repair touches:

.. code-block:: text

   clkbuf_leaf_30_clk_regs/A             320.00  379.41  -59.41 (VIOLATED)
   clkbuf_leaf_31_clk_regs/A             320.00  379.16  -59.16 (VIOLATED)
   clkbuf_leaf_32_clk_regs/A             320.00  377.52  -57.52 (VIOLATED)
   clkbuf_leaf_29_clk_regs/A             320.00  376.83  -56.83 (VIOLATED)
   clkbuf_leaf_33_clk_regs/A             320.00  376.50  -56.50 (VIOLATED)
   clkbuf_leaf_28_clk_regs/A             320.00  321.77   -1.77 (VIOLATED)

The stage stopped with the error that 55201f7 added, as it should. The six
leaf buffers hang on ``clknet_4_3_0_clk_regs``, where the tree builder put 16
BUFx24 leaves under one BUFx24 at (185.3, 202.0) um: 11 lie within 75 um
of it, between y = 212 and 270 um, and 5 at y = 329 to 333 um, about 130 um
away. At the tree stage the same 5 read 340 to 342 ps on the placement
estimate, and the late clock behind them explains the tree's hold miss: the
worst hold path at FF, from tile 7's ``tjet_data[30]`` to the merger's
``head_data[345]``, has the register's clock at 628.8 ps against the tile's
223.2 ps, and that register hangs on ``clkbuf_leaf_32_clk_regs``, one of the
five.

The tree stage now splits every clock net whose input pins reach 80% of the
limit (256 ps) on the placement estimate, after the tree is built and before
the port registers are balanced (33e745e): the sinks beyond the widest gap
in their distance from the driver move to a copy of the driver at their
centroid. On P21's tree database, in a scratch session, it split
``clknet_4_2_0_clk_regs`` (265.0 ps; 10 of 14 sinks, gap 69.7 um) and
``clknet_4_3_0_clk_regs`` (341.9 ps; 5 of 16 sinks, gap 56.8 um), and no
clock pin was then over the limit. The top ran again from the tree stage.

From the tree stage on, with the split:

=====================  ======  =============================================
top stage              min     result
=====================  ======  =============================================
tree                   14.2    the same 2 clock nets split as in the
                               scratch session (265.1 and 341.9 ps);
                               port registers within 48.6 ps of the mean;
                               hold -35.9 ps at FF after repair (63 hold
                               buffers, RSZ-0064), the worst into a track
                               bank's address; no pin over a slew or load
                               limit
global route           8.8     first estimate setup -40.0 ps, hold -18.1
                               ps; one slew round, worst slew 16.9% inside
                               its limit; setup +15.8 ps at SS in the clock
                               group and -0.8 ps on one ``hclk`` to ``clk``
                               crossing bound (``u_slave.index[2]`` to
                               ``u_bridge.read_data[11]``); hold +14.9 ps
                               at FF
=====================  ======  =============================================
route                  52.2    0 markers (twelve threads, beside CI)
ECO                    5.6     extracted: setup -0.5 ps (the same
                               crossing bound) and hold -16.2 ps at FF
                               before; +22.1 ps after the LVT swaps on
                               late paths; recovery LVT 22.9% to 8.4%;
                               setup +15.3 ps, hold -13.5 ps at FF after,
                               no pin over a slew or load limit
=====================  ======  =============================================

The ECO stage's hold misses at FF (13 endpoints) are the merger's head
registers behind tiles 6 and 7 (``head_data[298]`` to ``[300]`` from tile 6,
``[338]`` and ``[346]`` from tile 7), as in P20, and ``scan_in[204]`` into
``u_counters.u_jets.high[2]``. The global route's estimate read them at
+14.9 ps or better, so extraction took about 30 ps from these paths. They
are the final stage's hold closure's to patch. In its first round the flat
sessions in ``func`` read hold at FF -21.9 ps over 202,058 endpoints (47
pins short of the patch's 4 ps margin), setup at SS +6.7 ps and hold at TT
+16.7 ps; the ``shift`` sessions were still running when this record was
written, and the session ended before the stage could finish: P21 has no final database, and the top's sign-off, the own
checks, ``--release`` and the hand-off did not run on it.

CI
--

``bash .ci/run`` passed in a clean clone with an empty HOME at 4fa1ebf in
3,740 s, beside the tile's sign-off and the top's placement, and at 33e745e
in 3,877 s, beside the top's tree, global route and route.

Open
----

- P21's final stage from its ECO database (hold closure, about 50 to 90
  minutes a round), then the top's sign-off, the flat timing and the other
  own checks, ``--release`` at both levels and the hand-off. ``scan_en`` and
  ``test_mode`` in ``shift`` are met at the tile (T20's slack check) and not
  yet judged at the top.
- The top's global route reads the tile-to-merger hold paths about 30 ps
  better than extraction does; the hold closure absorbs it, at the cost of
  patch rounds.
- The tile's sign-off setup slack is +2.6 ps; the slew stage's reroute took
  3.6 ps of the ECO stage's margin.
- Bench weaknesses and mutant survivors as listed in ``closure_9.rst``.
