Top clock tree and routing
==========================

Tree 1: repeaters every second channel
--------------------------------------

The first tree followed the plan as written: a ``BUFx12f`` repeater in channels 0, 2, 4, 6
and 8, the balanced tree below channel 8, and the top's root hanging from the leaf that feeds
tile 0. With placement parasitics at SS the tile pins sat at 486 to 503 ps, twice the budget
of 250 ps, and the top's registers at 642 ps on average. Each 98 um trunk segment cost a
whole buffer delay.

Tree 2: three BUFx24 repeaters
------------------------------

The trunk now has a ``BUFx24`` in channels 0, 4 and 8, and the second level (channels 4 and
12, 197 um from channel 8) gets the same cell. The tile pins came 43 ps earlier:

::

    slow  tile clk arrivals (ps): 460.2 445.7 456.3 445.2 ... 454.6 443.5
    slow  latest 460.2, spread 16.6, top registers mean 600.2
    fast  latest 321.8, spread 16.8, top registers mean 403.1

The path report shows where the time goes. Each 197 um stretch of M6 costs 50 to 60 ps of
wire at SS on top of the buffer, since the estimate takes the tree's wires at single width.

The top's registers then sat 80 to 90 ps after the tile pins at FF, and hold failed at the
ports, where neither the samples nor the decisions may carry a buffer. The decisions that
tile 15 drives out read -15.7 ps at FF, against a budget counted from the top's registers:

::

    270.3 ^ u_tile[15].tile/clk (yvetot_tile)
    381.4 ^ u_tile[15].tile/decision_out[3] (yvetot_tile)
    389.2 ^ engine.coefficient[9].acc[14]$_SDFF_PP0_/CLK   (reference of the budget)
    -15.7   slack (VIOLATED)

The samples into the tiles pull the other way. Later top registers help them and hurt the
decisions by the same amount, and at FF the window between the two was only a few ps wide.

Trees 3 and 4: top root one level up, balanced on the port hold slacks
----------------------------------------------------------------------

The top's root now hangs from the third level (channel 2), and the flow adds delay buffers
ahead of it while the worse of the two FF hold slacks improves. With the root in channel 0
(tree 3) the extra 98 um of wire on the branch of tiles 0 to 3 spread the tile pins over
20.6 ps at FF. With the root in channel 2 (tree 4) the flow kept no delay buffer:

::

    FF hold: decisions out 4.9 ps, samples in -1.7 ps
    delay buffer 1: FF hold: decisions out -5.0 ps, samples in 8.7 ps
    delay buffer 1 taken out again

============================== ========== ========== ========== ==========
Figure (placement parasitics)  Tree 1     Tree 2     Tree 3     Tree 4
============================== ========== ========== ========== ==========
Latest tile pin, SS (ps)       503.0      460.2      467.5      458.4
Tile pin spread, SS / FF (ps)  16.8 / 17.0 16.6 / 16.8 23.9 / 20.6 14.8 / 14.0
Top register mean, SS (ps)     642.3      600.2      605.2      585.1
Top register mean, FF (ps)     428.5      403.1      401.3      393.6
============================== ========== ========== ========== ==========

After the tree's repair (467 hold buffers), tree 4 read -5.8 ps of setup at SS and -7.3 ps
of hold at FF, the latter on the decisions of tile 15 once the budget's reference had moved.

Route A: tree 4 to GDS
----------------------

Tree 4 went through global routing (no overflow, M4 the busiest layer at 19 %), repair at
global route, detailed routing (0 violations after 41 passes, 27 minutes at 12 threads),
fill and the final views. The first attempt lost its 27 minutes of detailed routing to a
filler list that held only LVT cells (DPL-0050), and the routed database is now written
before the fill. The flow's own report on the extracted layout:

::

    extracted, slow: setup WNS -13.5 TNS -164.4, hold WNS 18.9 TNS 0.0 (ps)
    extracted, fast: setup WNS 119.1 TNS 0.0, hold WNS -8.3 TNS -198.4 (ps)

