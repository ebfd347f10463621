Tile route 5 and top route F
============================

Route F is the first top with the two-cycle ``coef`` lane. It also carries the fixes for route
D's rail shorts, clock slew and static drop, and it is built on tile route 5, the first tile
laid out from the committed flow and constraints since the tile's drivers changed.

Tile route 5
------------

Flow and constraints of commit d0fd53b. Against tile route 4, the tile's constraints drive every
input and the clock pin with the lane buffer, give samples 400 ps and decisions an output
delay of 410 ps, so that the block's port buffers keep their share, and hold samples 20 ps
early, because flat hold on route D read up to 3.8 ps under the tile's own on ``sample_in``.
The RTL of the tile did not change.

============================== ================ ================
Figure                         Tile route 4     Tile route 5
============================== ================ ================
Setup slack at SS              +2.7 ps          +2.6 ps
Hold slack at FF               +6.3 ps          +6.2 ps
Cell area                      3,861 um2        3,867 um2
Power at TT, workload          19.9 mW          19.1 mW
Verdict                        SIGNOFF PASS     SIGNOFF PASS, 27 checks
============================== ================ ================

The power fell because the tiles' coefficient copies now load at most every second cycle
while adapting. The first sign-off run failed only ``record``, on the new loop figure and the
power, and the second, with ``--record``, passed.

Top route F
-----------

Flow of commit 2576f2d with the RTL of commit c986aa8, every stage at 8 threads, on the views
and GDS of tile route 5. Against route D it changes:

* the ``coef`` lane: a lane register drives it and the tiles copy it two edges after a write,
  timed over two cycles (plan, Adaptation engine and banks, and design review cases 18 to 22),
* the margin rows: the row next to the tiles is cut under each tile, so no rail ends on a
  tile's edge (route D's 16 shorts),
