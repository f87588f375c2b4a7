Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Findings R1 to R9 come from that review and N1 to N5
from a second reading of the plan. W1 to W3 were found during the design work,
and C1 to C12 in the records of runs T7 and P7 during closure, C13 to C16 in
those of runs P8 to P10, C17 in those of runs P11 and P12, C18 to C26 in
a clean rebuild of the release and the clean builds T13 and P13, C27 to
C30 in the release 1.3 ECO's runs, C31 in release 1.2's two builds, C32 in a third build of its commit, C33
to C35 in the mended design's top runs P18 and P19, C36 to C38 in the second mend's runs T19 and P20, C39 in its runs T20 and P21, and C40 in its run P22.
Each row gives
the failing case, its severity, the fix and the test or run that covers it.
The tests are runs of the top-level testbench (Vienne-JET verification)
unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - R1
     - The jet latency added the vertex-time path (from the last track) to the
       tile path (from the last candidate). A 128-track frame ending at cycle
       127 with 64 sector-3 candidates ending at cycle 63 put the last jet 335
       to 347 cycles after the last candidate. With write priority at the bank,
       three events loading one sector starved the reader (411 cycles).
     - high
     - Frames of one event start and end together (padded with null words), and
       both bounds count from the shared last word. Slot reads run without a
       break. The estimator keeps 35 cycles of margin to the 120-cycle bound.
     - runs ``latency`` and ``misaligned``
   * - R2
     - Both streams carried 20 sector-2 candidates in cycles 0 to 9. A tile
       writes one a cycle, so a four-entry buffer lost 6 of 20, although the
       slot holds 64.
     - high
     - Two-write-port buffer with its depth derived in the specification
       (Write-buffer depth). Candidates are lost only beyond 64 in a tile and
       event, and counted.
     - runs ``burst`` and ``overload``
   * - R3
     - With no timed track the vertex time was absent about 11 cycles after the
       frame ended, while most of the slot was still in the write buffer. The
       reader would stream a partial slot.
     - high
     - The reader starts on the later of the vertex time, the slot's completion
       (both frame ends seen and its writes drained) and the previous read.
       Vertex times wait in a four-entry queue.
     - run ``untimed``
   * - R4
     - Eight chains per tile held 4,000 flops, fewer than the tile has.
     - high
     - The chain count of each level is its flop count divided by 450, rounded
       up, fixed from the first synthesis.
     - scan shift simulation, floorplan and scan check
   * - R5
     - With the merger at the middle channel's west end, about 550 wires ran
       through one 12 um channel that offers about 440 tracks.
     - high
     - The merger sits at the spine crossing, and only the merged stream and
       the vertex time (about 85 wires) run west.
     - top global route, floorplan and scan check
   * - R6
     - With R2 at 8464, a candidate 90 LSB inside sector 3 had to join jets
       seeded in sectors 2 and 4, but it has one halo copy.
     - medium
     - The halo is 90 wide, so every candidate has exactly one halo neighbour,
       and R2 saturates at 8100.
     - run ``sector_edges``
   * - R7
     - ``vtx_`` could leave for event N+1 while event N's jets still left, and a
       consumer pairing by time took the wrong event.
     - low
     - The vertex-time word and every jet word carry the event number.
     - every run checks both event fields
   * - R8
     - The slave learned of a core reset up to 8 ns late, so it could answer
       ERROR while the core, already out of reset, performed the write.
     - medium
     - The core reset is held 16 cycles after ``rst_n`` rises, and the core
       side serves only a request that rises after its reset ended. ERROR means
       that nothing was done.
     - run ``core_reset``
   * - R9
     - Choosing L only to come nearest 24,000 cells could pick L = 8, with 4
       cycles of jet-latency margin left.
     - low
     - L is chosen among the values that meet the latency and interval budget.
     - trial synthesis record in runs/, run ``latency``
   * - N1
     - Three 128-word events start at 0, 150 and 300. One sector gets 64
       candidates from each, event 2's in cycles 246 to 277 and event 3's in
       300 to 331. With alternating access, a 48-entry buffer dropped about 14
       candidates, although both slots had room, and the loss depended on the
       refinement count.
     - high
     - Slot reads have priority and the buffer depth is derived for any
       arrival order within the contract. Loss happens only beyond 64
       candidates in a tile and event, which an event-level model reproduces.
     - runs ``latency``, ``burst`` and ``overload``
   * - N2
     - Events of 128, 128, 32 and 32 words start at 0, 150, 300 and 450. With
       alternating access, event 3's slot read could start only near 466, and
       its last jet left 324 cycles after its last candidate.
     - high
     - Slot reads have priority and run without a break, so a read of 64 words
       takes 64 cycles. A short frame after long ones is part of the latency
       derivation.
     - run ``latency``
   * - N3
     - A write to R2 under traffic reached a tile between the two cone passes of
       a seed, so one event's jets used both radii, and other tiles used only
       the old one.
     - medium
     - Each tile takes a snapshot of the configuration for each event slot when
       the slot's first frame starts, and the estimator samples WINDOW at the
       track frame's start. Writes travel with the candidate bus, so every unit
       applies a write from the same event on.
     - run ``config_traffic``
   * - N4
     - An AHB write in the first cycle after ``hresetn`` rose was lost but
       answered OKAY, because the slave's reset still lasted two cycles through
       its synchronizer.
     - medium
     - ``hresetn`` must be released synchronously to ``hclk``, as AHB requires,
       and the slave's bus-facing registers use it directly.
     - run ``fabric_reset``
   * - N5
     - With the track link one cycle late against the candidate links, the
       block never started after a core reset, because it waited for all three
       streams to start a frame in one cycle.
     - medium
     - A skew of at most 8 cycles is allowed. After a core reset each stream
       starts at its own next frame once all three valid inputs have been low
       together for 9 cycles.
     - run ``skew_start``
   * - W1
     - The write buffer's bound depends on the vertex-time delay: with a
       vertex time 120 cycles after the last track, as the requirement
       allows, three events loading one tile need 111 entries, and the jet
       bound of 300 cycles holds only up to 107 cycles.
     - high
     - The estimator's internal bound is 90 cycles (75 measured), and the buffer
       has 82 entries (Write-buffer depth in the specification).
     - runs ``latency`` and ``burst``, which fail beyond 90 cycles
   * - W2
     - A refinement pass over a short frame read tag-bank words that the frame
       had not written. Their weight was masked to zero, but their time offset
       was not, so an unknown word reached the sums in a four-state simulation,
       and ``vtx_valid`` became unknown.
     - medium
     - The offset is cleared together with the weight.
     - four-state simulation (``make check-xprop``)
   * - W3
     - Hold repair of the scan shift paths at the fast corner added about 8,000
       buffers to the tile, taking it from 61% to 71% utilization, and detailed
       routing did not converge on M2 and M3.
     - high
     - The kit's delay cells serve hold repair, M2 and M3 give more of their
       tracks to the global router, and the tile is placed at a density of
       0.64 with default-rule clock nets. Run T7 routed to 3 markers.
     - tile routes, runs T3 and T7
   * - C1
     - The tile's aspect of 1.5 was held on the core, so the die that the top
       places was 1.477:1 (137.97 by 93.42 um).
     - low
     - The floorplan sizes the die at 1.5:1 around a core that the frozen
       netlist fills to 60%, and the floorplan check holds the die's aspect.
     - floorplan check and the die-area goal, run T9
   * - C2
     - The top was placed on the placed tile's abstract, whose blockages differ
       from the routed tile's LEF on 10 layers, so the top's layout carried the
       wrong master.
     - medium
     - Every top stage reads the routed tile's views. CI alone keeps the early
       views, for synthesis and placement.
     - sign-off's macros check, run P8
   * - C3
     - Track pins on the notch's north edge, placed before the grid, landed on
       VDD and VSS straps of M5 and M7 (5 shorts and 14 DRC markers).
     - high
     - After the grid, every pin on a strap layer moves along its edge to the
       nearest track that keeps the layer's spacing from the straps and the
       other pins (39 pins on the layout of run P7).
     - routing, drc and lvs at the top, run P8
   * - C4
     - The static drop at the tag banks read 4.8% on VDD and 11.1% on VSS
       against 2%, and the banks' own straps did not change it.
     - high
     - The feed points lay part-way along M9 straps, which the solver joins
       only to the crossing north of them, the VSS bumps stopped short of the
       banks, and one M8 and M9 strap pair a pitch carried the banks' current
       sideways. Points now sit at the M8 to M9 crossings, and the mesh had two
       pairs a pitch: 2.25% and 2.31% (P8). With four pairs a pitch, M7 straps
       of the banks' own joined to M8, and the VSS bumps half a pitch east of
       the VDD bumps, the drop is 1.30% on each rail (P10).
     - sign-off's ir check, runs P8 and P10
   * - C5
     - A chain's first flop behind a clock gate is clocked later than the mean
       arrival that the scan inputs' budget counts from, so hold missed by
       2.4 ps at both levels and by up to 17.5 ps in flat timing.
     - medium
     - The flow constraints give the scan inputs 25 ps of hold margin at both
       levels, and the top's stream inputs 10 ps, beyond sign-off's
       constraints.
     - slack at both levels and flat timing, runs T9 and P8
   * - C6
     - The ECO stage skipped its round while the route kept a marker, so no
       round ever ran, and the last setup miss and slew overruns stayed.
     - medium
     - The ECO stage runs on every routed database at both levels. A repair
       round with new buffers made the router reroute the whole tile (run T8),
       so global route now repairs with margins (setup 8 ps, hold 15 ps, slew
       and load 10%), and the ECO stage makes only layout-neutral Vt swaps:
       LVT on paths short of the setup margin and on drivers over the slew
       limit, then leakage recovery. T9 still missed setup by 8.2 ps at
       sign-off against +0.9 ps in the flow, so the tile's margin is 15 ps
       (run T10).
     - slack and electrical, runs T9, T10 and P8
   * - C7
     - The router left one M2 short in the tile and two in the hub after its
       last iteration.
     - medium
     - The router runs up to 25 iterations. T9 ended with no marker after 8,
       P8 after 13.
     - routing and lvs at both levels, runs T9 and P8
   * - C8
     - The top's tree hung 20 port branches on two upper nets, after which the
       core reset register read 190 ps late at global route, and the tree
       builder hung one register on an upper net (121.8 ps of clock slew at TT).
     - medium
     - An upper net that feeds more than four branches gives them to a copy of
       its driver, registers on upper nets move to the nearest leaf, and the
       tree stage lists every clock pin's slew at TT.
     - sign-off's clocks check and the global-route timing, run P8
   * - C9
     - The whole sign-off had never run as one command.
     - low
     - ``make signoff`` runs every level and check, keeps each one's status, and
       fails at the end if any failed.
     - run T9 and P8
   * - C10
     - CI took 27 to 38 minutes against its aim of 20, set by the top's mutant
       run at three jobs.
     - low
     - The top's function checks get six jobs. CI then took 22 minutes while
       another run shared the machine.
     - CI at commit f3851bf
   * - C11
     - No leakage recovery step existed.
     - medium
     - LVT cells take their RVT twin wherever setup at slow and hold at fast
       keep their margins, in the ECO stage (tile 40.9% to 11.5% LVT, TT
       leakage of its cells 0.047 to 0.020 mW).
     - Vt mix and TT leakage, runs T9 and P8
   * - C12
     - The README gave the limits' ceilings as the planned size.
     - low
     - It states the specification's first estimates against the measured
       counts.
     - README
   * - C13
     - A long repeater net reached 0.389 ns of slew against 0.32 after routing
       (``wire7764/A``, P8): the global routes put it on M2 and M3, and the one
       repair round at global route left it at 0.459 ns.
     - medium
     - Global route repairs and reroutes again on the new routes until no pin
       is within 10% of its limit, for at most four rounds.
     - sign-off's electrical check, run P10
   * - C14
     - 17 port registers stayed 98 ps from the mean clock arrival after the
       tree stage (P9), with hold -14.5 ps at FF at global route: their leaves
       hung below a repeater that the tree builder had added, where the walk
       up the tree for an earlier feed stopped.
     - high
     - The walk passes every buffer of the tree (worst 30.2 ps, none beyond
       50 ps, in P10's tree stage).
     - sign-off's clocks and slack checks, run P10
   * - C15
     - Leakage recovery passed a top-level port's pin, which has no net in
       the timer, to ``get_pins`` (24 warnings in P10's first ECO stage,
       which the stage's guard stopped).
     - low
     - A port's pin stands for itself among a miss's neighbours; the rerun's
       recovery made the same counts of swaps and reverts.
     - the top's ECO stage, run P10
   * - C16
     - Flat timing of the whole chip misses hold at FF by 5.4 ps at one
       endpoint, from a tile's output into the merger, in both modes; the top
       alone reads +5.3 ps there, since the tile's FF view reads that
       clock-to-output arc 10.7 ps slower than the tile's netlist. The view's
       arc is the latest arrival at the pin (write_timing_model), while flat
       timing takes the earliest, 4.6% sooner on that arc in T12.
     - medium
     - The top's flow times the tiles' arcs with an early derate of 0.90 in
       place of 0.95 at global route and in the ECO stage (P11: flat timing
       -2.0 ps), and its final stage puts a delay cell on each register pin
       short of 8 ps of hold at FF on the routed extraction (26 cells in P12).
       Flat timing then passes all six sessions (hold +9.5 ps in func and
       +12.6 ps in shift at FF).
     - flat timing (own check), runs P11 and P12 on T12
   * - C17
     - The top's hold repair at global route stopped short of its 15 ps margin
       (RSZ-0064, 7 buffers for 282 endpoints in P11), and the worst hold at
       FF went from +4.1 ps at the end of global route to -5.1 ps on the
       routed extraction, at the merger's head register.
     - medium
     - The final stage's hold patch on the routed database (C16). Why the
       repair stopped short was not studied.
     - the top's final stage and flat timing, run P12
   * - C18
     - The documented ``make -j2 signoff`` did not rebuild the release: P11
       and P12 were routed at ten threads by a variable on the command line,
       the makefile's default was five, and the router's result depends on its
       thread count.
     - high
     - Every stage's thread count is fixed in the makefiles (the top's route,
       ECO and final stages at seven, which leaves room for a second build),
       and the README's command carries no variable.
     - the clean builds of T13 and P13, whose stamps name each command
   * - C19
     - Two clean builds at different paths gave different top layouts. The
       levels' netlists carried Yosys's source attributes, which name the
       checkout's path, so every later stage's stamp differed while its output
       did not. The top's scan stage placed the broadcast registers in the
       order of their object handles, which hold their addresses, so three
       runs on one database gave three placements. The top's placement mirrored
       cells with ``optimize_mirroring`` after repair in the same session,
       which gave two runs on one database, identical up to that command,
       different results.
     - high
     - The netlists leave out the source attributes, the broadcast registers
       are taken in name order, and the top mirrors no cells. Two runs of the
       scan stage on one database then wrote the same database, and two
       pipelines from it the same databases through placement, the tree and
       global route. Routing and the later stages were not run twice.
     - ``flow/compare_builds.py`` on builds T13 and P13 and on the pipelines
       (``runs/closure_4.rst``)
   * - C20
     - Flat timing of the whole chip took the port budgets' reference from the
       register nearest the mean clock arrival of every register of the chip,
       tiles included, while sign-off, which times the top with the tiles'
       views, takes it from the top's registers (func at FF on P13: 357.9 ps
       at a register inside a tile, against 376.4 ps at a hub register).
     - medium
     - The port contract counts from the top's registers, which the
       port-register window holds around the same mean (integration notes,
       section Clocks and port budgets). The flat check finds that register
       on the top with the views and reads the SDC with it.
     - flat timing (own check), run P13
   * - C21
     - The top's hold closure relied on an early derate of 0.90 on the tiles'
       arcs chosen to approximate flat timing, so a layout that passed the
       flow could still fail flat timing (the clean rebuild of the release:
       -0.8 ps at FF).
     - high
     - The derate is gone. The final stage closes hold in rounds on the routed
       database against both flat timing of the whole chip, in the sessions
       of the own check, and sign-off's timing with the views, and fails if a
       flat session still misses on what it hands on.
     - the top's final stage, runs P13, P14 and P15
   * - C22
     - The top's leakage recovery spent setup down to +5.2 ps at SS for
       0.009 mW of the top's standard-cell leakage against 1.7 mW for the
       chip at TT.
     - low
     - Recovery keeps the tile's setup margin of 15 ps. P13: setup at SS
       +19.0 to +16.0 ps, the top's standard-cell leakage 0.0197 to 0.0105 mW.
     - the top's ECO stage and its recovery table, run P13
   * - C23
     - The top's timing views were built only by a command that named the
       closure run's router setting, since the views' stage redid the route
       at another thread count.
     - low
     - The thread counts are fixed in the makefiles (C18), so the hand-off
       targets after ``make signoff`` find every stage up to date.
     - the README's hand-off command after ``make signoff`` in release 1.2's
       build A, which found every stage up to date (``runs/closure_5.rst``)
   * - C24
     - A tile input's setup check in the tile's view read better than the
       tile's netlist: P13 met setup at SS by 16.0 ps with the views and missed
       by 21.9 ps flat, on a broadcast register into tile 7.
     - medium
     - The flat sessions list the top's cells on paths short of 5 ps of setup,
       and the final stage gives them their LVT twins ahead of each hold
       patch.
     - the top's final stage, runs P13 and P14 (8 cells on P14)
   * - C25
     - The hold patch's incremental route stopped on P13 with two scan inputs
       beside a new delay cell left without an access point (DRT-1231).
     - medium
     - The nets of the cells beside each new delay cell are routed again too,
       and where a pin still stops the router, the database before the route
       goes to a fresh session with that pin's net taken up (a second try in
       the same session kept 65 markers). On P13 the fresh session routed
       clean in six iterations.
     - the top's final stage, run P13, and the tile ECO's route on T14
       (``runs/eco_3.rst``)
   * - C26
     - The tile's views read its inputs better than its netlist does. Each
       input's setup and hold value is one number, taken at 0 ps of input and
       clock transition and without the derates, which the timing-model
       command leaves out and the top's derates do not reach. On T13 at SS
       the views read input setup and hold 22 to 30 ps better at 0 ps and
       setup up to 63 ps better at 100 ps, and the one clock-to-output arc
       reads output hold 19 to 23 ps better. C24's gap of 37.9 ps on
       ``vt_time[1]`` lies between that pin's figures at 20 and 50 ps (29.5
       and 40.9 ps).
     - medium
     - None in the flow yet. The integration notes (section Timing by the
       tile's views) give the margins by port group and corner. Views written
       again with a maximum input transition of 100 ps still read input setup
       better by the derates' share at 100 ps (14 ps at FF to 28 ps at SS) and
       hold as before, and a maximum transition at ``clk`` in the view makes
       output hold 11 ps worse at SS, so transitions alone do not make the
       views bound the netlist.
     - ``checks/view_margin/view_margin.py`` on T13 at the three corners, and
       views written again from T13 with those transitions
   * - C27
     - The release 1.3 patch left ``+test=burst`` out of the sign-off bench to
       make room for a new run with the threshold cases, since sign-off takes
       twelve runs at most, so the ECO's bench no longer played a run of the
       released one.
     - medium
     - The patch keeps release 1.2's twelve runs. The threshold cases (a seed
       at exactly SEED_THRESHOLD in every tile, ties within and across the
       seed tree's groups, a halo survivor at the threshold, a seed held off
       by the six-jet limit) end the ``sector_edges`` case, and every run reads
       the new ID after its first reset.
     - the patched bench on the patched RTL, and on release 1.2's RTL, where
       ``sector_edges`` fails (``runs/eco_2.rst``)
   * - C28
     - The tile's ECO rerouted 60 nets beyond the 198 that the change
       connects, 12 of them clock-tree nets, on T13.
     - low
     - None in the flow. The router's first pass lays the new nets along their
       guides and leaves about 800 markers where they meet existing wires,
       and its repair passes take up every net of a marker. Every one of the
       60 nets has a wire within 0.072 um of a new one. Fixed wires and
       ``dont_touch`` do not hold a net against the router, so the ECO's goal
       counts the 198 nets and those that the record shows the router took.
     - ``eco/rerouted_nets.py`` on T13's tile ECO (``runs/eco_2.rst``)
   * - C29
     - The ECO's function checks ran only by hand, not in CI.
     - medium
     - CI makes the patched copy and runs both ECO configurations' lock,
       design and bench beside the frozen design's (``make eco-sources``).
     - CI
   * - C30
     - Sign-off's lock check is not applicable in the patched copy, which lies
       inside the build folder with no locked limits beside it.
     - low
     - ``make eco-limits``, which ``eco-sources`` runs first, fails unless the
       copy's limits files equal the checkout's, which the checkout's own
       lock check compares, and each ECO configuration includes its level's.
     - ``make eco-limits`` on a changed limits file and on a changed include
       (``runs/eco_2.rst``)
   * - C31
     - The tile's placement runs ``optimize_mirroring`` after repair in the
       same session, as the top's did (C19). The two clean builds of release
       1.2 placed 2 of the tile's 34,760 cells with other orientations from the
       same scan database, so their tiles differ from placement on (setup
       +12.6 and +12.4 ps at SS, hold +13.3 and +13.1 ps at FF, 14.241 and
       14.253 mW). T11 and T12 gave the first figures and T13 the second.
     - low
     - None in release 1.2, whose scripts stay as they are so that
       ``make signoff`` rebuilds it for the release 1.3 ECO. A later release
       leaves the command out of the tile's placement, as the top's already
       does.
     - ``flow/compare_builds.py`` on release 1.2's two builds
       (``runs/closure_5.rst``), and again on the pair at b804605, where the
       same two write-buffer flops differ (``runs/closure_6.rst``)
   * - C32
     - A third clean build of 53fef6a, ``make -j2 signoff`` in a fresh clone
       with an empty build folder, stopped in the tile's synthesis after one
       minute: the platform's synthesis read an empty memory list
       (``mem_dump.py``, JSONDecodeError). The tile and top makefiles called
       the platform's makefile with the goals ``clean_synth synth`` under the
       outer make's job server, and one of its rules makes the netlist and the
       SDC together without grouping them, so at two jobs the rule ran twice at
       once (two synthesis runs interleave in the log) and one read the other's
       half-written file. Builds A and B of release 1.2 had passed the same
       stage by chance.
     - high
     - The platform's makefile runs at one job (``-j1``) in both levels'
       synthesis. A build of ``make -j2 synth-tile`` then ran one synthesis.
       Release 1.2's pair of builds starts again at the fixed commit.
     - the pair of clean builds at the fixed commit (``runs/closure_6.rst``)
   * - C33
     - The top's global router took M7 for blocked over the tiles, which
       obstruct M1 to M6 and leave M7 free, because M7 was the top of its
       routing range. No guide crossed a tile, so clock trunk nets that join
       two tile rows ran round them through the gap between the tile columns,
       and the registers behind them came out about 300 ps later than the tree
       was built for (run P18: -274.6 ps setup and -264.3 ps hold at global
       route).
     - high
     - The top's global routes reach M8 at no capacity, so that M7 is not the
       top of the range, and take no adjustment on M7
       (``flow/top/routing.tcl``). Detailed routes keep M7 as their top layer.
     - run P19 (``runs/closure_8.rst``)
   * - C34
     - The top's hold patch put a delay cell only at the register or tile
       input pin, and left a pin with under 50 ps of setup at SS. The short
       paths into ``u_vertex.u_peak.quarter_value`` end on D pins with about
       13 ps of setup, and global route's hold repair stops at its setup
       margin on the same pins (RSZ-0064).
     - medium
     - The patch walks the pin's shortest path at FF back from the pin and
       puts the cell on the nearest input pin that keeps the 50 ps.
     - run P19's final stage (``runs/closure_8.rst``)
   * - C35
     - With M7 free over the tiles (C33), the top's route of run P19 left 6
       markers where two nets meet tile 4's east edge, and the final stage's
       hold-patch route, which takes up those nets and routes them anew, left
       5: ``net5522`` ends on M6 0.055 um inside the tile against its pin
       ``tjet_data[215]``. Its guide runs on M7 in the column of global-route
       cells that straddles the tile's edge, where the tile's M6 pins stand.
     - high
     - The top's global routes give M7 no capacity within 0.6 um of each
       tile's east and west edge (``flow/top/routing.tcl``): a scratch global
       route then put no M7 guide across a tile's vertical edge (47 before)
       at the same slack. Not yet routed; the top is not signed off
       (``signoff/pending``).
     - run P19's route and final stage (``runs/closure_8.rst``)
   * - C36
     - The second mend's netlist (held-back counts of 32 bits) filled the
       tile's RTL-freeze core to 63.3% at the floorplan, over the floorplan
       check's 60% +- 3, and the locked die area leaves no room for a die
       at 60%.
     - medium
     - The die stays as frozen, since the top is built around it, and the
       core's margin is half a grid step (1.08 um), so the core grows to
       136.78 by 90.45 um and reads 60.8%.
     - run T19 (``runs/closure_9.rst``)
   * - C37
     - The top's global route repaired setup only in its first slew round.
       In run P20 the second round's wire buffers on the merger's tile-data
       select took setup from +5.4 to -188.6 ps
       (``u_merger.remaining[3]`` to ``picked_data[15]``), and the route
       began on that database.
     - high
     - Every slew round repairs setup after its slew repair; hold is still
       repaired in the first round only. P20's global route then ended at
       +5.4 ps of setup and +11.6 ps of hold.
     - run P20 (``runs/closure_9.rst``)
   * - C38
     - The tile's global route repairs slew before its setup and hold
       repairs and never after them, so run T19 kept 18 pins over the slew
       limit at SS (worst 0.4026 ns on ``u_write_buffer.odd_word[5]``) to
       sign-off, and no stage failed on them.
     - high
     - Every stage that repairs timing repairs slew and load again last.
       Both levels' global routes run slew rounds that end on a slew repair
       and a reroute, and stop with an error if a pin is still over a limit;
       placement and the tree's repair stage repair slew again after their
       timing repairs.
     - run T20 (``runs/closure_10.rst``)
   * - C39
     - Extraction of a routed tile reads some long nets over the slew limit
       that the global route's estimate read inside it (run T20: 7 pins,
       worst 359.8 ps, with none within 10% at global route), and leakage
       recovery, which refused only new violators, took the driver of one of
       them to RVT (``u_write_buffer.write_pointer[81]``: 320.1 to 393.5 ps).
     - high
     - Recovery leaves every driver of a net within 32 ps of the slew limit
       alone. The tile's slew stage, after the ECO stage, buffers every net
       that extraction reads within 20 ps of the limit and routes it again
       (19 nets in T20); the tile's sign-off then passes ``electrical``.
     - run T20 (``runs/closure_10.rst``)
   * - C40
     - The top's global route repaired the hold of the merger's head
       registers behind the tiles to its 15 ps margin, but the route's
       extraction read them about 20 to 30 ps worse and the flat sessions
       worse still (P20: +11.6, -7.4 and -19.0 ps; P21: +14.9,
       -16.2 and -21.9 ps at FF), so each run needed hold-patch routes of 40
       to 90 minutes in its final stage.
     - medium
     - The global route gives each register whose hold path starts in a
       tile 35 ps more margin, by up to three delay cells at the register's
       own input, so that the tile's driver keeps the long wire. A first
       form, hold uncertainty at the registers' clock pins, let the repair
       put the cells at the tiles' pins, and the stage stopped on its slew
       check (74 pins over the limit). In P22: 294 cells for 281 registers;
       after the route, the ECO stage read no head register short of hold.
     - run P22 (``runs/closure_11.rst``)