Sign-off (``build/signoff/yvetot_eq``, 47 minutes at ``-j 10``) passed 20 checks and failed
ten: structure, crossings, equiv, rtl, ir, drc, slack, electrical, levels and record. The
failures and their causes are in signoff/pending. Three came from the configuration and were
mended without a new layout (``htrans[0]`` listed as unread, the FIFO pointers, words and
resets listed as crossings), and the rerun of those two checks left one real finding: the raw
``rst_n`` reaches the compute domain's clock-gate enables.

The timing checks of our own then showed that the tile views were wrong. The abstract script
extracted the tile but never read the wires back, so the views had no wire delay at all. The
tile's mean register latency at SS read 107.5 ps in the view and 144.3 ps with the wires, and
the correlation with flat timing was off by up to 447 ps on the 16-tile broadcast lanes. Route
A was placed, balanced and signed off against those views. Its results stand as a record only.

Route B: views with wires, triple-width clock
---------------------------------------------

The views were written again with the extracted wires, and the top was placed anew from the
same floorplan. With the true tile latency the port hold window at FF opened to about 34 ps,
and the balance kept four delay buffers ahead of the top root:

::

    FF hold: decisions out 51.7 ps, samples in -17.9 ps
    delay buffer 4: FF hold: decisions out 15.0 ps, samples in 19.4 ps

The clock rule became triple width, since the deck forbids a jog of an even multiple of the
minimum width (M6.W.3, 22 markers in route A).

Route B then ran through the same stages (clock tree at 10 threads with 499 hold buffers,
routing at 10 threads with 66 more, detailed routing clean in 25 minutes, final views at 14).
The flow's own reports:

================================= ================== ==================
Figure                            Route A            Route B
================================= ================== ==================
Tile views                        without wires      extracted wires
Delay buffers ahead of top root   0                  4
Setup WNS, SS, global route       -25.2 ps           -12.6 ps
Setup WNS / TNS, SS, extracted    -13.5 / -164.4 ps  -11.0 / -227.3 ps
Hold WNS, FF, extracted           -8.3 ps            +5.3 ps
Detailed route violations         0                  0
Wire length                       164,228 um         163,045 um
================================= ================== ==================

The lane check still fails on route B (5,183 of 9,283 lane nets jog through M3), and the
layout checks pass (SLVT 7.3 % in the top region, 1.9 % in the block).

Sign-off of route B (``build/signoff/yvetot_eq``, 38 minutes at ``-j 14``, recorded) passed
20 checks. DRC is clean of M6.W.3 now. What fails, with the figures, is in signoff/pending:

::

    SIGNOFF FAIL yvetot_eq (not signed off): 20 passed; failed: crossings, drc, clocks,
      electrical; open: equiv, rtl, ir, slack, levels

The drc and crossings failures were two rows of signoff/pending that no longer matched (the
M6.W.3 row, and the rst_n finding under the wrong item name), and the electrical and clocks
failures were misses that had no row yet: slew over 320 ps at TT and FF as well as SS, and
one port register 48.2 ps from the mean at SS. The rows now match. Setup at SS reads
-259 ps on ``scan_in`` and -11.0 ps elsewhere, hold at FF -4.7 ps on ``scan_in[8]``.

Not run on route B: the flat timing, correlation and clock scripts of ``checks/`` (run on
route A only), and the lane check's bad case.

Route C: reset synchronizer, chain order and the post-route ECO
---------------------------------------------------------------

Route B's sign-off left three faults that the layout could not mend by itself:

* The compute reset was ``rst_n`` low or the synchronizer not yet full, so the raw ``rst_n``
  reached 948 registers and clock-gate enables (crossings). The reset synchronizer now has an
  asynchronous clear and the compute reset is its output (the RTL change listed in the plan's
  freeze section).
* ``scan_in`` fed the first top flop of each chain, an hclk flop in chains 0 to 6, and the
  func SDC times ``scan_in`` against the clk mean, so the crossing bound counted 600 ps of
  latency (-259 ps at SS). The top's flops now join each chain behind tile 0, clk flops
  first, and ``scan_in`` meets tile 0 straight, as in the RTL. Equivalence then compares
  every tile input.
* No repair followed routing, which left 67 pins over the slew limit and 4.7 ps of hold at
  FF on ``scan_in[8]``. A new stage (``eco.tcl``) extracts the routed top, repairs slew with a
  20 % margin, then hold and setup, legalizes only what it added or resized and routes the
  top again in detail.

