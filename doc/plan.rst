Yvetot-EQ design plan
=====================

Yvetot-EQ equalizes one 106.25 Gb/s PAM4 receive lane in ASAP7. Every compute cycle of
903.5 ps it takes 48 six-bit samples on its north edge and returns 48 Gray-coded decisions
on its south edge, with no bubbles. The work is spread over sixteen copies of one hardened
tile, ``yvetot_tile``, three symbols each, placed west to east in symbol order. A top region
at the west end of ``yvetot_eq`` holds the AHB-Lite port, the coefficient banks and the
adaptation engine.

This document is the specification. The ports and registers are in the interface notes
(``doc/interface.rst``), and the reference model in ``model/`` follows both bit for bit and
cycle for cycle.

Parameters
----------

We build one design. ``FFE_TAPS`` is set once in ``rtl/yvetot_config.vh``, which both levels
include, so the tile is never instantiated with an override.

============== ====================== =============================================
Name           Value                  Meaning
============== ====================== =============================================
``FFE_TAPS``   8 (allowed 5 to 9)     FFE taps per symbol, written ``T`` below
``H``          ``T - 1``              samples of history a tile needs from the west
``A``          ``1 + ceil(H / 3)``    stage at which a tile's window is aligned
``CURSOR``     2                      FFE tap that carries the cursor
``FRAC``       16                     fraction bits of each accumulator
============== ====================== =============================================

With 8 taps, ``H`` is 7 and ``A`` is 4. With 5 to 7 taps ``A`` is 3.

The tap count was set from the first synthesis, to come nearest 27,000 cells a tile:

=========== ============ ============== =============
``T``       Cells        Logic cells    Flip-flops
=========== ============ ============== =============
5           22,286       21,430         2,474
6           21,701       20,830         2,617
7           23,887       22,950         2,742
8           27,016       25,993         2,937
9           28,070       27,004         3,059
=========== ============ ============== =============

Logic cells leave out buffers and ties. We take 8, whose total is nearest 27,000 and which
leaves more timing margin than 9. The counts come from ``make sweep-tile`` (synthesis at SS,
plain flip-flops, before scan).

Symbol stream
-------------

Each beat with ``rx_valid`` high carries samples 0 to 47, oldest first, sample ``n`` in
``rx_data[6n+5:6n]``. The symbol stream is the concatenation of the valid beats only. A beat
with ``rx_valid`` low contributes nothing: history, the DFE carry and the accumulators are
exactly as if the beat had not been there. Samples before the first valid beat after a
compute reset read as zero, and the DFE carry starts at decision 0.

Within the stream, symbol ``k`` is decided from samples ``x[k-T+1] .. x[k]``. The cursor sits
at tap 2, so decision ``k`` is an estimate of the symbol carried by sample ``k-2``. Sample
``n`` of a beat enters tile ``n / 3``, and that tile decides symbols ``3i``, ``3i+1`` and
``3i+2`` of the beat.

Datapath arithmetic
-------------------

All quantities are two's-complement integers. Every operation below is exact unless it
says otherwise, and the RTL keeps every sum at full width.

============================== ========== ============================================
Quantity                       Bits       Definition
============================== ========== ============================================
sample ``x``                   6          from ``rx_data``
FFE coefficient ``c[t]``       9          ``t`` = 0 .. T-1
Volterra coefficient ``v[l]``  7          ``l`` = 0 .. 2
DFE coefficient ``b``          7
product ``q[l][m]``            8          ``sat8((x[m] * x[m-l] + 4) >>> 3)``
FFE sum ``f[k]``               18         ``sum over t of c[t] * x[k-t]``
Volterra sum ``w[k]``          16         ``sum over l of v[l] * q[l][k-2]``
hypothesis level ``L(h)``      3          ``2h - 3`` for previous decision ``h`` = 0 .. 3
slicer input ``y[k][h]``       19         ``f[k] + w[k] - 8 * b * L(h)``
slicer value ``z[k][h]``       10         ``sat10(y[k][h] >>> 4)``
============================== ========== ============================================

``>>>`` is an arithmetic shift (rounding toward minus infinity), ``sat8`` clamps to -128 ..
127 and ``sat10`` to -512 .. 511. The product rounding adds half an LSB and then truncates,
so only ``x[m] = x[m-l] = -32`` reaches the clamp. Each product is formed once, by the tile
whose symbol uses its sample as cursor.

Slicer and error sign
---------------------

For each symbol and each hypothesis ``h`` of the previous decision, the slicer gives a
decision ``a`` from ``z``:

============================= =========== =========
Range of ``z``                Decision    Level
============================= =========== =========
``z < -64``                   0           -3
``-64 <= z < 0``              1           -1
``0 <= z < 64``               2           +1
``z >= 64``                   3           +3
============================= =========== =========

The error is ``e = z - 32 * (2a - 3)`` and its sign bit ``s`` is 1 when ``e < 0``. A symbol
therefore has a map ``g[k]`` from ``h`` to ``a`` and four error signs. A map is held in 8
bits, entry ``h`` in bits ``2h+1:2h``; the identity map is ``8'hE4``. The output decision is
Gray coded: 0, 1, 2, 3 leave as ``00``, ``01``, ``11``, ``10``.

The reset coefficients put 64 on the cursor tap and zero elsewhere. Ideal PAM4 samples at
-24, -8, 8 and 24 then give ``z`` of -96, -32, 32 and 96, which lie on the four error-free
reference levels.

DFE resolution
--------------

A tile composes the maps of its three symbols into ``F[i] = g[3i+2] o g[3i+1] o g[3i]``,
where ``o`` applies the right-hand map first. The tiles then pass compositions instead of
decisions, so no DFE path crosses the block.

