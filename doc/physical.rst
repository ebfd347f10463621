Tile physical design
====================

``yvetot_tile`` is hardened once and placed sixteen times, west to east, as full-height strips
of the block. These notes give the numbers that the tile flow implements and how we derived
them. Every figure below is for ``FFE_TAPS`` = 7 unless a row says otherwise.

Size
----

We count cells at the first synthesis, at the slow corner, with the closing settings for a
block of this size (empty adder map, ABC area script, LVT, RVT and SLVT libraries, buffers
removed). Logic cells leave out buffers and tie cells. Each setting was synthesized from a
scratch copy of the tile sources next to its own copy of the configuration header, because
both Verilog front ends look beside the including file before the include path.

========== ======= ============ ========== =================== ==================
FFE_TAPS   Cells   Logic cells  Flip-flops Area (um2)          Area with scan (um2)
========== ======= ============ ========== =================== ==================
5          22,286  21,430       2,474      2,726               2,907
6          21,701  20,830       2,617      2,726               2,916
7          23,887  22,950       2,742      2,949               3,149
8          27,016  25,993       2,937      3,323               3,537
9          28,070  27,004       3,059      3,476               3,699
========== ======= ============ ========== =================== ==================

The setting nearest 27,000 cells is 8 by all cells and 9 by logic cells. Note that the area
script's mapping of the filter moves by several percent from one setting to the next, so the
counts do not grow evenly with the taps.

Outline
-------

Area with scan counts every plain flip-flop at the area of its scan twin (SDFH for DFFHQN, of
the same drive). We take 16 % for repair, the clock tree and hold buffers, and a final
utilization of 53 % of the core::

    core area   = 1.16 * area with scan / 0.53
    block width = 16 * (w + 4.32) + 24 = 5 * h
    core        = (w - 2 * 0.54) * (h - 2 * 0.54)

The 4.32 um channels separate the tiles and flank tiles 0 and 15, and the top region takes
about 24 um at the west end. We solve for ``h``, round it to a multiple of 2.16 um (eight
rows of 0.27 um, and 45 M4 tracks of 48 nm), and then round ``w`` up to a multiple of 0.432 um
(eight sites of 54 nm, and nine M5 tracks of 48 nm). With ``w + 4.32`` on that grid, every
tile origin of the block lands on the site and M5 track grids.

======================== ==========================
Quantity                 Value
======================== ==========================
Area with scan           3,148.8 um2
Core area needed         6,892 um2
Exact solution           44.32 x 160.45 um
Tile outline             44.496 x 159.840 um
Core                     43.416 x 158.760 um, 588 rows
Block outline            805.1 x 159.8 um (5.04 : 1)
Final utilization        53.0 %
At 8 taps                47.520 x 168.480 um
======================== ==========================

The first estimate of 41.5 x 151 um was for a larger cell area per tile than the RTL now
gives. ``make synth-tile`` prints the derivation again from every new netlist, and the
outline in the tile configuration must follow it when the RTL or ``FFE_TAPS`` changes.

The core sits 0.54 um inside the die on every side. No cell is placed in that ring, so the
lane pins on M4 and the edge pins on M5 have room to leave the edge.

Bands
-----

The tile is cut into four bands, north to south in data-flow order. Each gets rows in
proportion to the area of its cells, counted with scan flops, and the bands are 1.08 um
apart:

========== ================================================== =================
Band       Cells (by instance name)                            Rows (um)
========== ================================================== =================
capture    window, products, window to multiply stage          142.29 to 159.30
filter     FFE and Volterra multiplies, coefficient copy       58.59 to 141.21
slice      slicer, prefix and suffix networks, slicer delays   46.71 to 57.51
gradient   resolution, LMS and gradient chain, their delays    0.54 to 45.63
========== ================================================== =================

A cell without a usable name (the inverter after a QN, for instance) joins the band that most
of its small nets reach. The bands are exclusive fences during global placement only, and
leave a 2.16 um column free along both lane edges for port buffers and lane buffers. Repair,
the clock tree and legalization add cells that belong to no band, so the fences are removed
after global placement. Their extents stay in the database as a property, which the
floorplan check reads.

Pins
----

Lane pins are on M4, every second track (96 nm). An east pin and its west partner share one
track, so every ``LANE_east_out`` meets the next tile's ``LANE_west_in`` at the same offset and
layer, and likewise ``LANE_west_out`` and ``LANE_east_in``. The lanes of one band share their
tracks bit by bit, so that each lane is centred on its band.

================================ ======== ===== ===========================================
Pins                             Edge     Layer Position
================================ ======== ===== ===========================================
``sample_in``                    north    M5    spread over the width in symbol order
``decision_out``                 south    M5    spread over the width in symbol order
``clk``                          west     M4    mid-height
``test_west_in``, ``test_east_out``  both  M4    just above mid-height
``hist``, ``wrap``               both     M4    capture band
``coef``, ``ctrl``               both     M4    filter band
``prefix``, ``suffix``           both     M4    slice band
``grad``                         both     M4    gradient band
``scan``                         both     M4    centre of each segment's stripe
================================ ======== ===== ===========================================

