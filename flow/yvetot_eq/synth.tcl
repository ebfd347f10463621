yosys -import

set build $::env(TOP_BUILD)
set libraries $::env(TOP_LIBS_SLOW)
set dont_use {}
foreach pattern $::env(TOP_DONT_USE) {
    lappend dont_use -dont_use $pattern
}

# LIBRARIES
foreach library $libraries {
    read_liberty -lib $library
}

# RTL
# The tile is hardened on its own, so only its ports are read here.
read_verilog -sv -lib -I rtl $::env(TOP_TILE_RTL)
read_slang --top yvetot_eq -I rtl {*}$::env(TOP_RTL)
hierarchy -check -top yvetot_eq

# GENERIC SYNTHESIS
synth -top yvetot_eq -flatten -noabc
opt -purge
# Registers take the names of the nets they drive, so scripts and reports can find them.
yosys rename -wire {t:$_*DFF*}

# MAPPING
set sequential [lsearch -inline -glob $libraries *SEQ_[lindex $::env(TOP_VTS) 0]_*]
dfflibmap -liberty $sequential {*}$dont_use
opt
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach library $libraries {
    lappend liberty_args -liberty $library
}
abc -script $::env(TOP_ABC_SCRIPT) {*}$liberty_args {*}$dont_use -constr $build/abc.constr -D 903.5

# CLEANUP
setundef -zero
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert
tee -o $build/synth_stat.txt stat {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v