* The eastward network gives tile ``i`` the exclusive prefix ``P[i] = F[i-1] o ... o F[0]``
  (the identity in tile 0). It has four registered levels. The first level combines the
  two west neighbours, ``E1[i] = F[i-1] o F[i-2]``, and level ``j`` of 2, 3 and 4 forms
  ``Ej[i] = E(j-1)[i] o E(j-1)[i - 2^(j-1)]``. It uses 16 lanes of 8 bits per boundary.
* The westward network gives tile ``i`` the inclusive suffix ``S[i] = F[15] o ... o F[i]``
  in four registered levels at distances 1, 2, 4 and 8. It uses 15 lanes.
* Lanes that skip tiles pass through them as buffered feedthroughs, at most seven tiles.
  Tile 0's west inputs and tile 15's east inputs are tied to the identity map.

Every tile keeps its own copy of the carry ``d``, the decision of symbol 47 of the last
valid beat. In the resolution stage the tile forms ``c = P[i](d)``, decides its symbols as
``g[3i](c)``, then ``g[3i+1]`` and ``g[3i+2]`` of the previous result, and on a valid beat
loads ``d`` with ``S[i](c)``. All sixteen copies reset to 0 and see the same maps, so they
stay equal. The error sign of each symbol is the one of the hypothesis that resolution
selected.

Tile pipeline
-------------

Stage numbers count clock edges from the edge that samples a beat at the north pins: a
result "at stage ``s``" sits in a register during cycle ``b + s`` for the beat sampled at
the end of cycle ``b``. All tiles run the same stages in the same cycles.

========== ============================================================================
Stage      Registered result
========== ============================================================================
1          own three samples (capture)
2 .. A     history from the west, and the window ``x[3i-H] .. x[3i+2]`` aligned at ``A``
A+1        products ``q`` for cursor samples ``3i-2``, ``3i-1``, ``3i``
A+2, A+3   FFE products ``c[t] * x``, Volterra products ``v[l] * q`` and their sums, in
           any intermediate form, with ``b`` carried along
A+4        ``y[k][h]`` for the three symbols and four hypotheses
A+5        maps ``g``, error signs for all hypotheses, and the tile map ``F``
A+6 .. A+9 network levels 1 to 4, both directions
A+10       resolved decisions (the south register), resolved error signs and hypotheses
A+11       partial gradients
A+12       gradient chain register
========== ============================================================================

The multiplies of stage A+2 read the tile's local coefficient copy during cycle
``b + A + 1``, so every coefficient applied to one beat comes from one swap epoch. The
multiply and sum take three stages because a 9 by 6 multiply and a ten-term sum do not fit
one 903.5 ps stage each at SS with room for wiring. The decisions of beat ``b`` are on
``dec_data`` during cycle ``b + A + 10``, together with
``dec_valid``. A beat with ``rx_valid`` low leaves zeros on ``dec_data`` and adds nothing to
the gradients.

Sample history
--------------

The ``hist`` lane carries the ``H`` newest samples that a tile holds, each from the first
register in which it appears. A tile's own samples leave at stage 1, its west neighbour's at
stage 2 and so on, so each hop adds one register. Every tile then delays each group to stage
``A`` with the same fixed delays.

Tile 0 takes its history from the wrap register in the top. The ``wrap`` lane carries tile
15's ``hist`` output west through all tiles in one cycle. The top register is split by the
beat that each group belongs to, and each group loads only when that beat was valid, so tile
0 always sees the last valid beat. With continuous valid beats the extra register makes the
wrap exactly one beat old.

Sign-error LMS
--------------

For symbol ``k`` with resolved hypothesis ``h`` and error sign ``s``, let ``sg`` be -1 when
``s`` is 1 and +1 otherwise. The regressors are ``x[k-t]`` for ``c[t]``, ``q[l][k-2]`` for
``v[l]`` and ``-L(h)`` for ``b``. Tile ``i`` sums ``sg * regressor`` over its three symbols
of a valid beat at stage A+11, and zero for an invalid beat.

The gradient chain runs west. Tile ``i`` adds its partial gradients to the chain from its
east neighbour and registers the result, and tile 15's east input is tied to zero. The sum
that leaves tile 0 in cycle ``u`` is therefore

    ``G(u) = sum over i of partial[i] of beat (u - A - 12 - i)``

so a tile's contribution arrives one cycle later for each tile east of tile 0. The chain
words are 12 bits for each FFE coefficient, 14 for each Volterra coefficient and 9 for the
DFE coefficient (``12T + 51`` bits, 147 at 8 taps). The extremes (48 x 32, 48 x 127 and
48 x 3) fit, so nothing saturates.

Adaptation engine and banks
---------------------------

Each coefficient has one accumulator of its width plus ``FRAC`` fraction bits, which is the
coefficient's state. In the top, with ``u`` counting compute cycles:

* ``gq(u+1) = G(u)``
* ``dq(u+1) = gq(u) << (16 - step(u+1))``, where ``step(u+1)`` is the step applied at the end
  of cycle ``u`` when an apply fires there, so every accumulation that ``run`` enables uses the
  step applied with it
* ``acc(u+1) = sat(acc(u) - dq(u))`` when ``run(u)``, saturated to the accumulator's width
* ``shadow(u+1) = acc(u) >>> 16`` when ``run1(u)``, where ``run1(u+1) = run(u)``
* ``active(u+1) = shadow(u)`` when ``run2(u)`` or a scheduled swap fires, where
  ``run2(u+1) = run1(u)``
* ``pending(u+1) = bank_change(u)`` or (``pending(u)`` and not ``update(u)``), where
  ``bank_change(u)`` is ``run2(u)`` or a scheduled swap, and ``pending`` is 0 in reset
* ``update(u) = pending(u)`` and ``count(u)`` even
* ``lane(u+1) = active(u)`` when ``update(u)``, and the reset bank in reset, so the lane is
  written when ``write(u) = update(u)`` or the compute reset
* ``load(u) = write(u-2)`` and not ``write(u-1)``, or the compute reset in both cycles
  ``u-1`` and ``u-2``
