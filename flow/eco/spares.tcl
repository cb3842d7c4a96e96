# Spare cells

# Cells of one cluster, all LVT. ASAP7 has no two-input mux, so the AO22 with one of the inverters on its
# select serves as one. The flop is a plain one, which no scan step takes for a chain flop.
set spare_mix {
    {INVx1_ASAP7_75t_L 2} {BUFx2_ASAP7_75t_L 1} {NAND2x1_ASAP7_75t_L 2} {NOR2x1_ASAP7_75t_L 1}
    {AOI21x1_ASAP7_75t_L 1} {OAI21x1_ASAP7_75t_L 1} {XOR2x1_ASAP7_75t_L 1} {XNOR2x1_ASAP7_75t_L 1}
    {AO22x1_ASAP7_75t_L 1} {DFFHQNx1_ASAP7_75t_L 1}
}

# Distance from its grid point within which a spare is placed clear of the wires, in um
set spare_clear_reach 6.0

# Add spare clusters to an opened, placed design and return the number of cells added. Regions are
# {x0 y0 x1 y1} boxes in um, each cut into equal cells of about the pitch {x y}, with a cluster at the
# centre of each. The mix is a list of {master count}. Every cluster gets one tie-low cell that holds all
# of its inputs, and every name starts with the prefix.
proc add_spares {prefix pitch regions mix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set units [expr {double([$block getDefUnits])}]

    # Name the cells of one cluster by kind
    set members {}
    foreach entry $mix {
        lassign $entry name count
        set master [$db findMaster $name]
        if {$master eq "NULL" || ![regexp {^([A-Z0-9]+?)x} $name -> kind]} {
            error "spares: no cell $name in the libraries"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend members [list [string tolower $kind]_$index $master]
        }
    }
    set tie_master [$db findMaster $::tie_low_cell]
    if {$tie_master eq "NULL"} {
        error "spares: no tie cell $::tie_low_cell"
    }

    # Widest first, so that the flops find room next to the grid point, and the tie last
    set members [lsort -integer -decreasing -command {apply {{a b} {
        expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
    }}} $members]
    lappend members [list tielo_0 $tie_master]

    # Grid points of the regions
    set points {}
    foreach region $regions {
        lassign $region x0 y0 x1 y1
        set columns [expr {max(1, round(($x1 - $x0) / [lindex $pitch 0]))}]
        set rows [expr {max(1, round(($y1 - $y0) / [lindex $pitch 1]))}]
        set step_x [expr {($x1 - $x0) / $columns}]
        set step_y [expr {($y1 - $y0) / $rows}]
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                lappend points [list [expr {round(($x0 + ($column + 0.5) * $step_x) * $units)}] \
                    [expr {round(($y0 + ($row + 0.5) * $step_y) * $units)}]]
            }
        }
        puts [format "spares: region (%.3f %.3f) to (%.3f %.3f) um, %d x %d points %.2f x %.2f um apart, every place within %.2f um of one" \
            $x0 $y0 $x1 $y1 $columns $rows $step_x $step_y [expr {($step_x + $step_y) / 2}]]
    }

    # Lock every placed cell, so that legalization moves only the new ones
    set held [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set held $inst 1
            $inst setPlacementStatus LOCKED
        }
    }
    puts "spares: [dict size $held] placed cells locked"

    # Map the rows: what is taken on each, and the fillers that may give way
    set row_height 0
    set row_spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
        set row_height [$box dy]
    }
    set row_ys [lsort -integer [dict keys $row_spans]]
    set taken [dict create]
    set fillers [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] low bottom high top
        if {[[$inst getMaster] getName] in $::fill_cells} {
            dict lappend fillers $bottom [list $low $high $inst]
            continue
        }
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set low [expr {$low - [$halo xMin]}]
            set bottom [expr {$bottom - [$halo yMin]}]
            set high [expr {$high + [$halo xMax]}]
            set top [expr {$top + [$halo yMax]}]
        }
        foreach y [covered_rows $row_ys $row_height $bottom $top] {
            dict lappend taken $y [list $low $high]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        foreach y [covered_rows $row_ys $row_height [$box yMin] [$box yMax]] {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }

    # Map the signal wires on the two lowest routing layers, vias from them included. A cell under such
    # wires may find no way into its pins unless the router moves them, so a spot clear of them is taken
    # where one lies within the clear reach of the grid point.
    set margin [expr {2 * [lindex [dict get $row_spans [lindex $row_ys 0]] 0 2]}]
    set wired [dict create]
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        $walker begin [$net getWire]
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [$via getBottomLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getRoutingLevel] > 2} continue
            foreach y [covered_rows $row_ys $row_height [$shape yMin] [$shape yMax]] {
                dict lappend wired $y [list [expr {[$shape xMin] - $margin}] [expr {[$shape xMax] + $margin}]]
            }
        }
    }
    set clear_reach [expr {round($::spare_clear_reach * $units)}]

    # Number the clusters on from those of an earlier call
    set cluster 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string equal -length [string length $prefix] $prefix $name] &&
            [regexp {^(\d+)_tielo_0$} [string range $name [string length $prefix] end] -> number]} {
            set cluster [expr {max($cluster, $number + 1)}]
        }
    }

    # Place each cluster in the free sites nearest its grid point, taking out the fillers there
    set first_cluster $cluster
    set clear 0
    set added 0
    set removed 0
    set farthest 0.0
    set kinds [dict create]
    foreach point $points {
        lassign $point grid_x grid_y
        set net [odb::dbNet_create $block ${prefix}${cluster}_low]
        $net setSigType SIGNAL
        set cells {}
        set reach 0
        foreach member $members {
            lassign $member role master
            set width [$master getWidth]
            set spot [nearest_free $row_spans $row_ys [list $taken $wired] $grid_x $grid_y $width $row_height]
            if {$spot ne "" && [lindex $spot 3] <= $clear_reach} {
                incr clear
            } else {
                set spot [nearest_free $row_spans $row_ys [list $taken] $grid_x $grid_y $width $row_height]
            }
            if {$spot eq ""} {
                error "spares: no room for ${prefix}${cluster}_$role near ([expr {$grid_x / $units}], [expr {$grid_y / $units}]) um"
            }
            lassign $spot x y orient cost
            set reach [expr {max($reach, $cost)}]

            # Clear the fillers under the new cell
            set kept {}
            foreach filler [expr {[dict exists $fillers $y] ? [dict get $fillers $y] : {}}] {
                lassign $filler low high inst
                if {$low < $x + $width && $high > $x} {
                    dict unset held $inst
                    odb::dbInst_destroy $inst
                    incr removed
                } else {
                    lappend kept $filler
                }
            }
            dict set fillers $y $kept
            dict lappend taken $y [list $x [expr {$x + $width}]]

            set inst [odb::dbInst_create $block $master ${prefix}${cluster}_$role]
            dict incr kinds [$master getName]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend cells $inst
        }

        # Hold every input of the cluster low, the flop's clock and data too, and leave the outputs open
        set tie [lindex $cells end]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        foreach inst [lrange $cells 0 end-1] {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $net
                }
            }
        }
        foreach inst $cells {
            $inst setDoNotTouch 1
        }
        $net setDoNotTouch 1
        incr added [llength $cells]
        set farthest [expr {max($farthest, $reach / $units)}]
        puts [format "spares: cluster %d at (%.3f, %.3f) um, %d cells within %.2f um of it" $cluster \
            [expr {$grid_x / $units}] [expr {$grid_y / $units}] [llength $cells] [expr {$reach / $units}]]
        incr cluster
    }

    # Legalize the new cells alone, then give the others back their status
    detailed_placement
    foreach inst [dict keys $held] {
        $inst setPlacementStatus PLACED
    }
    dict for {name count} $kinds {
        puts "spares: $count $name"
    }
    puts [format "spares: %d clusters, %d cells added, %d of them clear of wires, %d fillers removed, every cell within %.2f um of its grid point" \
        [expr {$cluster - $first_cluster}] $added $clear $removed $farthest]
    return $added
}

