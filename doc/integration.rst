Yvetot-EQ integration notes
===========================

``yvetot_eq`` equalizes one 106.25 Gb/s PAM4 lane. The chip places eight copies, one in each
lane stripe, between the ADC front end to the north and the FEC gearbox to the south. These
notes give what the chip team needs to place, connect, time and test one copy. The ports and
registers are specified in the interface notes (``doc/interface.rst``), and the design in the
plan (``doc/plan.rst``). Figures name the run that made them.

Placement
---------

The block is a hard macro of 820.800 x 168.480 um (138,288 um2). It is placed in R0, samples
north and decisions south. A mirror about the y axis would reverse the symbol order of both
buses against the front end and the gearbox, and a mirror about the x axis would swap the
sample and decision edges, so neither is allowed.

* The block uses M1 to M7 for signals and M8 and M9 for its grid. Nothing of the chip may
  route over it on M1 to M9.
* A margin of 2.16 um lies inside the outline on every side. It holds the block's own port
  buffer rows north and south and no chip cell.
* North and south edges carry only the sample and decision pins, which may abut the front
  end's and the gearbox's pins straight across. The west edge carries the clocks, resets,
  AHB-Lite and test pins. The east edge has no pin, and another block may abut it.
* The block's supply pins are its M9 straps (below), which the chip's bumps or its own M9
  grid meet from above.

Pins
----

All signal pins are on the die edge. Sample and decision pins sit straight above and below
the tile pins that they drive or read, so their order along the edge is the front end's
symbol order, west to east.

================================ ====== ====== =================================================
Ports                            Edge   Layer  Position
================================ ====== ====== =================================================
``rx_data[18n+j]``               north  M5     above ``sample_in[j]`` of tile ``n``, tile pitch
                                               49.248 um, first tile at x = 30.672 um
``dec_data[6n+j]``               south  M5     below ``decision_out[j]`` of tile ``n``
``rx_valid``, ``dec_valid``      north, M5     middle of the top region, west of tile 0
                                 south
``clk``, ``rst_n``               west   M4     mid-height
AHB-Lite, ``hclk``, ``hresetn``  west   M4     centred at three quarters of the height
``scan_en``, ``test_mode``,      west   M4     centred at a quarter of the height
``scan_in``, ``scan_out``
================================ ====== ====== =================================================

West pins are 0.48 um apart, ten M4 tracks. Every port meets one buffer of the block next to
its pin, so each input presents one buffer input and each output is driven by one buffer.

Port budgets
~~~~~~~~~~~~

The budgets are the specification's, at SS with 5 % OCV, and count from the clock as it
arrives at the block's own registers, not from the clock pin. Inputs are timed with a
BUFx2_ASAP7_75t_R driving them, outputs with 2 fF (4 fF on AHB-Lite).

======================================= ================================ ==========================
Ports                                   Budget (ps)                      Clock
======================================= ================================ ==========================
``rx_data``, ``rx_valid``               arrive at most 360 after the     ``clk`` at the registers
                                        edge, hold 0
``dec_data``, ``dec_valid``             output delay 380                 ``clk`` at the registers
AHB-Lite inputs and outputs             1250 each way                    ``hclk`` at the registers
``scan_en``, ``test_mode``, ``scan_in`` arrive at most 360               ``clk`` at the registers
``scan_out``                            output delay 200 (func), 1000    ``clk`` at the registers
                                        (shift)
======================================= ================================ ==========================

``rst_n`` is asserted asynchronously and its release is synchronized inside, so it needs no
timing relation to either clock. ``hresetn`` is timed like the other AHB-Lite inputs.

Clocks
------

``clk`` runs at 903.5 ps and ``hclk`` at 2.5 ns. The two are asynchronous, and every crossing
is inside the block. In the shift mode both run at 5 ns from the tester and must be pulsed
together, because every chain crosses from ``clk`` to ``hclk`` and back through lockup latches.
The shift constraints, and the hand-off SDC written from them, therefore make the two one
synchronous pair with no exception between them, and the chip must deliver both edges to the
block pins as it would one clock. Inside the block, ``hclk`` reaches the top's registers with
``clk``.

The chip's tree should deliver each clock to the block pin early by the block's insertion
delay, so that the block's registers see the chip's reference edge. The delay from the pin to
the registers, with its skew over all registers of the block (tiles included), is:

