Release 1.2: two clean builds of b804605
========================================

Release 1.2's pair of clean builds, started again at commit b804605, which
fixes the synthesis race that stopped a third build of 53fef6a (design review
C32, ``closure_5.rst``). b804605 changes only the two synthesis recipes
(the platform's makefile at one job) and the design review against 53fef6a's
flow; the commits between them add records, the release 1.3 ECO's files and
the view-margin measurement. Two fresh clones of b804605, build A under
``/work`` and build B under ``/srv``, each with ``build/`` linked to an
empty cache folder, ran the README's ``make -j2 signoff`` as written,
started within a minute of each other. Build A is the release: tile T16 and
top P16. Build B made tile T17 and top P17.

Runs
----

Both builds ran through in one ``make -j2 signoff`` each, with nothing
memory-heavy beside the two top routes. Beside the tiles' stages and the
tops' placement ran CI at b804605 in a third clean clone (passed, 2,099 s),
and later the release 1.3 tile ECO on build A's tile (``eco_4.rst``). A guard
paused build B's largest process while less than 5 GB of memory was free and
let it go on once 14 GB were, so that build A never waited: it paused B's top
sign-off several times for a minute or two while both tops' sign-offs and
own checks ran. A paused process goes on where it stopped, so its result is
the one that it would have given.

Stages and minutes, as the stage runner printed them:

=====================  ======  ======  =====================  ======  ======
tile stage             A       B       top stage              A       B
=====================  ======  ======  =====================  ======  ======
synthesis              1.2     1.1     synthesis              2.2     2.1
floorplan              0.2     0.2     floorplan              0.4     0.4
power grid             0.6     0.6     power grid             3.4     3.3
scan                   0.6     0.6     scan                   4.7     4.5
placement              5.6     5.9     placement              12.5    20.2
tree                   3.6     3.7     tree                   5.6     5.6
global route           9.3     9.4     global route           6.2     6.6
route                  21.8    21.1    route                  33.0    30.3
ECO                    4.3     4.3     ECO                    2.9     2.8
final                  2.4     2.6     final                  45.2    46.2
views                  3.4     3.3     GDS                    0.4     0.4
=====================  ======  ======  =====================  ======  ======

Build A's ``make -j2 signoff`` exited 0 after 13,428 s (3 hours 44 minutes).
Build B's exited 0 after 15,272 s (4 hours 15 minutes), its top sign-off
having been paused by the guard.

Final stage
-----------

The top's final stage (``flow/top/hold_closure.sh``) needed one patch round
in each build. Flat timing of the whole chip, in ps:

==========================  ==================  ==================
figure                      build A (P16)       build B (P17)
==========================  ==================  ==================
round 0 setup at SS (func)  +15.1               +1.1
round 0 hold at FF          +1.4                -3.4
round 0 patch               3 delay cells       8 LVT, 4 delay cells
nets routed again           101 (0 markers)     155 (0 markers)
round 1 setup at SS         +14.8               +15.2
round 1 hold at FF          +4.0                +5.4
==========================  ==================  ==================

These are the two sets seen before: build A's equal build B's of
53fef6a (P15) and build B's equal build A's of 53fef6a (P14), round for
round.

Verdicts
--------

==========================  ========================  ========================
figure                      build A (T16, P16)        build B (T17, P17)
==========================  ========================  ========================
tile sign-off               PASS, 29 checks           PASS, 28 checks
tile setup at SS, ps        +12.4                     +12.6
tile hold at FF, ps         +13.1                     +13.3
tile power, mW              14.253                    14.241
top sign-off                PASS, 31 checks           PASS, 30 checks
top setup at SS, ps         +15.2                     +15.2
top hold at FF, ps          +12.5                     +9.6
top port skew, ps           29.3                      41.7
top IR drop, VDD, %         1.30                      1.30
top power, mW               151.01                    150.95
top placed cells            34,093                    34,307
own checks                  all pass                  all pass
``make signoff``            exit 0                    exit 0
==========================  ========================  ========================

Build B's checkout has no locked limits beside it, so its lock check is not
applicable there (one check fewer at each level). Sign-off excerpts:
``tile_signoff_10.txt`` and ``top_signoff_9.txt`` (build A),
``tile_signoff_11.txt`` and ``top_signoff_10.txt`` (build B); the layout
picture of P16 is ``top_route_7.png``.

Compared
--------

``flow/compare_builds.py`` on the two build folders: synthesis, floorplan,
power grid and scan give the same databases at both levels; from the tile's
placement on every database differs. A comparison of the two placed tiles,
cell by cell, finds 2 of 36,148 instances in other orientations at the same
locations, both scan flops of the write buffer
(``u_write_buffer.g_entry[17].value[36]``, R0 against MY, and
``g_entry[28].value[36]``, R180 against MX), the cause of design review C31.
Each build took one of the two outcomes seen before: build A's figures
equal those of T13/P15, build B's those of T14/P14, to the figures given.
The cause stays for a later release (C31).

Own checks
----------

In build A, ``make signoff`` ran the own checks beside the top's sign-off and
all passed: the scan shift simulation through the tile's 25 chains (11,117
flops, 545 shift cycles) and the top's 210 chains (93,302 flops, 578 cycles),
the four-state simulation (ID 564a0100 read, 3 vertex words, 3 jet frames),
the Vt mix (tile 10.18% LVT, 0.1477 mW at TT; top 8.34% LVT, 0.5264 mW,
1.7080 mW with the tiles), the floorplan check at both levels, flat timing in
all six sessions (setup at SS +14.8 ps in func and +99.5 ps in shift; hold at
FF +4.0 ps in both), and every bad case of ``make check-cases`` failed as it
must.

Release runs
------------

On build A's databases, in its clone: ``signoff run signoff/vjet_tile.toml
--release -j 4`` gave SIGNOFF PASS with 29 checks in 21 minutes
(``tile_release_5.txt``), and ``signoff run signoff/vjet_top.toml --release
-j 5`` SIGNOFF PASS with 31 checks in 82 minutes (``top_release_4.txt``).
``signoff run signoff/vjet_top.toml --record --only
bench,size,placement,routing,power,slack,exceptions -j 4`` renewed the top's
rows of ``signoff.csv`` with P16's figures (SIGNOFF PARTIAL, 7 checks
passed).

Hand-off
--------

After ``make signoff``, ``make views-tile-handoff views-top-handoff
timing-reports manifest`` in build A's clone found every flow stage up to
date, ran the top's three view stages, which ``make signoff`` does not build,
and the twelve level sessions, and took the flat logs of the own checks as
they stood; it exited 0 after 1,317 s. Summary ``handoff_timing_5.txt``,
manifest ``handoff_manifest_5.txt``.

Open
----

- The tile's placement does not repeat exactly (C31).
- The top's hold with the tiles' views reads +12.5 ps at FF on P16 and flat
  timing +4.0 ps. ``make chip-view-margin`` (the views against the netlists
  port by port on the whole chip, after a fix to its own port lists at
  179d3ff) measured the views optimistic in every port group and corner,
  up to 91.2 ps of input setup and 24.9 ps of hold at SS
  (``chip_margin_1.tsv``, integration notes, section Timing by the tile's
  views). Views that bound the netlist are left to a later release.
- Release 1.3: ``eco_4.rst``.