* the tile copy in cycle ``u+1`` equals ``lane(u)`` when ``load(u)``, and is otherwise
  unchanged

The truncation to the coefficient is the only rounding in adaptation. The engine owns the
shadow bank while any of ``run``, ``run1`` and ``run2`` is set. Otherwise the host owns it,
and a host write of a coefficient loads its accumulator with the value and a zero fraction,
so adaptation resumes from the host's value.

``run`` and ``step`` change only at a scheduled count (below), so the model knows the cycle
of every change.

The lane register ``lane`` drives the ``coef`` lane and nothing else. Outside reset it changes
at most at every second edge, and a tile copies it only when it did not change at the edge
before, so the ``coef`` lane is timed over two cycles from the lane register to every tile.
During the compute reset the lane holds the reset bank from the first edge and the tiles copy
it from the third, so the copies leave reset with the reset bank. ``pending`` is cleared by
the reset because the lane already holds the bank that the reset gives the active bank.

A bank change reaches the multiplies four or five cycles after it is written: a swap that fires
at the end of the cycle with count ``t`` is used from count ``t + 4`` when ``t`` is odd and
from ``t + 5`` when it is even. While adapting, the tiles take the active bank as it stood at
each even count, so a value that the engine leaves in the active bank only at an odd count
never reaches a tile. The accumulators still integrate every cycle, so no gradient is lost,
and the delay this adds stays far inside the loop bound.

Letting the active bank itself change only at even counts would save the lane register and a
cycle of loop, but a swap at an odd target would then take effect a cycle after its target,
which changes the host's contract. We keep the active bank as the host sees it.

The lane was first timed over one cycle, from the active bank straight into the lane. On the
routed block (route D) it missed setup at SS by 48.7 ps at tile 15 through the tiles' views and
by 73.9 ps in flat timing, with each of the sixteen hops already at its 30 ps budget, so a
one-cycle lane through sixteen tiles cannot close. The two-cycle timing rests on a testbench
assertion that checks, at every tile load, that the lane register did not change at the edge
before.

The loop from a sample at tile 15's north pins to its update being used by
every tile's multiplies is ``A + 35`` or ``A + 36`` cycles, depending on the parity of the count:

======================================================== =========
Step                                                     Cycles
======================================================== =========
capture and window alignment                             ``A``
products, multiply and sum, slice, networks, resolution  10
partial gradient and tile 15's chain register            2
gradient chain to the top (15 more hops)                 15
top gradient and step registers                          2
accumulate, shadow write, swap                           3
wait for an even count, lane register                    1 or 2
broadcast over two cycles and local capture              2
total at 8 taps                                          39 or 40 (bound 66)
======================================================== =========

The slack to the bound pays for pipeline stages that timing may still call for.

We measure the loop at the ports. A change of one tile-15 sample in beat ``n`` that flips
only its error sign, not its decision, first changes the decisions of some later beat
``m``. Beat ``m``'s multiplies run in cycle ``m + A + 1``, so the loop is ``m - n + A + 1``
cycles.

Scheduling
----------

A free-running 32-bit counter counts compute cycles from 0 after a compute reset. The host
writes a target count, then an action word with any of swap, snapshot and apply. When the
action arrives in the compute domain, we take ``target - count`` as a signed 32-bit number.
A value of zero or less is late: the request is refused, nothing happens, and a sticky
status bit records it. Otherwise the actions fire at the end of the cycle in which the
count equals the target:

* swap copies the shadow bank into the active bank,
* snapshot copies the shadow bank into the snapshot bank,
* apply copies the staged ``run`` and ``step`` into the live ones.

One request can be armed at a time. Because every change that reaches the datapath waits for
a count, the clock-domain crossing never decides the cycle on which it happens.

Resets
------

``rst_n`` resets the compute domain. It is asserted asynchronously and released through a
two-stage reset synchronizer whose flip-flops rst_n clears directly. The compute reset is the
synchronizer's output, so rst_n reaches no other register and no clock-gate enable. These
two flip-flops are the only ones with an asynchronous clear, which no scan flip-flop of the
kit has, so they stay out of the scan chains. Functional flip-flops have synchronous resets.
A reset register in the top feeds the ``ctrl`` lane, and each tile
captures it, so all tiles leave reset on the same edge. When ``rst_n`` rises with setup
before clock edge 1, the compute reset ends at edge 2 and the first beat taken is the one
sampled at edge 3.

``hresetn`` resets the AHB-Lite subordinate directly, with the input delay of the other
AHB-Lite inputs, so a transfer in the first cycle after it ends is taken. It does not touch
the compute domain: banks, accumulators, the counter and an armed request keep their
state.

Each reset also reaches the other domain through a two-stage synchronizer that samples both
edges, so no copy is ever asserted asynchronously into a running domain. The crossing FIFOs
are cleared by a handshake:

1. A domain that sees either reset stops pushing and popping both FIFOs. This is its hold.
2. Each hold is synchronized into the other domain as an acknowledge.
3. A domain clears its own pointers and synchronizer stages only while it holds and sees
   the other's acknowledge, so neither side ever acts on a pointer that is being cleared.

While the compute reset or its copy in ``hclk`` is active the subordinate answers every new
transfer, and a transfer that was waiting, with ERROR.

Minimum lengths cover the handshake and the pipeline:

=========== ===================================================================
Reset       Minimum low time
=========== ===================================================================
``rst_n``   32 ``clk`` cycles and 8 ``hclk`` cycles
``hresetn`` 8 ``hclk`` cycles and 8 ``clk`` cycles
=========== ===================================================================

Clock gating
------------

Clock gates with a test enable sit in front of the tile's coefficient copy, the shadow,
active and snapshot banks, the accumulators and the wrap register. Each enable includes the
compute reset, so gated registers see the edges that clear them. The copy's enable is the
``load`` bit of the ``ctrl`` lane (``load`` above). The lane register has a gate of its own
whose enable is ``update`` or the compute reset. The test enable of every gate is ``scan_en``, so capture
still tests the enable logic.

