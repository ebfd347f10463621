source $::env(TILE_SETUP_TCL)

set block [ord::get_db_block]

# SCAN CHAINS

set segments [scan::stitch [tile::segments] $tile::lockup_master $tile::synchronizer_pattern]
foreach segment $segments {
    lassign $segment input output length tail
    utl::info FLW 930 [format "Segment %-16s to %-17s %4d flops." $input $output $length]
}
tile::global_connect

# FENCES

# The bands have shaped global placement. Repair, the clock tree and legalization add cells
# that belong to no band, so the fences go. The band extents stay as a property.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

tile::assert_constrained
