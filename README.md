# Yvetot-EQ

Yvetot-EQ is a Volterra FFE/DFE equalizer for one 106.25 Gb/s PAM4 receive lane, in ASAP7 at
1.1068 GHz (903.5 ps). Every compute cycle it takes 48 six-bit samples on its north edge and
returns 48 Gray-coded decisions on its south edge. The work is spread over sixteen copies of one
hardened tile, `yvetot_tile`, three symbols each, placed west to east. A top region at the west
end of `yvetot_eq` holds the AHB-Lite port, the coefficient banks and the sign-error LMS
adaptation engine. The block is 820.8 x 168.48 um and holds about 500,000 placed cells.

![Release 1.0, the block with its tiles merged in, M2 (blue) to M5 (orange)](doc/images/yvetot_eq_layout.png)

The design is specified in [doc/plan.rst](doc/plan.rst) (datapath, pipeline, adaptation,
resets, floorplan, clock and power plans) and [doc/interface.rst](doc/interface.rst) (ports,
registers, collisions). The chip team's notes are in [doc/integration.rst](doc/integration.rst).
The review of the plan and the tests that cover each finding are in
[doc/design_review.rst](doc/design_review.rst), and the runs that decided something are in
[runs/](runs/).

## Status

Release 1.0 is commit a2d6f7f (tag `release-1.0`): one `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout, with `signoff run --release` on both levels after it (run record *Top
route H and the release run*). It is released with open items.

The figures below come from the **closure run** of commit 837e730: one `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout, which builds the tile whose lanes are routed
first on their own tracks (tile route 6, run record *Tile lanes on M4*) and the top on it.
`signoff run --release` passed on both of its levels afterwards; the closure run has not been
declared a release, and release 1.0 stays the tagged hand-off.

- Both levels are **signed off by the sign-off command** in the closure run: SIGNOFF PASS for
  `yvetot_tile` (27 checks; `--release` PASS, 28) and for `yvetot_eq` (29 checks, built
  on the views and GDS of the tile of the same run; `--release` PASS, 30).
- Every own check passes in the closure run except one, so the closure that the
  specification asks for is **not complete** and the block is **not signed off in full**:
  the tile views are up to 41.4 ps from flat timing against the specification's 10 ps
  (`make correlation`). The item stands in `signoff/pending` with its figure, after three
  recorded attempts (view correlation record).
- Flat timing, clocks, the tile's lanes (all 146 on M4 and joined to their pins, against 77
  off M4 in release 1.0), the lanes across the channels, scan at both levels, layout, the
  four-state check and the hand-off read-back pass.
- Flat timing of the whole block passes (+18.2 ps setup at SS, +8.4 ps hold at FF), so the
  block's timing does not rest on the views alone.