North and south pins stay at least 0.1 um clear of the M5 straps, and the lane pins keep 1 um
from the corners.

Port budgets
------------

All budgets are in ps at SS, counted from the mean clock arrival at the registers, with
30 ps of setup and 8 ps of hold uncertainty and 5 % early and late derates. Every input is
driven by a BUFx2_ASAP7_75t_R and every output carries 2 fF, the block's figures, and every
hold budget is 0. An input budget is the latest arrival at the pin. An output budget is the
latest arrival that the tile may deliver, written as an output delay of ``T - 30 - budget``.

================================== ========================== =============================
Ports                              Budget                     Derivation
================================== ========================== =============================
``sample_in``                      arrives 360                block input budget
``decision_out``                   output delay 380           block output budget
``hist_west_in``, ``grad_east_in`` arrives 150                registered hop
``hist_east_out``, ``grad_west_out`` leaves by 150            the neighbour's 150
``coef``, ``ctrl``, ``test`` in    arrives 560                110 + 15 x 30
``coef``, ``ctrl``, ``test`` out   leaves by 600              560 + 30 + 10
``wrap_east_in``                   arrives 600                150 + 15 x 30
``wrap_west_out``                  leaves by 640              600 + 30 + 10
``prefix``/``suffix`` lane r in    arrives 110 + 30 (r - f)   f: first lane of the level
``prefix``/``suffix`` first lane   leaves by 110              own register
``prefix``/``suffix`` lane r out   leaves by 120 + 30 (r - f) feedthrough of lane r - 1
``scan_*_in``                      arrives 110 after fall     lockup latch upstream
``scan_*_out``                     leaves by 110 after fall   through the lockup latch
================================== ========================== =============================

A network lane reaches the tile that reads it after at most seven feedthroughs
(110 + 7 x 30 = 320 ps), and ``coef`` and ``ctrl`` reach tile 15 after fifteen (560 ps). The
wrap lane starts at tile 15's ``hist_east_out`` with its 150 ps and crosses sixteen tiles, so
the top's wrap register sees about 630 ps plus its own wire.

The BUFx2 model at a feedthrough input adds its own delay into this tile's input net, about
9 ps, which the neighbour's buffer already pays for at its 2 fF load. We allow 10 ps for it at
every feedthrough output, so the budget that remains for the tile is 30 ps from pin to pin,
channel included in the 2 fF.

Feedthroughs
------------

Each lane feedthrough is one buffer, fixed next to its input pin and driving the wire across
the tile. The RTL's BUFx4f in LVT missed by about 17 ps at SS across 45 um, so the flow
swaps every lane buffer for an SLVT BUFx6f, which leaves about 2 ps of slack at placement.
A port that also feeds the tile (``coef``, ``ctrl``, ``test`` and the first prefix lane) gets a
tap buffer next to the pin, so that the port meets only buffers and the port buffering of the
flow leaves both nets alone. Lane nets and lane buffers are dont_touch.

Power grid
----------

M1 and M2 rails follow every row. VDD and VSS straps on M5 are 0.12 um wide, 0.072 um apart,
on a 5.4 um pitch starting 1.2 um into the core, and they are the tile's supply pins. The top
connects to them from M6. M3 and M4 carry no straps, so the lane pins on M4 keep their
tracks. Signals route on M2 to M5.

Scan
----

Every DFFHQN is swapped for the SDFH of the same drive after the floorplan. SDFH has only QN,
so the chains invert at every flop. SE of every scan flop and the test enable of the clock
gate hang on a tap buffer of ``test_west_in`` (scan_en), and on nothing else.

After global placement the flops are sorted north to south and cut into 32 stripes of equal
count (83 or 84 flops). Stripe 2k holds the east-going segment k, from ``scan_west_in[k]`` to
``scan_east_out[k]``, and stripe 2k + 1 the west-going segment, from ``scan_east_in[k]`` to
``scan_west_out[k]``. Within a stripe the flops are chained as a snake of 2 um columns in the
direction of travel. Each segment ends in a DLLx1 lockup latch clocked like its last flop,
then a buffer to the output port. The tile has no synchronizer, but the swap and the
stitching leave out any flop named like a synchronizer's first stage.

The flow's constraints leave scan_en free, so that shift paths get hold repair. Its paths to
the registers get five cycles there, because scan_en changes only at the tester's pace. The
sign-off modes hold it low (func) or high (shift) by case analysis instead.

Threshold voltage
-----------------

Synthesis maps about 40 % of the cells to SLVT. The tile has ample slack, so the flow folds
every SLVT cell back to LVT after the floorplan, and repair takes back only what timing needs
(1.6 % of the cells at placement, the 25 % limit far off).
