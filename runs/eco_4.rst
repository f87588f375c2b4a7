Release 1.3 ECO on release 1.2's build A
========================================

The release 1.3 ECO (seed at or above SEED_THRESHOLD, ID 0x564A0101) on the
databases of release 1.2's build A at commit b804605 (tile T16, top P16,
``closure_6.rst``). Release 1.2's earlier builds, on which ``eco_3.rst``
made the tile's ECO, were lost with their machine. The ECO targets ran in a
clone of the commit named in each section, whose ``build/`` is build A's
folder, with ``make -o final-tile`` so that the release's databases are
taken as they stand.

Tile
----

``make -o final-tile eco-layout-views`` at 907297e took 21.6 minutes. The
route ran in one session, with no pin left without an access point this
time, and its markers fell to 0 in the repair iterations. The ECO added
the same 112 cells as on T13 and T14 (``eco_3.rst``), and its LVT swaps on
late paths took 35 cells, as on T13, whose orientations T16's tile shares
(design review C31).

======================  ===========  ===========  ===========
figure                  T16 start    T16 routed   T16 final
======================  ===========  ===========  ===========
setup at SS, ps         +12.4        -27.3        +16.6
hold at FF, ps          +13.1        +13.1        +13.1
======================  ===========  ===========  ===========

The start column is sign-off's figure for T16 and the others are the ECO
script's, on the same extraction rules. The routed column's worst path ends
at ``seed_found`` behind the new OR, as on T13 and T14.

``eco/rerouted_nets.py`` on T16's and the ECO's DEFs: 198 nets connected by
the change and 60 rerouted beyond it, 12 of them clock-tree nets, each with a
wire of the change within 0.072 um; none removed. These are T13's counts,
and they meet the configuration's bound of 258 exactly.

Tile sign-off
-------------

``make -o final-tile eco-signoff-tile`` at d13935b (18.4 minutes, beside
both builds' top stages): 28 checks pass and one fails, ``record``, since
``runs/signoff.csv`` had no row for ``vjet_tile_eco`` yet. Setup +14.9 ps
at SS, hold +13.1 ps at FF, 14.258 mW; the frozen check finds no change to
ports, pins, pin order, outline, clock tree or placement; the goals read
cells moved 0, removed 0, added 112 (at most 112) and nets rerouted 258 (at
most 258); equiv proves all 11,117 registers and 52 outputs against the
patched RTL's netlist; gatesim passes 24 of 24 items. Excerpt:
``eco_tile_signoff_2.txt``.

Release 1.3's bench on release 1.2's tile
-----------------------------------------

``make -o final-tile eco-old-netlists-tile`` runs the patched bench at gate
level on T16's synthesized and final netlists. Nine of the twelve runs fail
on both netlists from every start (workload, misaligned, burst, overload,
untimed, sector_edges, core_reset, skew_start, fabric_reset), and latency,
config_traffic and ahb_errors pass. The expectation written first, that
sector_edges would fail alone, was wrong: the patch renews the expected jets
of every case whose traffic has a survivor at pt 20, the threshold, and
those survivors now seed (the first miss in misaligned is a one-member jet
of pt 20). sector_edges fails at cycle 6,228, in frame 40 of its run, where
the threshold events begin; its earlier frames pass. The judge
(``eco/old_netlists.py``) now expects exactly those nine runs on both
netlists, and it fails on its two bad cases in ``eco-sources``.

Open
----

- The tile ECO configuration has no row in ``signoff.csv`` yet, so its
  ``record`` check fails: a ``--record`` run of ``vjet_tile_eco`` in the
  patched copy, and its rows committed, come next.
- The top's ECO (``make eco-layout-top``) has not run on P16: it needs about
  21 GB in its detailed route and was not started beside release 1.2's two
  builds and release runs. Its goals (17 cells, 39 nets) are to be derived
  again from its record once it routes.
- ``make eco``, the ECO's ``--release`` runs, ``eco-old-netlists-top``, the
  ECO's own checks and its hand-off have not run.
