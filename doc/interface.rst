Yvetot-EQ interface
===================

These notes give what is seen at the ports of ``yvetot_eq`` and of its tile, and every
register behind the AHB-Lite port. The arithmetic and the pipeline are in the design plan
(``doc/plan.rst``). ``T`` is ``FFE_TAPS`` and ``N = T + 4`` is the number of coefficients.

Block ports
-----------

=================== ===== ======== ==========================================================
Port                Dir   Edge     Function
=================== ===== ======== ==========================================================
``clk``             in    west     compute clock, 903.5 ps
``rst_n``           in    west     compute reset, active low, asynchronous assertion
``hclk``            in    west     AHB-Lite clock, 2.5 ns, asynchronous to ``clk``
``hresetn``         in    west     AHB-Lite reset, active low, released on ``hclk``
``rx_data[287:0]``  in    north    sample ``n`` in bits ``6n+5:6n``, above its tile
``rx_valid``        in    north    beat valid, at the west end
``dec_data[95:0]``  out   south    decision ``n`` in bits ``2n+1:2n``, Gray coded
``dec_valid``       out   south    decisions valid, at the west end
``hsel``            in    west     AHB-Lite select
``haddr[11:0]``     in    west     byte address
``htrans[1:0]``     in    west     transfer type
``hwrite``          in    west     write
``hsize[2:0]``      in    west     transfer size
``hburst[2:0]``     in    west     burst type, not used
``hprot[3:0]``      in    west     protection, not used
``hmastlock``       in    west     locked transfer, not used
``hwdata[31:0]``    in    west     write data
``hready``          in    west     previous transfer complete
``hreadyout``       out   west     transfer done
``hresp``           out   west     1 for ERROR
``hrdata[31:0]``    out   west     read data
``scan_en``         in    west     scan shift enable, clock-gate test enable
``test_mode``       in    west     bypasses the reset synchronizers
``scan_in[15:0]``   in    west     chain inputs
``scan_out[15:0]``  out   west     chain outputs
=================== ===== ======== ==========================================================

In functional use ``scan_en`` and ``test_mode`` are held low.

Sample and decision timing
--------------------------

``rx_data`` and ``rx_valid`` are sampled on every rising edge of ``clk``. The decisions of a
beat sampled at the end of cycle ``b`` are on ``dec_data`` during cycle ``b + A + 10`` (cycle
``b + 14`` at 8 taps) with ``dec_valid`` high. An invalid beat gives ``dec_valid`` low and
``dec_data`` zero in the same slot. ``dec_valid`` is low from the first edge of a compute
reset until the first beat taken after it comes out. ``dec_data`` still carries the beats
already in the tiles for two more edges, because the reset reaches each tile through the
``ctrl`` lane registers, and is zero from the third edge after ``rst_n`` falls.

AHB-Lite subordinate
--------------------

The subordinate follows the AHB-Lite protocol of *On-Chip Network Protocols* (textbook),
section 2. It takes one transfer at a time. A transfer is started by ``hsel``, ``hready``
and ``htrans`` NONSEQ or SEQ in the address phase. IDLE and BUSY transfers get a zero-wait
OKAY.

* A transfer with ``hsize`` other than word, or ``haddr[1:0]`` not zero, gets ERROR without
  reaching the compute domain.
* Every other transfer is pushed into the command FIFO in the first data-phase cycle, with
  ``hwdata`` for a write. ``hreadyout`` stays low until its response returns through the
  read-data FIFO. An OKAY transfer completes at most 5 ``hclk`` cycles plus 4 ``clk``
  cycles after the ``hclk`` edge that ends its address phase, and an ERROR one ``hclk`` cycle
  later.
* OKAY ends with ``hreadyout`` high and ``hresp`` low, with ``hrdata`` valid for a read.
  ERROR takes the usual two cycles: ``hresp`` high with ``hreadyout`` low, then both high.
  ``hrdata`` is zero outside a read's OKAY cycle.

