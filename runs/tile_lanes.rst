Tile lanes on M4: route 5's misses, the trunk trial and tile route 6
=====================================================================

The plan draws every lane across the tile on one M4 track, with pin-access jogs only at its
ends, and ``make check-lanes-tile`` checks that on the routed tile. Two earlier attempts
aimed at it: tile route 3 gave the lane nets the clock nets' layer range at global routing
(M4 and M5), and tile route 4 replaced each lane's guide with one along the input pin's row
(records ``routing`` and ``route_d``). Tile route 5, the tile of release 1.0, still left 77 of
the 146 buffered lanes off M4 (61 on route 4). This record is the third attempt.

Where route 5's lanes leave M4
------------------------------

The check's lines on the release tile (``build/signoff-steps/check-lanes-tile.log`` of the
release run) were sorted by where each lane leaves M4:

=========================================== =====
Lanes whose only misses lie                 Lanes
=========================================== =====
within 6 um of the west edge                35
within 6.5 um of the east edge              18
at both edges                               3
somewhere in the middle of the tile         21
=========================================== =====

The middle misses sit at the M5 strap columns. ``coef_east_out[70]``, read from the routed
database, is typical: its pin is at y = 98.700 um, but its wire runs at y = 99.036 um from
x = 1.5 um on, and at x = 12.6 um drops to M2 for 0.27 um and comes back::

    M4 1.545 99.024 12.621 99.048
    M3 12.600 99.027 12.618 99.054      M2 12.600 99.036 12.870 99.054
    M3 12.852 99.027 12.870 99.054
    M4 12.849 99.024 42.933 99.048

The VDD rail at y = 99.090 um meets the strap at x = 12.732 um in an M2 to M5 stack, whose M4
pad is 12.680 to 12.784 um by 99.078 to 99.102 um. The wire's edge is 30 nm from the pad, more
than the M4 spacing (24 nm), but the pad is 24 nm high, so both its short sides are ends of
line, and the M4 end-of-line rule (``SPACING 0.024 ENDOFLINE 0.025 WITHIN 0.04`` in the
technology LEF) keeps any wire within 40 nm of the side of a line end out of the 24 nm in
front of it. A lane therefore passes the pads on its track only with its centre at least
12 + 40 + 12 = 64 nm from the rail. The pins were placed on every second track without regard
to the rails, so 115 of the 330 straight lanes (those that a feedthrough buffer carries) had
a pin track nearer than that; and any lane the router moved to such a track jogged at every
strap column, as ``coef_east_out[70]`` did at one.

The edge misses come where the lanes' loads stand in one column: the tap buffers next to the
west pins (x = 1.1 to 1.6 um) and the lane buffers next to the east pins (x = 42.2 to 43.3
um). There the router jogged lanes through M5 to another track, or dropped to M3 more than
two GCells from the load, to make room for its neighbours' drops. The guides give each lane
a whole GCell row (0.57 um, twelve tracks), so nothing held a lane on its pin's track.

The trunk trial
---------------

The top already holds its lanes across the channels by drawing each as one FIXED M4 wire
before detailed routing. The trial did the same in the tile: a copy of the release tile's
global route database (``5_1_grt.odb`` of the release run, commit a2d6f7f) was routed by the
flow's detailed route stage at 8 threads, with a hook that drew each straight lane on its
pin's track from the pin to its farthest load, except where the track came within the M4
spacing of a pad (the end-of-line distance was found later, from the result).

======================================== ==============================
Trunks drawn                             215 of 330 straight lanes
Lanes left to the router (pad clash)     115
Detailed route                           0 violations, 20 min 52 s
``make check-lanes-tile`` on the result  33 of 146 lanes leave M4
Of those 33, lanes with a drawn trunk    0
======================================== ==============================

The trial was judged by the lanes check and the router's violation count only, and both
missed what was wrong with it (next section).

First run of the fix: the lanes left open (commit 4c36e53)
-----------------------------------------------------------

Commit 4c36e53 put the pins clear of the pads (next section but one) and drew every straight
lane as a FIXED trunk from its pin to its farthest load. A clean clone of it started
``make signoff SIGNOFF_FLAGS=--record`` at 21:09. The tile routed with 0 violations, and the
lanes check passed on it, but the tile's sign-off failed::

    FAIL  parasitics   0 of 3 items passed, 72 s
            fail SS: 330 of 30946 loaded nets have no or partial parasitics (unrouted or open?):
            coef_west_in[0], coef_west_in[10], ...
    FAIL  lvs          6 of 7 items passed, 121 s
            fail opens: 330 of 30948 nets open: coef_west_in[0] (coef_feedthrough.lane[0].buffer/A
            on M1 at 43.335 107.810 um does not reach port coef_west_in[0]), ...
    FAIL  routing      5 of 6 items passed, 694 s
    SIGNOFF FAIL yvetot_tile (not signed off): 24 passed; failed: routing, lvs, parasitics

