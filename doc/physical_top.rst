Top-level physical design
=========================

The top ``yvetot_eq`` is a long strip. Sixteen placed copies of the hardened tile stand side by
side in symbol order, each the full height of the core, and the top's own logic sits in a
region at the west end. Samples come down from the north edge straight into the tiles and
decisions leave straight out of the south edge, so the only long wires of the top are the
host port, the scan chains, the clock and the lanes that the tiles pass along themselves.

Outline
-------

We take the tile outline as the tile flow leaves it, now 44.496 x 159.84 um, and build the top
around it. The floorplan script reads the size from the tile's LEF, so a new tile size moves
everything below without edits.

* The core is exactly one tile tall, 159.84 um (592 rows).
* A channel of 4.32 um (80 sites) lies west of tile 0, between every two tiles and east of
  tile 15, 17 in all. The tile pitch is therefore 48.816 um.
* The top region west of channel 0 is 24.192 um wide.
* A margin of 2.16 um surrounds the core and carries the stubs from the edge pins to the tile
  pins.

The core is then 24.192 + 4.32 + 16 x 48.816 = 809.568 um wide, and the die 813.888 x
164.16 um, which is 4.96:1.

Every tile origin lies on a grid of 0.432 um in x and 2.16 um in y. The first is a multiple of
the site width (0.054 um) and of the M5 track pitch (0.048 um), the second of the row height
(0.27 um) and of the M4 track pitch. A tile's M4 and M5 pins then fall on the top's own tracks.
When the tile width is off that grid, the pitch is rounded up to it and the channels widen by
less than 0.432 um. Tiles are placed in R0 and FIRM. Each east pin meets its neighbour's west
pin straight across the channel, on M4.

Channels
--------

The channels are ordinary rows, cut at the tiles, with a tap at both ends of every row. They
take the cells that belong to no region:

* the ties of the identity maps and the zero gradient at both ends, one tie per tile pin,
* the lockup latches of the scan chains, beside tile 0,
* hold and repair buffers on the lanes,
* the buffers of the clock tree (below).

A row of a channel keeps 76 free sites after its two taps, so each channel holds about
660 um2 and all of them about 11,000 um2, far more than the cells above need. We keep the
channels at the planned width because the feedthrough budget of 30 ps a tile includes the
channel wire.

Top region
----------

The top region is an inclusive fence, 24.192 x 159.84 um (3,867 um2). Every cell that synthesis
gives the top, with its scan flops, is a member and must stay inside, while cells added later
may fill it too. The width comes from the synthesized area at 60% utilization, with the planned
24.192 um as the least value. Synthesis gives 9,550 cells and 1,554 flops, 1,315 um2 with scan
flops, so the planned width holds with room to spare: placed, the region is a third full.

The placer is left to arrange the region from its connections. The AHB-Lite port and the write
side of the FIFOs settle by the west pins, and the banks and the engine against tile 0, at the
heights of the ``coef`` and ``grad`` pins.

Pin plan
--------

============================ ====== ======= ==================================================
Ports                        Edge   Layer   Position
============================ ====== ======= ==================================================
``rx_data[18n+j]``           north  M5      straight above ``sample_in[j]`` of tile ``n``
``dec_data[6n+j]``           south  M5      straight below ``decision_out[j]`` of tile ``n``
``rx_valid``, ``dec_valid``  north, M5      middle of the top region
                             south
``clk``, ``rst_n``           west   M4      mid-height, where the clock trunk starts
AHB-Lite, ``hclk``,          west   M4      centred at three quarters of the height
``hresetn``
``scan_en``, ``test_mode``,  west   M4      centred at a quarter of the height
``scan_in``, ``scan_out``
============================ ====== ======= ==================================================

West pins are 0.48 um apart (10 M4 tracks). Samples and decisions go straight to the tiles
without port buffers, because a buffer would have to sit in a channel up to 20 um away. Every
other port gets a buffer next to its pin.

Scan
----

Every flop of the top becomes a scan flop, except the first stage of each synchronizer, as in
the tile. The top's flops join the 16 chains ahead of tile 0. Chain ``c`` runs from
``scan_in[c]`` through stripe ``c`` of the top's flops, counted from the north, to
``scan_west_in[c]`` of tile 0, which sits at the height of that stripe. Within a stripe the
``hclk`` flops come first. A lockup latch closes each clock domain of a stripe, so a chain
changes clock only through a latch.

Power grid
----------

========= ======== ========= ============ ==================================================
Layer     Width    Pitch     Direction    Use
========= ======== ========= ============ ==================================================
M1, M2    0.018    0.54      horizontal   rails of the channel and region rows
M5        0.12     2.16      vertical     straps over the rows only
M6        0.288    5.4       horizontal   over the whole core, crossing the tiles' M5 pins
M7        0.544    10.8      vertical     over the whole core
M8        1.6      8.64      horizontal   over the whole core
M9        1.6      8.64      vertical     over the whole core, supply pins
========= ======== ========= ============ ==================================================

