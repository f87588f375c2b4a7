Clean builds T13 and P13, and hold closure against flat timing
===============================================================

Release 1.1 (``closure_3.rst``) was rebuilt once from a clean clone with the
README's ``make -j2 signoff``. That build differed from P12 in its tree, its
cell count and its timing, and flat timing missed hold at FF by 0.8 ps on an
input port path. This record covers the fixes and the runs that show them.
Release 1.2 is not made by these runs: the two clean builds that it needs, at
the final commit and at two paths, were not run (section Open).

Runs
----

Two clean clones of commit ae46e0b, one under ``/work`` and one under
``/srv``, each with ``build/`` linked to an empty cache folder, ran
``make -j2 signoff`` side by side, three minutes apart. The first was killed
by the kernel's out-of-memory killer in the top's detailed route (exit -9
after 30.8 minutes), because test sessions started beside the two builds took
the memory that its router needed. The second went on:

- T13, the tile, is the same in both builds (below): SIGNOFF PASS, 29 checks
  under ``/work`` (``tile_signoff_8.txt``) and 28 under ``/srv``, where no
  lock folder lies beside the checkout, so the lock check had nothing to
  compare. Setup +12.4 ps at SS, hold +13.1 ps at FF, 14.253 mW.
- P13, the top of the ``/srv`` build. Its stages up to the ECO stage ran at
  ae46e0b. Its final stage stopped twice and was run again each time with the
  scripts of later commits copied into that clone: ef263ec (setup misses in
  the flat sessions, C24) and 22567d7's hold patch (the router's stop,
  C25). Its sign-off is below.

Stages and minutes, as the stage runner printed them (the ``/srv`` build):

=====================  ========  =====================  ========
tile stage             minutes   top stage              minutes
=====================  ========  =====================  ========
synthesis              1.1       synthesis              2.3
floorplan              0.2       floorplan              0.2
power grid             0.6       power grid             2.8
scan                   0.5       scan                   3.7
placement              3.9       placement              24.7
tree                   3.1       tree                   5.7
global route           7.8       global route           7.3
route                  17.5      route                  35.1
ECO                    3.9       ECO                    2.7
final                  2.7       final                  see below
views                  3.0
=====================  ========  =====================  ========

Builds compared
---------------

``flow/compare_builds.py`` hashes every stage's outputs in two build folders,
leaving out the run's date in SPEF and GDS and the source attributes in the
netlists. On the two builds at ae46e0b:

- Every output of the tile is the same, except that ``7_global_route.odb``
  differs in its bytes (16 bytes longer in one) while the route read from it
  wrote the same ``8_route.odb``; the cause was not found. The netlists differ
  only in Yosys's source attributes, which name the checkout's path, and so
  every later stamp differed while the outputs did not.
- The top's synthesis, floorplan and power grid are the same, and its scan
  stage is the first that differs. That stage placed the broadcast registers
  in the order of ``lsort -unique`` on their object handles, which hold the
  objects' addresses. Five runs of the stage on power-grid databases of the
  same content gave four different initial placements (HPWL at the first
  iteration from 402,518 to 402,617 um), two of them with the placer at one
  thread.

Fixes: 62e5f79 leaves the source attributes out of both netlists, 09c1c90
takes the broadcast registers in name order, and 28ac1f6 drops
``optimize_mirroring`` from the top. With the scan fix, two placements from
one scan database were the same up to ``optimize_mirroring``, which gave
296,425.1 and 296,424.8 um; the same command alone, four times on the
database written just before it, gave 296,425.1 every time. With all three
fixes, two pipelines of the top's stages from one power-grid database wrote
the same bytes at every stage (MD5):

=================  ==================================
stage database     both pipelines
=================  ==================================
4_scan.odb         c6752ff9239f2637dbbbf60801638719
5_place.odb        e68cb50ae4b911786c60c6e39ad67cd1
6_cts.odb          87100b1f95830da37f56fd49d0737b48
7_groute.odb       668b564784f624f972f907f6b15dde4c
=================  ==================================

The route, ECO and final stages were not run twice, and no clean build ran
at a commit with these fixes.

Thread counts
-------------

