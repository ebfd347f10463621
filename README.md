# Yvetot-EQ

Yvetot-EQ is a Volterra FFE/DFE equalizer for one 106.25 Gb/s PAM4 receive lane, in ASAP7 at
1.1068 GHz (903.5 ps). Every compute cycle it takes 48 six-bit samples on its north edge and
returns 48 Gray-coded decisions on its south edge. The work is spread over sixteen copies of one
hardened tile, `yvetot_tile`, three symbols each, placed west to east. A top region at the west
end of `yvetot_eq` holds the AHB-Lite port, the coefficient banks and the sign-error LMS
adaptation engine.

![Routed block of route D, sixteen tiles (as their abstracts) and the top region at the west end](doc/images/yvetot_eq_routed.png)

The placed block and tile are in [doc/images/yvetot_eq_placed.png](doc/images/yvetot_eq_placed.png)
and [doc/images/yvetot_tile_placed.png](doc/images/yvetot_tile_placed.png).

The design is specified in [doc/plan.rst](doc/plan.rst) (datapath, pipeline, adaptation,
resets, floorplan, clock plan) and [doc/interface.rst](doc/interface.rst) (ports, registers,
collisions). The review of the plan and the tests that cover each finding are in
[doc/design_review.rst](doc/design_review.rst), and the runs that decided something are in
[runs/](runs/).

## Status

The tile `yvetot_tile` is **signed off** (SIGNOFF PASS, tile route 4). The block `yvetot_eq`
is **not signed off**: route D, built on the views and GDS of tile route 4, is routed to GDS
and signed off in full, and its open items stand in `signoff/pending` with their figures. Figures come from the runs named in the tables: tile
route 4 (tile flow of commit a45d750; its sign-off on the constraints of the commit that
carries this README) and top route D (top flow of commit d7df91e).

| Item | State |
|---|---|
| Specification, reference model, RTL (both levels, `FFE_TAPS` = 8) | done, frozen; two changes since the freeze, with their reasons |
| Testbench, 12 runs, passes under `signoff` | done; `make test-bench-test-mode` shows the test_mode run rejecting a planted fault |
| Mutants, coverage | pass at both levels (route D, tile route 4); `ahb_port.v` line 77 excluded with its reason |
| Tile to GDS, whole sign-off run (tile route 4, recorded in runs/signoff.csv) | **SIGNOFF PASS**, 27 checks |
| Top to GDS, whole sign-off run (route D, recorded in runs/signoff.csv) | 23 checks pass, and `levels` on a second run; open: setup on the `coef` broadcast, 16 rail shorts at the tiles' south edge, clock slew at 11 pins, IR drop |
| Scan load, capture and unload simulation on both final netlists | tile route 4 and route D: see the targets table |
| Port buffers on the sample and decision ports | done; sign-off's electrical check passes (route D) |
| Lanes straight across the channels (`make check-lanes-top`) | pass (route D); the tile's own lanes fail `make check-lanes-tile` (61 of 146 leave M4) |
| CI | 16 minutes on a loaded machine |

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Decisions per cycle | 48 | 48 | route D sign-off, bench |
| Adaptation loop | at most 66 cycles | 37 | route D sign-off, bench |
| Tile setup slack, SS, both modes | at least 0 | +2.7 ps | tile route 4 sign-off |
| Tile hold slack, FF | at least 0 | +6.3 ps | tile route 4 sign-off |
| Tile sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks | tile route 4 sign-off |
| Top setup slack, SS (tiles by their views) | at least 0 | -48.7 ps, `coef` broadcast into tile 15 | route D sign-off |
| Top hold slack, FF | at least 0 | +5.5 ps | route D sign-off |
| Top routing (shorts, opens) | none | 16 shorts, VSS rail of the south margin rows against the tiles' obstruction | route D sign-off |
| Top clock slew, TT | at most 60 ps | 65.6 ps at 11 pins | route D sign-off |
| Top IR drop | at most 2 % | 2.33 % VDD, 2.93 % VSS | route D sign-off |
| Top IR drop, M6 straps of twice the width | at most 2 % | 2.02 % VDD, 2.45 % VSS | scratch route E, sign-off's `macros,power,ir` |
| Port buffers on every digital port | every port | pass | route D sign-off |
| Port registers' clock skew | within the limit | pass | route D sign-off |
| Top DRC, LVS (metal trace), equivalence, crossings, bench, coverage, gatesim, mutants, goals | pass | pass | route D sign-off |
| Levels: top on the views and GDS of a signed-off tile | pass | pass | `signoff --only levels` on route D after tile route 4's sign-off |
| Flat setup / hold, SS / FF | at least 0 | -73.9 ps (`coef` into tile 15) / -3.8 ps | `make flat-timing`, route D with tile route 4 |
| Tile view against flat timing | within 10 ps | up to 50.2 ps at SS, 37.0 ps on a single hop | `make correlation`, route D |
| Block insertion delay / skew, SS | 595 / 100 ps | 568.7 / 76.0 ps at SS, 456.0 / 63.8 at TT, 390.9 / 56.7 at FF, both modes | `make clocks` sessions, route D |
| Block pin to tile pin (plan) | at most 401 ps, matched within 20 ps | 369.7 ps at SS, 305.5 at TT, 267.7 at FF, spread 15.4 ps | `make clocks` sessions, route D; the whole check ran with the former 250 ps budget and failed on it, and has not run again with 401 ps |
| Lanes straight on M4 | all | pass, 768 stubs and 9,225 lanes | `make check-lanes-top`, route D |
| Scan load, capture, unload | every chain | pass: 16 chains of 2,950 to 2,967 flops, 47,284 flops captured at the one edge | `make scan-top`, route D |
| Outline | tile 7,376 um2, block 138,289 um2 | 7,375.4 um2, 138,288.4 um2 | goals, both sign-offs |
| SLVT share, tile utilization, pin pairs (`make check-layout`) | at most 25 % SLVT | pass: tile 2.2 %, top region 9.8 %, block 2.3 %; tile 54.6 % | route D with tile route 4 |
| Power, TT | none set | tile 19.9 mW, block 324.2 mW | tile route 4 and route D sign-offs |