Both FIFOs are Gray-coded asynchronous FIFOs of depth 4, as in *On-Chip Network Protocols*
(textbook), section 10. Whether a write is accepted is decided in the compute domain when
the command executes, so the response always agrees with the state that the write met.

The bound counts 5 ``hclk`` cycles from the edge that ends the address phase: the command
FIFO write, the wait for the first synchronizer edge after the response is written, the
second synchronizer stage, the read-data FIFO read and the answer. An ERROR adds its second
cycle. The compute side takes at most 3 ``clk`` cycles for the wait for the first
synchronizer edge after the command is written, the second stage and the cycle in which the
command executes and writes its response. The fourth ``clk`` cycle is margin for the two
pointer crossings. A change that lands in a synchronizer's setup window can miss that edge,
so each wait can exceed one cycle by up to the window.

Registers
---------

Registers are 32 bits wide at word addresses. Coefficient reads are sign-extended. Bits not
listed read as zero and ignore writes. A write to a read-only address and any access to an
unlisted address get ERROR and change nothing.

========= ============ ====== ================ =================================================
Address   Name         Access Reset            Fields
========= ============ ====== ================ =================================================
0x000     ``ID``       RO     ``0x5945_01TT``  [7:0] ``FFE_TAPS``, [15:8] version 1, [31:16] 0x5945
0x004     ``ADAPT``    RW     ``0x0000_0800``  [0] run, [11:8] step. Staged, applied by a schedule
0x008     ``STATUS``   RO/W1C ``0x0000_0000``  [0] running, [1] engine owns the shadow bank,
                                               [2] request armed, [3] late (sticky, write 1 to
                                               clear), [11:8] live step
0x00C     ``COUNT``    RO     0                compute-cycle count when the read executes
0x010     ``TARGET``   RW     0                target count for the next request
0x014     ``ACTION``   RW     0                [0] swap, [1] snapshot, [2] apply. Reads the
                                               armed actions
0x100+4j  ``SHADOW``   RW     see below        shadow coefficient ``j``
0x200+4j  ``ACTIVE``   RO     see below        active coefficient ``j``
0x300+4j  ``SNAP``     RO     see below        snapshot coefficient ``j``
========= ============ ====== ================ =================================================

Coefficient ``j`` is FFE tap ``j`` for ``j < T``, Volterra lag ``j - T`` for
``T <= j < T + 3`` and the DFE tap for ``j = T + 3``. After a compute reset every bank and
accumulator holds 64 on FFE tap 2 and zero elsewhere. A coefficient write takes the low 9 or
7 bits of ``hwdata``. ``STATUS`` bit 3 is cleared by writing 1 to it. The other ``STATUS``
bits ignore writes.

A write to ``ACTION`` acts on the state at the cycle it executes. The first case that
applies decides:

* bits [2:0] zero cancel an armed request, if there is one, and answer OKAY,
* with a request armed, it answers ERROR and changes nothing,
* with ``TARGET - COUNT`` zero or negative as a signed 32-bit number, it sets ``STATUS``
  bit 3, answers ERROR and arms nothing,
* otherwise it arms the request with a copy of ``TARGET`` and answers OKAY.

An armed request fires at the end of the cycle in which ``COUNT`` equals its target. A
cancel that executes in that cycle does not stop it. Swap
copies shadow to active, snapshot copies shadow to the snapshot bank, and apply copies
``ADAPT`` into the live run bit and step. The request then disarms.

The tiles do not read the active bank directly. A lane register takes it at even counts and
the tiles copy the lane two cycles later, so a swap at target ``t`` is used by the multiplies
from count ``t + 4`` when ``t`` is odd and from ``t + 5`` when ``t`` is even. ``ACTIVE``
reads return the active bank itself, which can be up to five cycles ahead of the tiles.

Collisions
----------

Requests that meet on one register or bank resolve as follows. Each case has a test in the
testbench.

