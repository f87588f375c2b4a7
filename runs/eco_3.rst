Release 1.3 ECO on release 1.2's tile
=====================================

The tile's ECO ran on build A's final tile (T14, ``closure_5.rst``) with
``make eco-layout-views``, from a clone of commit 44f194a whose ``build/``
is build A's folder. The top's ECO and both ECO sign-offs were started and
stopped for memory (section Open), so release 1.3 is not signed off.

Route
-----

The first run, at 2593e97, stopped in its detailed route on a pin that the
router found without an access point::

    [ERROR DRT-1231] Pin u_write_buffer.g_entry\[5\].value\[35\]$_DFF_P_/SE does not have access point

The pin is a scan enable beside the new cells, on a net that the change does
not touch, as on P13's hold patch (design review C25). 44f194a gives the ECO
the final stage's remedy: the database before detailed routing is written,
and where the router stops this way, ``eco/run.sh`` starts a fresh session
from it with the named pins' nets taken up as well. On T14 the first session
stopped at the same pin (net ``net541``), and the second routed clean in four
iterations (784, 83, 80 and 0 markers).

Cells and nets
--------------

The ECO added 112 cells, as on T13 (``eco_1.rst``): 64 XNOR2, 20 AND4, 16
BUFx4 threshold buffers, 5 INV, 5 AND2, one OR4 and the OR2 (LVT) ahead of
``seed_found``. No start cell moved or was removed. ``eco/rerouted_nets.py``
on the start and ECO DEFs:

==================================  ======  ======
nets                                T13     T14
==================================  ======  ======
connected by the change             198     198
rerouted beyond the change          60      49
of those, clock-tree nets           12      11
nearest wire of the change          0.072   0.144
==================================  ======  ======

On T14 the 49 nets include ``net541``, the scan enable that the fresh session
took up. Every one of them has a wire within 0.144 um of a wire of the change.
The configuration's bound, 258 nets, holds for both.

Timing
------

The flow's extraction of the ECO's routed tile, before and after its LVT
swaps on late paths (61 cells on T14, 35 on T13):

======================  ===========  ===========  ===========
figure                  T14 start    T14 routed   T14 final
======================  ===========  ===========  ===========
setup at SS, ps         +12.6        -32.1        +15.5
hold at FF, ps          +13.3        +13.3        +13.3
======================  ===========  ===========  ===========

The start column is sign-off's figure for T14 and the others are the ECO
script's, on the same extraction rules.
The new OR sits on ``seed_found``'s late path, as on T13.

Open
----

- The tile's ECO sign-off (``make eco-signoff-tile``) was started on T14's
  ECO and stopped after 10 minutes, with no verdict, to keep the memory that
  build B's sign-off needed. It passed 26 checks on T13's ECO before
  (``eco_1.rst``).
- The top's ECO (``make eco-layout-top``) was started on P14 and stopped in
  its first detailed route, at 21.5 GB, after the out-of-memory killer had
  stopped build B's top sign-off beside it. It has not routed yet.
- ``make eco`` (both ECOs, both sign-offs and the own checks on the ECO
  databases), the ``--release`` runs, the run on release 1.2's netlists, the
  hand-off and the record rows are still to run.