Every straight lane held its trunk and nothing else: the detailed router does not route a net
that already has a wire, so the trunks were never joined to the tap buffers and lane buffers.
The top's trunks join two tile pins on M4 by themselves, which is why the same method served
there. The run was stopped while the top was being built on that tile. The lanes check passed
because it read the wire's layers and never asked whether the wire reaches the pins; it now
floods each lane's shapes from its port (shapes on one layer join where they touch, a via
joins its two layers) and fails a lane whose wire misses a pin. On the stopped run's tile it
reports all 146 lanes open, on release 1.0's tile the same 77 misses as before and no open
lane, and ``make test-lanes-tile`` has a second bad case, ``tests/cases/yvetot_tile_open_lane.tcl``,
which leaves one lane as a bare M4 wire.

The fix
-------

* The floorplan puts each straight lane's pins on a track whose centre is at least 64 nm from
  every rail (pad half height 12 nm, end-of-line distance 40 nm, half a wire 12 nm), the next
  such track going south whose neighbours are free. 24 of every 45 tracks qualify, in runs of
  three. Other lanes keep every second track.
* After the grid is built, ``post_pdn.tcl`` reads every M4 pad of the supply stacks and fails
  the flow if a pad is higher than the 24 nm the pins were placed for, or if any straight
  lane's pin comes within the end-of-line distance of one. ``make check-lane-clearance`` runs
  the same check on a floorplan, and ``make test-lane-clearance`` (in ``make ci``) shows it
  failing on ``tests/cases/yvetot_tile_lane_on_rail.tcl``, which moves ``coef_west_in[0]`` to
  the track nearest its rail. On the new floorplan: 660 straight lane pins clear all 605 rows
  of pads.
* Before the flow's detailed route, ``pre_detail_route.tcl`` routes the straight lanes alone:
  ``lanes_route.tcl``, in a process of its own, reads the global route database, removes every
  other signal net, blocks every M4 track that carries no straight lane, runs the detailed
  router and writes the lanes' wires out opcode by opcode; the hook copies them onto the lanes
  as FIXED wires, and the flow's detailed route then routes everything else round them.
  Setting the other nets aside as special nets in the same session was tried first: the router
  rejects their guides (DRT-0218), and with the guides held aside it routed the lanes (14,282
  um of 14,765 on M4, no violation) and then stopped with a segmentation fault writing access
  points (``dbITerm::setAccessPoint``).

The two-pass trials
-------------------

Both ran the flow's detailed route stage at 8 threads on the global route database of the
stopped run (commit 4c36e53, pins clear of the pads).

============================================ ===================== =====================
                                             Lanes alone           Lanes alone, other
                                                                   M4 tracks blocked
============================================ ===================== =====================
Lanes' own pass                              0 violations          0 violations
Whole detailed route                         0 violations, 20 min  0 violations, 20 min
``make check-lanes-tile``                    40 of 146 leave M4,   pass: all 146 on M4,
                                             none open             none open
============================================ ===================== =====================

Without the blocked tracks, the lanes still moved to free tracks of their GCell rows where
they drop to their loads. 35 of the 40 are ``wrap`` lanes, which change track on M3 about 2 um
inside the east pin (x = 42.768 um) or 1.7 um from their buffer at the west edge (x = 2.844
um), some of them then jogging round a stack pad (x = 23.2 um); of the five ``coef`` lanes,
two run 0.58 and 0.61 um of M2 at the west pin (the check allows one GCell, 0.57 um) and
three leave M4 at several places along the tile. In the lanes' own pass nothing
but the lanes uses M4, so every other track is blocked there, and a lane can only leave its
own track by taking another lane's.

Tile route 6: the closure run (commit 837e730)
----------------------------------------------

A clean clone of commit 837e730, with ``build/`` linked to an empty cache folder, started
``make signoff SIGNOFF_FLAGS=--record`` at 23:20, at the pinned 8 threads. The tile's stages::

    [INFO FLW-0905] 660 pins of straight lanes keep 0.064 um off the rails.
    [INFO FLW-0906] 660 straight lane pins clear all 605 rows of M4 stack pads (0.024 um high at most).
    [INFO FLW-0943] 330 straight lanes to route, 30616 other nets removed.
    [INFO FLW-0943] 3090 other M4 tracks blocked for the lanes' own pass.
    [INFO FLW-0942] 330 straight lanes routed alone and kept as FIXED wires; the other nets follow.
    [INFO DRT-0199]   Number of violations = 0.

