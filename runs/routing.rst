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

Route 3: lane wires kept on M4
------------------------------

Route 2's only sign-off miss was ``coef_east_out[66]``, 0.37 ps late at SS against its 40 ps
feedthrough budget. The lane buffer was not the cause. The global router had sent the lane's
output across the tile on M2, and the detailed router followed it: 35.0 um of M2 and 8.2 um
of M4 with 39 vias, against a lane that is meant to run on its own M4 track. Across the 330
lane outputs, 78 had more than 2 um of M2.

The global router keeps a layer range per net only for clock nets. A hook before global
routing therefore marks the lane outputs as clock nets, which limits them to M4 and M5, and
a hook after it marks them as signals again and gives each lane a guide of its own: up to M3
at the buffer, into the pin's row on M3, and along that row on M4. Netlist, constraints and
pins are unchanged (all 1,271 pin shapes and the die compare equal), so the top's abstract
stays valid.

The trial ran in a copy of the work folder from route 2's clock tree. Its timing, from an
extraction read back with sign-off's via resistances, reproduced route 2's -0.37 ps on the
old database first:

================================ ======================== ========================
Worst output slack, SS           Route 2                  Route 3 trial
================================ ======================== ========================
coef lanes                       -0.37 ps (bit 66)        +0.80 ps (bit 78)
ctrl / prefix / suffix lanes     1.69 / 2.31 / 1.96 ps    3.04 / 2.60 / 2.77 ps
coef_east_out[66]                wire 11.8 ps, 11.7 fF    wire 5.7 ps, 8.5 fF
Lanes with over 2 um of M2       78                       6 (at most 4.4 um)
Detailed route violations        0                        0
================================ ======================== ========================

The margin is thin: 26 coef lanes are under 2 ps, and lanes that stay on M4 still differ by
about 4 ps through coupling to their neighbours. A spacing rule on the lane nets has not been
tried.

Route 3 proper was made by the Makefile in a folder of its own (``build/tile_new``), from the
clock tree on, at 6 threads, because the top's runs still read route 2 from the tile's usual
folder. Its sign-off ran on that folder (``-D work=build/tile_new``).

Sign-off of route 3 (``build/signoff/yvetot_tile``, recorded) passed on its second run. The
first failed gatesim alone: the workload's gate-level runs from random starts saw
``dec_valid`` high at the first compared edge. With the reset synchronizer's asynchronous
clear, rst_n, which starts low, acts in simulation only at the first clk edge, and the reset
registers follow at the second. The testbench now judges decisions from the second edge, and
the second run (commit c153841) passed every check:

::

    SIGNOFF PASS yvetot_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
      levels, goals, faults, record

Setup slack is +0.8 ps at SS (``coef_east_out[78]``), hold +4.7 ps at FF, power 19.3 mW and
signal wire 137,510 um.
