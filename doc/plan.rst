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
* ``dq(u+1) = gq(u) << (16 - step(u))``
* ``acc(u+1) = sat(acc(u) - dq(u))`` when ``run(u)``, saturated to the accumulator's width
* ``shadow(u+1) = acc(u) >>> 16`` when ``run1(u)``, where ``run1(u+1) = run(u)``
* ``active(u+1) = shadow(u)`` when ``run2(u)`` or a scheduled swap fires, where
  ``run2(u+1) = run1(u)``
* the tile copy in cycle ``u+1`` equals ``active(u)``

The truncation to the coefficient is the only rounding in adaptation. The engine owns the
shadow bank while any of ``run``, ``run1`` and ``run2`` is set. Otherwise the host owns it,
and a host write of a coefficient loads its accumulator with the value and a zero fraction,
so adaptation resumes from the host's value.

``run`` and ``step`` change only at a scheduled count (below), so the model knows the cycle
of every change. The loop from a sample at tile 15's north pins to its update being used by
every tile's multiplies is ``A + 33`` cycles:

======================================================== =========
Step                                                     Cycles
======================================================== =========
capture and window alignment                             ``A``
products, multiply and sum, slice, networks, resolution  10
partial gradient and tile 15's chain register            2
gradient chain to the top (15 more hops)                 15
top gradient and step registers                          2
accumulate, shadow write, swap                           3
broadcast and local capture                              1
total at 8 taps                                          37 (bound 66)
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
two-stage synchronizer, built from plain flip-flops so that they can be scanned: the
compute reset is ``rst_n`` low or the synchronizer not yet full. Functional flip-flops have
synchronous resets. A reset register in the top feeds the ``ctrl`` lane, and each tile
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
``load`` bit of the ``ctrl`` lane, which the top sets in the cycle after the active bank
changes and throughout reset. The test enable of every gate is ``scan_en``, so capture
still tests the enable logic.

Modes and scan
--------------

``func`` runs ``clk`` at 903.5 ps and ``hclk`` at 2.5 ns. ``shift`` runs both at 5.0 ns with
``scan_en`` high. Every flip-flop is a scan flip-flop. There are 16 chains, each running
east through one segment of every tile, looping at the east end and returning west through
a second segment, with a lockup latch at each segment end. ``test_mode`` bypasses the reset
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
``coef``    east   feedthrough, one cycle, copied in a tile  ``9T + 28`` = 100
``ctrl``    east   feedthrough: valid, reset, load           3
``test``    east   feedthrough: ``scan_en``                  1
``scan``    both   chain segments                            16 + 16
=========== ====== ========================================= ===================

``coef``, ``ctrl`` and ``wrap`` cross the whole block in one cycle, so they are
setup-critical. Each tile feedthrough on them is one LVT or SLVT buffer with no port buffers
around it, held to 30 ps at SS from pin to pin, channel included.
