Tile route 4 and top route D
============================

Route D is the first top built on views that hold the lanes' wires, and on a tile of the same
run. It brings together the tile's lane buffer at the output pin, the lag-0 sign change, the
top's balance to the tile registers, port buffers in rows of the top's own, chains that end on
clk flops and lanes drawn straight on M4. Every stage ran at 8 threads (tile and top).

Tile route 4
------------

Flow of commit a45d750, with the constraints of that commit (lane inputs driven by a BUFx6f,
the clock pin by a 32 ps transition). Sign-off then asked for one driver on every input,
clocks included, so the committed constraints drive every input and the clock pin with the
lane buffer, BUFx6f_ASAP7_75t_SL, and the tile's sign-off configuration names it as the
floor. With a BUFx2 on every input, as before, the lanes read 35 ps over their budget
(``signoff --only sdc,slack``: setup -34.9 ps), because each lane's input net now carries the
wire across the tile. The layout was not built again for the change of driver.

============================== ================ ================ ================
Figure                         Tile route 3     Route 4, first   Route 4, final
                                                 sign-off         sign-off
============================== ================ ================ ================
Setup slack at SS              +0.8 ps          +1.6 ps          +2.7 ps
Hold slack at FF               +4.7 ps          +6.3 ps          +6.3 ps
Cell area                      3,716 um2        3,861 um2        same layout
Power at TT                    19.3 mW          19.9 mW          same layout
``sdc``                        pass             fail (drivers)   pass
Verdict                        SIGNOFF PASS     FAIL (``sdc``)   SIGNOFF PASS
============================== ================ ================ ================

The placement repair reached 10.0 ps of setup, the tree 25 ps on all but ``scan_west_out[5]``
(-0.6 ps after hold repair), and global routing 10.1 ps. Routing took most of it back, as on
route 3.

Top route D
-----------

The flow's own figures, with the tile views of route 4:

=========================== ============================================ ====================
Stage                       Figures                                      Route C
=========================== ============================================ ====================
placement (ideal clocks)    setup +17.7 ps, hold -4.0 ps                 +23.8 / +2.9 ps
clock tree                  1 delay buffer; tile registers 8.1 ps after  4 delay buffers
                            the top's at SS, 6.7 at TT, 7.1 at FF
clock tree, repaired        setup -66.2 ps, hold +3.4 ps (FF)            -7.5 / +6.4 ps
global route, repaired      setup -52.8 ps                               +0.8 ps
routed, extracted           setup -49.5 ps, hold +2.6 ps (FF)            +6.4 / +7.0 ps
after the ECO               setup -48.7 ps (SS), hold +8.3 ps (FF),      +4.9 / +8.1 ps
                            0 DRC, 16 hold buffers
=========================== ============================================ ====================

Every setup miss is the ``coef`` broadcast from ``active_bank`` through fifteen tiles into tile
15 (``u_tile[15].tile/coef_west_in[30]`` the worst). Route C read the same paths with views
that were 13 ps a tile fast. Flat timing of route D agrees that the miss is real: -73.9 ps at
``u_tile[15].tile/coefficients[30]``, where route C's flat timing read -125.5 ps. The gain
comes from the top's registers, which now arrive with the tiles' registers instead of 50 to
80 ps after them. A one-cycle lane through sixteen tiles does not close at SS. The lane
change that the review of the plan must see first (a coefficient bus that the active bank
changes a cycle ahead of the tiles' load, timed over two cycles with a testbench assertion)
has not been started.

The lanes check passes on route D: 768 sample and decision stubs and 9,225 lanes, where route
C had 5,177 lanes through M3. The power grid's via stacks in the channels put an M4 pad on
every rail under the M5 straps, within one track of most lanes; the route stage opens the
upper two vias of each stack that a lane passes, joins those rails on M3 to the next stack,
and draws every direct lane as one fixed M4 wire before detailed routing.

Sign-off found three faults that the flow did not see:

* ``routing``: 16 shorts, the VSS rail at y = 2.16 um of the south margin rows, which runs
  along the tiles' south edge and lies 9 nm inside each tile's M2 obstruction. The margin rows
  end exactly at the tile edge. Either the rows must stop one row short of the tiles or the
  tiles' abstract must leave its 0.54 um edge clear.
* ``clocks``: 11 clock pins of ``engine.coefficient[5].delta`` reach 65.6 ps of slew at TT,
  against 60 ps.
* ``ir``: 2.33 % on VDD and 2.93 % on VSS (see the IR drop record).

The own clock check (``make clocks``) puts the block's registers at 492.7 to 568.7 ps from its
clock pin at SS in func mode, 76.0 ps of skew, against 499.3 to 628.3 ps and 129.0 ps on route
C. The tile pins arrive 369.7 ps after the block pin at SS (305.5 at TT, 267.7 at FF), within
the 401 ps that the plan now derives from the routed tile's 174 ps, and within 15.4 ps of each
other.

Sign-off of route D: 23 checks pass, DRC among them, with setup -48.7 ps at SS and hold +5.5 ps
at FF. ``levels`` read the tile's sign-off report while the tile's run was still open and
failed; run again once tile route 4 had passed, it passes.