Later commits on main change only records and documents.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Decisions per cycle | 48 | 48 | bench, closure run sign-off |
| Adaptation loop | at most 66 cycles | 40 (39 at the other parity of the count) | bench, closure run sign-off |
| Tile setup slack, SS, both modes | at least 0 | +4.4 ps | closure run, tile sign-off |
| Tile hold slack, FF | at least 0 | +5.6 ps | closure run, tile sign-off |
| Tile sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks; `--release` PASS, 28 checks | closure run, tile |
| Top setup slack, SS (tiles by their views) | at least 0 | +18.2 ps | closure run, top sign-off |
| Top hold slack, FF | at least 0 | +9.7 ps | closure run, top sign-off |
| Top clock slew, TT | at most 60 ps | 19.2 ps | closure run, top sign-off |
| Top IR drop | at most 2 % (the tile 1 %) | 1.42 % VDD, 1.43 % VSS (tile 0.41 % and 0.36 %) | closure run, both sign-offs |
| Top routing, DRC (283 sampled windows), LVS (metal trace), equivalence, crossings, port buffers, levels | pass | pass | closure run, top sign-off |
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks; `--release` PASS, 30 checks | closure run, top |
| Flat setup / hold, SS / FF | at least 0 | +18.2 ps / +8.4 ps | `make flat-timing`, closure run |
| Tile view against flat timing | within 10 ps | up to 41.4 ps (SS, `coef` lane), 38.3 ps on a single hop | `make correlation`, closure run |
| Block insertion delay / skew, SS | 595 / 100 ps | 513.3 / 59.2 ps (TT 405.3 / 47.9, FF 342.3 / 40.6), both modes | `make clocks`, closure run |
| Tile insertion delay / skew, SS | 350 / 80 ps | 159.0 / 19.8 ps, both modes | `make clocks`, closure run |
| Tile pins from the block pin (plan) | at most 401 ps, matched within 20 ps | 311.8 to 324.8 ps at SS, spread 13.0 ps (TT 12.4, FF 12.5) | `make clocks`, closure run |
| Lanes straight on M4 across the channels | all | pass, 768 stubs and 9,225 lanes | `make check-lanes-top`, closure run |
| Tile lanes on M4, joined to their pins | all | pass, 146 lanes (release 1.0: 77 left M4) | `make check-lanes-tile`, closure run |
| Scan load, capture, unload | every chain | pass: 16 chains of 2,956 to 2,973 flops, 47,386 flops captured; 32 tile segments of 89 to 90 | `make scan-top`, `make scan-tile`, closure run |
| Four-state check | no unknown control output | pass | `make xcheck`, closure run |
| SLVT share, tile utilization, pin pairs | at most 25 % SLVT | pass: tile 2.0 %, top region 7.6 %, block 2.1 %; tile 54.6 % | `make check-layout`, closure run |
| Outline | tile 7,376 um2, block 138,289 um2 | 7,375.4 um2, 138,288.4 um2 | both sign-offs |
| Power at the workload, TT | none set | block 309.8 mW, tile 18.99 mW | closure run, both sign-offs |
| Hand-off views read back | all 18 | pass, in 199 s | `make handoff`, closure run |

## RTL freeze

The RTL is frozen as of commit 3bcda1b. The outline that the 53 % tile utilization gives is
44.928 x 164.16 um for the tile and a block die of 820.8 x 168.48 um (138,288 um2), which the
specification now holds as a goal. Three changes have been made since, each with its reason in
the plan's freeze section: the compute reset comes from a synchronizer with an asynchronous
clear, the lag-0 products' sign bit, always 0, no longer has a flop, and the `coef` lane is
driven by a lane register and timed over two cycles, after a review of the changed plan
(design review, cases 18 to 22).

## Open work and known weaknesses

- The tile views are up to 38.3 ps from flat timing on a single hop and up to 41.4 ps on
  the `coef` lane at SS in the closure run (43.3 and 48.8 ps in release 1.0). A trial writer (branch `views-tables`, not on main) that
  characterizes checks and clock-to-output arcs over both transitions, derates the checks,
  writes an early view and times the check without clock reconvergence pessimism removal
  brought samples, decisions and scan within 3.5 ps and the hop within 12.3 ps on route F,
  but left the lanes 30 to 37 ps off, because a view cuts each crossing wire at the tile edge
  (view correlation record). The top was not placed on its views.
- Sign-off and the top flow read the late view only, so hold at the top through the views
  uses the late clock-to-output, which the trial found up to 19.1 ps later than the earliest
  at SS. The block's hold is judged flat by `make flat-timing`, which passes with 8.4 ps.
- Each leaf buffer of the top tree drives two tiles, and the even tile's pin lies about 47 um
  west along the tiles' mid-height, where the grid's M6 straps run. In release 1.0 tile 10's
  pin was the latest at SS, 9.4 ps after the next one (spread 18.6 ps); in the closure run the
  spread is 13.0 ps and tile 2's pin is the latest. That leaf wire was not traced.
- The tile's straight lanes are routed in a pass of their own with every other M4 track
  blocked, and kept as FIXED wires. The flow depends on two router behaviours seen here and
  not documented: the detailed router leaves alone a net that already has a wire, and it
  stops with a segmentation fault when other nets are set aside as special nets (run record
  *Tile lanes on M4*). A bare FIXED wire left all 330 lanes open in a first run, which the
  lanes check passed then; it now fails a lane whose wire misses a pin.