## RTL freeze

The RTL is frozen as of commit 3bcda1b. The outline that the 53 % tile utilization gives is
44.928 x 164.16 um for the tile and a block die of 820.8 x 168.48 um (138,288 um2), which the
specification now holds as a goal. Two changes have been made since, each with its reason in
the plan's freeze section: the compute reset comes from a synchronizer with an asynchronous
clear, and the lag-0 products' sign bit, always 0, no longer has a flop.

## Open work and known weaknesses

- The `coef` broadcast from the active bank through sixteen tiles in one cycle misses by
  48.7 ps at SS through the views and by 73.9 ps flat. The views now hold the lanes' wires, so
  the miss is real, and the lane must change in the RTL (a coefficient bus that the bank
  changes a cycle ahead of the tiles' load, timed over two cycles with a testbench assertion)
  after a review of the changed plan. Not started.
- The tile views are still up to 50.2 ps from flat timing (37.0 ps on a single hop). The lane
  wire that the view writer left out (13 ps a tile, 214.6 ps over sixteen tiles) is fixed by
  the lane buffer at the output pin; what remains on single hops is not traced.
- The tile's sign-off constraints drive every input with the lane buffer (BUFx6f_SL), since
  sign-off takes one driver for all inputs and a BUFx2 on a lane input reads 35 ps over the
  lane's budget. Tile route 4 was laid out with a 32 ps clock transition and the BUFx6f on the
  lanes only; the committed constraints would give a slightly different tile.
- The tile's `sample_in` and `decision_out` budgets (360 and 380 ps) do not yet leave the
  block's port buffer its 40 and 30 ps (plan, Port buffers).
- Route D's south margin rows put their top VSS rail 9 nm inside the tiles' M2 obstruction
  (16 shorts). Route D's lane drawing opens the power grid's via stacks under 6,000 lanes and
  joins those rails on M3 in the route stage; their drop was not analysed apart.
- IR drop: sign-off loads each tile's whole current at one node, which puts about 13 mV of the
  16.3 mV in the V5 arrays of one M6 strap (IR drop record). The first attempt, M6 straps of
  twice the width (route E), brought it to 2.02 % and 2.45 %, a third of the expected gain.
- The tile's own lanes leave M4 in 61 of 146 nets despite the guides (`make check-lanes-tile`).
- The scan simulations judge shift and capture from the netlists' own D pins, one seed, with
  both clocks from one tester clock.
- No hand-off views, integration notes or release yet.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs five steps side by side, each into its own log under `build/ci/`, and ends with a
line `N passed, N failed`:

- the sign-off command's function checks (`signoff run --only lock,design,bench,mutants,coverage`),
- the four-state check and its bad case,
- the test_mode bench run's bad case,
- the tile floorplan check's bad case,
- the tile flow through global placement, then side by side the floorplan and scan check on
  it, `signoff run --early` on it, and `signoff run --early` on the top's synthesized netlist
  with tile views taken from that placement.

The top is not placed in CI. On a clean clone of commit 5c02628 the whole run took 17.5 minutes,
with other runs on the machine.

Other targets:

| Target | What it does |
|---|---|
| `make sweep-tile` | synthesizes the tile for `FFE_TAPS` 5 to 9 and prints the counts |
| `make place-tile`, `make check-tile`, `make early-tile` | tile through placement, own check, early sign-off |
| `make abstract-tile`, `make place-top`, `make check-top`, `make early-top` | the same for the top |
| `make cts-tile`, `make route-tile`, `make final-tile` | tile clock tree, routing, fill, GDS |
| `make signoff-tile` | the tile to GDS, then `signoff run` on it |
| `make cts-top`, `make route-top`, `make eco-top`, `make final-top` | top clock tree, routing, the post-route repair, fill, final views and the merged GDS |
| `make check-lanes-top`, `make test-lanes-top`, `make check-clock-top`, `make picture-route-top` | straight lanes and stubs and their bad cases, tile clock arrivals on the extracted top, layout picture |
| `make test-check-top` | the top floorplan check on a moved and on a missing port buffer |
| `make check-lanes-tile`, `make test-lanes-tile` | the tile's lanes on M4 (`TILE_LANES_DB` names the routed tile) and its bad case |
| `make signoff-top` | the top to GDS, then `signoff run` on it |
| `make flat-timing`, `make correlation`, `make clocks` | flat timing, tile views against flat timing, clock trees (`checks/timing.md`) |
| `make signoff` | both levels, the sign-off command on each and the project's own scripts |
| `make scan-tile`, `make scan-top`, `make test-scan` | scan load, capture and unload simulation and its bad cases |
| `make check-layout`, `make test-check-layout` | SLVT share, tile utilization, pin pairs |
| `make function` | `signoff run --only lock,design,bench,mutants,coverage` on the top |
| `make xcheck` | four-state simulation of the RTL (Icarus) |
| `make bench-test-mode`, `make test-bench-test-mode` | the bench's test_mode run on the RTL, and on a planted fault |

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and OpenSTA, Yosys with
`read_slang`, ORFS with its ASAP7 platform in `$FLOW_HOME`, Verilator 5, Icarus Verilog and
KLayout. Every build product goes under `build/`, which is not committed.
