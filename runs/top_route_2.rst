Top back end, runs P6 and P7
============================

Both runs took the top from synthesis to GDS with ``make gds-top`` in the
build folder, synthesis and placement on the placed tile's early views and the
tree and every later stage on the routed tile's views, at ten router threads.
Run P6 used the flow of commit 4af1f62 on the views of tile run T6; run P7 the
flow of commit 9505ee5, on the views of tile run T7. Each
run's whole ``signoff run signoff/vjet_top.toml --record`` is excerpted in
``top_signoff_1.txt`` (P6) and ``top_signoff_2.txt`` (P7), made by
``flow/report_excerpt.py``.

.. image:: top_route_2.png

Run P7's final layout: the eight tiles in two columns on the west arm, the hub
in the northeast arm, and the notch in the southeast.

Port registers and the tree
---------------------------

Run P5 kept its port registers up to 134 ps from the mean clock arrival. The
tree stage now moves them (commit 4af1f62): after the tree and the restitch,
each register on a port path that lies more than 25 ps from the hub's mean
arrival at either corner goes to a leaf within 40 um that arrives nearer the
mean, and late groups that no leaf serves get a branch of their own, a copy
of their leaf's buffer fed from an ancestor net. On a scratch tree of the
placed top it took the worst port register from 69.6 ps to 49.4 ps from the
mean; in P6 sign-off measured 38.7 ps (clocks passes), and P7's tree stage
reported 42.6 ps with 20 branches.

In P7 the many branches hung on two upper nets of the tree
(``clknet_3_2_0`` and ``clknet_3_3_0``). At global route the flow then timed
the core reset register ``u_reset.hub_rst_n`` on one of those nets 190 ps
after its loads (setup -48.7 ps, total -13.6 ns), which extraction at the
final stage did not confirm (+2.7 ps). A limit on the branches that one net
may feed, or one shared branch per region, is the next change to the stage;
it has not been tried.

Changes between P6 and P7
-------------------------

- The tag banks' grid got M5 and M6 straps of its own and vias up to the M7
  straps: P6's static drop at the first bank was 5.1% on VDD and 10.8% on VSS
  against 2%, with the banks joined to the grid only from their M4 pins to M5.
- Hold repair keeps a 15 ps margin (10 in P6, which missed by 5.0 ps at FF),
  and repair at global route keeps a tenth in hand on slew and load (one wire
  reached 0.352 ns against 0.32 in P6).
- The tile's views are T7's.

==========================  ======================  ======================
stage                       P6                      P7
==========================  ======================  ======================
tree and repair, setup      (not kept)              +1.5 ps, hold +9.6 ps
global route, setup         -11.5 ps                -48.7 ps (see above)
router markers              33 after four iter.     9,635, 953, 493, 22
router time                 21.7 min                21.5 min
final, extracted, setup     -0.3 ps                 +2.7 ps
final, extracted, hold FF   -5.0 ps                 -2.6 ps
utilization with macros     60.2%                   60.2%
==========================  ======================  ======================

Slacks in this table are the flow's own, at SS and FF with 5% derates.

Whole sign-off runs
-------------------

P6 (all checks, 1 h 35 min at four jobs): FAIL, 20 checks pass. It failed
structure and crossings (the configuration listed no unread input, constant
output or crossing yet), macros (the tile's LEF in the layout is the placed
tile's abstract, whose obstructions differ from the routed tile's), routing
(34 violations, 5 shorts, some of them at the top's M7 straps beside input
pins), ir (above), drc (576 markers, most of them M4 bends and spacing), lvs
(the same shorts), slack (setup -0.3 ps, hold -5.0 ps at FF), electrical (one
slew) and levels (the tile's own run fails). The configuration now lists the
inputs that the specification leaves unread, the reserved jet bits, and the
five crossings of the handshake and reset; structure and crossings pass with
them on P6's layout (``--only structure,crossings``).

P7 (all checks, 45 minutes at ten jobs): FAIL, 22 checks pass, setup
(+2.7 ps), port skew (46.3 ps against 50), electrical, structure and crossings
among them. It fails macros (as P6), routing (23 violations, 5 shorts: input
pins' wires under the M7 straps at the notch edge, y = 208 um, and two on M2 in
the hub), drc (14 markers at those pins), lvs (the same shorts), ir (4.8% on
VDD and 11.1% on VSS at the tag banks: the banks' own straps did not change
it, and the cause is not found yet), slack (hold -2.4 ps at FF on one
``scan_in`` path), clocks (one register's clock pin at 121.8 ps of slew at TT
against 60 ps) and levels. Every miss is listed in ``signoff/pending``.