Widths and pitches are in um. VDD and VSS alternate at half the pitch. The tiles bring their
supply to M5 straps, and the top joins them from its M6 straps. The M6 to M7 vias have a cut
pitch of 0.078 um and the M8 to M9 vias one of 0.114 um, because the default via arrays break
the spacing of the deck there. The platform gives M8 and M9 no resistance, so the flow sets
8.4e-3 and 8.9e-3 ohm/um, as in the extraction rules.

Every supply pin must be on its net, and both nets must pass the grid check after placement.
The flow stops on either.

Bump-site feed points
---------------------

The static drop of the top, 2.0% of the supply, is analysed with the supply fed at bump sites
and not over every M9 strap. We take bumps every 25 um along three rows 50 um apart, VDD and
VSS alternating along a row, so each rail sits on a 50 um pitch in both directions. The rows
are centred on the die, and the bump columns start 20.25 um from the west edge.

A pad is 16 um wide. Each pad feeds the M9 straps of its own net whose centre lies under it,
at four points 4 um apart along each strap. With straps of one net every 8.64 um, each pad
covers one or two of them. The grid script writes the points in the form that the sign-off
configuration takes, in ``power_sources.toml`` beside the grid database. The present outline
has 48 VDD and 48 VSS bumps, with 348 and 360 feed points.

Clock plan
----------

``clk`` enters on the west edge at mid-height. Each tile takes ``clk`` on its own west edge
at mid-height, so the sixteen tile pins lie on one line, one tile pitch apart, each 2.16 um
east of the centre of its channel. The tree is built from LVT buffers (``BUFx12f``) fixed in
the channels at clock height, on double-width, double-spaced M6 and M7:

* The trunk runs from the pin along the middle of the block to channel 8, with a repeater in
  channels 0, 2, 4 and 6. It is common to every sink.
* The buffer in channel 8 drives channels 4 and 12, four pitches away on both sides. These
  drive channels 2, 6, 10 and 14, two pitches away, and those drive the odd channels, one pitch
  away. Every branch above the leaves is therefore as long as its partner.
* The leaf in channel ``2k+1`` drives tiles ``2k`` and ``2k+1``, whose pins lie ``p - 2.16``
  and 2.16 um away for a tile pitch ``p``. The leaf net is drawn as a T whose stem runs west to
  the middle of tile ``2k``, so each pin is ``p - 2.16`` um of wire from the leaf.
* The top's own tree hangs from the leaf that feeds tile 0, through a root buffer in channel 0,
  one pitch from that leaf. The tree builder then balances the top's registers to the
  insertion delay inside the tiles.

After the buffer in channel 8, every tile pin sees the same three buffers and the same wire,
``8p - 2.16`` um, so the match holds at every corner and not only at SS. The budget from the
block pin to a tile pin is 250 ps. ``hclk`` clocks only the top region and gets a small tree of
its own from the tree builder.

The plan is written in ``flow/yvetot_eq/clock.tcl``. It has run once on a stand-in tile, for
its commands only, and the T routes of the leaves are not yet drawn. It needs the tile's views
from after its clock tree, because the placed tile still shows all its flops on its clock pin.

Constraints
-----------

Each mode has its own SDC, and the flow reads a third one. The mode files differ as follows.

================== ======================== ========================
Item               ``func``                 ``shift``
================== ======================== ========================
``clk``, ``hclk``  903.5 ps, 2500 ps        5000 ps both
``scan_en``        0 by case analysis       1 by case analysis
``test_mode``      0 by case analysis       1 by case analysis
crossing bound     903.5 ps                 5000 ps
``scan_out``       200 ps outside           1000 ps outside
================== ======================== ========================

The port budgets of the specification hold in ``func``. The scan ports take the sample budget
there, except ``scan_out``, which leaves a lockup latch half a cycle late. The clocks are
asynchronous in both modes. Each crossing is bounded with ``set_max_delay
-ignore_clock_latency`` and has no hold check, and ``hresetn``, whose input delay already
takes 1250 ps of ``hclk``, gets one ``clk`` period on top of it into ``clk``.

The tile timing models carry no logic function, so a constant does not pass a tile
feedthrough. Both mode files therefore set the constant on every tile pin that carries one:
``test_west_in`` of every tile, and the prefix and suffix lanes that reach a tile from the
identity maps at the two ends through feedthroughs alone. Without that, those pins would be
unconstrained endpoints.

The flow reads the ``func`` file with ``scan_en`` and ``test_mode`` left free, so that shift
paths get hold repair as well. Both inputs switch only in test, so their paths are held to the
shift period there.
