# Yvetot-EQ

Yvetot-EQ is a Volterra FFE/DFE equalizer for one 106.25 Gb/s PAM4 receive lane, in ASAP7 at
1.1068 GHz (903.5 ps). Every compute cycle it takes 48 six-bit samples on its north edge and
returns 48 Gray-coded decisions on its south edge. The work is spread over sixteen copies of one
hardened tile, `yvetot_tile`, three symbols each, placed west to east. A top region at the west
end of `yvetot_eq` holds the AHB-Lite port, the coefficient banks and the sign-error LMS
adaptation engine.

![Placed block, sixteen tiles and the top region at the west end](doc/images/yvetot_eq_placed.png)

The placed tile (earlier 47.52 um outline) is in [doc/images/yvetot_tile_placed.png](doc/images/yvetot_tile_placed.png).

The design is specified in [doc/plan.rst](doc/plan.rst) (datapath, pipeline, adaptation,
resets, floorplan) and [doc/interface.rst](doc/interface.rst) (ports, registers, collisions).
The review of the plan and the tests that cover each finding are in
[doc/design_review.rst](doc/design_review.rst), and the runs that decided something are in
[runs/](runs/).

## Status

The design is **not signed off**. The tile is routed to GDS at its 53 % outline and its whole
sign-off run (`build/signoff/yvetot_tile`, commit 29b6172) fails one check only: one coef
feedthrough is 0.4 ps late at SS. The top is placed; its clock tree, routing, GDS and sign-off
are open. Figures below name their run, listed in [runs/index.rst](runs/index.rst).

| Item | State |
|---|---|
| Specification, reference model, RTL (both levels, `FFE_TAPS` = 8) | done |
| Testbench, 12 runs (a `test_mode` run added), passes under `signoff` | done |
| Mutants | pass, 30 of 30 and 20 of 20 caught, no survivor |
| Coverage (signoff) | top 100 % lines, 99.2 % branches; tile 100 % and 100 % |
| Tile to GDS, whole sign-off run | done, SIGNOFF FAIL on `slack` only (listed in signoff/pending) |
| Scan shift simulation (`make scan-tile`, `make scan-top`) | tile final netlist: 32 segments pass; top: run on a netlist written from the placed top only |
| SLVT, utilization and pin-pair check (`make check-layout`) | tile final database: pass; top final database does not exist yet |
| Top clock tree, routing, GDS, sign-off; tile views from the routed tile | open |
| Flat timing, Liberty correlation, clock measurement scripts (`checks/`) | written, not yet run on final databases |
| RTL freeze | not declared |

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Decisions per cycle | 48 | 48 | tile sign-off, bench |
| Adaptation loop | at most 66 cycles | 37 | tile sign-off, bench |
| Tile setup slack, SS, routed, both modes | at least 0 | -0.37 ps (one endpoint of 620) | tile route 2 sign-off |
| Tile hold slack, routed | at least 0 | +4.4 ps | tile route 2 sign-off |
| Tile DRC, LVS (metal trace), IR drop, clocks, electrical | pass | pass | tile route 2 sign-off |
| Tile utilization | 53 % | 52.6 % routed | tile route 2 |
| Tile outline | full-height strip | 44.928 x 164.16 um | tile route 2 |
| Block outline | about 5:1 | 820.8 x 168.48 um die, 4.87:1 (placed top) | top floorplan on tile route 2 |
| SLVT share | at most 25 % | tile 1.8 %, block 1.9 % (top from placement) | check-layout |
| Tile power, TT | none set | 19.3 mW | tile route 2 sign-off |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | signoff mutants, bench with test_mode |
| Top placed WNS, tile as a placed abstract | no worse than -45 ps | +18.2 ps, TNS 0 | top placement 2 (47.52 um tile) |

Known weaknesses:

- `coef_east_out[66]` misses its 40 ps feedthrough budget by 0.4 ps at SS. The lane buffer
  sits at its input pin and drives the whole tile width; no other drive was faster.
- The top has no routed layout. Its clock tree met the plan's 250 ps to the tile pins in no
  run yet, and its registers stood about 720 ps after the block's clock pin at SS in the
  latest trial, over the 595 ps limit.
- The tile views used by the top come from the placed tile in the committed flow, without
  the tile's clock tree, so tile outputs read about 150 ps early.
- The top scan simulation ran on a netlist written from the placed top, not a final one.
- The four-state, scan and layout checks each have planted bad cases; the flat timing,
  correlation and clock scripts have bad cases written but not yet run.
- `ahb_port.v` line 77 (staying in PUSH with the command FIFO full) is not covered; no legal
  input was found that fills the FIFO, and no exclusion is set.
- The bad case for the `test_mode` run (tests/cases/yvetot_crossing_control_test_hresetn.v)
  has no make target yet.
- Three flops of the tile's product clamp (`saturated[7]` of lag 0) are held by a tie cell.
  Sign-off's structure and constrained checks passed on the routed tile.
- CI runs the tile and top flows through placement and the mutants, so it takes about an
  hour, well beyond the 20-minute aim.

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
| `make cts-tile`, `make route-tile`, `make final-tile` | tile clock tree, routing, fill, GDS |
| `make signoff-tile` | the tile to GDS, then `signoff run` on it |
| `make signoff` | both levels and the own scripts; the top's steps do not run yet |
| `make scan-tile`, `make scan-top`, `make test-scan` | scan shift simulation and its bad cases |
| `make check-layout`, `make test-check-layout` | SLVT share, tile utilization, pin pairs |
| `make function` | `signoff run --only lock,design,bench,mutants` on the top |
| `make xcheck` | four-state simulation of the RTL (Icarus) |

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and OpenSTA, Yosys with
`read_slang`, ORFS with its ASAP7 platform in `$FLOW_HOME`, Verilator 5, Icarus Verilog and
KLayout. Every build product goes under `build/`, which is not committed.
