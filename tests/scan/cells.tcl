yosys -import

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach family {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {LVT RVT SLVT} {
        set files [glob -nocomplain $kit/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib*]
        if {[llength $files] != 1} {
            error "expected one $family $vt Liberty file at TT in $kit, found [llength $files]"
        }
        read_liberty -ignore_miss_func [lindex $files 0]
    }
}

# The clock gates have only a statetable, which read_liberty drops with a warning.
# Their models are in clock_gates.v.
opt_clean -purge
write_verilog -noattr $::env(SCAN_CELLS)
