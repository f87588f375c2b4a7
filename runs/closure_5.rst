Release 1.2: two clean builds of 53fef6a
========================================

Release 1.2 is release 1.1's design rebuilt by the README's
``make -j2 signoff`` from clean clones, with the flow fixes of
``closure_4.rst``. Two clones of commit 53fef6a, build A under ``/work`` and
build B under ``/srv``, each with ``build/`` linked to an empty cache folder,
started side by side within a minute of each other. Build A is the release:
tile T14 and top P14. Build B made tile T15 and top P15.

Runs
----

Build A ran through in one ``make -j2 signoff``, which exited without error
after 3 hours 39 minutes. Build B's top route was killed by the kernel's
out-of-memory killer 14.2 minutes in (exit -9): a sign-off run of the tile's
ECO and a release run of the tile, started beside the two builds, took the
memory that its router needed. Those two runs were stopped, and the same
``make -j2 signoff`` was started again in build B's clone. Every finished
stage was kept by its content hash, so the top's route began again from its
global-route database, and the tile's sign-off ran again on the same
databases. From then on a guard paused build B's largest process while less
than 5 GB of memory was free and let it go on once 14 GB were, so that build A
never waited. Build B's route was paused for 16.8 minutes, its hold patch for
9.6 minutes and its sign-off and flat sessions for under 2 minutes. A paused
process goes on where it stopped, so its result is the one that it would have
given.

Stages and minutes, as the stage runner printed them (build B's route and
final stage include the pauses):

=====================  ======  ======  =====================  ======  ======
tile stage             A       B       top stage              A       B
=====================  ======  ======  =====================  ======  ======
synthesis              1.0     1.0     synthesis              3.6     3.6
floorplan              0.2     0.1     floorplan              0.2     0.2
power grid             0.5     0.5     power grid             2.9     2.6
scan                   0.3     0.4     scan                   3.4     3.4
placement              3.8     4.1     placement              19.0    10.7
tree                   3.2     3.2     tree                   5.5     5.9
global route           7.9     8.1     global route           7.1     6.0
route                  18.2    18.8    route                  31.6    51.9
ECO                    4.6     4.2     ECO                    3.4     3.2
final                  2.5     2.5     final                  45.3    57.8
views                  2.8     3.1     GDS                    0.4     0.4
=====================  ======  ======  =====================  ======  ======

Verdicts
--------

==========================  ========================  ========================
figure                      build A (T14, P14)        build B (T15, P15)
==========================  ========================  ========================
tile sign-off               PASS, 29 checks           PASS, 28 checks
tile setup at SS, ps        +12.6                     +12.4
tile hold at FF, ps         +13.3                     +13.1
tile power, mW              14.241                    14.253
top sign-off                PASS, 31 checks           no verdict
top setup at SS, ps         +15.2                     +14.8 (flat)
top hold at FF, ps          +9.6                      none
top port skew at SS, ps     41.7                      none
top IR drop, VDD / VSS, %   1.30 / 1.24               none
top power, mW               150.95                    none
own checks                  all pass                  no verdict
``make signoff``            exit 0                    no exit
==========================  ========================  ========================

Build B's checkout has no locked limits beside it, so its lock check is not
applicable there (one check fewer). Build A's release runs, at 53fef6a in
its clone: ``--release -j 4`` at the tile, SIGNOFF PASS with 29 checks
(``tile_release_4.txt``), and ``--release -j 5`` at the top, SIGNOFF PASS with 31 checks
(``top_release_3.txt``). Sign-off excerpts of build A's
``make signoff`` are ``tile_signoff_9.txt`` and ``top_signoff_8.txt``, and
the layout picture of P14 is ``top_route_6.png``.

The worst slew at SS is close to its limit at both levels: 0.3166 ns at the
tile and 0.3187 ns at the top (``u_feeder0.lane_halo_sector[0]`` scan input),
against 0.32 ns. The top's port-register window at SS is 41.7 ps against the
50 ps limit, where P12 had 16.8 ps; its cause was not studied.

Final stage
-----------

The top's final stage (``flow/top/hold_closure.sh``) needed one patch round
in each build. Flat timing of the whole chip, in ps, before the patch (round
0) and after it (round 1):

==========================  ==============  ==============  ==============  ==============
session                     A, round 0      A, round 1      B, round 0      B, round 1
==========================  ==============  ==============  ==============  ==============
func SS, setup / hold       +1.1 / +34.2    +15.2 / +34.2   +15.1 / +33.0   +14.8 / +33.0
func TT, setup / hold       +215.2 / +12.3  +215.3 / +22.1  +208.4 / +20.4  +208.6 / +21.0
func FF, setup / hold       +298.7 / -3.4   +298.6 / +5.4   +295.0 / +1.4   +295.0 / +4.0
shift SS, setup / hold      +127.8 / +35.7  +127.8 / +35.8  +99.5 / +38.5   +99.5 / +38.5
shift TT, setup / hold      +425.7 / +12.3  +425.7 / +22.7  +382.4 / +20.4  +382.4 / +23.0
shift FF, setup / hold      +569.6 / -3.4   +569.6 / +5.4   +536.3 / +1.4   +536.3 / +4.0
==========================  ==============  ==============  ==============  ==============