Modes and scan
--------------

``func`` runs ``clk`` at 903.5 ps and ``hclk`` at 2.5 ns. ``shift`` runs both at 5.0 ns with
``scan_en`` high. Every flip-flop is a scan flip-flop, except the first stage of each
synchronizer and both stages of the compute reset synchronizer. There are 16 chains, each running east through one segment of every tile,
looping at the east end and returning west through a second segment, with a lockup latch at
each segment end. Back at the west edge of tile 0, each chain passes through a stripe of the
top's flip-flops, first those on ``clk`` and then those on ``hclk``, each group closed by a
lockup latch, before it reaches ``scan_out``. ``scan_in`` drives tile 0 directly, as in the
RTL. ``test_mode`` bypasses the reset
synchronizers so that scan controls both resets.

``scan_en`` reaches the tiles' scan flip-flops and clock gates as an unregistered buffered
feedthrough. A registered copy would still read 1 at the capture edge after the tester
lowers ``scan_en``, so the tiles would shift instead of capturing.

Lanes between tiles
-------------------

Every tile output comes straight from a register or is a buffered feedthrough. Tile pins are
named ``LANE_west_in``, ``LANE_east_out``, ``LANE_east_in`` and ``LANE_west_out``, and every
east pin has its west partner at the same offset and layer.

=========== ====== ========================================= ===================
Lane        Dir    Kind                                      Bits at 8 taps
=========== ====== ========================================= ===================
``hist``    east   registered hop                            ``6H`` = 42
``wrap``    west   feedthrough, one cycle                    ``6H`` = 42
``prefix``  east   feedthrough, registered per level         128
``suffix``  west   feedthrough, registered per level         120
``grad``    west   registered hop with adder                 ``12T + 51`` = 147
``coef``    east   feedthrough, two cycles, copied in a tile ``9T + 28`` = 100
``ctrl``    east   feedthrough: valid, reset, load           3
``test``    east   feedthrough: ``scan_en``                  1
``scan``    both   chain segments                            16 + 16
=========== ====== ========================================= ===================

``ctrl`` and ``wrap`` cross the whole block in one cycle, and ``coef`` in two, so they are
setup-critical. Each tile feedthrough on them is one LVT or SLVT buffer with no port buffers
around it, held to 30 ps at SS from pin to pin, channel included.

Tile floorplan
--------------

``yvetot_tile`` is hardened once and placed sixteen times, west to east, as full-height strips
of the block. These notes give the numbers that the tile flow implements and how we derived
them.

Size
~~~~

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
~~~~~~~

Area with scan counts every plain flip-flop at the area of its scan twin (SDFH for DFFHQN, of
the same drive). Repair, the clock tree, hold buffers and antenna repair then add a share of
that area, which the first routed tile measured: 3,768 um2 of cells over 3,537 um2 with
scan, a factor of 1.065, taken as 1.07. The final utilization is 53 % of the core::

    core area   = 1.07 * area with scan / 0.53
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
Area with scan           3,536.6 um2
Core area needed         7,140 um2
Exact solution           45.15 x 163.10 um
Tile outline             44.928 x 164.160 um
Core                     43.848 x 163.080 um, 604 rows
Block outline            812.0 x 164.2 um (4.95 : 1)
Final utilization        53.0 % (52.6 % routed)
======================== ==========================

The first routed tile used 47.520 x 168.480 um, derived with a factor of 1.16, and came out
at 48 % utilization, so the outline was derived again from its measured area. ``make
synth-tile`` prints the derivation from every new netlist, and the outline in the tile
configuration must follow it when the RTL or ``FFE_TAPS`` changes.

The core sits 0.54 um inside the die on every side. No cell is placed in that ring, so the
lane pins on M4 and the edge pins on M5 have room to leave the edge.

Bands
~~~~~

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
~~~~

Lane pins are on M4, at least every second track (96 nm). An east pin and its west partner
share one track, so every ``LANE_east_out`` meets the next tile's ``LANE_west_in`` at the same
offset and layer, and likewise ``LANE_west_out`` and ``LANE_east_in``. The lanes of one band
share their tracks bit by bit, so that each lane is centred on its band.

A straight lane (one that a feedthrough buffer carries across the tile: ``coef``, ``ctrl``,
``test``, ``wrap`` and the buffered ``prefix`` and ``suffix`` lanes, 330 in all) runs on its pin's
track from edge to edge, and that track passes a supply stack at every rail under every M5
strap. The stack's M4 pad is 24 nm high, centred on the rail, and both its short sides are
ends of line, so the M4 end-of-line rule (no wire within 40 nm of the side of a line end)
keeps a passing wire's centre at least 12 + 40 + 12 = 64 nm from the rail. Rails are 270 nm
apart and M4 tracks 48 nm, so 24 of every 45 tracks clear that, in runs of three, and
a straight lane takes the next clear track whose neighbours are free. The bands then hold 2
straight lanes per row instead of 2.8. The flow checks the clearance on the
built grid (``post_pdn.tcl``; ``make check-lane-clearance``, whose bad case moves one pin next
to a rail).

================================ ======== ===== ===========================================
Pins                             Edge     Layer Position
================================ ======== ===== ===========================================
``sample_in``                    north    M5    spread over the width in symbol order
``decision_out``                 south    M5    spread over the width in symbol order
``clk``                          west     M4    mid-height
``test``                         both     M4    just above mid-height
``hist``, ``wrap``               both     M4    capture band
``coef``, ``ctrl``               both     M4    filter band
``prefix``, ``suffix``           both     M4    slice band
``grad``                         both     M4    gradient band
``scan``                         both     M4    centre of each segment's stripe
================================ ======== ===== ===========================================

