hclk insertion delay: the chain sized on extracted clock wires
==============================================================

In the sign-off run of commit 330a5d5 (run record *Shift crossings timed*, run 4), ``hclk``
reached its latest register 628.9 ps after the block pin at SS, against the specification's
595 ps, and ``make clocks`` failed. The clock-tree stage had put 29 ``BUFx4f`` delay buffers
at the ``hclk`` pin, centred between the SS and FF gaps to the top's ``clk`` registers as
its placement estimates gave them (``hclk`` 42.0 ps after ``clk`` at SS, 42.8 ps before it at
FF).

What the extracted layout showed
--------------------------------

That run's final database, read with its own extracted parasitics and with the flow's
estimates, at 8 threads (scratch scripts, not kept):

================================= ============== ============== ==============
Top registers' mean arrival, ps   SS             TT             FF
================================= ============== ============== ==============
``clk``, M6 estimate (the stage)  611.4          483.3          408.5
``clk``, extracted                528.5          418.9          355.3
``hclk``, M6 estimate             654.0          472.1          366.1
``hclk``, extracted               642.0          465.5          362.2
gap ``clk`` - ``hclk``, estimate  -42.5          +11.1          +42.4
gap ``clk`` - ``hclk``, extracted -113.5         -46.6          -6.9
================================= ============== ============== ==============

The estimate put ``clk`` 83 ps late at SS, and ``hclk`` only 12 ps. Arrivals along the trunk
showed where: each 197 um trunk segment took about a quarter longer in the estimate than in
the extraction (trunk buffer in channel 4: 108.2 against 85.7 ps; channel 8: 199.0 against
155.0 ps; tile pins 446 to 465 against 358 to 378 ps, flow constraints). The extracted trunk
segments have 2,610 to 2,650 ohm and 19.5 to 19.6 fF of wire, 13.4 ohm and 0.100 fF a
micron, where the platform's M6 figures that the stage uses say 11.9 ohm and 0.176 fF, 1.75
times the extracted capacitance. ``hclk``'s chain runs
on short wires in channel 0, so the error hardly touches it, and the chain was sized against
a ``clk`` that came 80 ps too late, about four buffers too many.

With the extracted figures as the clock wires' estimate, on the same database, the gaps came
out -114.5, -52.1 and -15.0 ps at SS, TT and FF, within 1, 6 and 8 ps of the extracted ones.

Trial: the figures for the whole clock-tree stage, stopped
----------------------------------------------------------

