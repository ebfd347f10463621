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

Release 1.0 is commit a2d6f7f: one `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of it, with `signoff run --release` on both levels after it (run record *Top route H
and the release run*). It is released with open items.

- Both levels are **signed off by the sign-off command**: SIGNOFF PASS for `yvetot_tile`
  (27 checks) and for `yvetot_eq` (29 checks, built on the views and GDS of the tile of the
  same run), and `signoff run --release` passes at both levels.
- Two of the project's own checks fail, so the closure that the specification asks for is
  **not complete**. Each stands in `signoff/pending` with its figure:
  - the tile views are up to 48.8 ps from flat timing against the specification's 10 ps
    (`make correlation`);
  - 77 of the tile's 146 lanes leave M4 inside the tile (`make check-lanes-tile`).
- Every other own check passes on the release: flat timing, clocks (the tile pins now match
  within 18.6 ps), lanes across the channels, scan at both levels, layout, the four-state
  check and the hand-off read-back.
- Flat timing of the whole block passes (+3.9 ps setup at SS, +8.6 ps hold at FF), so the
  block's timing does not rest on the views alone.

Figures come from the release run unless a row says otherwise. Later commits on main change
the build only in how content stamps write their temporary files; the others bring the
pending list, records and documents to the release's figures.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Decisions per cycle | 48 | 48 | bench, release sign-off |
| Adaptation loop | at most 66 cycles | 40 (39 at the other parity of the count) | bench, release sign-off |
| Tile setup slack, SS, both modes | at least 0 | +2.6 ps | release, tile sign-off |
| Tile hold slack, FF | at least 0 | +6.2 ps | release, tile sign-off |
| Tile sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks; `--release` PASS, 28 checks | release, tile |
| Top setup slack, SS (tiles by their views) | at least 0 | +25.5 ps | release, top sign-off |
| Top hold slack, FF | at least 0 | +9.4 ps | release, top sign-off |
| Top clock slew, TT | at most 60 ps | 25.7 ps | release, top sign-off |
| Top IR drop | at most 2 % (the tile 1 %) | 1.43 % VDD, 1.43 % VSS (tile 0.34 % and 0.38 %) | release, both sign-offs |
| Top routing, DRC (283 sampled windows), LVS (metal trace), equivalence, crossings, port buffers, levels | pass | pass | release, top sign-off |
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks; `--release` PASS, 30 checks | release, top |
| Flat setup / hold, SS / FF | at least 0 | +3.9 ps / +8.6 ps | `make flat-timing`, release |
| Tile view against flat timing | within 10 ps | up to 48.8 ps (SS, `coef` lane), 43.3 ps on a single hop | `make correlation`, release |
| Block insertion delay / skew, SS | 595 / 100 ps | 514.5 / 61.9 ps (TT 406.4 / 50.1, FF 346.2 / 45.8), both modes | `make clocks`, release |
| Tile insertion delay / skew, SS | 350 / 80 ps | 163.1 / 26.5 ps | `make clocks`, release |
| Tile pins from the block pin (plan) | at most 401 ps, matched within 20 ps | 312.9 to 331.5 ps at SS, spread 18.6 ps (TT 18.4, FF 18.6) | `make clocks`, release |
| Lanes straight on M4 across the channels | all | pass, 768 stubs and 9,225 lanes | `make check-lanes-top`, release build (see the run record) |
| Tile lanes on M4 | all | 77 of 146 leave M4 | `make check-lanes-tile`, release |
| Scan load, capture, unload | every chain | pass: 16 chains of 2,956 to 2,973 flops, 47,386 flops captured; 32 tile segments of 89 to 90 | `make scan-top`, `make scan-tile`, release |
| Four-state check | no unknown control output | pass | `make xcheck`, release |
| SLVT share, tile utilization, pin pairs | at most 25 % SLVT | pass: tile 2.1 %, top region 7.6 %, block 2.3 %; tile 54.7 % | `make check-layout`, release |
| Outline | tile 7,376 um2, block 138,289 um2 | 7,375.4 um2, 138,288.4 um2 | both sign-offs |
| Power at the workload, TT | none set | block 310.9 mW, tile 19.06 mW | release, both sign-offs |
| Hand-off views read back | all 18 | pass | `make handoff`, release |

## RTL freeze

The RTL is frozen as of commit 3bcda1b. The outline that the 53 % tile utilization gives is
44.928 x 164.16 um for the tile and a block die of 820.8 x 168.48 um (138,288 um2), which the
specification now holds as a goal. Three changes have been made since, each with its reason in
the plan's freeze section: the compute reset comes from a synchronizer with an asynchronous
clear, the lag-0 products' sign bit, always 0, no longer has a flop, and the `coef` lane is
driven by a lane register and timed over two cycles, after a review of the changed plan
(design review, cases 18 to 22).

## Open work and known weaknesses

- The tile views are 43.3 ps from flat timing on a single hop and up to 48.8 ps on the `coef`
  lane at SS, in the release. A trial writer (branch `views-tables`, not on main) that
  characterizes checks and clock-to-output arcs over both transitions, derates the checks,
  writes an early view and times the check without clock reconvergence pessimism removal
  brought samples, decisions and scan within 3.5 ps and the hop within 12.3 ps on route F,
  but left the lanes 30 to 37 ps off, because a view cuts each crossing wire at the tile edge
  (view correlation record). The top was not placed on its views.
- Sign-off and the top flow read the late view only, so hold at the top through the views
  uses the late clock-to-output, which the trial found up to 19.1 ps later than the earliest
  at SS. The block's hold is judged flat by `make flat-timing`, which passes with 8.6 ps.
- Each leaf buffer of the top tree drives two tiles, and the even tile's pin lies about 47 um
  west along the tiles' mid-height, where the grid's M6 straps run. Tile 10's pin is the
  latest at SS, 9.4 ps after the next one; the spread of 18.6 ps is under the plan's 20 ps
  with little to spare, and that leaf wire was not traced.
- The tile's own lanes leave M4 in 77 of 146 nets despite the guides.
- In the release run, `make check-lanes-top` stopped before it ran: it evaluated the top's
  content stamps beside the top's sign-off, and one removed the other's temporary file. The
  stamps now write files of their own (commit 21ec917), and the check was run again on the
  release build.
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
run took 3 h 4 min at the pinned 8 threads. A release passes `SIGNOFF_FLAGS=--record`, and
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
