Runs
====

One row a run that decided something, newest last. Slack is at the slow corner (SS, 5% OCV,
30 ps setup uncertainty), with ideal clocks up to placement and from sign-off's extracted
timing for routed runs. Hold is at the fast corner. Utilization is of the core, area is placed cell area.

========================== ========= ============== ========= ========== ======= ====== ===== =========== ==========
Run                        Commit    Stage reached  WNS (ps)  TNS (ps)   Hold    Over-  DRC   Area (um2)  Record
                                                                         (ps)    flow
========================== ========= ============== ========= ========== ======= ====== ===== =========== ==========
tile stage delays          74f0169   synthesis      -254      n/a        n/a     n/a    n/a   2,785       repipeline
tile placement 1           74f0169   placement      -1051     -1,208,466 0.1     n/a    n/a   n/a         placement
tile sweep                 c1f036c   synthesis      n/a       n/a        n/a     n/a    n/a   2,726-3,476 sweep
tile placement 2 (T = 7)   c1f036c   placement      0.0       0          0.2     n/a    n/a   3,243       placement
top placement (T = 7)      c1f036c   placement      +17.2     0          +15.5   n/a    n/a   1,696 own   placement
tile placement 3 (T = 8)   6bd1338   placement      +0.1      0          +1.6    n/a    n/a   3,638       placement
top placement 2 (T = 8)    6bd1338   placement      +18.2     0          +15.5   n/a    n/a   130,125     placement
tile route 1 (47.52 um)    29b6172*  GDS, sign-off  -2.1      -3.3       +5.9    0      0     3,723       routing
tile route 2 (44.928 um)   29b6172   GDS, sign-off  -0.4      -0.4       +4.4    0      0     3,716       routing
top route A (tree 4)       3bcda1b*  GDS, sign-off  -197.3    -1,464     -3.0    0      0     120,147     top_routing
top route B (views fixed)  ca34b4f   GDS, sign-off  -259.4    -1,912     -4.7    0      0     120,147     top_routing
top route C (reset, ECO)   a928755   GDS, sign-off  +2.3      0          +8.1    0      0     120,113     top_routing
tile route 3 (M4 lanes)    c153841   GDS, sign-off  +0.8      0          +4.7    0      0     3,716       routing
tile exit-buffer trial     19cde69*  clock tree     -9.8      -2,937     +15.6   n/a    n/a   n/a         correlation
tile route 4 (lane buffer  a45d750*  GDS, sign-off  +2.7      0          +6.3    0      0     3,861       route_d
at the output pin)
top route D                d7df91e   GDS, sign-off  -48.7     -466       +8.3    0      0     120,041     route_d
top route E (M6 x2)        d7df91e*  GDS, IR only   -50.0     -521       +8.4    0      0     n/a         ir
tile route 5 (committed    d0fd53b   GDS, sign-off  +2.6      0          +6.2    0      0     3,867       route_f
constraints)
top route F (two-cycle     2576f2d   GDS, sign-off  +6.0      0          +9.3    0      0     120,198     route_f
coef lane, grid pair)
top route G (split         4c40fc9   GDS, flow      -8.9      -114       +9.6    0      0     n/a         route_f
straps)
view tables trial          a19186a*  views, checks  n/a       n/a        n/a     n/a    n/a   n/a         correlation
top route H (region        a2d6f7f   GDS, flow      +25.5     0          +9.4    0      0     120,190     route_h
members, hold first)
release 1.0 (clean         a2d6f7f   GDS, sign-off  +25.5     0          +9.4    0      0     120,190     route_h
checkout, both levels)
tile trunk trial           a2d6f7f*  detailed route n/a       n/a        n/a     n/a    0     n/a         tile_lanes
closure run 1 (bare lane   4c36e53   tile sign-off  +3.4      0          +2.0    0      0     3,860       tile_lanes
trunks, stopped)
tile two-pass trials       4c36e53*  detailed route n/a       n/a        n/a     n/a    0     n/a         tile_lanes
tile route 6 (lanes        837e730   GDS, sign-off  +4.4      0          +5.6    0      0     3,860       tile_lanes
routed first)
closure run (clean         837e730   GDS, sign-off  +18.2     0          +9.7    0      0     120,193     tile_lanes
checkout, both levels)
shift pair run 1 (clean    99e2888   GDS, sign-off  -11.4     -17.7      -2.7    0      0     n/a         shift_crossings
checkout, both levels)
shift pair run 2           2f07ef9   clock tree     n/a       n/a        n/a     n/a    n/a   n/a         shift_crossings
shift pair run 3           2140116   GDS, sign-off  +15.4     0          +7.8    0      fail  n/a         shift_crossings
shift pair run 4 (clean    330a5d5   GDS, sign-off  +15.4     0          +6.5    0      0     n/a         shift_crossings
checkout, both levels)
hclk chain trial (wire     b11a65d*  clock tree     n/a       n/a        n/a     n/a    n/a   n/a         hclk_insertion
figures for the stage)
hclk chain run (clean      b11a65d   GDS, sign-off  +17.3     0          +8.5    0      0     n/a         hclk_insertion
checkout, both levels)
========================== ========= ============== ========= ========== ======= ====== ===== =========== ==========