================================================ ============================================
Case                                             Outcome
================================================ ============================================
host write to ``SHADOW`` while the engine owns   ERROR, nothing written. The engine owns the
the shadow bank (run, or up to two cycles after) bank from the cycle ``run`` is applied until
                                                 two cycles after it clears
host write to ``SHADOW`` while frozen            OKAY, shadow and accumulator loaded
host read of ``SHADOW`` while adapting           OKAY with the value in the cycle it executes,
                                                 which the host cannot predict
scheduled swap in a cycle where the engine       both copy shadow to active, so the order is
swaps too                                        free
engine update of the active bank while adapting  the tiles take the active bank as it stands at
                                                 each even count, so an update that lasts only
                                                 an odd count never reaches them
snapshot in the cycle of an engine update        the snapshot takes the shadow bank before the
                                                 update of that edge
apply that starts ``run`` and a swap together    the swap copies the shadow bank as it was,
                                                 the engine starts on the next edge
write to ``TARGET`` while a request is armed     OKAY, the armed copy keeps its target
``ACTION`` arriving late                         ERROR, ``STATUS`` bit 3 set, nothing armed
any transfer while the compute reset or its      ERROR, nothing reaches the compute domain
copy in ``hclk`` is active
transfer waiting for its response when the       ERROR, unless it ends OKAY by the third
compute reset starts                             ``hclk`` edge after ``rst_n`` falls (with
                                                 ``test_mode`` low), which answers a command
                                                 that executed before the fall. A command not
                                                 yet executed never executes
any transfer while ``hresetn`` is low            abandoned, as AHB-Lite defines. With
                                                 ``test_mode`` low, its command can still
                                                 execute up to the second ``clk`` edge after
                                                 ``hresetn`` falls, and never later.
                                                 ``hreadyout`` is high and ``hresp`` low from
                                                 the first ``hclk`` edge after ``hresetn``
                                                 falls
transfer in the first cycle after ``hresetn``    taken, executed once the compute domain ends
ends                                             its hold
transfer in the first cycle after the compute    ERROR while the reset copy in ``hclk`` lasts,
reset ends                                       which with ``test_mode`` low covers every
                                                 address phase up to the second ``hclk`` edge
                                                 after ``rst_n`` rises. Later transfers are
                                                 taken
================================================ ============================================

Resets
------

============ ================================================ ===================================
Reset        Clears                                           Keeps
============ ================================================ ===================================
``rst_n``    the whole compute domain: pipelines, carry,      the AHB-Lite subordinate's state,
             banks (to the reset coefficients), accumulators, which answers ERROR meanwhile
             counter, schedule, ``ADAPT``, status; both FIFOs
``hresetn``  the subordinate and both FIFOs                   the whole compute domain, including
                                                              an armed request
============ ================================================ ===================================

The minimum low times are 32 ``clk`` and 8 ``hclk`` cycles for ``rst_n``, and 8 ``hclk``
and 8 ``clk`` cycles for ``hresetn``. When ``rst_n`` rises with setup before a ``clk`` edge,
the first beat taken is the one sampled two edges after that edge.

Both clocks must run during either reset. A reset shorter than its minimum, or ``clk``
stopped for a whole ``hclk`` period while ``rst_n`` is low, can leave the two FIFOs' pointers
out of step, and the AHB-Lite port then holds ``hreadyout`` low until the next reset of full
length. With the minimums met and between 1 and 8 ``clk`` edges in every ``hclk`` period, the
port never waits on a full command FIFO, because it has one command in flight at a time.

With ``test_mode`` high the reset synchronizers are bypassed, so that scan controls both
resets directly:

* The compute domain leaves reset as ``rst_n`` rises, and the first beat taken is the one
  sampled one edge after the rise.
* The subordinate's hold on ``rst_n`` ends with ``rst_n`` itself. A transfer that starts as
  ``rst_n`` rises gets OKAY and executes.