North and south pins stay at least 0.1 um clear of the M5 straps, and the lane pins keep 1 um
from the corners.

Port budgets
~~~~~~~~~~~~

All budgets are in ps at SS, counted from the mean clock arrival at the registers, with
30 ps of setup and 8 ps of hold uncertainty and 5 % early and late derates. Every input,
the clock pin included, is driven by a BUFx6f_ASAP7_75t_SL, the lane buffer that drives each
lane input from the neighbour's output pin, because sign-off takes one driver for every
input. Every output carries 2 fF, and every hold budget is 0. An input budget is the latest arrival at the pin. An output budget is the
latest arrival that the tile may deliver, written as an output delay of ``T - 30 - budget``.

================================== ========================== =============================
Ports                              Budget                     Derivation
================================== ========================== =============================
``sample_in``                      arrives 400, hold -20      block budget and port buffer
``decision_out``                   output delay 410           block budget and port buffer
``hist_west_in``, ``grad_east_in`` arrives 150                registered hop
``hist``, ``grad`` out              leaves by 150              the neighbour's 150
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
~~~~~~~~~~~~

Each lane feedthrough is one buffer, fixed next to its output pin, and the wire across the
tile runs from the input pin to it. The RTL's BUFx4f in LVT missed by about 17 ps at SS across
45 um, so the flow swaps every lane buffer for an SLVT BUFx6f. The buffer first sat at the
input pin, with the wire on the output port's net, and the tile's timing view then left out
that wire's delay, about 13 ps a tile at SS, so a lane across sixteen tiles read up to
214.6 ps fast (see the view correlation record). On the input side the view keeps the wire in
its arcs. A second buffer at the output pin would have kept both port nets short, but it cost
10 ps a tile. The neighbour's lane buffer is the driving cell of a lane input in the tile's
constraints.

A port that also feeds the tile (``coef``, ``ctrl``, ``test`` and the first prefix lane) gets a
tap buffer next to the pin, so that the port meets only buffers and the port buffering of the
flow leaves both nets alone. Lane nets and lane buffers are dont_touch.

Left to itself, the global router sent 78 of the 330 lane outputs across the tile on M2 for
more than 2 um, and ``coef_east_out[66]`` missed its budget by 0.37 ps with 35 um of M2 and
39 vias. Before global routing, the flow therefore gives the lane nets the clock nets' layer
range (M4 and M5), and after it replaces each lane's guide with one that runs on M4 along the
input pin's row to the buffer, with a drop on M3 to each load's row.

With guides alone, the detailed router still moved lanes to other tracks of their GCell row
(77 of the 146 buffered lanes left M4 on tile route 5): at the edges, where the taps and lane
buffers stand in one column, and at the strap columns, where a lane on a track 54 nm from a
rail jogged through M2 and M3 round each stack pad. The flow therefore routes the straight
lanes first, alone: a separate run of the detailed router on the global route database with
every other signal net removed, whose lane wires are copied back as FIXED wires. With nothing
else to avoid, each lane stays on its pin's track, which is clear of the pads, and drops to its
loads from their own columns. The flow's detailed route then routes every other net round
them, since the router leaves a net alone that already has a wire. The top's lanes across the
channels are drawn as fixed wires outright, because there each joins two tile pins on M4.

Margins
~~~~~~~

The block is signed off through the tile's views, and its flat timing must pass too, so the
tile keeps margin for what the views do not see. Flat hold inside a tile reads 4 to 6 ps worse
than the tile alone, because the block's clock leaves reach the tile pin with their own slew
and skew, and a view may be up to 10 ps away from flat timing on any path. The
tile flow therefore repairs setup to 10 ps at placement and global routing and to 25 ps after
the tree (routing took up to 14 ps back on route 3), and hold to 16 ps, so that the routed
tile keeps at least 6 ps of hold and a few ps of setup at sign-off.

Power grid
~~~~~~~~~~

M1 and M2 rails follow every row. VDD and VSS straps on M5 are 0.12 um wide, 0.072 um apart,
on a 5.4 um pitch starting 1.2 um into the core, and they are the tile's supply pins. The top
connects to them from M6. M3 and M4 carry no straps, so the lane pins on M4 keep their
tracks. Signals route on M2 to M5.

Scan
~~~~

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
~~~~~~~~~~~~~~~~~

Synthesis maps about 40 % of the cells to SLVT. The tile has ample slack, so the flow folds
every SLVT cell back to LVT after the floorplan, and repair takes back only what timing needs
(1.6 % of the cells at placement, the 25 % limit far off).

Block floorplan
---------------

The top ``yvetot_eq`` is a long strip. Sixteen placed copies of the hardened tile stand side by
side in symbol order, each the full height of the core, and the top's own logic sits in a
region at the west end. Samples come down from the north edge straight into the tiles and
decisions leave straight out of the south edge, so the only long wires of the top are the
host port, the scan chains, the clock and the lanes that the tiles pass along themselves.

Outline
~~~~~~~

We take the tile outline as the tile flow leaves it (44.928 x 164.16 um) and build the top
around it. The floorplan script reads the size from the tile's LEF, so a new tile size moves
everything below without edits.

* The tiles stand in a row one tile tall, 164.16 um (608 rows), between six rows of the top's
  own north and south of them. The core is 167.40 um tall (620 rows).
* A channel of 4.32 um (80 sites) lies west of tile 0, between every two tiles and east of
  tile 15, 17 in all. The tile pitch is therefore 49.248 um.
* The top region west of channel 0 is 24.192 um wide.
* A margin of 2.16 um surrounds the tile row. East and west it lies outside the core. North
  and south it holds 0.54 um of clearance and six rows, which take the port buffers of the
  samples and decisions. The row next to the tiles is cut under each tile and kept only in
  the channels, because a row that ends on a tile's edge puts its rail 9 nm inside the
  tile's M2 obstruction (16 shorts on route D). Five rows remain in front of each tile.