========================================= ======================== ========================
                                          Tile route 5 (release)   Tile route 6
========================================= ======================== ========================
``make check-lanes-tile``                 77 of 146 leave M4       pass: 146 on M4, each
                                                                   joined to its pins
Sign-off                                  SIGNOFF PASS, 27         SIGNOFF PASS, 27
Setup slack, SS                           +2.6 ps                  +4.4 ps
Hold slack, FF                            +6.2 ps                  +5.6 ps
Power at the workload, TT                 19.06 mW                 18.99 mW
IR drop, VDD / VSS                        0.34 / 0.38 %            0.41 / 0.36 %
Wire length                               140,310 um               140,290 um
``signoff run --release``                 PASS, 28                 PASS, 28
========================================= ======================== ========================

The tile's sign-off passed every check; ``signoff run --release`` on it, run in the same clone
after the record, read ``SIGNOFF PASS yvetot_tile: 28 passed`` with its figures equal to those
just recorded.

The closure run's top and own checks
------------------------------------

The same run built the top on tile route 6's views and GDS, signed it off and ran the
project's own checks beside it (logs under ``build/signoff-steps/`` of the clone). It ended at
02:07, after 2 h 47 min, with make's error from ``make correlation`` alone:

================================ =========================================================
Step                             Result
================================ =========================================================
top flow after its ECO           setup +18.2 ps at SS, hold +9.7 ps at FF (route H: +25.5
                                 and +9.4)
top sign-off (``--record``)      SIGNOFF PASS, 29 checks; setup +18.2 ps at SS, hold +9.7 ps
                                 at FF, clock slew 19.2 ps at TT, IR 1.42 % VDD and 1.43 %
                                 VSS, 309.8 mW at the workload, DRC clean in the 283
                                 sampled windows, wire length 111,700 um
``make flat-timing``             PASS, setup +18.2 ps (func SS), hold +8.4 ps (func FF)
``make correlation``             FAIL, up to 41.4 ps (SS broadcast lane, ``coef``), 38.3 ps
                                 on a hop; within 10 ps only for FF sample/decision setup
                                 (9.4 ps)
``make clocks``                  PASS, block 513.3 / 59.2 ps at SS (both modes), tile
                                 159.0 / 19.8 ps, tile pins 311.8 to 324.8 ps, spread 13.0 ps
``make check-layout``            PASS, SLVT 2.0 % tile, 7.6 % top region, 2.1 % block;
                                 tile utilization 54.6 %
``make check-lanes-tile``        PASS, 146 lanes on M4, each joined to its pins
``make check-lanes-top``         PASS, 768 sample and decision nets, 9,225 lane nets
``make scan-tile``, ``scan-top`` PASS, 32 tile segments of 89 to 90 flops, 16 chains of
                                 2,956 to 2,973 flops, 47,386 flops captured
``make xcheck``                  PASS
``make handoff``                 PASS, 18 views written and read back in 199 s
================================ =========================================================

The correlation report names the commit as ``release-1.0-6-g837e730-dirty``: the tile's
sign-off with ``--record`` had rewritten ``runs/signoff.csv`` in the clone before the check
ran. Seven of the 15 ``make clocks`` results (block func at FF, block shift at SS, TT and FF, tile
pins at SS, TT and FF) were built by separate ``make`` calls on their own result files beside
the run, with the same rules, as in the release run.

The tile pins' spread fell from 18.6 ps (release 1.0) to 13.0 ps at SS: tile 10's pin, the
latest in release 1.0, now reads 317.8 ps, and tile 2's, at 324.8 ps, is the latest. The top
was placed and its tree built again on the new tile's views, so the leaf wires are new; the
cause of tile 10's earlier lateness was not traced.

After the run, ``make test-lanes-tile`` on tile route 6 rejected both bad cases (the bent
lane and the open lane), and the lane clearance check rejected
``tests/cases/yvetot_tile_lane_on_rail.tcl`` on its floorplan (``coef_west_in[0]`` moved from
y = 107.916 to 108.012 um, 12 nm from the rail at 108.000 um).

``signoff run --release`` on the top, in the same clone after the record, read ``SIGNOFF PASS
yvetot_eq: 30 passed; not applicable: frozen, antenna, rebuilt, faults``, its figures equal
to those just recorded.

Only the correlation fails, after the three recorded attempts on it (view correlation
record); it stays in ``signoff/pending`` with these figures.
