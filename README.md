# Yvetot-EQ

Yvetot-EQ is a Volterra FFE/DFE equalizer for one 106.25 Gb/s PAM4 receive lane, in ASAP7 at
1.1068 GHz (903.5 ps). Every compute cycle it takes 48 six-bit samples on its north edge and
returns 48 Gray-coded decisions on its south edge. The work is spread over sixteen copies of one
hardened tile, `yvetot_tile`, three symbols each, placed west to east. A top region at the west
end of `yvetot_eq` holds the AHB-Lite port, the coefficient banks and the sign-error LMS
adaptation engine.

![Routed block, sixteen tiles and the top region at the west end](doc/images/yvetot_eq_routed.png)

The placed block and tile are in [doc/images/yvetot_eq_placed.png](doc/images/yvetot_eq_placed.png)
and [doc/images/yvetot_tile_placed.png](doc/images/yvetot_tile_placed.png).

The design is specified in [doc/plan.rst](doc/plan.rst) (datapath, pipeline, adaptation,
resets, floorplan, clock plan) and [doc/interface.rst](doc/interface.rst) (ports, registers,
collisions). The review of the plan and the tests that cover each finding are in
[doc/design_review.rst](doc/design_review.rst), and the runs that decided something are in
[runs/](runs/).

## Status

The tile `yvetot_tile` is **signed off** (SIGNOFF PASS, tile route 3). The block `yvetot_eq`
is **not signed off**. Both levels are routed to GDS and have a whole sign-off run on record.
The RTL is frozen (see below). Figures come from the runs named in the tables: the top's
route C on the flow of commit a928755, and tile route 3 on commit c153841.

| Item | State |
|---|---|
| Specification, reference model, RTL (both levels, `FFE_TAPS` = 8) | done, frozen; one change since the freeze, with its reason |
| Testbench, 12 runs, passes under `signoff` | done; `make test-bench-test-mode` shows the test_mode run rejecting a planted fault |
| Mutants | top: every mutant caught (route C sign-off); tile: every mutant caught |
| Coverage (signoff) | top 100 % lines, 99.2 % branches; tile 100 % and 100 % |
| Tile to GDS, whole sign-off run (tile route 3, recorded in runs/signoff.csv) | **SIGNOFF PASS**, 26 checks |
| Top to GDS, whole sign-off run (route C, recorded in runs/signoff.csv) | 23 checks pass; slack, crossings, equivalence and DRC now pass; open items in signoff/pending |
| Scan shift simulation on both final netlists | pass: 32 tile segments; 16 top chains of 2,950 to 2,967 flops (route C) |
| SLVT, utilization, pin pairs (`make check-layout`) on both final databases | pass (route C with the tile of route 2) |
| Flat timing, view correlation, clock trees (`checks/`) | see the targets table |
| Lanes straight across the channels (`make check-lanes-top`) | FAIL: 5,177 lane nets jog through M3 (route C) |

Route C was built against the views and GDS of tile route 2 (commit 29b6172). Tile route 3
keeps the tile's lane wires on M4 and meets the feedthrough budget, but the top has not yet
been placed again on its views, so the top's `levels` check stays open.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Decisions per cycle | 48 | 48 | top route C sign-off, bench |
| Adaptation loop | at most 66 cycles | 37 | top route C sign-off, bench |
| Tile setup slack, SS, both modes | at least 0 | +0.8 ps (`coef_east_out[78]`) | tile route 3 sign-off |
| Tile hold slack, FF | at least 0 | +4.7 ps | tile route 3 sign-off |
| Tile DRC, LVS (metal trace), IR drop, clocks, electrical | pass | pass | tile route 3 sign-off |
| Top setup slack, SS (tiles by their views) | at least 0 | +2.3 ps (`scan_out[8]`), +4.9 ps inside | top route C sign-off |
| Top hold slack, FF | at least 0 | +8.1 ps | top route C sign-off |
| Top IR drop | at most 2 % | 2.26 % VDD, 2.84 % VSS | top route C sign-off |
| Top port registers' clock skew, SS | within 45.2 ps of the mean | 70.1 ps (`scan_lockup_compute_15`) | top route C sign-off |
| Top DRC, LVS (metal trace), equivalence, crossings, bench, coverage, gatesim, mutants | pass | pass | top route C sign-off; crossings, bench, coverage, gatesim and mutants run again after the configuration and testbench changes |
| Flat setup / hold, SS / FF | at least 0 | -125.5 ps / -33.0 ps (inside the tiles) | `make flat-timing`, route C with tile route 2 |
| Tile view against flat timing | within 10 ps | up to 214.6 ps (broadcast and hop lanes) | `make correlation`, route C with tile route 2 |
| Block insertion delay / skew, SS | 595 / 100 ps | 628.3 / 129.0 ps (top flops of the engine) | `make clocks`, route C with tile route 2 |
| Block pin to tile pin (plan) | at most 250 ps, matched within 20 ps | 380.5 ps at SS, spread within 18.6 ps | `make clocks`, route C |
| Tile utilization | 53 % | 52.6 % routed | tile route 2 (route 3 changes only wires) |
| Outline | tile 44.928 x 164.16 um, about 5:1 block | die 820.8 x 168.48 um, 4.87:1 | top route C |
| SLVT share | at most 25 % | tile 1.8 %, top region 9.0 %, block 1.9 % | check-layout, route C |
| Power, TT | none set | tile 19.3 mW, block 314.9 mW | sign-off, tile route 3 and top route C |

