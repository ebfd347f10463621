First placements
================

Tile, first try
---------------

The first tile placement (commit 74f0169, 7 taps) ended at -1051 ps of setup slack:

::

    Startpoint: test_west_in (input port clocked by clk)
    Endpoint: products_to_gradient.stage[8].data[64]$_DFF_P_
       ...   565.9 v test_west_in (in)
       ...   621.2 v tap_test_west_in/Y (BUFx2_ASAP7_75t_L)
       ...   691.8 v load_slew858/Y (BUFx16f_ASAP7_75t_R)
       ...  1102.2 v load_slew821/Y (BUFx6f_ASAP7_75t_L)

The flow's constraints left ``scan_en`` free, as the scan closing notes advise, but timed it
like a ``coef`` input against the 903.5 ps clock. Its fanout to every scan flop then became a
serial chain of slew buffers. ``scan_en`` only has to settle within a shift period, so the
flow constraints now bound it at 5 ns, and the sign-off modes hold it by case analysis.

Tile, second try
----------------

With the three-stage multiply (commit c1f036c) and the ``scan_en`` bound, the tile placed at
7 taps with every endpoint constrained and a legal placement:

================================ ==================
Figure                           Value
================================ ==================
Setup WNS / TNS, SS              0.0 ps / 0 ps
Hold WNS, FF                     0.2 ps
Cells (LVT, RVT, SLVT)           14,954 / 10,356 / 419
SLVT share                       1.6%
Placed cell area                 3,243 um2
Core utilization                 47.1%
================================ ==================

The flow repairs to zero slack and stops there, so 0.0 ps means met, with no margin to spare.

Top
---

The top placed with that tile as a placed abstract (LEF and Liberty per corner, each from a
session of its own), sixteen copies in 4.32 um channels:

================================ ==================
Figure                           Value
================================ ==================
Setup WNS / TNS, SS              +17.2 ps / 0 ps
Hold WNS, FF, ideal clocks       +15.5 ps
Worst path                       command FIFO read pointer to the late-request register
Whole-block lanes                wrap +305 ps, coef +188 ps, ctrl +122 ps
Outline                          813.9 x 164.2 um (4.96:1)
Top cells                        9,550, with 1,554 flip-flops
================================ ==================

``make check-top`` passed and ``signoff run --early`` on the placed top gave SIGNOFF PARTIAL
with lock, placement, sdc, constrained and exceptions passing. The tile's abstract carries the
clock path inside the tile without a tree, so arrivals from tile outputs read about 150 ps
early. Every tile-sourced path still has 294 ps or more, so the conclusion holds, but it is
estimated until the tile has its own tree.

Eight taps
----------

With FFE_TAPS set to 8 and the outline derived again (47.52 x 168.48 um), the tile and the
top were run once more, unchanged otherwise:

================================ ================== ==================
Figure                           Tile               Top
================================ ================== ==================
Setup WNS / TNS, SS              +0.1 ps / 0 ps     +18.2 ps / 0 ps
Hold WNS, FF, ideal clocks       +1.6 ps            +15.5 ps
Cells                            28,986             31,333 instances
SLVT share                       1.5%               n/a
Core utilization                 46.8%              n/a
Outline                          47.52 x 168.48 um  862.3 x 172.8 um (4.99:1)
================================ ================== ==================

The tile's own check found 32 chain segments of 89 to 90 flops, each ending in a lockup
latch, every SE pin on test_west_in, 615 east and west pin pairs at equal offsets, and
signals on M2 to M5. signoff run --early on the placed tile passed lock, placement, sdc,
constrained and exceptions. The top's check passed with 1,637 top scan flops on the chains.
The top's area figure includes the sixteen tiles.

The flow constraints first gave ``scan_en`` a multicycle of five cycles, which had no proof.
They now bound its paths by 5 ns with ``set_max_delay`` instead, and the tile was placed again
from its floorplan: the same figures (+0.1 ps, TNS 0, 46.8%, SLVT 1.5%) and a passing check.
The top was not run again after that change.

Not checked in these runs: routing, hold with real clock trees, IR drop.