A first change set the extracted figures once the tree was built, for the rest of the stage:
the balance of the top's registers against the tiles, the ``hclk`` chain and the repair.
``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of that commit, on a copy of the
build folder of run 4, at 8 threads. The balance against the tiles took two delay buffers
ahead of the top root (tile registers 32.1 ps after the top's, then 13.4 and -3.0 ps), where
the M6 estimate takes one, and the chain took 26 buffers (SS gap -37.3 ps, TT +5.2 ps, FF
+30.5 ps). On the stage's database before repair, the same estimate put the latest ``clk``
register 17.5 ps later than on run 4's (572.3 against 554.8 ps at SS), which on run 4's
offset to ``make clocks`` comes to about 549 ps and a block skew of about 91 ps, against
100 ps. The extracted figures fit the trunk, but on run 4's database they put the top's
registers of both clocks about 35 ps earlier than the extraction does (``clk`` 494.0 against
528.5 ps, ``hclk`` 608.5 against 642.0 ps, mean at SS). The balance against the tiles sets the
top's registers against the tile pins plus the tiles' own extracted latency, so that offset
moves it; the ``hclk`` gap sets the top's two trees against each other, and the offset
cancels.
The run was stopped in the clock-tree stage's repair, and the next commit uses the extracted
figures for the ``hclk`` gaps alone.

Sign-off run of commit b11a65d
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit b11a65d, at 8 threads,
started at 21:41 on the build folder of the trial (a copy of run 4's). The make rules kept
the tile's stages and the top's synthesis, floorplan, grid and placement, whose inputs had
not changed, and built the top again from its clock tree; both sign-offs and every own check
ran again. Logs are under ``build/signoff-steps/`` of the clone.

- The clock-tree stage put one delay buffer ahead of the top root, as in run 4 (tile
  registers 15.5 ps after the top's, then -3.5 ps). Without the chain ``hclk`` came 401.0 ps
  before ``clk`` at SS; 23 buffers gave +0.2 ps at SS, and the centring took 25 (SS -35.7 ps,
  TT +6.4 ps, FF +31.3 ps, ``clk`` minus ``hclk``). The repair took setup at SS to +2.1 ps
  (27 resizes, 1 buffer) and hold to +9.5 ps at FF (596 hold buffers).
- Global route: setup -75.1 ps at SS before repair and +5.6 ps after; detailed route ended
  with no DRC violation.
- The ECO: setup +7.0 ps at SS and hold -24.0 ps at SS (the flow's shift pair) on the
  extracted route; 124 cells added, resized or moved; after the full re-route, no DRC
  violation, setup +17.3 ps at SS, hold +8.5 ps at FF, and no threshold swap. The flow's own
  shift pair reads -19.2 ps of hold at SS on ``crossing_control.host_ack_sync.stage1``, the
  path that exists only with ``test_mode`` low (run 4: -47.2 ps).

================================ =========================================================
Step                             Result
================================ =========================================================
tile sign-off (``--record``)     SIGNOFF PASS, 27 checks; setup +4.4 ps at SS, hold +5.6 ps
                                 at FF, 18.99 mW (figures as run 4)
top sign-off (``--record``)      SIGNOFF PASS, 29 checks; setup +17.3 ps at SS (func), hold
                                 +8.5 ps at FF (both modes), shift hold +19.1 ps at SS on
                                 ``response_fifo.storage[3][9]`` into ``hrdata[9]``, clock
                                 slew 34.9 ps, IR 1.43 % on both rails, 310.0 mW, DRC clean
                                 in the 283 sampled windows, routing and LVS pass
``make clocks``                  PASS: ``hclk`` 549.8 / 31.4 ps at SS (TT 401.0 / 23.7, FF
                                 314.0 / 19.6); ``clk`` 532.9 / 75.4 ps (TT 423.6 / 63.3,
                                 FF 359.7 / 55.4); tile 159.0 / 19.8 ps; tile pins 315.0 to
                                 334.3 ps at SS, spread 19.4 ps
``make floorplan-checks-top``    PASS: outline 820.800 x 168.480 um (4.87:1), 520 ports,
                                 384 port buffers, 1,738 top scan flops; the five bad cases
                                 rejected
``make flat-timing``             PASS, setup +17.3 ps (func SS), hold +1.9 ps (func FF)
``make correlation``             FAIL, up to 41.6 ps (SS hop hold), 41.0 ps on the ``coef``
                                 lane (SS setup)
``make check-layout``            PASS, SLVT 2.0 % tile, 11.3 % top region, 2.2 % block; tile
                                 utilization 54.6 %
``make check-lanes-tile``, -top  PASS, 146 tile lanes; 768 sample and decision nets and
                                 9,225 lanes
``make scan-tile``, ``scan-top`` PASS, 32 segments of 89 to 90 flops, 16 chains of 2,956 to
                                 2,973 flops, 47,386 flops captured
``make xcheck``                  PASS
``make handoff``                 PASS, 18 views in 158 s; the shift SDC gives hold +19.1 ps
                                 at SS
================================ =========================================================

Four of the 15 ``make clocks`` results (block shift at FF, tile pins at SS, TT and FF) were
built by separate ``make`` calls on their own result files beside the run, with the same
rules. The tile's sign-off, scan, lanes and four-state results are of this run. The make
rules kept the tile's layout and the top's synthesis, floorplan and grid as the run of
2f07ef9 built them, and the top's placement as the run of 2140116 built it (*Shift crossings
timed*, runs 2 and 3).
