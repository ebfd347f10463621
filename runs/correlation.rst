Tile views against flat timing
==============================

The top is signed off with each tile as its Liberty view, so the views must time every
tile-to-tile and port path within 10 ps of flat extracted timing. On route C (tile route 2
views, commit c153841) ``make correlation`` found them up to 214.6 ps apart:

================= ============== ============= =========================================
Class at SS       Setup (ps)     Hold (ps)     Worst pin
================= ============== ============= =========================================
hop               +202.4         -145.3        ``u_tile[15].tile/hist_east_out[1]``
broadcast lane    +214.6         -145.3        ``u_tile[0].tile/coef_east_out[66]``
network lane      +81.2          -65.9         ``u_tile[5].tile/suffix_east_in[105]``
sample/decision   +21.5          +18.4         ``u_tile[5].tile/sample_in[5]``
scan              +23.0          +27.5         ``u_tile[0].tile/scan_west_in[5]``
================= ============== ============= =========================================

A positive setup figure means that the view reads the path faster than flat timing. Every
large figure sits on a path that crosses many tiles, and the worst hop pin is tile 15's
``hist_east_out``, whose path runs back west through all sixteen wrap feedthroughs.

Stage by stage
--------------

We timed the same paths at SS in a session with the views and in a flat session, with the
clock expanded and every net's load and slew. The ``coef`` broadcast from ``active_bank[66]``
into tile 15 lines up as follows, for one tile of the sixteen:

========================================= ============ ============
Stage                                     View (ps)    Flat (ps)
========================================= ============ ============
lane buffer, input to output pin          26.9         27.6
wire from the buffer to the next buffer   0.4          12.8
slew at the next tile's buffer            20.7         44.7
load seen by the buffer                   12.4 fF      12.2 fF
========================================= ============ ============

Each tile's lane buffer sits at its input pin and drives 45 um of wire across the tile to the
output pin. That wire belongs to the output port's net. ``write_timing_model`` ends the arc at
the buffer's output pin, so the wire's own delay is lost (8.0 ps in the tile alone at no load,
12.8 ps with the neighbour's input behind it), and it writes the wire's 9.7 fF as the output
pin's capacitance, which the top then adds to the load a second time. Sixteen tiles at 13 ps
each give the 210 ps of the table. The wrap and network lanes are built the same way.

The sample, decision and scan paths showed one more difference, this time in our own flat
timing check (``make flat-timing``, which reads the SDCs with the tree built). The port
budgets count from the register nearest the clock's mean arrival. With the tiles as views,
that mean covers the top's registers only; in a flat session it covers all 47,632 registers,
and the reference moves to a tile register. On route C the top's registers were 65 ps later
than the tiles', so ``dec_data[35]`` read 433.4 ps of slack with views and 360.9 ps flat, and
the ``scan_in[0]`` hold into tile 0 read 95.0 ps against 42.2 ps. The correlation sessions
themselves count every budget from the ideal edge and were not affected.

Fixes
-----

* Tile flow: the lane buffer is fixed at the output pin instead of the input pin, so the wire
  across the tile is on the input port's net. The view keeps the wire of an input net inside
  its arcs, as its lumped pin capacitance and the delay to the buffer, and the output net is a
  stub of a few microns. The lane guide now runs from the input pin to the buffer.
* Tile constraints: lane inputs are driven by a neighbour's lane buffer, as the block presents
  it, and the clock pin takes the 32 ps transition that the block's leaf buffers deliver at SS.
* View writer: each corner's view is characterized with the clock transition the block
  delivers (32, 20 and 15 ps at SS, TT and FF on route C) and the input transition of an exit
  buffer on its stub.
* Flat timing check: the budget helper leaves the tiles' registers out of the mean in flat
  sessions as well, so both sessions count from the same kind of register.
* Top clock tree: the top's registers are balanced to the tiles' registers, which also brings
  the two references together (see the clock plan).

A first attempt kept the lane buffer at the input pin and added an SLVT ``BUFx4f`` exit buffer
at the output pin, so that both port nets were stubs. That tile (scratch run on the frozen RTL
with the lag-0 change) missed its own feedthrough budgets by up to 9.8 ps after the tree
(``prefix_east_out[14]``, ``coef_east_out[11]``), about one buffer's delay, where tile route 3
had +2.2 ps at the same stage. Across sixteen tiles that would cost the ``coef`` broadcast
about 160 ps, so it was stopped at global routing and the buffer moved instead.

After the fixes
---------------

``make correlation`` on route D (tile route 4, commit 65adebe's checks), largest difference
between view and flat slack at each tile pin, view minus flat:

================= ================= ================= =================
Class             SS setup / hold   TT setup / hold   FF setup / hold
================= ================= ================= =================
hop               37.0 / 41.2       24.2 / 28.4       18.4 / 22.2
broadcast lane    50.2 / 41.2       33.8 / 28.9       28.5 / 22.7
network lane      27.6 / 31.7       22.3 / 23.2       21.8 / 17.6
sample/decision   16.3 / 20.2       10.7 / 14.0       7.8 / 11.1
scan              31.3 / 30.0       26.0 / 23.2       23.7 / 18.6
================= ================= ================= =================

The largest difference fell from 214.6 to 50.2 ps, and the long lanes grow far less with the
number of tiles they cross: the broadcast into tile 15 differs by 50.2 ps, while a single hop, ``grad_west_out[102]`` of tile
8 into tile 7, is already 37.0 ps apart at SS. That points at something that every tile output or every
tile input carries once, such as the clock latency to the launching register, which the views
take from a clock pin driven at a 32 ps transition, or the slew of the output buffers. It has
not been traced yet, and the check still fails at every corner. Flat timing moved from -125.5
to -73.9 ps setup and from -33.0 to -3.8 ps hold on the same route.