The tile run marked * used that commit's flow with the earlier outline (see its record). Top
route A ran on the flow of 3bcda1b but with tile views written without the tile's wires; its
area is the flow's design area, tiles included, and its slack is sign-off's with the tiles by
those views. Thread counts: clock tree 6, routing and final 12; the placement came from an
earlier run whose count was not recorded. Route B: placement 4, clock tree and routing 10,
final 14. Route C ran every stage at 8 threads, and tile route 3 at 6. The top's sign-off of
route C and the tile's of route 3 were the runs recorded in runs/signoff.csv then.

The tile exit-buffer trial and tile route 4 ran with the tile flow of their commits but the
constraints described in the route D record. Route D's hold is the flow's figure after the
ECO. Route E is route D's flow with the M6 straps of twice the width, signed off for IR drop
and routing only. Tile route 4 and routes D and E ran every stage at 8 threads (E at 6), and
so did tile route 5 and routes F and G, whose area is the flow's design area, tiles included.
Route G's slack is the flow's own after its ECO; it was not signed off.
Route H ran every stage from the floorplan at 8 threads in the main build; its slack is the
flow's own after its ECO. The release run built both levels from a clean checkout at 8
threads and reproduced tile route 5 and route H exactly; its slack is sign-off's, and its
sign-offs were recorded in runs/signoff.csv at release 1.0. The view tables trial is on the
branch ``views-tables``, not on main: it wrote tile views and ran the correlation on route
F's database (see its record).

The tile trunk trial and the two-pass trials ran the flow's detailed route stage alone, at 8
threads, on the global route database of an earlier run (marked \*); their figures are the
router's violations and the lanes check. Closure run 1 is a clean checkout of 4c36e53 at 8
threads, stopped after the tile's sign-off had failed on 330 open lanes; its slack is from
that failed sign-off. The closure run is a clean checkout of 837e730 at 8 threads; its
sign-offs were recorded in runs/signoff.csv until shift pair run 4.

The shift pair runs used 8 threads. Run 1 built both levels from a clean checkout; its slack
is from the top's failed sign-off (hold in ``shift`` at FF). Run 2 stopped in the top's clock
tree stage. Runs 3 and 4 were clean checkouts on run 2's build folder, whose make rules kept
the tile and the top's stages with unchanged inputs; run 3's top sign-off failed routing and
LVS on a database written after extraction, and was stopped; its slack is the flow's own after
the ECO, and its DRC column is sign-off's routing check. Run 4's sign-offs were recorded in
runs/signoff.csv until the hclk chain run. The area of these runs was not read.

The hclk chain runs used 8 threads, on a copy of shift pair run 4's build folder, whose make
rules kept the tile and the top's stages up to placement. The trial (marked \*) ran b11a65d's
flow with the clock wires' extracted figures kept for the whole clock-tree stage, from a
clean checkout of its own commit, and was stopped in that stage. The hclk chain run is a clean
checkout of b11a65d; its sign-offs are the runs now recorded in runs/signoff.csv.

The records:

* ``repipeline.rst``: the multiply and sum moved from two stages to three.
* ``sweep.rst``: cell counts for ``FFE_TAPS`` 5 to 9 and the choice of 8.
* ``placement.rst``: the first placements of the tile and the top.
* ``routing.rst``: the tile to GDS and sign-off, three times, and the outline derived again.
* ``top_routing.rst``: the top's clock tree trials, route A to GDS and sign-off, routes B and C.
* ``correlation.rst``: the tile views against flat timing, the lane wire left out, and the fix.
* ``route_d.rst``: tile route 4 and top route D.
* ``ir.rst``: the block's static IR drop, split by layer, and the attempts on it.
* ``route_f.rst``: tile route 5 and top route F, the first top with the two-cycle ``coef``
  lane.
* ``route_h.rst``: route G's setup miss traced to the legalizer, top route H, and the release
  run.
* ``tile_lanes.rst``: where the tile's lanes left M4, the trunk trial, the lanes left open by
  bare trunks, the lanes routed first on their own tracks (tile route 6), and the closure run.
* ``shift_crossings.rst``: the shift mode's clock pair, the ``hclk`` delay chain, and the four
  runs of both levels that followed (the engine's step fix and the top's floorplan check in
  ``make signoff`` among them).
* ``hclk_insertion.rst``: why the ``hclk`` chain came out four buffers long, the chain sized on
  the clock wires' extracted figures, a stopped trial and the sign-off run of both levels.