The core is then 24.192 + 4.32 + 16 x 49.248 = 816.48 um wide, and the die 820.8 x
168.48 um, which is 4.87:1.

Every tile origin lies on a grid of 0.432 um in x and 2.16 um in y. The first is a multiple of
the site width (0.054 um) and of the M5 track pitch (0.048 um), the second of the row height
(0.27 um) and of the M4 track pitch. A tile's M4 and M5 pins then fall on the top's own tracks.
When the tile width is off that grid, the pitch is rounded up to it and the channels widen by
less than 0.432 um. Tiles are placed in R0 and FIRM. Each east pin meets its neighbour's west
pin straight across the channel, on M4.

Channels
~~~~~~~~

Each lane crosses its channel on its own M4 track, drawn as one fixed wire before detailed
routing. The power grid's via stacks from M2 to M5 put an M4 pad on every rail under each M5
strap in the channels, within one track of most lanes, and the router jogged 5,177 lanes of
route C through M3 around them. Where a stack's pad comes within one M4 pitch of a lane, the
route stage removes its two upper vias and joins that rail on M3 to the next stack of the same
strap (6,294 stacks and 453 M3 wires on route D).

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
~~~~~~~~~~

The top region is an inclusive fence, 24.192 x 164.16 um (3,971 um2). Every cell that synthesis
gives the top, with its scan flops, is a member and must stay inside, while cells added later
may fill it too. The width comes from the synthesized area at 60% utilization, with the planned
24.192 um as the least value. Synthesis gives 9,550 cells and 1,554 flops, 1,315 um2 with scan
flops, so the planned width holds with room to spare: placed, the region is a third full.

Cells that repair and the clock tree add in the region join its group before each
legalization. Left out, they are non-members, which the legalizer keeps out of the region:
on route G it moved them up to 24 um east into channel 0, and setup missed by 8.9 ps (run
record *Top route H and the release run*).

The placer is left to arrange the region from its connections. The AHB-Lite port and the write
side of the FIFOs settle by the west pins, and the banks and the engine against tile 0, at the
heights of the ``coef`` and ``grad`` pins.

Pin plan
~~~~~~~~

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

West pins are 0.48 um apart (10 M4 tracks). Every port gets a buffer next to its pin.

Port buffers
~~~~~~~~~~~~

Each sample and decision port reaches its tile pin through one buffer of its own, a
BUFx2_ASAP7_75t_L fixed before global placement in the margin row nearest the tiles, at the
x of its tile pin: ``rx_data`` in the north rows and ``dec_data`` in the south rows, in
symbol order. A buffer whose site holds a tap takes the next row, then at most four sites to
either side. Both nets of every buffer are dont_touch, and the floorplan check requires exactly
one fixed buffer on each of the 384 ports, in its own margin's rows and within 0.5 um of its
tile pin. A BUFx2 was chosen because the tile's constraints model the driver at ``sample_in``
as a BUFx2_ASAP7_75t_R, which the LVT cell outdrives.

The buffer's delay after the clock tree of the port buffer trial, with the 5 % derates and
placement parasitics, is:

======== ================== ====================
Corner   Into sample_in     Into the 2 fF load
======== ================== ====================
SS       24.6 to 34.6 ps    25.2 to 27.2 ps
TT       16.4 to 23.5 ps    17.5 to 18.6 ps
FF       11.2 to 15.5 ps    11.7 to 12.3 ps
======== ================== ====================

The block's budgets are the specification's and count at the block ports, so the tile must
leave the buffer its share. ``sample_in`` then arrives 400 ps (360 plus 40) and
``decision_out`` takes an output delay of 410 ps (380 plus 30), from tile route 5 on. The
samples' hold budget is -20 ps, because the block's reference, the mean of its top
registers, can sit up to 20 ps ahead of a tile's own mean (the top is balanced to within
10 ps of the tiles' mean, and the tile pins spread by up to 17 ps). With 0, flat hold on route
D missed by 3.8 ps on ``sample_in`` of tile 8. In the trial the
samples' hold into the tiles at FF went from -6.2 to 11.8 ps, and setup on the samples at SS
from 253.3 to 218.8 ps.

Scan
~~~~

Every flop of the top becomes a scan flop, except the first stage of each synchronizer, as in
the tile, and the second stage of the compute reset synchronizer, which has an asynchronous
clear. The top's flops join the 16 chains behind
tile 0. Chain ``c`` enters tile 0 straight from ``scan_in[c]`` and, once back at the west
edge, runs from ``scan_west_out[c]`` through stripe ``c`` of the top's flops, counted from
the north, to ``scan_out[c]``. Tile 0 sits at the height of that stripe. Within a stripe the
``clk`` flops come first. A lockup latch closes each clock domain of a stripe, so a chain
changes clock only through a latch.

The chains end in the top, rather than start there, so that every tile input keeps the
function that the RTL gives it and only ``scan_out`` differs. The ``func`` constraints then
time ``scan_in`` into tile 0 on ``clk``, and no ``hclk`` flop takes it.

Power grid
~~~~~~~~~~

========= ======== ========= ============ ==================================================
Layer     Width    Pitch     Direction    Use
========= ======== ========= ============ ==================================================
M1, M2    0.018    0.54      horizontal   rails of the channel and region rows
M5        0.12     2.16      vertical     straps over the rows only
M6        0.288    5.4       horizontal   over the whole core, crossing the tiles' M5 pins
M6        0.544    0.64      horizontal   two VSS straps below the tiles' mid-height and
                                          two VDD straps above it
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

