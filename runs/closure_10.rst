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
