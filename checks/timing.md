# Timing checks of our own

The top is signed off with each tile as its Liberty view, so sign-off never sees a path
inside a tile together with the top, never compares a view with the tile it stands for, and
counts clock skew only over the top's own registers. Three checks cover that ground. Each one
is a make target that prints one PASS or FAIL line with its figures and leaves `report.md`
in its own folder under `build/checks/`.

| Target | What it judges | Sessions |
|---|---|---|
| `make flat-timing` | setup and hold of both netlists linked flat | func and shift, at SS and FF |
| `make correlation` | the tile views against flat extracted timing | func, at SS, TT and FF |
| `make clocks` | insertion delay, skew and tree slew, tile alone and block flat | func and shift at every corner, and the tile clk pins |
| `make timing-checks` | all three | |

The limits, with their reasons, are set once in `timing_limits.tcl`. Every session is a
single-corner OpenSTA run (`sta`, two threads), and a session that stops, times out or cannot
read an input fails its check. A session also fails on any warning in its log, such as a SPEF
line that names no pin or an SDC object that is not found. Warning 1212 alone is let through,
because the kit libraries give it for timing groups on output ports, which OpenSTA skips.

## Inputs

We read the routed tile (`6_final.v`, `6_final.spef`), the routed top with the tiles as black
boxes (`build/yvetot_eq/6_final.v`, `6_final.spef`), the tile views of
`build/yvetot_eq/tile`, the kit libraries of the top flow and the mode SDCs. A flat session
links both netlists, reads the top SPEF and then the tile SPEF once for each of the sixteen
copies (`read_spef -path u_tile[i].tile`). OpenSTA joins a net that crosses a tile edge into
one network, so a lane sees the driver's wire inside one tile, the channel and the receiver's
wire inside the next. Every driver that has a load must be annotated, or the session fails.

The kit's ICG cells put a condition on the falling clock arc that OpenSTA also applies to the
rising one, so a gate held open by `scan_en` passes no rising edge, and in shift mode the
registers behind the tile's coefficient gate drop out of timing. Each session reads the
sequential libraries from a copy without that condition, as sign-off does, and fails where a
register still gets no clock edge.

Results depend on the hashed content of their inputs, so a check is rerun only when an input
changes, and it never rebuilds the flow's products.

## Flat timing

Each session reads the mode's SDC with `::clock_tree_built` set, so the port budgets count
from the mean register arrival as in sign-off, and propagates every clock. The check passes
when no setup or hold check is missed in any session. The report gives WNS, TNS and the count
of misses, and WNS inside the tiles and in the top apart. Hold inside a tile reads 4 to 6 ps
worse flat than in the tile's own run, so a tile closed with less hold margin than that can
fail here alone. The worst paths of each session are in `setup.paths` and `hold.paths`.

## Tile view correlation

For every tile pin (the clock and supplies aside) we compare the worst slack of the paths
through that pin in two sessions of one corner: the top netlist with the tile views, and the
flat block. Flat, the paths into a pin end at the loads beyond it inside the tile, and the
paths out of a pin at the loads beyond it outside, followed across other tile pins. Tile 15
feeds its own east inputs, and that loop is followed as well. Both setup and hold slack are
compared, and every pin belongs to one class:

| Class | Pins |
|---|---|
| hop | `hist`, `grad` |
| broadcast lane | `coef`, `ctrl`, `test`, `wrap` |
| network lane | `prefix`, `suffix` |
| sample/decision | `sample_in`, `decision_out` |
| scan | `scan_*` |

A slack through a pin covers every path through it, so the 16-tile `coef` broadcast and the
`wrap` feedthrough show their whole error at the far tiles. Both sessions read the func SDC
as before the tree and then propagate the clocks. The port budgets then count from the ideal
edge in both, because the mean register arrival that sign-off uses would be taken over the top
registers in one session and over all registers in the other. The check fails where a
difference exceeds the limit, or where a pin is timed in one session only. The report gives
the largest difference of each class with its pin and path, and `paths` holds the full path as
the view times it.

## Clock trees

Arrivals are of the rising edge at the register clock pin, midway between early and late, so
the OCV derate drops out. They count from the first cell input on the clock port's net. The
driving cell that the SDC puts on the port belongs to the driver, and it adds about 30 ps at
SS. Clock gates are part of the tree and are not counted as registers. Insertion delay is the
latest arrival and skew the latest less the earliest, over every register of a clock. For
the tile alone that is the tile's registers, and flat it is every register of the block,
tiles included, for `clk` and `hclk` alike. Where the SDC sets a clock slew limit
(`set_max_transition` on a clock or on the design, unless `-data_path` alone), the slew at
every pin of the tree is read against it. The mode SDCs set none at present, and the report
says so. The tile clk pin arrivals come from the
top netlist with the tile views at each corner, and are held to the top tree's budget and
match.

Port budgets play no part in clock arrivals, so these sessions read the SDC as before the
tree, which spares the mean-arrival search over every register.

## Bad cases

Each check has a bad case and a target that passes only when the check rejects the case for
its planted reason.

| Target | Case | Planted fault | Also required |
|---|---|---|---|
| `make test-flat-timing` | `tests/cases/flat_ctrl_lane_shorted.spef` | 1 pF more on tile 7's `ctrl_east_out[1]` | the worst setup path runs through it |
| `make test-correlation` | `tests/cases/correlation_slow_coef_arc.tcl` | the SS view's `coef` lane 37 feedthrough 20 ps slower | only `coef` lane 37 pins move from the clean run |
| `make test-clocks` | `tests/cases/clocks_late_leaf.sdc` | one leaf buffer of the tile tree given 250 ps of delay | the tile's insertion fails |
| | `tests/cases/clocks_slew_limit.sdc` | a clock slew limit that the tile tree does not meet | the tree slew fails |

The bad cases run on the real inputs: one flat session at SS for flat timing, the SS view
session against the flat results for correlation, and the tile alone at SS for the clocks.
The clean design may already fail flat timing or correlation, so a FAIL verdict alone proves
nothing there. The flat timing case must also put the planted net on the worst setup path,
and the correlation case compares each pin's setup difference with the clean SS run, where
only `coef` lane 37 pins may move by more than 10 ps.

## Running

A flat session takes about ten minutes and 6 GB, most of it spent reading the sixteen copies
of the tile SPEF and on the first timing update. A session on the tile alone or on the views
takes under a minute. Threads help little, so the full set is best run four sessions at a
time with one thread each:

    make -k -j4 TIMING_THREADS=1 flat-timing correlation clocks test-flat-timing
    make test-correlation test-clocks

`test-correlation` builds the clean SS correlation result as well, so it must not run beside
`correlation`. A script under `checks/` must not be edited while a session runs, because
OpenSTA reads a script line by line as it goes.

## Not covered

ASAP7 has one extraction corner, so every corner reads the same SPEF, and coupling
capacitance is grounded. The correlation compares slack at pins, not the view's arcs one by
one, so an error that a worse path hides goes unseen.
