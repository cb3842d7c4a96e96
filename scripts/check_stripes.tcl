# Stripe alignment check

source flow/colugo_rsu.tcl
set failures 0

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(CHECK_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set layer [[ord::get_db_tech] findLayer M6]
puts "check_stripes: [$block getName] from $::env(CHECK_DEF)"

# Find the lowest VSS strap of the top on M6
set top_strap ""
foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer || [$box isVia] || [$box getDX] <= [$box getDY]} continue
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$top_strap eq "" || $centre < $top_strap} {
            set top_strap $centre
        }
    }
}
if {$top_strap eq ""} {
    puts "FAIL stripes: the top has no VSS strap on M6"
    exit 1
}

# Find the lowest VSS strap of the tile, which is its supply pin
set master [[ord::get_db] findMaster $tile_master]
set tile_strap ""
foreach mpin [[$master findMTerm VSS] getMPins] {
    foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} continue
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$tile_strap eq "" || $centre < $tile_strap} {
            set tile_strap $centre
        }
    }
}
if {$tile_strap eq ""} {
    puts "FAIL stripes: $tile_master has no VSS pin on M6"
    exit 1
}
puts [format "check_stripes: top VSS strap at %.3f um, tile VSS strap %.3f um above its edge, pitch %.3f um" \
    [expr {$top_strap / $units}] [expr {$tile_strap / $units}] $m6_pitch]

# Every tile must stand a whole number of strap pitches off the top's straps
set pitch [expr {round($m6_pitch * $units)}]
set tiles 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    incr tiles
    if {[$inst getOrient] ne "R0"} {
        puts "FAIL stripes: [$inst getName] is [$inst getOrient], the straps are checked for R0 only"
        incr failures
        continue
    }
    set offset [expr {[lindex [$inst getLocation] 1] + $tile_strap - $top_strap}]
    set rest [expr {$offset % $pitch}]
    if {$rest != 0} {
        puts [format "FAIL stripes: %s stands %.3f um off the top's M6 straps, %.3f um from a whole pitch" \
            [$inst getName] [expr {$offset / $units}] [expr {min($rest, $pitch - $rest) / $units}]]
        incr failures
    } else {
        puts [format "pass stripes: %s on the top's M6 straps, %d pitches up" [$inst getName] [expr {$offset / $pitch}]]
    }
}
if {$tiles != $tile_columns * $tile_rows} {
    puts "FAIL stripes: $tiles tiles, the floorplan has [expr {$tile_columns * $tile_rows}]"
    incr failures
}
if {$failures} {
    puts "check_stripes: FAIL, $failures failures"
    exit 1
}
puts "check_stripes: every tile on the top's M6 straps"