.. table:: Insertion delay and skew

   ======== ====================== ====================== ======================
   Clock    SS (ps)                TT (ps)                FF (ps)
   ======== ====================== ====================== ======================
   ``clk``  532.9, skew 75.4       423.6, skew 63.3       359.7, skew 55.4
   ``hclk`` 549.8, skew 31.4       401.0, skew 23.7       314.0, skew 19.6
   ======== ====================== ====================== ======================

The first figure is the latest register's arrival and the skew the spread between the
earliest and the latest, over all 47,677 ``clk`` registers of the block, tiles included, and
the 253 ``hclk`` registers (``make clocks`` in the sign-off run of commit b11a65d). Both modes
give the same figures. The port budgets count from the mean arrival at the port registers,
which the ``func`` constraints read as 532.2 ps for ``clk`` and 562.3 ps for ``hclk`` at SS
(421.7 and 408.0 ps at TT, 357.5 and 317.8 ps at FF) on the extracted layout. A chain of delay
buffers at the ``hclk`` pin brings ``hclk`` to the top's registers with ``clk``, for the shift
crossings (plan, Clock plan). The specification bounds the insertion delay at 595 ps from the
block's pin and the skew at 100 ps, and both clocks meet it at every corner.

Power
-----

VDD and VSS run as alternating M9 straps, 1.6 um wide on an 8.64 um pitch, over the whole
block. They are the block's supply pins. The chip's bumps must land on them, or the chip's
own M9 straps must overlap them, along the whole length of the block. The block was analysed
with 16 um bumps alternating VDD and VSS every 25 um in three rows 50 um apart.

The specification allows 3 % of static drop on each rail inside the block, shared as 1.0 % in
the tile and 2.0 % in the top's grid above it. The analysis counts from ideal supplies at the
M9 straps, so the package and the chip's grid up to the bumps come on top and are the chip's
to budget.

============================== ====================== =========================================
Figure                         Value                  Run
============================== ====================== =========================================
Power at the workload, TT      310.0 mW               sign-off of the block, the bench's
                                                      sustained workload, every pin annotated
Power of one tile, TT          18.99 mW               sign-off of the tile
Static drop, top, VDD / VSS    1.43 % / 1.43 %        sign-off of the block, at that power
Static drop, tile, VDD / VSS   0.41 % / 0.36 %        sign-off of the tile
============================== ====================== =========================================

The figures are from the sign-off run of commit b11a65d.
The grid has two M6 straps of 0.544 um a rail at the tiles' mid-height, where sign-off loads
each tile's current; the flow's estimate for them was 1.47 % and 1.48 %.

Resets
------

``rst_n`` resets the compute domain and ``hresetn`` the AHB-Lite subordinate. Either may be
asserted alone, in any order, and both clocks must run during either reset. Their minimum
low times are:

=========== ===========================================
Reset       Minimum low time
=========== ===========================================
``rst_n``   32 ``clk`` cycles and 8 ``hclk`` cycles
``hresetn`` 8 ``hclk`` cycles and 8 ``clk`` cycles
=========== ===========================================

While the compute domain is in reset the subordinate answers every transfer with ERROR.
While ``hresetn`` is low the compute domain keeps running, with its banks, schedule and an
armed request kept. The interface notes give what each reset clears and keeps, and what a
transfer in the first cycle after each reset does.

Test
----

Every flip-flop is a scan flip-flop, except the first stage of each synchronizer and both
stages of the compute reset synchronizer. The block has 16 chains, from ``scan_in[c]`` to
``scan_out[c]``. Each runs east through one segment of every tile, returns west through a
second segment, and then passes through a stripe of the top's registers, first those on
``clk`` and then those on ``hclk``. A lockup latch ends every segment and every clock group,
so a chain changes clock only through a latch. The chains hold 2,956 to 2,973 flip-flops
each (``make scan-top`` in the sign-off run of commit b11a65d).

A tester uses the block as follows:

* ``test_mode`` is held high through the test, which bypasses both reset synchronizers, so
  ``rst_n`` and ``hresetn`` act at once.
* Load: ``scan_en`` high, ``clk`` and ``hclk`` pulsed together at 5 ns for as many cycles as
  the longest chain.
* Capture: ``scan_en`` low for one pulse of the clock under test. ``scan_en`` reaches every
  scan flip-flop and clock-gate test enable without a register, so the tiles capture at that
  very edge.
* Unload: ``scan_en`` high again and the chains shifted out on ``scan_out`` while the next
  pattern is loaded.

``make scan-top`` simulates a load, a capture and an unload through every chain of the final
netlist.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final databases and reads
each back with the tool that consumes it:

