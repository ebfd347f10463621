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

The design is **not signed off**. Both levels are routed to GDS and have a whole sign-off run
on record. The RTL is frozen (see below).

| Item | State |
|---|---|
| Specification, reference model, RTL (both levels, `FFE_TAPS` = 8) | done, frozen |
| Testbench, 12 runs, passes under `signoff` | done; the workload now also drives every lane-map entry |
| Mutants | top: 30 of 30 and 20 of 20 caught; tile: every mutant caught after the testbench change (`build/signoff/mutant_dev`) |
| Coverage (signoff) | top 100 % lines, 99.2 % branches; tile 100 % and 100 % |
| Tile to GDS, whole sign-off run (commit 29b6172) | SIGNOFF FAIL on `slack` only, 0.4 ps |
| Top to GDS, whole sign-off run (route B, recorded in runs/signoff.csv) | SIGNOFF FAIL, every failure listed in signoff/pending |
| Scan shift simulation on both final netlists | pass: 32 tile segments; 16 top chains of 2,950 to 2,967 flops (route B) |
| SLVT, utilization, pin pairs (`make check-layout`) on both final databases | pass |
| Flat timing, view correlation, clock trees (`checks/`, run on route A) | all three FAIL, figures below |
| Lanes straight across the channels (`make check-lanes-top`) | FAIL: 5,183 of 9,283 lane nets jog through M3 (route B) |

Route A was placed and balanced against tile views written without the tile's wires (see
[runs/top_routing.rst](runs/top_routing.rst)). The views are mended, and route B, the top
placed again against them from commit ca34b4f, is the current result. The own timing checks
ran on route A only.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Decisions per cycle | 48 | 48 | top route B sign-off, bench |
| Adaptation loop | at most 66 cycles | 37 | top route B sign-off, bench |
| Tile setup slack, SS, both modes | at least 0 | -0.37 ps (one endpoint of 620) | tile route 2 sign-off |
| Tile hold slack | at least 0 | +4.4 ps | tile route 2 sign-off |
| Tile DRC, LVS (metal trace), IR drop, clocks, electrical | pass | pass | tile route 2 sign-off |
| Top setup slack, SS (tiles by their views) | at least 0 | -259 ps on `scan_in` into hclk flops; -11.0 ps elsewhere | top route B sign-off |
| Top hold slack, FF | at least 0 | -4.7 ps on `scan_in[8]`, 4 endpoints | top route B sign-off |
| Top IR drop | at most 2 % | 2.26 % VDD, 2.84 % VSS | top route B sign-off |
| Top DRC, LVS (metal trace), bench, coverage, gatesim, mutants | pass | pass | top route B sign-off |
| Flat setup / hold, SS / FF | at least 0 | -190.1 ps / -27.9 ps | `make flat-timing`, route A |
| Tile view against flat timing | within 10 ps | up to 447 ps (views without wires) | `make correlation`, route A |
| Tile insertion delay / skew, SS | 350 / 80 ps | 173.7 / 31.7 ps | `make clocks`, tile route 2 |
| Block insertion delay / skew, SS | 595 / 100 ps | 582.0 / 74.0 ps | `make clocks`, route A |
| Block pin to tile pin (plan) | at most 250 ps, matched within 20 ps | 384.1 ps, spread 14.5 ps at SS | `make clocks`, route A |
| Tile utilization | 53 % | 52.6 % routed | tile route 2 |
| Outline | tile 44.928 x 164.16 um, about 5:1 block | die 820.8 x 168.48 um, 4.87:1 | top route B |
| SLVT share | at most 25 % | tile 1.8 %, top region 7.3 %, block 1.9 % | check-layout, route B |
| Power, TT | none set | tile 19.3 mW, block 314.8 mW | sign-off, tile route 2 and top route B |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | top route A sign-off, `make function` on ffa638f |

## RTL freeze

The RTL is frozen as of commit 3bcda1b. The outline that the 53 % tile utilization gives is
44.928 x 164.16 um for the tile, a top region of 24.192 x 164.16 um at the west end, and a
block die of 820.8 x 168.48 um (138,288 um2), as derived in the plan's tile and block outline
sections. A later RTL change needs a reason from a report, a review finding or a failing test.
The crossings check has already given one: the raw `rst_n` reaches clock-gate enables.

Known weaknesses:

- `coef_east_out[66]` misses its 40 ps feedthrough budget in the tile by 0.4 ps at SS, so the
  top's levels check fails too.
- The top clock tree misses the plan's 250 ps from the block pin to the tile pins (384 ps at
  SS on route A). One port register of route B sits 48.2 ps from the port registers' mean at
  SS, over sign-off's 45.2 ps. The plan's T-shaped leaf routes are not drawn, so odd tiles see the clock
  about 11 ps before even ones.
- Route A's tile views had no wire delay. Flat timing and the correlation above come from
  that layout.
- `scan_in` is timed against the clk mean arrival in the func SDC, which puts 600 ps of
  latency on the crossing bound into the chains' first hclk flops.
- The sample and decision ports reach the tile pins with no buffer, which sign-off's
  electrical check rejects. Up to 67 pins of the top exceed the 320 ps slew limit, since no
  repair follows routing. Top IR drop is over 2 %.
- The raw `rst_n` reaches the compute domain's clock-gate enables (crossings).
- Sign-off's equiv and rtl checks compare tile 0's scan inputs with the RTL, which cannot
  know the inserted chains; the scan simulation stands in (`tool:` rows in signoff/pending).
- 5,183 lane nets jog through M3 where the plan draws them straight on M4.
- `ahb_port.v` line 77 (staying in PUSH with the command FIFO full) is not covered; no
  exclusion is set.
- The bad case for the `test_mode` run (tests/cases/yvetot_crossing_control_test_hresetn.v)
  has no make target yet. `make test-correlation` has been seen to fail only on a stand-in top.
- Three flops of the tile's product clamp (`saturated[7]` of lag 0) are held by a tie cell.
- CI runs the tile and top flows through placement and the mutants, so it takes about 40
  minutes, beyond the 20-minute aim.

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
| `make cts-top`, `make route-top`, `make final-top` | top clock tree, routing and fill, final views and the merged GDS |
| `make check-lanes-top`, `make check-clock-top`, `make picture-route-top` | straight lanes, tile clock arrivals on the extracted top, layout picture |
| `make signoff-top` | the top to GDS, then `signoff run` on it |
| `make flat-timing`, `make correlation`, `make clocks` | flat timing, tile views against flat timing, clock trees (`checks/timing.md`) |
| `make signoff` | both levels, the sign-off command on each and the project's own scripts |
| `make scan-tile`, `make scan-top`, `make test-scan` | scan shift simulation and its bad cases |
| `make check-layout`, `make test-check-layout` | SLVT share, tile utilization, pin pairs |
| `make function` | `signoff run --only lock,design,bench,mutants` on the top |
| `make xcheck` | four-state simulation of the RTL (Icarus) |

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and OpenSTA, Yosys with
`read_slang`, ORFS with its ASAP7 platform in `$FLOW_HOME`, Verilator 5, Icarus Verilog and
KLayout. Every build product goes under `build/`, which is not committed.
