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

The single hop traced
---------------------

We timed ``grad_west_out[102]`` of tile 8 into tile 7 at SS, and one path of each other class,
in the view session and in a flat session on the same route D inputs, with the clock expanded.
The hop lines up as follows (ps):

=============================================== ========== ========== ========== ==========
Stage                                           Setup view Setup flat Hold view  Hold flat
=============================================== ========== ========== ========== ==========
top tree to tile 8's leaf buffer                401.8      401.5      353.0      352.2
tile 8, clock pin to its output (view arc)      304.2      300.9      275.3      254.7
wire to tile 7, its input wire included         0.8        9.9        0.8        8.8
tile 7 input path and clock (D, C), check       152.1      D 313.4    68.2       D 112.7
\                                               one arc    C 151.8    one arc    C 183.0
slack                                           384.4      347.4      186.9      165.0
=============================================== ========== ========== ========== ==========

D is the flat input path to the register and C the capture clock inside tile 7. The
difference has four causes, each measured by removing it:

* Derates on the check arcs, +23 ps setup and +14 ps hold. The flat session derates tile 7's
  input path by 1.05 and its capture clock by 0.95. A Liberty check arc takes no derate, so
  the view leaves out about 5 % of 294 ps of input path and 160 ps of clock.
* The input transition of the check arcs, +10 ps setup and -10 ps hold. The views are
  characterized at 12 ps on every input, while a neighbour's output buffer delivers 51 to
  67 ps at the pin.
* One clock-to-output arc for both analyses, +21 ps hold. ``write_timing_model`` writes the
  late arc only, and hold reads it too, while the flat early launch is 21 ps earlier (the
  tile's own tree at 161.6 ps early against 174.8 ps late).
* The lumped input wire and the clock pin's transition, about 4 ps.

The same trace found a fault in the check itself. The flat side takes the slack of the loads
beyond each tile pin, and with clock reconvergence pessimism removal that slack can read up
to 44 ps above the worst path through the pin (``grad_east_in[47]`` of tile 7: 540.5 against
506.6 ps), so some of the figures above overstate the gap and some understate it. Three
classes cannot be fitted by a single scalar view at all: the lanes, whose input slew and wire
differ from tile to tile by 1.3 to 2.2 ps each across sixteen tiles, the loops that tile 15
closes on its own east edge, where the view cannot remove the 29 ps of common clock inside
the tile, and ``scan_in[0]`` into tile 0, whose top buffer drives 15 fF at 157 ps of slew.

Scratch views (not in the flow) that characterize each input at the slew of the tile's own
mirrored output, add the derates to every check arc and come with an early view for hold
brought the hop to 3.2 ps setup and -2.3 ps hold, and the sample and decision class to
within 4.5 ps at every corner. The lanes, the network lanes' hold, the tile 15 loops and
``scan_in[0]`` stayed over 10 ps with them. None of this is in the flow yet: the view writer,
the check's flat side (the worst path through each pin instead of its loads' slack) and the
``scan_in`` buffer are the next changes, and the top must then be placed again on the new
views. ``make correlation`` therefore still fails at every corner.

View tables trial
-----------------

The next attempt is commit a19186a on the branch ``views-tables``, which is not on main. It
changes the view writer and the check, and was run on route F's database with tile route 5:

* Each view is written at 4 clock by 5 input transitions. Each check becomes a table over the
  clock and data transitions at the pin, and each clock-to-output arc a table over the clock
  transition and the load. This also covers tile 10's clock pin, which sees 77.8 ps at SS
  against the 32 ps that the scalar view assumed.
* Each check is moved by what the top's derates make of the worst path behind it, with the
  derates read from the func SDC.
* Feedthrough inputs are characterized at the transition of the mirrored output, as the view
  gives it for the input's capacitance, repeated until it settles.
* An early view holds the earliest clock-to-output, and the check reads it for hold.
* Both sides of the check time without clock reconvergence pessimism removal, so that the
  slack at a pin is that of the worst path through it; the flat session proves this on a
  sample of pins. Tile 15's self-loops are timed path by path with removal on, and their
  credit, which flat gives and a view cannot, is reported apart, with tile 7 as a control.

Largest difference, view - flat, in ps (setup / hold):

================= ============= ============= ============= =============
Class             SS before     SS trial      TT trial      FF trial
================= ============= ============= ============= =============
hop               44.3 / 41.8   32.8 / 35.0   -26.7 / 30.6  -19.3 / 21.6
hop, no wrap path n/a           9.1 / 12.3    8.4 / 9.8     6.6 / 7.5
broadcast lane    49.3 / 27.8   33.9 / 37.0   -26.7 / 30.9  -19.3 / 23.7
network lane      31.9 / 35.5   -11.1 / 16.0  -10.5 / 13.6  10.2 / 10.8
sample, decision  17.3 / 24.0   2.5 / 2.5     2.0 / 2.0     1.7 / 1.6
scan              32.8 / 34.4   2.6 / 3.5     2.5 / 3.1     2.0 / 2.7
================= ============= ============= ============= =============

Samples, decisions and scan come within the limit at every corner, and the hop at TT and FF
once the paths that run back through the ``wrap`` lane are set aside. The lanes stay over it:
a view cuts each crossing wire at the port and lumps the next tile's input wire as that pin's
capacitance, so each feedthrough stage is off by 1 to 2 ps, later on the ``wrap`` lane (2.3 ps
a tile at SS) and earlier on the ``coef`` lane (1.1 ps), with a sign set by where the lane
buffer sits, and sixteen tiles add that up to 30 to 37 ps. Tile 0's ``coef`` inputs add 17 ps at
SS, because the top drives them at 134 ps of transition, which a table over the load alone
cannot carry. Feedthrough arcs as tables over the input transition would break the bad case,
which edits single-line tables of ``coef_east_out[37]``. Tile 15's scan loop gets 29.4 ps of
credit at SS flat that the view leaves out, which makes the view pessimistic there.
``make test-correlation`` still rejected its bad case with the trial's views.

Two weaknesses came out of it. Sign-off and the top flow read only the late view, so their hold
at the top uses the late clock-to-output and reads up to 19.1 ps better at SS than an early
view would (``hist_east_out[17]``); the block's real hold is judged by ``make flat-timing``.
And the view writer takes about 10 minutes a corner instead of one, which CI's early top would
pay. The trial was not taken onto main for these reasons and because the top would have to be
placed again on its views; ``make correlation`` on main still fails.