* ``hresetn`` holds the compute side at once. A command that has not crossed into ``clk``
  (two ``clk`` edges after it enters the FIFO) when ``hresetn`` falls never executes.

Tile pins
---------

The tile has one clock pin, ``clk``. Its lane pins come in pairs at matching offsets.

===================== ===== =============== ================================================
Pin                   Dir   Bits            Contents
===================== ===== =============== ================================================
``sample_in``         in    18              samples ``3i`` .. ``3i+2``, 6 bits each
``decision_out``      out   6               Gray-coded decisions, 2 bits each
``hist_west_in``      in    ``6H``          slot ``k`` (bits ``6k+5:6k``) holds ``x[3i-H+k]``
``hist_east_out``     out   ``6H``          slot ``k`` holds ``x[3i+3-H+k]``
``wrap_east_in``      in    ``6H``          tile 15's ``hist_east_out``, passed west
``wrap_west_out``     out   ``6H``          feedthrough of ``wrap_east_in``
``prefix_west_in``    in    128             16 lanes of 8 bits
``prefix_east_out``   out   128
``suffix_east_in``    in    120             15 lanes of 8 bits
``suffix_west_out``   out   120
``grad_east_in``      in    ``12T + 51``    gradient chain from the east
``grad_west_out``     out   ``12T + 51``
``coef_west_in``      in    ``9T + 28``     lane register (active bank at an even count)
``coef_east_out``     out   ``9T + 28``     feedthrough
``ctrl_west_in``      in    3               [0] valid, [1] reset, [2] load
``ctrl_east_out``     out   3               feedthrough
``test_west_in``      in    1               ``scan_en``
``test_east_out``     out   1               feedthrough
``scan_west_in``      in    16              eastbound chain segments, in
``scan_east_out``     out   16              eastbound chain segments, out
``scan_east_in``      in    16              westbound chain segments, in
``scan_west_out``     out   16              westbound chain segments, out
===================== ===== =============== ================================================

Lane layouts:

* ``coef``: FFE tap ``t`` in bits ``9t+8:9t``, then Volterra lag ``l`` at ``9T+7l+6:9T+7l``,
  then the DFE tap at ``9T+27:9T+21``.
* ``grad``: FFE word ``t`` (12 bits) at ``12t+11:12t``, Volterra word ``l`` (14 bits) at
  ``12T+14l+13:12T+14l``, DFE word (9 bits) at ``12T+50:12T+42``.
* ``prefix``: level 1 in lanes 0 and 1, level 2 in lanes 2 and 3, level 3 in lanes 4 to 7,
  level 4 in lanes 8 to 15; lane ``m`` in bits ``8m+7:8m``. Within a level, the first lane
  leaves from the tile's own register and lane ``r`` leaves as a feedthrough of lane
  ``r - 1`` of the same level on the input. A tile reads the last lane of each level. Level 1
  carries ``F``, and the tile also reads its first lane.
* ``suffix``: level 1 in lane 0, level 2 in lanes 1 and 2, level 3 in lanes 3 to 6, level 4
  in lanes 7 to 14, with the same rule.
* ``ctrl``: valid and reset come from top registers and are captured in each tile. ``load``
  drives the enable of the tile's coefficient-copy clock gate directly. It is set two cycles
  after the lane register is written, when it was not written again in between, so the tile
  copies a value that has been on the lane for two cycles.

The top ties ``prefix_west_in`` of tile 0 and ``suffix_east_in`` of tile 15 to the identity
map ``8'hE4`` in every lane, ``grad_east_in`` of tile 15 to zero, and connects tile 15's
``hist_east_out`` to its own ``wrap_east_in``. Tile 15's ``scan_east_out`` returns to its
``scan_east_in``. At each boundary ``LANE_east_out`` of one tile meets ``LANE_west_in`` of
the next, and ``LANE_west_out`` meets ``LANE_east_in``.
