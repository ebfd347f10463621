# Yvetot-EQ

Yvetot-EQ is a Volterra FFE/DFE equalizer for one 106.25 Gb/s PAM4 receive lane, in ASAP7 at
1.1068 GHz (903.5 ps). Every compute cycle it takes 48 six-bit samples on its north edge and
returns 48 Gray-coded decisions on its south edge. The work is spread over sixteen copies of one
hardened tile, `yvetot_tile`, three symbols each, placed west to east. A top region at the west
end of `yvetot_eq` holds the AHB-Lite port, the coefficient banks and the sign-error LMS
adaptation engine. The block is 820.8 x 168.48 um and holds about 500,000 placed cells.

![The block of the sign-off run of b11a65d with its tiles merged in, M2 (blue) to M5 (orange), drawn by `make picture-gds-top`](doc/images/yvetot_eq_layout.png)

The design is specified in [doc/plan.rst](doc/plan.rst) (datapath, pipeline, adaptation,
resets, floorplan, clock and power plans) and [doc/interface.rst](doc/interface.rst) (ports,
registers, collisions). The chip team's notes are in [doc/integration.rst](doc/integration.rst).
The review of the plan and the tests that cover each finding are in
[doc/design_review.rst](doc/design_review.rst), and the runs that decided something are in
[runs/](runs/).

## Status

