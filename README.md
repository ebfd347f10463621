# Yvetot-EQ

Yvetot-EQ is a Volterra FFE/DFE equalizer for one 106.25 Gb/s PAM4 receive lane, in ASAP7 at
1.1068 GHz (903.5 ps). Every compute cycle it takes 48 six-bit samples on its north edge and
returns 48 Gray-coded decisions on its south edge. The work is spread over sixteen copies of one
hardened tile, `yvetot_tile`, three symbols each, placed west to east. A top region at the west
end of `yvetot_eq` holds the AHB-Lite port, the coefficient banks and the sign-error LMS
adaptation engine.

![Placed block, sixteen tiles and the top region at the west end](doc/images/yvetot_eq_placed.png)

The placed tile is in [doc/images/yvetot_tile_placed.png](doc/images/yvetot_tile_placed.png).

The design is specified in [doc/plan.rst](doc/plan.rst) (datapath, pipeline, adaptation,
resets, floorplan) and [doc/interface.rst](doc/interface.rst) (ports, registers, collisions).
The review of the plan and the tests that cover each finding are in
[doc/design_review.rst](doc/design_review.rst), and the runs that decided something are in
[runs/](runs/).

## Status

The design is **not signed off**. Both levels are placed on their designed floorplans; clock
trees, routing, GDS and the whole sign-off run are the next work.

| Item | State |
|---|---|
| Specification, reference model, RTL (both levels, `FFE_TAPS` = 8) | done |
| Testbench, 11 runs, passes on the RTL under `signoff` | done |
| Four-state check, floorplan and scan check, each seen to fail on a bad input | done |
| Tile and top placed, slow-corner WNS within -45 ps | done (table below) |
| Mutants (in CI) | pass, one survivor listed below |
| Scan chains stitched at placement; flush and capture simulation, clock trees, routing, GDS, sign-off | open |
| Tile Liberty correlation, flat timing, coverage, RTL freeze | open |

## Targets and results

Figures come from the runs named, on the commit given in [runs/index.rst](runs/index.rst).

| Target | Limit | Result | Run |
|---|---|---|---|
| Decisions per cycle | 48 | 48 | signoff bench, workload |
| Adaptation loop | at most 66 cycles | 37 | signoff bench, workload |
| Tile cells (plan: nearest 27,000) | about 27,000 | 27,016 synthesized, 28,986 placed | tile sweep, tile placement 3 |
| Tile placed WNS, SS, 5% OCV, 30 ps uncertainty | no worse than -45 ps | +0.1 ps, TNS 0 | tile placement 3 |
| Top placed WNS, tile as a placed abstract | no worse than -45 ps | +18.2 ps, TNS 0 | top placement 2 |
| Hold at FF, ideal clocks (top) | not negative | +15.5 ps | top placement 2 |
| Tile utilization | 53% final | 46.8% placed | tile placement 3 |
| SLVT share (tile) | at most 25% | 1.5% | tile placement 3 |
| Outline | about 5:1 | 862.3 x 172.8 um die, 4.99:1 | top placement 2 |
| Mutants | 26 of 30 and 14 of 20 | pass, one survivor | signoff mutants |

Every figure in this table comes from runs on commit 6bd1338 or its RTL (see runs/index.rst).
Sign-off proper (routing, parasitics, every mode and corner) has not been run, so none of these
is a sign-off figure.

Known weaknesses:

- One mutant survives: the test_mode bypass of the hresetn copy in the crossing control,
  stuck at 0. No bench run drives test_mode.
- The tile's flow SDC gives scan_en a multicycle of 5 cycles in the flow only, with no
  proof or assertion yet. The sign-off modes hold scan_en by case analysis instead.
- The top is timed with a tile abstract that has no clock tree, so arrivals from tile outputs
  read about 150 ps early. Every such path had 294 ps or more of slack.
- Three flops of the tile's product clamp (`saturated[7]` of lag 0) are held by a tie cell, since a
  square is never negative; sign-off's structure and constrained checks may object.
- The placed tile's `scan_en` net is a chain of about 30 buffers (about 1.3 ns at SS), not a
  tree; it needs a real tree before the clock-tree stage.
- Only the pin-pair failure of the tile flow's checks has a planted bad case.
- CI runs the tile and top flows through placement and the mutants, so it takes over an hour,
  well beyond the 20-minute aim.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (`signoff run --only lock,design,bench,mutants`), the
four-state check and its bad case, the tile flow through placement with the floorplan and scan
check and its bad case, `signoff run --early` on both levels, and the top flow through
placement. It ends with a line `N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make sweep-tile` | synthesizes the tile for `FFE_TAPS` 5 to 9 and prints the counts |
| `make place-tile`, `make check-tile`, `make early-tile` | tile through placement, own check, early sign-off |
| `make abstract-tile`, `make place-top`, `make check-top`, `make early-top` | the same for the top |
| `make function` | `signoff run --only lock,design,bench,mutants` on the top |
| `make xcheck` | four-state simulation of the RTL (Icarus) |

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and OpenSTA, Yosys with
`read_slang`, ORFS with its ASAP7 platform in `$FLOW_HOME`, Verilator 5, Icarus Verilog and
KLayout. Every build product goes under `build/`, which is not committed.