* the grid: a wide M6 pair at the tiles' mid-height (IR drop record, attempt 2),
* the clock tree: leaves of at most 12 sinks (route D's clock slew at TT).

The stages, at SS for setup and FF for hold, with the flow's own timing:

=================================== =========== ===========
Stage                               Setup (ps)  Hold (ps)
=================================== =========== ===========
placement, ideal clocks             +10.8       -5.0
clock tree, repaired                -1.0        +1.1
global route, repaired              +1.9        +10.1
routed and extracted                +10.7       +5.3
after the ECO                       +6.0        +9.3
=================================== =========== ===========

Detailed routing ended with 0 violations, and so did the ECO's. At global routing tile 10's
clock pin came 387.5 ps after the block pin at SS, about 20 ps after the other fifteen
(362.1 to 369.9 ps). Its leaf in channel 11 reaches tile 10's pin across tile 10 at
mid-height, where the new M6 pair now runs, so that branch takes a longer way.

Sign-off
~~~~~~~~

The first run (``build/signoff/yvetot_eq_f1``) passed every check it reached, and failed only
where a pending row had nothing left under it: ``slack``, ``clocks`` (slew), ``routing``
(shorts) and ``ir``. Those rows were removed and the run was stopped before ``drc``. The
second, whole run (``build/signoff/yvetot_eq``, recorded in runs/signoff.csv) ended:

::

    FAIL  drc          3 of 4 items passed, 2701 s
            fail rule/M6.W.2: 2 of 'Max. vertical width of M6 : 640nm' at (410.35, 83.66) in
            yvetot_eq, (410.54, 84.81) in yvetot_eq; stock blocks have none
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL yvetot_eq (not signed off): 28 passed; failed: drc

The two markers lie on the mid-height pair, 1.05 um wide against M6's 0.64 um. The deck ran
on 283 of the die's 1,411 windows, so the rest of the pair breaks the rule as well. The grid
now takes two straps of 0.544 um a rail (IR drop record, and the plan's power grid), which
route F does not have.

============================== ====================== ======================
Figure (sign-off)              Route D                Route F
============================== ====================== ======================
Setup, SS / hold, FF           -48.7 / +5.5 ps        +6.0 / +9.3 ps
Clock slew, TT                 65.6 ps, 11 pins over  39.5 ps
Routing                        16 shorts              clean
IR drop, VDD / VSS             2.33 % / 2.93 %        1.35 % / 1.26 %
DRC                            pass                   M6.W.2, 2 markers
Power at the workload, TT      324.2 mW               311.1 mW
Checks passed                  23                     28 of 29
============================== ====================== ======================

The own checks on route F:

=========================== ===================================================================
Check                       Result
=========================== ===================================================================
``make flat-timing``        PASS, setup +2.7 ps (func SS), hold +8.6 ps (func FF); route D had
                            -73.9 ps and -3.8 ps
``make correlation``        FAIL at every corner, up to 49.3 ps (SS, ``coef`` lane) and 44.3 ps
                            on a single hop, as on route D
``make check-lanes-top``    PASS, 768 stubs and 9,225 lanes
``make check-lanes-tile``   FAIL, 77 of 146 lanes of tile route 5 leave M4
``make scan-top``           PASS, 16 chains of 2,956 to 2,973 flops, 47,386 flops captured
``make scan-tile``          PASS, 32 segments, 2,853 flops captured
``make check-layout``       PASS, SLVT 2.1 % tile, 7.8 % top region, 2.3 % block; tile 54.7 %
``make xcheck``             PASS
``make handoff``            PASS, all 18 views read back (196 s)
=========================== ===================================================================

Clocks
~~~~~~

``make clocks`` on route F, mean arrival of the latest registers from the block's pin and the
skew over all registers of the block, tiles included:

================= ================== ================== ==================
Tree              SS (ps)            TT (ps)            FF (ps)
================= ================== ================== ==================
block ``clk``     532.8, skew 78.7   421.3, skew 63.7   356.6, skew 55.1
block ``hclk``    98.2, skew 10.8    74.5, skew 10.9    62.0, skew 11.4
tile ``clk``      163.1, skew 26.5   125.0, skew 24.1   104.6, skew 23.5
tile pins         314.3 to 335.0     254.7 to 275.2     219.0 to 239.9
================= ================== ================== ==================

Both modes give the same figures. Every limit of the specification holds (595 ps and 100 ps
for the block, 350 ps and 80 ps for the tile), and the tile pins lie within the plan's 401 ps,
but their spread is 20.8 ps against the plan's 20 ps, so the check fails. Tile 10's pin is
the late one: its leaf in channel 11 reaches the pin across tile 10 at mid-height, where the
grid's pair now takes M6, and that wire takes a longer way than the other even tiles' do.

Route G: the split straps
-------------------------

Route G is route F's flow with the mid-height straps split into two of 0.544 um a rail (commit
4c40fc9), routed to GDS in the same session and not signed off. The flow's own figures:

=================================== ============== ==============
Figure                              Route F        Route G
=================================== ============== ==============
Static drop estimate, VDD / VSS     1.39 / 1.30 %  1.47 / 1.48 %
Tile pins at global route, SS       362.1 to 387.5 362.5 to 369.6
Setup at SS, global route repaired  +1.9 ps        -20.3 ps
Setup at SS, routed and extracted   +10.7 ps       -10.2 ps
Setup at SS, after the ECO          +6.0 ps        -8.9 ps
Hold at FF, after the ECO           +9.3 ps        +9.6 ps
DRC after detailed routing and ECO  0              0
=================================== ============== ==============

The split straps took tile 10's detour away, so the tile pins are matched again, but setup now
misses by 8.9 ps (TNS -114 ps) in the top region, on the response FIFO's write data in ``clk``
(``response_fifo.storage[1][23]``) and an accumulator gate's enable. The straps cross the top
region at mid-height, where those paths run, and they take 2.5 um of M6 there where route F's
took 2.2. The paths have not been read further. Route F stays the best routed database.
The record of route H traces the miss to the legalizer, which kept repair buffers out of the
top region, and not to the straps.