343917c fixes every stage's thread count in the makefiles: the tile's stages
at six and its route and ECO at twelve, as before, and the top's route, ECO
and final stages at seven (P11 and P12 had ten from the command line, the
makefile's default was five). The README's command carries no variable.

Port budgets' reference
-----------------------

The flat check took the reference of every port budget from the register
nearest the mean clock arrival of all the chip's registers. On P13, func at
FF, that mean is 357.9 ps and the register lies inside tile 3
(``u_write_buffer.g_entry[20].value[0]``); over the top's registers, as
sign-off times the top with the tiles' views, the mean is 376.4 ps and the
register is ``u_vertex.gen_bank[2].u_tag_queue.data[109]``. The integration
notes now state that the port contract counts from the top's registers, which
the port-register window holds around the same mean. The flat check
(ae46e0b) first times the top with the tiles' views to name that register
(``checks/flat_timing/reference.tcl``) and then reads the SDC with it in
place of each ``at_mean_arrival`` call.

Recovery margin
---------------

The top's leakage recovery keeps 15 ps of setup at SS, as the tile's does.
P13's ECO stage (extracted, views):

=============================  ========  ========
figure                         before    after
=============================  ========  ========
LVT cells                      7,439     2,715
worst setup at SS, ps          +19.0     +16.0
worst hold at FF, ps           -7.2      -0.5
leakage at TT, standard cells  0.0197    0.0105
=============================  ========  ========

The 24 cells that the stage first took to LVT brought setup from +10.2 to
+19.0 ps. Hold at FF is left to the final stage.

Hold closure on the routed top
------------------------------

The flow's early derate of 0.90 on the tiles' arcs is gone from global route
and the ECO stage. The final stage (``flow/top/hold_closure.sh``) works in
rounds on the routed database: extraction, the own check's six flat sessions
of the whole chip, three at a time, and a patch. The patch gives the top's
RVT cells on flat paths short of 5 ps of setup their LVT twins, then puts a
delay cell at every register or tile input pin short of 4 ps of flat hold or
8 ps of hold with the views, where setup at SS keeps 50 ps, legalizes only
the new cells and routes their nets and their neighbours' nets again. The
stage fails when a flat session of its last round misses, so that no layout
that it hands on can fail flat timing.

P13, round 0, on the ECO database:

======================  ==========  ==========
session                 setup (ps)  hold (ps)
======================  ==========  ==========
func, FF                +299.1      -0.5
func, TT                +216.6      +21.0
func, SS                -21.9       +33.0
shift, FF               +518.3      -0.5
shift, TT               +358.4      +22.1
shift, SS               +54.0       +39.3
======================  ==========  ==========

The setup miss at SS runs from ``tile_vt_time[1]`` into tile 7's
``vt_time_q[1]``; the top with the views read +16.0 ps there. The patch of
round 0 took 12 cells to LVT and put 4 delay cells on ``spine_bus[14]``,
``spine_bus[15]``, ``spine_bus[24]`` and ``vt_time[9]``, and rerouted 93 nets.

That patch's route stopped on DRT-1231, pins without an access point, at the
scan inputs of ``u_feeder0.lane_data[2]`` and ``spine_bus[81]``, 30 um from
any new cell. A second try in the same session, with those nets taken up,
kept 65 markers through 24 iterations. 22567d7 reroutes the nets of the cells
beside every new cell, and 25c4a70 sends the database before the route to a
fresh session with the named nets taken up, as the stage now does when the
router stops that way. The final stage of P13 was run again with those
scripts copied into its clone; its outcome is in the next section.

P13's final stage with 25c4a70
------------------------------

Round 0 gave the same sessions, the same 12 LVT swaps and 4 delay cells, and
93 nets to route again. The patch's route stopped again on DRT-1231 at the
same two scan inputs, and the fresh session (``flow/top/hold_reroute.tcl``)
with their two nets taken up routed clean: markers 370, 67, 65, 2, 2 and 0
over six iterations, 20.8 minutes at seven threads, 18.8 GB at its peak.
Round 1, extraction and the six flat sessions on the patched database, found
nothing short of either margin, so the closure ended there and handed that
database on:

======================  ==========  ==========
session                 setup (ps)  hold (ps)
======================  ==========  ==========
func, FF                +299.8      +10.5
func, TT                +217.0      +21.0
func, SS                +15.9       +33.0
shift, FF               +518.3      +11.8
shift, TT               +358.4      +22.1
shift, SS               +54.0       +39.3
======================  ==========  ==========

The hold closure took about an hour (two rounds of extraction and sessions,
the patch, the stopped route and the fresh route). The rest of the final stage
(fill and extraction), P13's GDS, its sign-off and the own checks were still
to run when this record was written, and are not recorded here.

Open
----

- Release 1.2: two clean builds at the final commit, at two paths, side by
  side, compared stage by stage, then ``--release`` at both levels, the own
  checks, the hand-off views, timing reports and manifest, and the README's
  figures from them.
- The route, ECO and final stages were not run twice on one input.
- The top's GDS, sign-off and own checks on P13 were not run.
- The hand-off targets after ``make signoff`` (design review C23) were not run.
