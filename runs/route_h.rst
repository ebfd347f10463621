Top route H and the release run
===============================

Route G's setup miss
--------------------

Route G (commit 4c40fc9) missed setup by 8.9 ps after its ECO. Sign-off's timing check on its
database gave the same figure and path (``signoff run --only timing``)::

    fail setup/func/SS: -0.008884 ns (at least 0), command_fifo.read_binary[0]$_SDFFE_PP0P_/QN
    to response_fifo.storage[1][23]$_DFFE_PP_/D; 22 of 9745 endpoints miss, by 0.114 ns in all

The path is the top region's register read: the command FIFO's read pointer selects a
command, the address is decoded and the register's value is written into the response FIFO,
13 cells and 838 ps of data path from the clock pin. Its placement and clock tree were those of
route F; the two routes part at global route:

======================================== ============== ==============
Setup at SS                              Route F        Route G
======================================== ============== ==============
Clock tree, repaired                     -1.0 ps        -1.0 ps
Global route, before repair              -56.5 ps       -50.9 ps
Global route, setup repaired             (not printed)  +0.6 ps
Global route, after hold buffers         +1.9 ps        -20.3 ps
======================================== ============== ==============

Setup was repaired in route G too, and lost 21 ps when the 48 hold buffers on the top region's
scan inputs were legalized (maximum displacement 23.6 um). A scripted replay of the stage from
route G's clock tree database, printing every cell that legalizing moved by more than 3 um,
showed the cause: every buffer that repair had placed inside the top region was pushed east
into channel 0, to x = 26.4 to 28.6 um, up to 23.5 um from where the resizer had put it. The
region is an inclusive fence for the cells that synthesis gives the top; cells that repair
or the clock tree add join no group, and the legalizer keeps non-members out of a region.
The same happened at every stage that legalizes (27.2 um at placement and 25.1 um at the clock
tree on route F). The mid-height straps were not the cause: sign-off's ``drc`` on route G found
no M6 width marker, and its only failure was the pending row left for the old straps::

    FAIL  drc          3 of 4 items passed, 5415 s
            fail pending/rule/M6.W.2: nothing fails under the pending row
            yvetot_eq:drc:rule/M6.W.2: remove the row

Route H
-------

Commit a2d6f7f. Before each legalization, every cell without a group whose centre lies in the
top region joins the region's group (262 cells at placement, 552 at the clock tree). At global
route, hold is repaired and legalized first, and setup is then repaired with a 5 ps margin on
the legal placement. Every stage ran at 8 threads in the main build, from the floorplan on,
with the views of tile route 5.

======================================== ============== ==============
Figure                                   Route G        Route H
======================================== ============== ==============
Setup at SS, clock tree repaired         -1.0 ps        +5.6 ps
Hold at FF, clock tree repaired          -2.4 ps        +8.9 ps
Setup at SS, global route repaired       -20.3 ps       +5.6 ps
Setup at SS, routed and extracted        -10.2 ps       +24.9 ps
Setup at SS, after the ECO               -8.9 ps        +25.5 ps
Hold at FF, after the ECO                +9.6 ps        +9.4 ps
Tile pins at global route, SS            362.5-369.6    363.3-387.2
DRC after detailed routing               0              0
======================================== ============== ==============

Tile 10's clock pin is again about 20 ps later than the others at global route (387.2 ps
against 363.3 to 369.8 ps), as on route F, although route G had it matched. Its leaf wire was
not traced in this run.

Route H's sign-off in the main build (``signoff run``, 6 threads) passed 29 checks and failed
``record`` only, because its setup slack (+25.5 ps) and wire length (111,680 um) had moved
from route F's recorded figures by more than 2 %.

The release run
---------------

Release 1.0 is commit a2d6f7f. A clean clone of it, with ``build/`` linked to an empty cache
folder, ran ``make signoff SIGNOFF_FLAGS=--record`` from 16:55 to 19:58 (3 h 3 min), beside
the main build's runs. The tile came out identical to tile route 5 in every recorded figure,
and the top identical to route H: the netlist and DEF have the same SHA-256, and the SPEF
differs in its date line only. The steps and their verdicts:

================================ =========================================================
Step                             Result
================================ =========================================================
tile sign-off (``--record``)     SIGNOFF PASS, 27 checks; setup +2.6 ps, hold +6.2 ps,
                                 19.06 mW, IR 0.34 % and 0.38 %
top sign-off (``--record``)      SIGNOFF PASS, 29 checks; setup +25.5 ps at SS, hold
                                 +9.4 ps at FF, clock slew 25.7 ps at TT, IR 1.43 % on
                                 both rails, 310.9 mW at the workload, DRC clean in the
                                 283 sampled windows
``make flat-timing``             PASS, setup +3.9 ps (func SS), hold +8.6 ps (func FF)
``make correlation``             FAIL, up to 48.8 ps (SS broadcast lane), 43.3 ps on a hop
``make clocks``                  PASS, block 514.5 / 61.9 ps at SS, tile 163.1 / 26.5 ps,
                                 tile pins spread 18.6 ps
``make check-layout``            PASS, SLVT 2.1 % tile, 7.6 % top region, 2.3 % block
``make check-lanes-tile``        FAIL, 77 of 146 lanes leave M4
``make check-lanes-top``         stopped before it ran (see below); run again: PASS
``make scan-tile``, ``scan-top`` PASS, 32 tile segments, 16 chains of 2,956 to 2,973
``make xcheck``                  PASS
``make handoff``                 PASS, 18 views written and read back in 222 s
================================ =========================================================

``check-lanes-top`` and the top's sign-off evaluated the top's content stamps side by side,
and one removed the other's temporary file::

    mv: cannot stat 'build/yvetot_eq/stamps/synth.sha.new': No such file or directory

The check was run again in the same build after the top's sign-off had finished, and passed
(768 stubs and 9,225 lanes). Commit 21ec917 gives each evaluation a temporary file of its own.
Five of the 21 ``make clocks`` results (block shift at TT and FF, tile pins at SS, TT and FF)
were built by separate ``make`` calls on their own result files beside the run, with the same
rules, to save time; the run's own ``make clocks`` then found them up to date and summed all
21.

After it, ``signoff run --release`` ran on each level in the same clone: the tile's read
``SIGNOFF PASS yvetot_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt,
levels, faults`` and the top's ``SIGNOFF PASS yvetot_eq: 30 passed; not applicable: frozen,
antenna, rebuilt, faults``, each with ``record`` comparing its figures with those just
recorded.

The figures of both sign-offs are in ``runs/signoff.csv``.
