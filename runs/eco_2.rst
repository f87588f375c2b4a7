Release 1.3 ECO, function runs of the second patch
==================================================

The first patch dropped ``+test=burst`` to make room for a thirteenth bench
run, ``seed_equal``. The second patch keeps release 1.2's twelve runs, burst
among them, and has no ``seed_equal`` case or run. Its four threshold events
(SEED_THRESHOLD at 20, 1000, 65535 and 20, each written during the event
before) now end the ``sector_edges`` case, and its three directed events follow
that case in the ``sector_edges`` run. The generator makes the threshold events
from the case's own random sequence after the earlier events, which stay as
they were, so in the second patch only the ``sector_edges`` vectors differ from
the first. The other vectors that the new seed rule changes (burst,
core_reset, misaligned, overload, skew_start, untimed, workload, and smoke's
expected ID) are regenerated as before.

The model's unit tests read the committed ``sector_edges`` files, check that
the model gives their jet words, and check that every tile holds a seed at the
threshold in each of the four events, ties at the threshold in a group of
eight and across groups, a halo survivor and an own survivor one below the
threshold left over once no seed is found, and a seed at the threshold held off
by the six-jet limit. The same check on jets built with pt strictly above the
threshold (release 1.2's rule) finds all 32 event and tile pairs without a seed
at the threshold.

Every run reads ID after the first reset and fails on any other value, and the
``ahb_errors`` run reads it in the ``smoke`` case's operations, its register
checks and a pipelined read.

Patched RTL
-----------

In the patched copy at 2924629 (``make eco-tree``), with three jobs, the model's
unit tests and ``signoff run signoff/NAME.toml --only design,bench`` pass at
both levels, and so does ``make eco-function`` at a7dce5d, which adds coverage:

====================  =============================================================  ======
check                 result                                                         time
====================  =============================================================  ======
model unit tests      30 pass                                                        0.2 s
tile                  design 14 of 14, bench 15 of 15 (12 runs)                      43 s
top                   design 14 of 14, bench 16 of 16 (12 runs)                      41 s
make eco-function     coverage: tile 99.0% lines, 98.7% branches, top 99.8%, 99.7%   169 s
====================  =============================================================  ======

The ``sector_edges`` run plays 44 events, 876 jet words and 16 AHB operations,
then the directed events, in 8,114 cycles. The workload's figures are those of
the first patch (jet latency 187 cycles, interval 150).

Release 1.2's RTL
-----------------

The patched bench, vectors and model fail on release 1.2's ``rtl/``, as they
must. ``signoff run --only bench`` fails all 12 runs at both levels with the
same counts, 1,275 errors in all. Every run fails the ID read after the first
reset. With only release 1.2's seed tree and the new ID, 9 runs fail.

==================  =====================  ==================================
run                 errors, release 1.2    errors, release 1.2's seed tree
==================  =====================  ==================================
workload            360                    359
latency             1                      0
misaligned          85                     84
burst               145                    144
overload            70                     69
untimed             268                    267
sector_edges        19                     18
config_traffic      1                      0
core_reset          115                    100
skew_start          52                     51
fabric_reset        151                    146
ahb_errors          8                      0
==================  =====================  ==================================

In ``sector_edges`` the first wrong jet word is the first of the threshold
events (frame 40, where release 1.2 builds no jet and sends one null word),
the jet words that follow are out of step, and JETS reads 0x2EC against
0x36C after the case and 0x374 after the directed events. The ``ahb_errors``
run's 8 errors are its reads of ID. The runs without a change in their vectors
(latency, config_traffic) fail on the ID alone.

CI
--

``make eco-sources`` makes the patched copy and runs
``signoff/vjet_tile_eco.toml`` and ``signoff/vjet_top_eco.toml`` there with
``--only lock,design,bench``, and CI starts it at three jobs beside the frozen
design's function checks. These three checks read only sources. The ECO
configurations' netlists and layouts (``build/eco/...``) come from release
1.2's databases, which CI does not build, so their other checks can't run
there. Coverage and mutants need only sources too, but the top's mutants
alone take 18 minutes at three jobs.

The copy lies inside the build folder, where sign-off finds no locked limits
to compare, so the ECO configurations' lock check is not applicable there (as
in the tile's first ECO sign-off). ``make eco-limits``, which ``eco-sources``
runs first, stands in: it fails unless every ``signoff/*.limits.toml`` of the
copy equals the checkout's, whose own lock check compares them, and unless
each ECO configuration includes its level's limits. It failed, as it must, on
a copy with a line added to the tile's limits and on one whose top ECO
configuration included another file.

================================================  ========================================  ======
run, clean clone with an empty HOME               result                                    time
================================================  ========================================  ======
CI's step alone, before ``eco-limits``            passed                                    85 s
the same, patch without the seed tree's change    FAILED: bench, tile 6 of 15, top 7 of 16  95 s
================================================  ========================================  ======

With ``eco-limits``, ``make eco-sources ECO_JOBS=3`` in the project's
checkout, beside the two clean builds' tile routes, took 133 s: lock not applicable, design 14 of 14 and bench 15 of 15
at the tile, design 14 of 14 and bench 16 of 16 at the top.

The whole CI script was not run with the new step, since two layout builds
were running on the machine.

Nets rerouted by the tile's ECO
-------------------------------

Sign-off's frozen check counted 258 rerouted nets on T13's tile ECO
(``runs/eco_1.rst``), against 198 that the change connects: the 112 new nets
and 86 existing nets on a new cell's pin. ``eco/rerouted_nets.py``
compares the start and ECO DEFs net by net, as sets of wire segments, and
gives the same split: 198 nets of the change, 60 beyond it, none removed.
The 60 are 48 signal nets and 12 clock-tree nets (leaf nets of ``clk_regs``
and of the store's gated clocks). Every one of them has a wire within
0.072 um of a wire of the change, 56 of them at a point of one.

The ECO's detailed route shows why. Its first pass routes the 198 nets along
their global-route guides through tracks that other nets hold, and ends with
800 markers, mostly shorts and end-of-line spacing on M2 to M4. The repair
passes then take up every net of a marker, new or old, and route them again
(74 markers after the second pass). Fixed wires and ``dont_touch`` do not hold
a net against this router, so the bound is the change's 198 nets and the
neighbours that the router took: 258 on T13, whose layout the release's tile
is built to repeat. The figure on release 1.2's tile is in the ECO's record.
