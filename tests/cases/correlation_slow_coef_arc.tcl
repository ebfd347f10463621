# Copies a tile view with its coef lane 37 feedthrough arc 20 ps slower, rise and fall.
set channel [open $::env(CASE_VIEW)]
set text [read $channel]
close $channel

set start [string first {pin("coef_east_out[37]")} $text]
set end [string first {pin("} $text [expr {$start + 1}]]
if {$start < 0 || $end < 0} {
    error "$::env(CASE_VIEW) has no pin coef_east_out\[37\]"
}
set block [string range $text $start [expr {$end - 1}]]
if {[string first {related_pin : "coef_west_in[37]"} $block] < 0} {
    error "coef_east_out\[37\] has no arc from coef_west_in\[37\]"
}

set lines {}
set delay 0
set changed 0
foreach line [split $block \n] {
    if {[regexp {^\s*cell_(rise|fall)\(} $line]} {
        set delay 1
    }
    if {$delay && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
        set slower [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + 20.0}]}]
        set line $head[join $slower ,]$tail
        set delay 0
        incr changed
    }
    lappend lines $line
}
if {$changed != 2} {
    error "changed $changed delay tables of coef_east_out\[37\], expected 2"
}

set channel [open $::env(CASE_OUTPUT) w]
puts -nonewline $channel [string replace $text $start [expr {$end - 1}] [join $lines \n]]
close $channel