# Bottom edges of the rows that a box covers
proc covered_rows {row_ys row_height low high} {
    set found {}
    set first [lsearch -bisect -integer $row_ys [expr {$low - $row_height + 1}]]
    for {set index [expr {max(0, $first)}]} {$index < [llength $row_ys]} {incr index} {
        set y [lindex $row_ys $index]
        if {$y >= $high} break
        if {$y + $row_height > $low} {
            lappend found $y
        }
    }
    return $found
}

# Free spot for a cell of this width nearest a point, by distance from the cell's centre, as
# {x y orient distance}; rows are tried outwards and the search ends once a row lies further off than
# the best spot found
proc nearest_free {row_spans row_ys maps point_x point_y width row_height} {
    set order {}
    foreach y $row_ys {
        lappend order [list [expr {abs($y + $row_height / 2 - $point_y)}] $y]
    }
    set best ""
    set best_cost 0
    foreach entry [lsort -integer -index 0 $order] {
        lassign $entry rise y
        if {$best ne "" && $rise >= $best_cost} break
        set busy {}
        foreach map $maps {
            if {[dict exists $map $y]} {
                lappend busy {*}[dict get $map $y]
            }
        }
        set busy [lsort -integer -index 0 $busy]
        foreach span [dict get $row_spans $y] {
            lassign $span row_low row_high site orient
            set start $row_low
            foreach interval [concat $busy [list [list $row_high $row_high]]] {
                lassign $interval low high
                set first [expr {$row_low + int(ceil(($start - $row_low) / double($site))) * $site}]
                set last [expr {$row_low + int(floor((min($low, $row_high) - $row_low) / double($site))) * $site}]
                if {$last - $first >= $width} {
                    set x [expr {$row_low + round(($point_x - $width / 2.0 - $row_low) / double($site)) * $site}]
                    set x [expr {min(max($x, $first), $last - $width)}]
                    set cost [expr {abs($x + $width / 2.0 - $point_x) + $rise}]
                    if {$best eq "" || $cost < $best_cost} {
                        set best [list $x $y $orient $cost]
                        set best_cost $cost
                    }
                }
                set start [expr {max($start, $high)}]
                if {$start >= $row_high} break
            }
        }
    }
    return $best
}
