Design review
=============

The plan was reviewed before any design work, by reading concrete cases through it: area and
pin counts against the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. A second reading of the plan added cases 12 to 17.
The change of the ``coef`` lane to two cycles was reviewed the same way before its RTL, against
the requirements and the changed plan, which added cases 18 to 22.
Each row gives the failing case, its severity, the fix that the plan now carries, and the test
or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``hresetn`` alone drops the write pointer from Gray 111 to 000, so the compute side can
       sample a mixed code and replay stale commands. ``rst_n`` during a read leaves the
       read-data FIFO empty and ``hreadyout`` low for ever.
     - serious
     - Each reset reaches the other domain through a synchronizer. A hold and acknowledge
       handshake clears both pointer sets of both FIFOs only while both sides hold. While the
       compute reset or its copy is active every new or waiting transfer ends in ERROR.
     - bench ``review`` (``f1_hresetn_pointer_positions``, ``f1_rst_n_during_read``), ``resets``, ``reset_min``
   * - 2
     - With ``hresetn`` through a synchronizer, a NONSEQ write in the first cycle after the
       release completes OKAY but never reaches the FIFO.
     - serious
     - ``hresetn`` resets the subordinate directly. Synchronized copies serve only the
       crossing.
     - bench ``review`` (``f2_first_transfer_after_hresetn``), ``resets`` (``hresetn_first_cycle_read``)
   * - 3
     - ``rst_n`` low for 20 cycles with ``rx_valid`` low leaves every valid-qualified clock
       gate closed, so history, carry, accumulators and banks keep their power-up values.
     - serious
     - The compute reset is part of every clock-gate enable.
     - bench ``review`` (``f3_reset_with_rx_valid_low``), four-state check (``tests/xcheck``)
   * - 4
     - With adaptation running the engine rewrites the shadow bank every cycle, so a host
       write lasts one cycle, and after a freeze the first update drops the host's value.
     - serious
     - The accumulators are the coefficient state. The engine owns the shadow bank while
       adapting and host writes get ERROR. A host write while frozen also loads the
       accumulator.
     - bench ``review`` (``f4_host_writes_kept``), ``host`` (``frozen_write_loads_accumulator``, ``drain_cycles``)
   * - 5
     - FFE taps are read at the multiply stage and the DFE tap one stage later, so the beat
       that straddles a swap uses old FFE and new DFE taps.
     - serious
     - ``b`` and ``3b`` are taken in the multiply stage from the same coefficient copy.
     - bench ``review`` (``f5_swap_whole_beats``)
   * - 6
     - A decision ripple (``last``) across 16 tiles needs 833 ps against 752 ps. ``coef`` and
       ``wrap`` miss by about 18 ps with plain buffers.
     - serious
     - Both prefix directions run and each tile keeps its own carry loop. ``coef``, ``ctrl``
       and ``wrap`` use one LVT buffer per tile, held to 30 ps pin to pin.
     - release 1.0 (run record *Top route H and the release run*): sign-off's setup at SS
       +25.5 ps and flat setup +3.9 ps, with ``coef`` over two cycles (case 18). On route D
       the one-cycle ``coef`` lane had missed by 48.7 ps through the views and 73.9 ps flat
   * - 7
     - A host swap written over AHB-Lite takes effect in cycle N or N+1 depending on the
       ``hclk`` phase, so the model cannot predict the decisions.
     - serious
     - Swaps and snapshots happen at a host-written count of a free-running counter.
     - bench ``phases`` at three ``hclk`` offsets in each of two runs
   * - 8
     - A clock trunk from the west pin needs padding at tile 0 that shrinks at FF while the
       wire delay does not, so tile 15 arrives 50 to 70 ps late.
     - serious
     - Trunk to the middle of the block, then a balanced binary tree of equal branches.
     - ``make clocks`` on release 1.0 (run record *Top route H and the release run*) gives
       the block's insertion delay and skew as 514.5 ps and 61.9 ps at SS against 595 ps and
       100 ps, and the tile pins 312.9 to 331.5 ps from the block pin, against the plan's
       401 ps, spread 18.6 ps against the plan's 20 ps. Tile 10's pin is the latest, 9.4 ps
       after the next one, as on routes D and F
   * - 9
     - 27,000 cells at 0.10 um2 fill a 37 um tile to 53% before taps, tree and repair.
     - serious
     - The tile is sized from the synthesized area with scan flops plus 16% growth.
     - tile floorplan derived from the synthesized area, run record *First placements*
   * - 10
     - With feed points at 50 um bumps the top's mesh drops 1.3 to 2.7%, while a tile drops
       about 0.2%, so an even split starves the top.
     - minor
     - Top 2.0%, tile 1.0%, the top analysed with bump-site feed points.
     - sign-off of release 1.0 gives 1.43 % on both rails against 2.0 %, and of its tile
       0.34 % and 0.38 % against 1.0 % (run records *Static IR drop of the block* and *Top
       route H and the release run*), with two M6 straps of 0.544 um a rail at the tiles'
       mid-height
   * - 11
     - A clock-gate test enable from ``test_mode`` passes the clock in capture, so a stuck
       enable is never seen.
     - minor
     - The test enable is ``scan_en``.
     - RTL: every clock gate takes ``scan_en`` on its test enable; no bench test
   * - 12
     - Shadow-bank ownership checked in ``hclk`` disagrees with the engine in ``clk``. A write
       in the transfer after "run", or after ``hresetn`` pulsed alone while adapting, gets
       OKAY and collides with the engine.
     - serious
     - Ownership is decided in ``clk`` when the command executes, and every write waits for
       its status through the read-data FIFO.
     - bench ``review`` (``write_right_after_engine_start``, ``write_after_hresetn_while_adapting``)
   * - 13
     - A reset copy asserted asynchronously into a running domain races the synchronous
       pointer resets, so a stale command can execute for one cycle.
     - serious
     - Both edges of every copied reset are synchronized, and the pointers clear only under
       the hold and acknowledge handshake.
     - bench ``review`` (``no_stale_command_after_hresetn``), ``reset_min`` (``hresetn_sweep``, ``rst_n_sweep``)
   * - 14
     - A gap in ``rx_valid`` has no defined effect on history, DFE carry or gradients, so the
       model and RTL can differ.
     - serious
     - Symbol order counts valid beats only. The wrap register and the carry hold across an
       invalid beat, and its gradient contribution is zero.
     - bench ``bubbles`` (``single_gaps``, ``long_gaps``, ``random_gaps``, ``gaps_around_reset``)
   * - 15
     - A registered ``scan_en`` still reads 1 at the capture edge, so the tiles shift instead
       of capturing.
     - serious
     - ``scan_en`` is an unregistered buffered feedthrough to every scan flop and clock gate.
     - RTL: ``scan_en`` reaches the tiles unregistered. The scan load, capture and unload
       simulation (``make scan-tile``, ``make scan-top``) unloads, on all 32 tile segments and
       all 16 block chains, exactly the values taken at the one edge with ``scan_en`` low (tile
       of route 2, block of route C); a tile with a registered ``scan_en`` fails on every
       segment, one edge late (``make test-scan``)
   * - 16
     - Adaptation start, freeze and step changes take effect on a cycle that depends on the
       crossing, so the accumulators are not bit-exact.
     - serious
     - ``run`` and ``step`` change only at a scheduled count.
     - bench ``phases`` (``same_schedule_all_phases``)
   * - 17
     - A scheduled swap that arrives after its target waits for the counter to wrap.
     - serious
     - The request is compared with a signed modular difference on arrival, refused when
       late, and the refusal is a sticky status bit.
     - bench ``review`` (``late_swap_refused``), ``host`` (``late_action``)
   * - 18
     - The ``coef`` lane, one cycle from the active bank through sixteen tile feedthroughs,
       misses setup at SS at tile 15 with every hop at its budget (route D: 48.7 ps through
       the views, 73.9 ps flat).
     - serious
     - A lane register takes the active bank at even counts and drives the lane, and the
       tiles copy it two edges after a write, so the lane is timed over two cycles. The
       exception has a testbench assertion at every tile copy.
     - ``make bench-lane``: all 12 bench runs with the assertion on every tile's copy
       (294,928 copies checked); ``make test-bench-lane`` rejects a top whose tiles copy one
       edge after the write. The timing on a routed block is in the runs table
   * - 19
     - In the first draft of the change the tile copy equation took the copy one edge after the
       lane changed, a one-cycle path, while the text and the loop table took it two edges
       after.
     - serious
     - The plan gives ``load`` from ``write`` two and one cycles back, and the model is written
       from that equation.
     - every bench run compares the decisions with the model; ``review``
       (``swap_at_odd_and_even_targets``) checks the copy timing itself
   * - 20
     - The first copy after reset was given three ways, and with no copy during reset the
       tiles would hold their pre-reset or unknown coefficients until count 2.
     - minor
     - The reset writes the reset bank into the lane and clears ``pending``, and the tiles copy
       the lane from the third reset edge on.
     - bench ``resets``, ``reset_min``, four-state check (``tests/xcheck``)
   * - 21
     - A bank change that lands on an update edge, such as the engine's last write when an
       apply stops adaptation at an even count, would be dropped by a flag that an update
       clears, and the tiles would keep a stale bank.
     - serious
     - ``pending`` is set by every bank change and cleared only by an update that did not
       coincide with one.
     - bench ``review`` (``apply_stop_at_both_parities``)
   * - 22
     - The swap timing that the host sees, the scope of the exception and the scan capture were
       not stated.
     - minor
     - The interface notes give a swap's use from count ``t + 4`` or ``t + 5`` and that
       ``ACTIVE`` runs up to five cycles ahead of the tiles. The exception starts only at the
       lane register, which drives nothing else, holds hold at the launch edge, and stands in
       ``func`` only, since the shift mode times the capture after the last shift at 5 ns. Letting
       the active bank itself change only at even counts was considered and not taken, because
       a swap at an odd target would then act a cycle late.
     - interface notes (*Registers*, *Collisions*), bench ``review``; the loop is measured at
       both parities (39 and 40 cycles)