The static drop of a tile's current is decided where it enters the top's grid. Sign-off loads
each tile's whole current (19.9 mW, 28 mA at 0.7 V) at the middle of its M5 supply pins,
eight pins a rail, so about 3.5 mA leaves each pin there. With the regular M6 pairs alone,
the nearest strap of each rail lay 0.04 um (VDD) and 0.42 um (VSS) from that point, each
crossing held two V5 cuts of 11.8 ohm, and those arrays took about 13 of the 16 to 20 mV
(IR drop record). Two M6 straps of each rail therefore run along the tiles' mid-height,
VSS from 0.1 um below it and VDD from 0.1 um above, so that every pin meets several rows of
cuts at the load point and the current spreads along wide straps to the M7 crossings. The
regular pairs are shifted by half their pitch to keep clear of them. Route F had one strap of
1.05 um a rail there, which broke M6's largest width of 0.64 um (rule M6.W.2), so each rail
now takes two straps of 0.544 um, the widest that the grid generator allows under it, 0.096 um
apart.

Before the run we estimated the drop with OpenROAD's grid analysis on the placed top
(``make ir-estimate-top``), with each tile drawing 19.9 mW and sign-off's layer and via
resistances. On the old grid the estimate gave
2.32 % on VDD and 2.92 % on VSS, within 0.01 % of route D's sign-off figures. With route F's
1.05 um pair it gave 1.39 % and 1.30 %, and sign-off of route F measured 1.35 % and 1.26 %.
With two straps of 0.544 um a rail it gives 1.47 % and 1.48 %, and sign-off of release 1.0
measured 1.43 % on both rails, with the tiles at the 19.06 mW of their own run.

Bump-site feed points
~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~

``clk`` enters on the west edge at mid-height. Each tile takes ``clk`` on its own west edge
at mid-height, so the sixteen tile pins lie on one line, one tile pitch apart, each 2.16 um
east of the centre of its channel. The tree is built from LVT buffers fixed in the channels
at clock height, on triple-width, double-spaced M6 and M7:

* The trunk runs from the pin along the middle of the block to channel 8, with a ``BUFx24``
  repeater in channels 0, 4 and 8. It is common to every sink.
* The buffer in channel 8 drives channels 4 and 12, four pitches away on both sides, which
  hold ``BUFx24`` buffers too. These drive ``BUFx12f`` buffers in channels 2, 6, 10 and 14, two
  pitches away, and those drive ``BUFx12f`` leaves in the odd channels, one pitch away. Every
  branch above the leaves is therefore as long as its partner.
* The leaf in channel ``2k+1`` drives tiles ``2k`` and ``2k+1``, whose pins lie ``p - 2.16``
  and 2.16 um away for a tile pitch ``p``.
* The top's own tree hangs from the buffer in channel 2, beside the leaves of channels 1 and 3,
  through a root buffer in the same channel. Delay buffers can go in ahead of that root.

Insertion budget
^^^^^^^^^^^^^^^^

The block's limit is 595 ps of insertion delay at SS from its clock pin to any register, with
at most 100 ps of skew over all of them, tiles included. The first plan gave the tile pins
250 ps on an estimate of 300 ps inside the tile. The routed tile measures 142 to 174 ps from
its own pin to its registers at SS, with a mean of 144 ps, so the tile pins may arrive as late
as 595 - 174 - 20 = 401 ps, with 20 ps kept for the extraction's spread.

The trunk and the upper branches run on triple-width, double-spaced M6 and M7. Route C's
extracted timing gives, for each 197 um segment driven by a ``BUFx24`` at SS, 38 to 52 ps in
the buffer and 34 to 40 ps in the wire, with the slew at the far end near 110 ps, which is
about 0.41 ps/um. Halving the spacing cuts the wire's share to about 9 ps a segment but adds
a buffer of 35 ps, so a repeater every four tile pitches (197 um) is kept. The farthest tile
pin lies about 770 um of tree from the block pin, which gives:

================================= ====================== =====================
Level                             Expected (SS)          Route C, extracted
================================= ====================== =====================
trunk buffer, channel 8, output   230 ps                 229 ps
branch buffer, channel 4 or 12    320 ps                 320 ps
branch buffer, channels 2 to 14   370 ps                 371 ps
tile pin                          360 to 400 ps          362 to 381 ps
tile registers                    500 to 555 ps          499 to 554 ps
================================= ====================== =====================

The top's registers are balanced to the tiles' registers, not to the tile pins: a tile
register sees its pin plus the tile's mean latency, which the tile's view keeps beside it.
After the tree is built, the flow puts delay buffers ahead of the top root, one at a time,
while the tile registers' mean at SS is more than 10 ps later than the top registers' mean.
The port budgets count from the top's registers, and the tiles' own budgets count from their
registers, so this balance also makes the two sets of budgets meet at every port.

Route C balanced the top by the hold slack of the sample and decision ports instead, with four
delay buffers. Its top registers came 50 to 80 ps after the tiles' registers, the engine's
gated accumulators reached 628 ps, and block skew was 129 ps. With the rule above the flow
now puts in one delay buffer, and its estimates put the top's registers 2.7 ps after the
tiles' at SS and 0.5 and 3.2 ps before them at TT and FF (scratch run on the route C
placement).