The figures below come from the **sign-off run of commit b11a65d**: one `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout at the pinned 8 threads, which signs off both
levels and runs the project's own checks (run record *hclk insertion delay*). Its build
folder was a copy of that of the sign-off run of 330a5d5, so the make rules kept the stages
whose inputs had not changed: the whole tile and the top's synthesis, floorplan and grid
(built by the run of 2f07ef9), and the top's placement (built by the run of 2140116). The top
was built again from its clock tree, and both sign-offs and every own check ran again.

- Both levels are **signed off by the sign-off command**: SIGNOFF PASS for `yvetot_tile`
  (27 checks) and for `yvetot_eq` (29 checks, built on the views and GDS of the tile of the
  same run, its DRC deck on 283 sampled windows). The `shift` mode times `clk` and `hclk` as
  one synchronous pair, so every lockup crossing is timed for setup and hold at every corner.
- One own check fails, so the closure that the specification asks for is **not complete** and
  the block is **not signed off in full**: the tile views are up to 41.6 ps from flat timing
  against the specification's 10 ps (`make correlation`). It stands in `signoff/pending` with
  its figure.
- The clock trees meet the specification's insertion and skew limits at every corner (`make
  clocks`): `hclk` reaches its latest register 549.8 ps after the block pin at SS and `clk`
  532.9 ps, against 595 ps.
- Flat timing of the whole block passes (+17.3 ps setup at SS, +1.9 ps hold at FF), and so do
  the top's floorplan and scan check on the final database with its five bad cases, the lanes
  at both levels, scan at both levels, layout, the four-state check and the hand-off
  read-back.

Release 1.0 (tag `release-1.0`, commit a2d6f7f) is the last tagged hand-off. Its engine takes
the step live before an apply for the first update after it, and its shift constraints leave
the lockup crossings between `clk` and `hclk` untimed; both are mended here, and no later
commit has been declared a release.

Later commits on main change only records, documents and the layout picture.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Decisions per cycle | 48 | 48 | bench, both sign-offs |
| Adaptation loop | at most 66 cycles | 40 (39 at the other parity of the count) | bench, both sign-offs |
| Step of every update that `run` enables | the step applied with it | bench cases from a compute reset and after an apply of `ADAPT` = 0, at step 15 | bench, both sign-offs |
| Tile setup slack, SS, both modes | at least 0 | +4.4 ps | tile sign-off |
| Tile hold slack, FF | at least 0 | +5.6 ps | tile sign-off |
| Tile sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks | tile |
| Top setup slack, SS (tiles by their views) | at least 0 | +17.3 ps | top sign-off |
| Top hold slack, FF, both modes | at least 0 | +8.5 ps | top sign-off |
| Top hold slack in `shift`, SS, `clk` and `hclk` one pair | at least 0 | +19.1 ps (`clk` into `hclk`, `response_fifo.storage[3][9]` into `hrdata[9]`) | top sign-off |
| Top clock slew, TT | at most 60 ps | 34.9 ps | top sign-off |
| Top IR drop | at most 2 % (the tile 1 %) | 1.43 % VDD, 1.43 % VSS (tile 0.41 % and 0.36 %) | both sign-offs |
| Top routing, DRC (283 sampled windows), LVS (metal trace), equivalence, crossings, port buffers, levels | pass | pass | top sign-off |
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | top |
| Top floorplan and scan check, on the final database | pass, bad cases rejected | pass: 820.800 x 168.480 um (4.87:1), 17 channels of 4.320 um, 520 ports on their edges and layers, 384 port buffers, 1,738 top scan flops; 5 bad cases rejected | `make floorplan-checks-top` |
| Flat setup / hold, SS / FF | at least 0 | +17.3 ps / +1.9 ps | `make flat-timing` |
| Tile view against flat timing | within 10 ps | **fails**: up to 41.6 ps (SS hop hold), 41.0 ps on the `coef` lane | `make correlation` |
| Block insertion delay / skew, every corner | 595 / 100 ps | pass: `hclk` 549.8 / 31.4 ps at SS (TT 401.0 / 23.7, FF 314.0 / 19.6); `clk` 532.9 / 75.4 ps (TT 423.6 / 63.3, FF 359.7 / 55.4); both modes | `make clocks` |
| Tile insertion delay / skew, every corner | 350 / 80 ps | 159.0 / 19.8 ps at SS, both modes | `make clocks` |
| Tile pins from the block pin (plan) | at most 401 ps, matched within 20 ps | 315.0 to 334.3 ps at SS, spread 19.4 ps (TT 19.1, FF 19.3) | `make clocks` |
| Lanes straight on M4 across the channels | all | pass, 768 sample and decision nets and 9,225 lanes | `make check-lanes-top` |
| Tile lanes on M4, joined to their pins | all | pass, 146 lanes | `make check-lanes-tile` |
| Scan load, capture, unload | every chain | pass: 16 chains of 2,956 to 2,973 flops, 47,386 flops captured; 32 tile segments of 89 to 90 | `make scan-top`, `make scan-tile` |
| Four-state check | no unknown control output | pass | `make xcheck` |
| SLVT share, tile utilization, pin pairs | at most 25 % SLVT | pass: tile 2.0 %, top region 11.3 %, block 2.2 %; tile 54.6 % | `make check-layout` |
| Outline | tile 7,376 um2, block 138,289 um2 | 7,375.4 um2, 138,288.4 um2 | both sign-offs |
| Power at the workload, TT | none set | block 310.0 mW, tile 18.99 mW | both sign-offs |
| Hand-off views read back | all 18 | pass, in 158 s | `make handoff` |

Every figure is from the sign-off run of commit b11a65d (run record *hclk insertion delay*).

## RTL freeze

The RTL is frozen as of commit 3bcda1b. The outline that the 53 % tile utilization gives is
44.928 x 164.16 um for the tile and a block die of 820.8 x 168.48 um (138,288 um2), which the
specification now holds as a goal. Four changes have been made since, each with its reason in
the plan's freeze section: the compute reset comes from a synchronizer with an asynchronous
clear, the lag-0 products' sign bit, always 0, no longer has a flop, the `coef` lane is
driven by a lane register and timed over two cycles, after a review of the changed plan
(design review, cases 18 to 22), and the first update after an apply takes the step being
applied.

## Open work and known weaknesses

- The tile views are up to 41.6 ps from flat timing on a single hop and 41.0 ps on the `coef`
  lane at SS (48.8 and 43.3 ps in release 1.0). A trial writer (branch `views-tables`, not on
  main) that characterizes checks and clock-to-output arcs over both transitions, derates the
  checks, writes an early view and times the check without clock reconvergence pessimism
  removal brought samples, decisions and scan within 3.5 ps and the hop within 12.3 ps on
  route F, but left the lanes 30 to 37 ps off, because a view cuts each crossing wire at the
  tile edge (view correlation record). The top was not placed on its views.
- Sign-off and the top flow read the late view only, so hold at the top through the views
  uses the late clock-to-output, which the trial found up to 19.1 ps later than the earliest
  at SS. The block's hold is judged flat by `make flat-timing`, which passes with 1.9 ps.
- The flow times the shift pair with a second pair of clocks on the `clk` and `hclk` pins,
  beside the `func` clocks. It gives `hresetn`'s input delay from that pair as figures, the SS
  arrival late and the FF arrival early at every corner, because a second input delay with a
  reference pin on a port stopped OpenSTA's arrival search (run record *Shift crossings
  timed*, run 2); so the flow
  puts more delay than the shift constraints ask on `hresetn` into its synchronizer at SS.
  After the ECO's re-route the flow reads -19.2 ps of shift hold at SS on
  `crossing_control.host_ack_sync.stage1`, a path that exists only with `test_mode` low, where
  the clocks are unrelated; sign-off's `shift` timing, with `test_mode` high, passes.
- The `hclk` chain is sized with clock wire figures measured once, on the extracted trunk of
  the sign-off run of 330a5d5 (`TOP_CLOCK_WIRE_RES` and `TOP_CLOCK_WIRE_CAP`); no step
  measures them again when the trunk changes. The rest of the flow estimates clock wires with
  the platform's M6 figures, which put `clk` about 80 ps late at SS, so the balance against the
  tiles and the repairs before the ECO see that error; the ECO repairs on extracted timing.
  `hclk`'s latest register has 45.2 ps to spare against the insertion limit at SS.
- Each leaf buffer of the top tree drives two tiles, and the even tile's pin lies about 47 um
  west along the tiles' mid-height, where the grid's M6 straps run. Tile 10's pin is the
  latest at SS, 4.4 ps after the next one (spread 19.4 ps against the plan's 20 ps), as in
  release 1.0. That leaf wire was not traced.
- The tile's straight lanes are routed in a pass of their own with every other M4 track
  blocked, and kept as FIXED wires. The flow depends on two router behaviours seen here and
  not documented: the detailed router leaves alone a net that already has a wire, and it
  stops with a segmentation fault when other nets are set aside as special nets (run record
  *Tile lanes on M4*). A bare FIXED wire left all 330 lanes open in a first run, which the
  lanes check passed then; it now fails a lane whose wire misses a pin.
- The ECO writes its database before it extracts the re-routed wires: a database written
  after that extraction failed sign-off's routing and LVS checks (run record *Shift crossings
  timed*, run 3). The
  threshold swaps that the ECO chooses on the extracted timing are made by the fill stage;
  the runs of 330a5d5 and b11a65d needed none, so that path has not been seen to swap a cell.
- The two-cycle `coef` lane is checked by a testbench assertion in `make bench-lane`, which
  CI runs. Sign-off's own bench does not run it, because the bench may not reach inside the
  design there.
- The bench cases of the step after an apply hold each `ACTIVE` read to the most that the
  cycles since the apply could move it at step 15. That bound counts every cycle as an update
  at the largest regressor, so it is loose, and the values read are not compared with the
  model.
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

On a clean clone of commit cc527e2, with an empty environment but for `PATH`, `.ci/run`
passed all six steps in 12 minutes.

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
