Tile routing
============

Route 1: the 8-tap outline
--------------------------

The placed tile (47.52 x 168.48 um) went through the clock tree, routing, fill and GDS with
the post-tree hook (constraints read again with the built tree, setup and hold repair with a
10 ps hold margin, legalization). It ran on the flow of commit 29b6172 with the earlier
outline and no setup margin. The tree builder made 140 buffers in four levels on
``clk_regs`` and nine behind the coefficient clock gate. Repair after the tree inserted 853
hold buffers. Global routing had no overflow and detailed routing ended with no violation.

Sign-off (``build/signoff/tile_trial1``) passed 25 checks and failed two: ``record`` (no row
yet) and ``slack``, where three coef feedthroughs missed their 40 ps budget at SS by up to
2.1 ps:

::

    fail output_setup/func/SS: -0.00207 ns (at least 0), coef_west_in[92] to coef_east_out[92];
         3 of 620 endpoints miss, by 0.003265 ns in all

The routed cell area was 3,768 um2, 48 % of the core, well under the 53 % that sized the
outline. Its ratio to the synthesized area with scan was 1.065, not the 1.16 we had assumed.

Route 2: the 53 % outline
-------------------------

With the measured factor (1.07) the outline came out at 44.928 x 164.16 um. Routing cost the
port paths of route 1 up to 6 ps, so the post-tree repair now aims at a 15 ps setup margin.

================================ ================== ==================
Figure                           Route 1            Route 2
================================ ================== ==================
Outline (um)                     47.52 x 168.48     44.928 x 164.16
Hold buffers after the tree      853                799
Post-tree WNS / hold, estimated  +1.0 / +10.0 ps    +2.2 / +10.0 ps
Global route overflow            0                  0
Detailed route violations        0                  0
Routed utilization               48 %               52.6 %
Sign-off setup slack, SS         -2.1 ps            -0.4 ps
Sign-off hold slack              +5.9 ps            +4.4 ps
Power (sign-off, TT)             19.4 mW            19.3 mW
================================ ================== ==================

Sign-off of route 2 (``build/signoff/yvetot_tile``) passed every check but ``slack``:
``coef_east_out[66]`` leaves 0.37 ps late at SS in both modes. That lane buffer sits at its
input pin and drives the whole width of the tile (input 7.6 ps, BUFx6f 21.0 ps into 11.7 fF,
wire 11.8 ps). An ECO that tried every drive from BUFx4f to BUFx10 found none faster, since
a stronger buffer loads the input pin more. The miss is listed in signoff/pending.

The first ECO session read its slack without the extracted wires (``extract_parasitics``
alone does not annotate the timer; the SPEF must be written and read back) and a second with
both corners loaded; both gave figures far from sign-off's and were discarded.

Not done in these runs: the top's routing, the tile's views from the routed tile, flat timing
and the Liberty correlation.
