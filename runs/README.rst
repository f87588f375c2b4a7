Runs
====

Each run is named by its level and number, and its record says what it
decided. Slacks are in ps at the slow corner (SS, 5% derates, 30 ps setup
uncertainty) unless a record says otherwise, and hold is at the corner named.
Placement figures use estimated parasitics and ideal clocks.

=========  ========  ===========  ==========  =========  ===========  ==========  =========  =========  ===========
run        commit    stage        WNS (ps)    TNS (ps)   hold (ps)    overflow    DRC        area um2   record
=========  ========  ===========  ==========  =========  ===========  ==========  =========  =========  ===========
S1         01dd183   synthesis    n/a         n/a        n/a          n/a         n/a        6,254      trial_synthesis.rst
T1         7b09661   placement    -26.1       -277       -7.1 (FF)    not run     not run    7,257      tile_place_1.rst
P1         39f8b10   placement    -155.3      -14,925    -2.1 (SS)    not run     not run    108,539    top_place_1.rst
T2         40c3732   placement    +5.3        0          -4.5 (FF)    not run     not run    7,287      placement_2.rst
P2         40c3732   placement    +10.3       0          -1.8 (SS)    not run     not run    109,119    placement_2.rst
P4         7853493   placement    +18.2       0          -1.8 (SS)    not run     not run    109,375    placement_2.rst
T3         f631c9c+  routing      +1.2 (GRT)  0          +3.4 (FF)    0           stopped    8,416      tile_route_1.rst
T4         9b11f48   routing      +0.2 (GRT)  0          +2.7 (FF)    0           running    8,386      tile_route_1.rst
P3         scratch   routing      -474.8      n/a        -457 (FF)    0           not run    109,364    top_backend_1.rst
T5         802397c   final        -2.6        -8.7       +1.8 (FF)    0           3,426      7,852      tile_route_2.rst
P5         802397c   final        -16.8       -125       -14.8 (FF)   0           38         109,788    top_route_1.rst
T6         96bd2cf   final        -4.8        -17.9      -11.5 (FF)   0           3,760      7,854      tile_route_3.rst
P6         96bd2cf   final        -0.3        -0.3       -5.0 (FF)    0           33         109,742    top_route_2.rst
T7         9505ee5   final        -4.5        -4.5       -0.7 (FF)    0           3          7,857      tile_route_3.rst
P7         9505ee5   final        +2.7        0          -2.6 (FF)    0           22         109,800    top_route_2.rst
T8         445d5c1+  final        +4.7        0          +1.9 (FF)    0           5          7,883      tile_route_4.rst
T9         f3851bf   final        -8.2        -11.8      +12.0 (FF)   0           0          7,945      closure_1.rst
P8         f3851bf   final        +5.9        0          +8.7 (FF)    0           0          109,658    closure_1.rst
T10        3e4a15d   final        +12.4       0          +13.1 (FF)   0           0          7,945      closure_1.rst
T11        97084b7   final        +12.6       0          +13.3 (FF)   0           0          7,946      closure_2.rst
P9         09ddb85   global rt.   n/a         n/a        -14.5 (FF)   0           not run    109,659    closure_2.rst
P10        97084b7   final        +5.1        0          +5.3 (FF)    0           0          109,655    closure_2.rst
T12        bf1cd55   final        +12.6       0          +13.3 (FF)   0           0          7,946      closure_3.rst
P11        bf1cd55   final        +5.0        0          +8.1 (FF)    0           0          109,610    closure_3.rst
P12        98bd73e   final        +5.0        0          +12.6 (FF)   0           0          109,612    closure_3.rst
T13        ae46e0b   final        +12.4       0          +13.1 (FF)   0           0          7,945      closure_4.rst
P13        ae46e0b   ECO          +16.0       0          -0.5 (FF)    0           0          109,621    closure_4.rst
T14        53fef6a   final        +12.6       0          +13.3 (FF)   0           0          7,945      closure_5.rst
P14        53fef6a   final        +15.2       0          +9.6 (FF)    0           0          109,641    closure_5.rst
T15        53fef6a   final        +12.4       0          +13.1 (FF)   0           0          7,945      closure_5.rst
P15        53fef6a   final        +15.2 (fl)  0          +12.3 (FF)   0           0          109,616    closure_5.rst
T16        b804605   final        +12.4       0          +13.1 (FF)   0           0          7,945      closure_6.rst
P16        b804605   final        +15.2       0          +12.5 (FF)   0           0          109,616    closure_6.rst
T17        b804605   final        +12.6       0          +13.3 (FF)   0           0          7,946      closure_6.rst
P17        b804605   final        +15.2       0          +9.6 (FF)    0           0          109,641    closure_6.rst
T18        fb23d74   final        +7.5        0          +9.0 (FF)    0           0          8,015      closure_7.rst
P18        5f81924   global rt.   -274.6      -138,972   -264.3 (FF)  0           not run    109,654    closure_7.rst
P19        ac18818   ECO          +15.4       0          -7.0 (FF)    0           6          109,686    closure_8.rst
T19        e582968   final        +6.5        0          +8.5 (FF)    0           0          8,351      closure_9.rst
P20        f3ddd5f   ECO          +15.1       0          -7.4 (FF)    0           0          109,728    closure_9.rst
T20        4fa1ebf   final        +2.6        0          +9.2 (FF)    0           0          8,356      closure_10.rst
P21        33e745e   ECO          +15.3       0          -13.5 (FF)   0           0          109,747    closure_10.rst
T21        3f78fa0   final        +2.6        0          +9.2 (FF)    0           0          8,356      closure_11.rst
P22        3898b25   final        +15.2       0          +8.1 (FF)    0           0          109,768    closure_11.rst
=========  ========  ===========  ==========  =========  ===========  ==========  =========  =========  ===========