Route C ran from synthesis at 8 threads on commit a928755's flow, with the tile views of
route B. Placement took 8 minutes. The clock tree, its four delay buffers and the tile pin
arrivals came out as in route B (464.3 ps at SS, spread 18.0 ps, top registers 653.1 ps),
and 498 hold buffers followed it.

The first ECO trial, on a copy of route B, kept the routed wires and let the detailed router
add the touched nets. A router in a new session does not take the old wires as they stand:
it routed every guide over them and counted 214,382 violations a fifth of the way through
the first pass. We stopped it. The stage now removes every signal wire and routes the whole
top again along the updated guides, which took about 25 minutes and ended clean.

================================= ================== ==================
Figure                            Route B            Route C
================================= ================== ==================
Setup WNS, SS, global route       -12.6 ps           +0.8 ps
Setup WNS / TNS, SS, extracted    -11.0 / -227.3 ps  +6.4 / 0 ps
Hold WNS, FF, extracted           +5.3 ps            +7.0 ps
Pins over 320 ps slew, extracted  67                 27
ECO                               none               21 slew buffers, 18 hold buffers, 1 resize
After the ECO, SS setup / FF hold n/a                +4.9 / +8.1 ps
Detailed route violations         0                  0 (route and ECO)
Signal wire length, sign-off      163,045 um         123,450 um
================================= ================== ==================

Sign-off of route C (``build/signoff/yvetot_eq``, 58 minutes at ``-j 10`` on a loaded machine,
recorded) passed 23 checks, among them slack, equivalence, rtl and DRC:

::

    SIGNOFF FAIL yvetot_eq (not signed off): 23 passed; failed: slack, clocks, electrical;
      open: crossings, ir, levels

Slack and electrical failed only on rows of signoff/pending that no longer matched: setup is
+2.3 ps at SS (``scan_out[8]``, +4.9 ps inside the top), hold +8.1 ps at FF, and no pin is
over the slew limit. Equivalence and rtl pass now that ``scan_in`` meets tile 0 straight. Two
findings are new, and both come from the lockup latches that end the chains and drive
``scan_out``:

* crossings: the latches of chains 0 to 6 are on hclk, so ``scan_out`` crosses from hclk into
  the clk budget in func mode (7 crossings).
* clocks: each latch takes the gated leaf of its chain's last flop, and
  ``scan_lockup_compute_15`` sits 70.1 ps after the mean of the port registers at SS (limit
  45.2 ps; 6 of 11 port registers over at SS, 2 at TT and FF).

The rows were brought up to date, the scan_out crossing listed as scan-only, and the four
checks concerned run again (``build/signoff/route_c_fixes``): crossings and slack pass,
clocks, electrical (port buffers) and levels are open on their rows. IR drop is unchanged
(2.26 % and 2.84 %). The mend for the latches is a placement change: clock them from the
ungated tree, and end every chain on its clk flops.

The lane check still fails (5,177 nets through M3), and the layout checks pass (SLVT 9.0 % in
the top region, 1.9 % in the block). The scan shift simulation passes on the final netlist.

After the testbench change of commit c153841 (decisions judged from the second edge after
start-up), the top's bench, coverage, gatesim and mutants were run again on route C
(``build/signoff/route_c_tb``) and passed.

The project's own timing checks ran on route C with tile route 2 (``build/checks``), and all
three fail:

================================= ================= ===========================================
Check                             Limit             Route C
================================= ================= ===========================================
Flat setup, SS / hold, FF         at least 0        -125.5 ps (tile 15 ``coefficients[66]``) /
                                                    -33.0 ps (SI pins inside tile 0)
Tile views against flat timing    within 10 ps      up to 214.6 ps (hop and broadcast lanes)
Block insertion / skew, SS        595 / 100 ps      628.3 / 129.0 ps
Block pin to tile pin, SS         250 ps            380.5 ps, spread within 18.6 ps
================================= ================= ===========================================

Sign-off through the views passes setup and hold, so the gap between the views and flat
timing is the first thing to explain before the next top run.