============================ ====================================================================
View                         Files
============================ ====================================================================
Layout                       GDS of the tile, and of the block with the tiles merged in
Abstract                     LEF of the tile and of the block
Netlists                     tile and block, for simulation and timing, and with physical cells
                             for LVS
Parasitics                   SPEF of the tile and of the block
Constraints                  SDC of the block for ``func`` and ``shift``
Timing models                Liberty of the tile and of the block at SS, TT and FF
============================ ====================================================================

In the sign-off run of commit b11a65d every view was written and read back (``make handoff``,
158 s).
The block's LEF obstructs every layer over the whole outline, M9 included, so its M9 supply
pins lie inside the obstruction and the chip's grid meets them by overlap, as described
above. The block's models carry no driving cell, load, uncertainty or derate, so the chip's
own apply, and ``scan_en`` and ``test_mode`` are held low in them.


Tile model correlation
----------------------

The tile's Liberty models at SS, TT and FF are compared with flat extracted timing of the
block at every tile pin (``make correlation``): the setup and hold slack at the pin with the
tiles as their models, against the slack of the pin's loads with the tiles' routed netlists
and SPEF linked flat. The table gives, for each corner and pin class, the pins compared, the
largest difference in ps (model minus flat) and the tile and pin where it occurs. The run is
the sign-off run of commit b11a65d. The specification asks for 10 ps, and the models miss it
in every class but FF sample/decision setup.

================== ====== ====== ============================ ====== ============================
Corner and class   Pins   Setup  Worst setup pin              Hold   Worst hold pin
================== ====== ====== ============================ ====== ============================
SS hop             5901   41.0   9: ``grad_east_in[96]``      41.6   10: ``grad_east_in[18]``
SS broadcast lane  4537   41.0   8: ``coef_east_out[36]``     38.5   8: ``wrap_east_in[9]``
SS network lane    5184   29.7   8: ``suffix_east_in[18]``    35.4   9: ``prefix_east_out[13]``
SS sample/decision 384    18.9   9: ``sample_in[7]``          24.5   10: ``sample_in[0]``
SS scan            1024   30.2   0: ``scan_west_in[0]``       33.6   10: ``scan_west_in[9]``
TT hop             5901   28.3   9: ``grad_east_in[96]``      32.6   10: ``grad_east_in[108]``
TT broadcast lane  4537   24.9   0: ``coef_west_in[36]``      32.1   12: ``wrap_east_in[4]``
TT network lane    5184   24.6   10: ``suffix_west_out[10]``  26.3   10: ``suffix_east_in[1]``
TT sample/decision 384    12.3   13: ``sample_in[7]``         19.0   10: ``sample_in[17]``
TT scan            1024   24.1   0: ``scan_west_in[0]``       25.6   10: ``scan_east_in[15]``
FF hop             5901   21.3   9: ``grad_east_in[124]``     25.9   15: ``hist_east_out[0]``
FF broadcast lane  4537   20.5   9: ``coef_east_out[36]``     25.9   0: ``wrap_east_in[0]``
FF network lane    5184   21.8   9: ``suffix_east_in[10]``    20.2   10: ``suffix_east_in[1]``
FF sample/decision 384    9.4    15: ``sample_in[7]``         14.8   10: ``sample_in[17]``
FF scan            1024   22.2   0: ``scan_west_in[0]``       20.4   11: ``scan_west_out[15]``
================== ====== ====== ============================ ====== ============================

The comparison covers the ``func`` mode only, and pins that no path reaches in either
session (147 hop pins, 135 lane pins and 2,752 network lane pins, mostly constants of the
identity maps) are counted apart. The flat side reads the slack of the loads beyond each pin,
which with clock reconvergence pessimism removal can differ from the worst path through the
pin by up to 44 ps, so single figures can be off in either direction. The causes of the
differences and the fixes that are still open are in the view correlation record. Until the
models meet the 10 ps, chip-level timing through them needs that much more margin, and the
block's own sign-off is backed by the flat timing check (``make flat-timing``), which passes
in the same run with 17.3 ps of setup and 1.9 ps of hold margin. The tile views give hold
from their late clock-to-output only, which is later than the earliest, so hold at the chip
level through them should be judged with that in mind.

Open items
----------

In the sign-off run of commit b11a65d both levels pass the sign-off command. The project's own
checks fail on the tile models' correlation alone (up to 41.6 ps against 10 ps). The README
keeps the list with its figures.
