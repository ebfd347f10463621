Tile multiply and sum over three stages
=======================================

The first tile RTL (commit 74f0169) multiplied at stage A+2, summed at A+3 and sliced at A+4.
We synthesized it with Yosys and ABC against the SS Liberty and timed it in OpenSTA with an
ideal clock and no wires. The worst arrivals at 7 taps, clock-to-output included, against a
required time of about 860 ps:

============================ ======== ======== ========
Stage                        RVT      LVT      SLVT
============================ ======== ======== ========
A+1 products                 913      677      541
A+2 multiplies               1114     822      666
A+3 sum of ten terms         1114     824      662
A+4 slicer and maps          1031     767      622
============================ ======== ======== ========

Even in LVT, stages A+2 and A+3 left under 40 ps for wiring, so they could not hold after
placement. We added one stage and moved the DFE feedback into the sum (commit c1f036c):
radix-4 Booth partial products with a few carry-save levels at A+2, the rest of the carry-save
reduction at A+3, the four hypotheses' carry-propagate adds at A+4, and decode and map
composition alone at A+5. Everything later moved one stage, so decisions leave at ``b + A + 10``
and the adaptation loop is ``A + 33`` cycles, still far inside the bound of 66.

============================ ======== ======== ========
Stage, after                 RVT      LVT      SLVT
============================ ======== ======== ========
A+1 products                 704      503      406
A+2 partial products         706      529      422
A+3 sum and carry            538      393      319
A+4 ``y`` for four levels    623      485      377
A+5 maps, signs, ``F``       379      279      225
============================ ======== ======== ========

The table uses the area-oriented ABC script that the tile flow uses. With the stock speed
script, A+1 and A+4 read about 640 ps in LVT, because that script maps adders into slower
structures. The 16-tile chain simulation against an independent model passed for every tap
count from 5 to 9 before and after the change.
