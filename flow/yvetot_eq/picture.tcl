set stage $::env(TOP_PICTURE)
read_db $::env(TOP_BUILD)/$stage.odb

# VIEW
# A wide block, so the picture is fixed in width and the supply straps are hidden.
gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
if {$stage eq "3_place"} {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Regions" visible true
    set name 3_place
} else {
    # Routed, the fillers would hide the channels' cells, and M8 and M9 carry only supply.
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/M8" visible false
    gui::set_display_controls "Layers/M9" visible false
    gui::set_display_controls "Layers/V8" visible false
    set name 5_route
}
# Offscreen, save_image needs the area spelled out.
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
save_image -area [list 0 0 $width $height] -width 3000 $::env(TOP_BUILD)/$name.png

# WEST END
save_image -area [list 0 0 [expr {2 * $height / 3}] $height] -width 2000 $::env(TOP_BUILD)/${name}_west.png

foreach picture [list $name.png ${name}_west.png] {
    if {![file exists $::env(TOP_BUILD)/$picture]} {
        error "no picture $picture"
    }
}
