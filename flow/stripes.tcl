# Stripe geometry

# Stripes of the top's east-west wires on the strap layer, as {low high} in DEF units: the given number of
# tracks, centred in each gap between two supply strap pairs
proc stripe_spans {layer_name tracks} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set units [$block getDefUnits]

    # Collect the straps across the block
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer || [$box isVia]} continue
                if {[$box getDX] <= [$box getDY]} continue
                lappend straps [list [$box yMin] [$box yMax]]
            }
        }
    }
    set straps [lsort -integer -index 0 -unique $straps]

    # Take the gaps wider than a pair's own spacing
    set grid [[$block findTrackGrid $layer] getGridY]
    set pitch [expr {[lindex $grid 1] - [lindex $grid 0]}]
    set spans {}
    set previous ""
    foreach strap $straps {
        if {$previous ne "" && [lindex $strap 0] - $previous > ($tracks + 4) * $pitch} {
            set centre [expr {($previous + [lindex $strap 0]) / 2.0}]
            set first [expr {round(($centre - [lindex $grid 0]) / double($pitch) - ($tracks - 1) / 2.0)}]
            set low [expr {[lindex $grid 0] + $first * $pitch - $pitch / 2}]
            lappend spans [list $low [expr {$low + $tracks * $pitch}]]
        }
        if {$previous eq "" || [lindex $strap 1] > $previous} {
            set previous [lindex $strap 1]
        }
    }
    return $spans
}