## RTL freeze

The RTL is frozen as of commit 3bcda1b. The outline that the 53 % tile utilization gives is
44.928 x 164.16 um for the tile, a top region of 24.192 x 164.16 um at the west end, and a
block die of 820.8 x 168.48 um (138,288 um2), as derived in the plan's tile and block outline
sections. A later RTL change needs a reason from a report, a review finding or a failing test.
One change has been made since, with its reason in the plan's freeze section: the compute
reset now comes from a synchronizer with an asynchronous clear, because sign-off's crossings
check found the raw `rst_n` in 948 crossings into clock-gate enables and reset muxes.

Known weaknesses:

- The top of route C uses the views and GDS of tile route 2, whose own run missed by 0.37 ps.
  Tile route 3 closes that, with only 0.8 ps of margin on the coef lanes (26 lanes under
  2 ps), and the top must be placed again on its views before `levels` can pass.
- Flat timing of route C (with tile route 2) misses setup by 125.5 ps at SS, on `coef` inputs
  of tile 15, and hold by 33.0 ps at FF on the SI pins of flops inside tile 0, where sign-off through
  the tile views passes both. The correlation check puts the tile views up to 214.6 ps away
  from flat timing on the hop and broadcast lanes (5,493 pins over 10 ps on the SS hop paths
  alone), so the views, not the layout, are the first suspect. The cause has not been found.
- The lockup latches that now end the chains drive `scan_out` and take the gated clock leaf of
  their chain's last flop, up to 70.1 ps after the port registers' mean at SS. They should take
  the ungated tree. The latches of chains 0 to 6 are on hclk, so `scan_out` crosses from hclk
  in func mode, which is listed as a crossing of scheme "other", since scan_out is read only
  while shifting. Ending every chain on its clk flops would remove that entry.
- The top clock tree misses the plan's 250 ps from the block pin to the tile pins (380.5 ps
  at SS), and the block's own insertion delay and skew limits (628.3 ps and 129.0 ps at SS
  against 595 and 100 ps, at the engine's gated accumulator flops). The plan's T-shaped leaf routes are not drawn, so odd tiles see the clock about 11 ps
  before even ones.
- The sample and decision ports reach the tile pins with no buffer, which sign-off's
  electrical check rejects. There are no rows outside the tiles where a buffer could stand.
- Top IR drop is over 2 %. The check loads each tile's current at the centres of its M5
  supply pins, which are full-height straps, so a whole tile's current leaves through the M6
  strap at mid-height. No grid change has been tried.
- 5,177 lane nets of the top jog through M3 where the plan draws them straight on M4. The tile
  now keeps its own lanes on M4, with a flow step that no check of ours covers yet.
- `ahb_port.v` line 77 (staying in PUSH with the command FIFO full) is not covered; no
  exclusion is set.
- `make test-correlation` has been seen to fail only on a stand-in top.
- Three flops of the tile's product clamp (`saturated[7]` of lag 0) are held by a tie cell.
- CI runs the function checks and the flows side by side, which took 39 minutes on commit
  c153841, beyond the 20-minute aim.
- The own timing checks ran on route C with tile route 2, the tile that route C was built on;
  they have not been run against tile route 3.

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

The top is not placed in CI. On a loaded machine the whole run took 16 minutes.

Other targets:

| Target | What it does |
|---|---|
| `make sweep-tile` | synthesizes the tile for `FFE_TAPS` 5 to 9 and prints the counts |
| `make place-tile`, `make check-tile`, `make early-tile` | tile through placement, own check, early sign-off |
| `make abstract-tile`, `make place-top`, `make check-top`, `make early-top` | the same for the top |
| `make cts-tile`, `make route-tile`, `make final-tile` | tile clock tree, routing, fill, GDS |
| `make signoff-tile` | the tile to GDS, then `signoff run` on it |
| `make cts-top`, `make route-top`, `make eco-top`, `make final-top` | top clock tree, routing, the post-route repair, fill, final views and the merged GDS |
| `make check-lanes-top`, `make check-clock-top`, `make picture-route-top` | straight lanes, tile clock arrivals on the extracted top, layout picture |
| `make signoff-top` | the top to GDS, then `signoff run` on it |
| `make flat-timing`, `make correlation`, `make clocks` | flat timing, tile views against flat timing, clock trees (`checks/timing.md`) |
| `make signoff` | both levels, the sign-off command on each and the project's own scripts |
| `make scan-tile`, `make scan-top`, `make test-scan` | scan shift simulation and its bad cases |
| `make check-layout`, `make test-check-layout` | SLVT share, tile utilization, pin pairs |
| `make function` | `signoff run --only lock,design,bench,mutants` on the top |
| `make xcheck` | four-state simulation of the RTL (Icarus) |
| `make bench-test-mode`, `make test-bench-test-mode` | the bench's test_mode run on the RTL, and on a planted fault |

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and OpenSTA, Yosys with
`read_slang`, ORFS with its ASAP7 platform in `$FLOW_HOME`, Verilator 5, Icarus Verilog and
KLayout. Every build product goes under `build/`, which is not committed.
