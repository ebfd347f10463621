namespace eval limits {
    # TILE VIEWS

    # The top is signed off on the tile's Liberty views, so a view may differ by no more than
    # this from flat extracted timing on any path through a tile pin (Yvetot-EQ requirements,
    # Targets).
    variable view_error_ps 10.0

    # CLOCK TREES

    # Insertion delay from a tile's clk pin and from the block's, as the requirements set them
    variable tile_insertion_ps 350.0
    variable block_insertion_ps 595.0

    # Paths between abutted tiles carry almost no logic, so skew must stay small on both levels.
    variable tile_skew_ps 80.0
    variable block_skew_ps 100.0

    # The balanced top tree of the design plan (Clock plan, Insertion budget) reaches every
    # tile clk pin within 401 ps of the block pin, the block's 595 ps less the routed tile's
    # 174 ps and 20 ps of spread, and the sixteen arrivals match at every corner.
    variable tile_pin_arrival_ps 401.0
    variable tile_pin_spread_ps 20.0
}
