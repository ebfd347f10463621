source $::env(TOP_FLOW)/setup.tcl
load_design $build/5_3_eco.odb

# FILLERS
# The filler must match the threshold implant of the cells beside it, so every flavour is offered.
set fillers {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
    error "check_placement finds $violations violations after filling"
}
global_connect
report_design_area

write_db $build/5_route.odb