- In release 1.0, `make check-lanes-top` stopped before it ran on a content-stamp race, fixed
  by commit 21ec917; in the closure run it ran and passed.
- The two-cycle `coef` lane is checked by a testbench assertion in `make bench-lane`, which
  CI runs. Sign-off's own bench does not run it, because the bench may not reach inside the
  design there.
- One mutant survives: `lane_pending` stuck at 1. It makes the lane register rewrite an
  unchanged bank at every even count, which no port can see, since `pending` only saves power.
- The scan simulations judge shift and capture from the netlists' own D pins, one seed, with
  both clocks from one tester clock.
- The static drop is judged with sign-off's load points at each tile pin's mid-height, and
  the grid's mid-height straps were placed for them (IR drop record).
- Sign-off's DRC runs the deck on 283 of the block's 1,411 windows.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs six steps side by side, each into its own log under `build/ci/`, and ends with a
line `N passed, N failed`:

- the sign-off command's function checks (`signoff run --only lock,design,bench,mutants,coverage`),
- the four-state check and its bad case,
- the test_mode bench run's bad case,
- the `coef` lane assertion over every bench run, and its bad case,
- the tile floorplan check's bad case,
- the tile flow through global placement, then side by side the floorplan and scan check on
  it, `signoff run --early` on it, and `signoff run --early` on the top's synthesized netlist
  with tile views taken from that placement.

On a clean clone of commit 83b618c, with an empty home folder, the whole run took about 12
minutes with a sign-off run beside it.

`make signoff` builds both levels from a clean checkout to GDS, signs off the tile while the
top is built on its views, and then runs the top's sign-off beside the project's own checks
and the hand-off views, each step into its own log under `build/signoff-steps/`. The release
run of release 1.0 took 3 h 4 min at the pinned 8 threads. A release passes `SIGNOFF_FLAGS=--record`, and
`signoff run signoff/NAME.toml --release` on each level follows it.

Other targets:

| Target | What it does |
|---|---|
| `make place-tile`, `make check-tile`, `make early-tile` | tile through placement, own check, early sign-off |
| `make cts-tile`, `make route-tile`, `make final-tile` | tile clock tree, routing, fill, GDS |
| `make abstract-tile`, `make place-top`, `make check-top`, `make early-top` | tile views, the top through placement, own check, early sign-off |
| `make cts-top`, `make route-top`, `make eco-top`, `make final-top` | top clock tree, routing, the post-route repair, fill, final views and the merged GDS |
| `make signoff-tile`, `make signoff-top` | a level to GDS, then `signoff run` on it |
| `make flat-timing`, `make correlation`, `make clocks` | flat timing, tile views against flat timing, clock trees (`checks/timing.md`) |
| `make check-lanes-top`, `make check-lanes-tile` | lanes straight on M4, and their bad cases (`test-lanes-top`, `test-lanes-tile`) |
| `make check-lane-clearance`, `make test-lane-clearance` | the tile's straight lane pins clear of the supply stack pads, and its bad case |
| `make scan-tile`, `make scan-top`, `make test-scan` | scan load, capture and unload simulation and its bad cases |
| `make check-layout`, `make test-check-layout` | SLVT share, tile utilization, pin pairs |
| `make handoff`, `make check-handoff`, `make test-handoff` | hand-off views and their read-back, and its bad cases |
| `make ir-estimate-top` | static drop of a placed top with each tile at its signed-off power |
| `make picture-gds-top` | the layout picture above, from the merged GDS |
| `make function`, `make xcheck`, `make bench-lane` | function checks, four-state simulation (Icarus), the `coef` lane assertion |

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and OpenSTA, Yosys with
`read_slang`, ORFS with its ASAP7 platform in `$FLOW_HOME`, Verilator 5, Icarus Verilog,
KLayout with its Python module, and netgen for the read-back of the LVS netlists. Every build
product goes under `build/`, which is not committed.