Build A's patch took 8 top cells on the flat sessions' late paths to LVT
(setup at SS was +1.1 ps, short of the 5 ps margin) and put 4 delay cells at
the pins short of 4 ps of hold. Its route took up 155 nets and routed clean in
four iterations (340, 99, 82 and 0 markers), with no pin left without an access
point. Build B's patch put 3 delay cells and no LVT twin, took up 101 nets and
routed clean in four iterations (141, 53, 53 and 0 markers).
Round 1 found no pin short of its margin in either build.

Builds compared
---------------

``flow/compare_builds.py`` on the two build folders:

- Synthesis wrote the same netlists at both levels, and the tile's floorplan,
  power grid and scan stages the same databases. The stamps of synthesis
  differ, since they hash the paths of the inputs.
- The tile's placement is the first output that differs. Its two databases
  place every cell at the same location and differ in the orientation of 2
  cells. The tile's placement runs ``optimize_mirroring`` after repair in the
  same session, the command that made two runs of the top differ before it
  was taken out of the top (``closure_4.rst``). It was left in the tile, so
  every later output of the tile differs, and with its views every output of
  the top from the floorplan on.
- The two orientations give the two sets of tile figures seen before: build
  A's tile has T11's and T12's (setup +12.6 ps, hold +13.3 ps, 14.241 mW),
  build B's tile T13's (+12.4 ps, +13.1 ps, 14.253 mW).

The fix, taking the command out of the tile's placement, changes release
1.2's scripts, which must stay as they are so that ``make signoff`` rebuilds
the databases that the release 1.3 ECO starts from. It is left to a later
release (design review C31).

Own checks
----------

In build A, ``make signoff`` ran the own checks after the levels' sign-off and
all passed: the scan shift simulation through the tile's 25 chains (11,117
flops, 545 shift cycles) and the top's 210 chains (93,302 flops, 578 cycles),
the four-state simulation (ID 564a0100 read, 3 vertex words, 3 jet frames),
the Vt mix (tile 10.06% LVT, 0.1477 mW at TT; top 8.35% LVT, 0.5265 mW, 1.7081
mW with the tiles), the floorplan check at both levels, flat timing in all six
sessions, and every bad case of ``make check-cases`` failed as it must.

Hand-off
--------

After ``make signoff`` had exited in build A, the README's hand-off command
ran there with no variable:
``make views-tile-handoff views-top-handoff timing-reports manifest``. Its log
(excerpt):

::

    synth-tile: up to date
    ...
    views-tile: up to date
    synth-top: up to date
    ...
    final-top: up to date
    views-top-slow: done in 1.0 min
    views-top-typical: done in 1.8 min
    views-top-fast: done in 1.4 min
    gds-top: up to date
    make[1]: 'build/checks/flat/func-slow.log' is up to date.
    ...
    rc=0

Every stage of ``make signoff`` was up to date. The top's three view stages,
which ``make signoff`` does not build, ran for the first time, and the twelve
level sessions ran. The flat logs of the own checks were taken as they stood.
The summary is ``handoff_timing_4.txt`` and the views' manifest
``handoff_manifest_4.txt``.

Open
----

- The tile's placement does not repeat exactly (C31); the fix waits for a
  later release.
- Build B's ``make signoff`` was started three times in its clone, each time
  with every finished stage kept: its top route was killed by the
  out-of-memory killer beside side runs, and later its top sign-off, beside
  the release 1.3 top ECO's route. Its third run reran only the two levels'
  sign-off and the own checks on the databases already built.
- ``runs/signoff.csv`` still holds P12's figures for the top; P14's are
  within its 2% (the release run's record check passed), and no ``--record``
  run was made on build A.
- The tiles' views against their netlists (design review C26) were measured
  on T13 and T14 with ``make view-margin``, the tile alone. A path-by-path
  comparison with the whole chip was not made: P13's build folder was
  deleted to make room for these builds, and on P14 only the sessions'
  worst figures were compared (hold at FF +9.6 ps with the views and +5.4 ps
  flat; setup at SS +15.2 ps in both, after the final stage's closure).
- Release 1.3: ``eco_3.rst``.

Outcome
-------

Build B's third ``make signoff`` was stopped with the machine while its top
sign-off ran, and no verdict was given. The machine was then replaced, and
the build folders of both builds were lost. A third clean build of 53fef6a
in a fresh clone stopped in the tile's synthesis after one minute, on a race
in the platform's makefile under ``make -j2`` that builds A and B had passed
by chance (design review C32). The fix is commit b804605, and release 1.2's
pair of builds was started again there (``closure_6.rst``), so this pair at
53fef6a does not stand as the release: build A's figures above are its
history.
