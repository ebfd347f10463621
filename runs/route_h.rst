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
