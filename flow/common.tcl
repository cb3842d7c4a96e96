# Shared set-up of the layout stages

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
source flow/$level.tcl

set_thread_count $::env(FLOW_THREADS)

# Kit cells
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L

# Keep registers and clock gates on LVT, and leave out the cells that the kit's flow bars
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
              SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DHL* DLL*}

# Read the abstracts and the slow corner
proc read_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    foreach lef $::env(FLOW_MACRO_LEFS) {
        read_lef $lef
    }
    read_libraries
}

proc read_libraries {} {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
    foreach lib $::env(FLOW_MACRO_LIBS) {
        read_liberty $lib
    }
    set_dont_use $::dont_use
}

# Reopen the checkpoint of an earlier stage
proc load_stage {name} {
    read_libraries
    read_db $::build/$name.odb
}

# Write the checkpoint of this stage
proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
    puts "saved $::build/$name.odb"
}

# Read the functional constraints and the wire estimates
proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source $::env(RC_SCRIPT)
}

# Route signals and clocks on the level's layers
proc set_layers {} {
    set_routing_layers -signal $::routing_layers -clock $::clock_routing_layers
}

# Stop on a gap in the constraints, such as an unconstrained endpoint
proc check_constraints {report} {
    check_setup -verbose > $report
    if {[file size $report] > 0} {
        puts [exec head -20 $report]
        error "constraints: check_setup reports gaps, see $report"
    }
    puts "constraints: check_setup is clean"
}

# Cell area in um2, taps and fillers left out
proc cell_area {} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDefUnits])}]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE}} continue
        if {[$master isBlock]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
    }
    return $area
}

# Core area in um2
proc core_area {} {
    set core [[ord::get_db_block] getCoreArea]
    set units [expr {double([[ord::get_db_block] getDefUnits])}]
    expr {[$core dx] * [$core dy] / $units / $units}
}

# Stripes left to the top's wires
source flow/stripes.tcl