The area of a tile run counts cells, taps and the bank. The area of a top
run counts cells, taps and macros, the eight tiles included.

Runs T5 to T7 and P5 to P7 are timed on extracted parasitics at the final
stage, with the flow's own timing; their sign-off figures are in their records
and in the excerpts ``tile_signoff_*.txt`` and ``top_signoff_*.txt``. P5's
tile views came from T5's global route, not from its routed database; P6 used
T6's views and P7 T7's. T5's netlist was corrupted by the chain restitch
(see ``tile_route_3.rst``), and so was T6's first final database, which lost
the router's patches; the T6 row is its rebuilt final database. T8 was
routed with the flow of 445d5c1 and its ECO and final stages were run by hand
with the scripts of a7d2e94; its sign-off subset (routing, lvs, slack,
electrical, clocks) read setup +1.9 ps and hold -0.3 ps at FF. T9 and P8
are the closure run, one ``make signoff`` from a clean checkout, and their
figures are sign-off's (P8's hold and setup are the flow's, sign-off's being
the same to 0.1 ps). T10 is T9's routed database taken through the ECO, final
and view stages of 3e4a15d by hand, and its figures are sign-off's.

T11 and P10 are the second closure run, one ``make signoff`` from a clean
checkout, and their slack and hold figures are sign-off's. P9 is the first top
on T11's views; it was stopped after global route, and its hold figure is the
flow's, at global route.

T12, P11 and P12 are the third closure run (``closure_3.rst``), in the
workspace's checkout on a build folder that began empty, and their slack and
hold figures are sign-off's. T12's stages ran at 846709f and gave T11's
figures to the digit. P11 is the top of bf1cd55 on T12's views; P12 is P11's
ECO database taken through the final stage of 98bd73e, which patches hold
before fill.

T13 and P13 come from two clean clones of ae46e0b at different paths
(``closure_4.rst``). T13's outputs are the same in both; its figures are
sign-off's. The two tops parted at the scan stage, and the first was killed
by the out-of-memory killer in its route; P13 is the second, its figures the
ECO stage's on the route's extraction with the tiles' views, since its final
stage had not passed when this record was written.

T14 to P15 are release 1.2's first pair at 53fef6a (``closure_5.rst``); P15's
top never reached a sign-off verdict (its setup is the flat check's, its hold
the flow's), and both builds' folders were lost with their machine. T16 to
P17 are the pair at b804605 (``closure_6.rst``), figures sign-off's; T16 and
P16 are the release.

T18 and P18 are the mended design's build (``closure_7.rst``). T18's figures
are sign-off's. P18 was stopped in its global-route stage, and its figures
are the flow's first estimate after global route, before repair, the area
that of the tree stage.

P19 is P18's top built again from its tree database with the global-route
fix of design review C33 (``closure_8.rst``). Its row gives the ECO stage's
figures on the route's extraction with the tiles' views and the route's
markers, and its area. Its final stage failed on the hold patch's route
(5 markers), so it has no final database.

T19 and P20 are the build of the second mend (``closure_9.rst``), in one
build folder, with the top's global route fixed once and run again from its
tree database. T19's figures are sign-off's; its sign-off fails only its
slew limit (18 pins), which is listed in ``signoff/pending``. P20's row gives
the ECO stage's figures on the route's extraction with the tiles' views, as
for P19: its final stage was stopped in its second hold-closure round.

T20 and P21 are the build of the second mend with the tile's slew repaired in
its flow (``closure_10.rst``), in the build folder of T19 and P20. T20's
placement and tree give T19's figures to the digit; its figures are sign-off's
(SIGNOFF PASS, 28 checks). P21's row gives the ECO stage's figures on the
route's extraction with the tiles' views; its stages from the tree on ran at
33e745e, and its final stage had not ended when the session stopped.

T21 and P22 are the second mend built again from synthesis in an empty build
folder (``closure_11.rst``). T21 repeats T20 in every stage figure and in
sign-off's (SIGNOFF PASS, 28 checks). P22 repeats P21 to its tree; its
global route, from 3898b25 on, gives the registers fed by a tile 35 ps more
hold margin. Its row gives the final stage's figures on the tiles' views; the
flat check of the whole chip reads setup +6.6 ps at SS and hold +11.5 ps at FF.
