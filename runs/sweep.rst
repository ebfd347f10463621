Tile size against FFE_TAPS
==========================

``make sweep-tile`` synthesizes the tile (commit c1f036c RTL, the tile flow's synthesis at SS
with LVT, RVT and SLVT, before scan) once for each tap count. Cells count everything, logic
cells leave out buffers and ties, and the outline follows the derivation in the design plan
(routed area = area with scan flops times 1.16, at 53%).

======= ======== ============ ========== ============== ==================
``T``   Cells    Logic cells  Flip-flops Area with scan Tile outline (um)
======= ======== ============ ========== ============== ==================
5       22,286   21,430       2,474      2,906.7        42.336 x 155.520
6       21,701   20,830       2,617      2,916.4        42.768 x 155.520
7       23,887   22,950       2,742      3,148.8        44.496 x 159.840
8       27,016   25,993       2,937      3,536.6        47.520 x 168.480
9       28,070   27,004       3,059      3,698.5        48.384 x 172.800
======= ======== ============ ========== ============== ==================

Five taps counting more cells than six is ABC's doing and within its usual scatter. Eight taps
comes nearest 27,000 cells in total, and nine nearest in logic cells alone. We set 8, which is
also the lighter of the two for the sum stages, and corrected the planned outline from the
first estimate of 41.5 x 151 um to 47.52 x 168.48 um. The SLVT share after synthesis is 38 to
43%, far over the limit of 25%, but the placed tile reads under 2% (below), because the flow
swaps flavours by slack after synthesis.