The lockup latches in the chains take their domain's port clock, ahead of every clock gate,
so the tree builder balances them with the plain registers. A repeater in every second
channel, as first planned, cost a buffer's delay for each 98 um of trunk, and the tile pins
sat 500 ps after the block pin at SS. The plan's T-shaped leaf routes, whose stem would run
west to the middle of tile ``2k`` so that both pins see the same wire, are not drawn, and the
odd tiles therefore see ``clk`` about 15 ps before the even ones. ``hclk`` clocks only the top
region and gets a small tree of its own from the tree builder. In ``shift`` the two clocks are
pulsed together and every chain crosses between them, so ``hclk`` must reach the top's
registers with ``clk``. Without help it arrives about 500 ps before ``clk`` at SS, and every
path from ``hclk`` into ``clk`` would need that much hold delay. The clock-tree stage therefore
puts a chain of ``BUFx4f`` delay buffers at the ``hclk`` pin, lengthened until the mean arrival
at the top's ``hclk`` registers lies between that of its ``clk`` registers at SS and at FF
within ``TOP_BALANCE_TOLERANCE``. A buffer chain speeds up more than ``clk``'s long wires at
FF, so ``hclk`` then comes after ``clk`` at SS and before it at FF, and the flow's hold repair
covers what is left. The stage measures these gaps with the clock wires' extracted figures,
13.4 ohm and 0.100 fF a micron (``TOP_CLOCK_WIRE_RES`` and ``TOP_CLOCK_WIRE_CAP``, those of
the trunk's 197 um segments), because the platform's M6 figures give the double-spaced trunk
1.75 times its extracted capacitance and put ``clk``'s registers about 80 ps late at SS, while
``hclk``'s short chain wires hardly differ. The rest of the stage keeps the M6 figures. In the
sign-off run of commit b11a65d, ``hclk`` came 401.0 ps before ``clk`` at SS without the chain,
and 25 buffers left it 35.7 ps after ``clk`` at SS, 6.4 ps before it at TT and 31.3 ps before
it at FF (placement estimates). On the extracted layout, ``hclk``'s registers come 518.4 to
549.8 ps after its pin at SS, within the 595 ps that the specification allows, and ``clk``'s
457.6 to 532.9 ps.

The tree builder clusters the top's registers into leaves of at most 12 sinks. With its
default of 20, route D had leaves of up to 34 pins, and one ``BUFx12f`` leaf drove 25 flops
and a dummy load over 23 fF, so 11 of its pins reached 65.6 ps of slew at TT against the
specification's 60 ps. At 12 the largest leaf has 13 pins (scratch tree on route D's
placement).

Constraints
~~~~~~~~~~~

Each mode has its own SDC, and the flow reads a third one. The mode files differ as follows.

================== ======================== ========================
Item               ``func``                 ``shift``
================== ======================== ========================
``clk``, ``hclk``  903.5 ps, 2500 ps        5000 ps both
``scan_en``        0 by case analysis       1 by case analysis
``test_mode``      0 by case analysis       1 by case analysis
crossing bound     903.5 ps                 none, timed
``scan_out``       200 ps outside           1000 ps outside
================== ======================== ========================

The port budgets of the specification hold in ``func``. The scan ports take the sample budget
there, except ``scan_out``, which leaves a lockup latch half a cycle late. In ``func`` the
clocks are asynchronous. Each crossing is bounded with ``set_max_delay -ignore_clock_latency``
and has no hold check, and ``hresetn``, whose input delay already takes 1250 ps of ``hclk``,
gets one ``clk`` period on top of it into ``clk``. That input delay counts from the mean
arrival at the ``hclk`` registers, so the bound, which ignores clock latency, adds that
arrival. In ``shift`` the tester pulses both clocks together, so they are one synchronous
pair with no exception between them. Every path from one
to the other is timed for setup and hold at every corner, and the two lockup latch crossings
of each chain are among them.

The tile timing models carry no logic function, so a constant does not pass a tile
feedthrough. Both mode files therefore set the constant on every tile pin that carries one:
``test_west_in`` of every tile, and the prefix and suffix lanes that reach a tile from the
identity maps at the two ends through feedthroughs alone. Without that, those pins would be
unconstrained endpoints.

The flow reads the ``func`` file with ``scan_en`` and ``test_mode`` left free, so that shift
paths get hold repair as well. Both inputs switch only in test, so their paths are held to the
shift period there. A second pair of clocks on the ``clk`` and ``hclk`` pins, at the shift
period and timed only against each other, gives the paths between the two domains the repair
that ``shift`` needs. ``hresetn`` gets an input delay from that pair as well, since it reaches
its synchronizer's first stage on ``clk``; it is given as figures, 1,000 ps after the mean
``hclk`` arrival at SS late and the mean arrival at FF early, because OpenSTA stopped on a second input delay with a reference pin
on the same port.

RTL freeze
----------

The RTL is frozen from commit 3bcda1b on. Both levels have been routed to GDS from it and
signed off in full once (with failures, as the runs record). The outline that the 53 % tile
utilization gives, derived in the tile and block outline sections above, is:

================ ==================== ==============
Level            Outline (um)         Area (um2)
================ ==================== ==============
Tile             44.928 x 164.160     7,375.4
Top region       24.192 x 164.160     3,971.4
Block (die)      820.800 x 168.480    138,288.4
================ ==================== ==============

A later change to the RTL needs a reason from a report, a review finding or a failing test.
Changes since the freeze:

=================================== ================================================================
Change                              Reason
=================================== ================================================================
Compute reset synchronizer with     Sign-off's crossings check on the first routed top found the raw
asynchronous clear                  ``rst_n`` in 948 crossings, clock-gate enables among them,
                                    because the compute reset was ``rst_n`` low or the synchronizer
                                    not yet full. The reset is now the synchronizer's own output.
No flop for the sign of the lag-0   The routed tile's netlist held the three ``saturated[7]`` flops
products                            of lag 0 with a tie cell. A lag-0 product is a square and never
                                    negative, so its sign bit is now the constant 0 in the RTL.
Lane register for the ``coef``      Flat timing of route D missed setup at SS by 73.9 ps on the
lane, copied two cycles after a     one-cycle lane into tile 15 (48.7 ps through the views), with
write                               every hop at its budget. The lane now has two cycles (see
                                    Adaptation engine and banks), after a review of the changed
                                    plan (design review, case 18).
Step of the first update after an   A bench case that starts adaptation at step 15 after a compute
apply                               reset read the cursor tap at -256 (from 64) 22 updates later,
                                    because the delta register took its shift from the step live
                                    before the apply. It now takes the step being applied, so
                                    every update that ``run`` enables uses the step applied with
                                    it (Adaptation engine and banks).
=================================== ================================================================
