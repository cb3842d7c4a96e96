# Standard-cell power of one activity window

set top_netlist $::env(POWER_TOP_NETLIST)
set tile_netlist $::env(POWER_TILE_NETLIST)
set window $::env(POWER_WINDOW)
set saif $::env(POWER_SAIF)
set report $::env(POWER_REPORT)
set tile_module rsu_tile

proc stop {message} {
    puts "power: ERROR $message"
    exit 2
}

# Check the inputs before reading anything
set inputs [list $top_netlist $tile_netlist $saif $::env(POWER_SDC)]
foreach spef [concat $::env(POWER_TOP_SPEF) $::env(POWER_TILE_SPEF)] {
    lappend inputs $spef
}
foreach input $inputs {
    if {![file exists $input]} {
        stop "$input is missing"
    }
}
sta::set_thread_count $::env(POWER_THREADS)

# Read the typical corner and both netlists
foreach lib [concat $::env(POWER_LIBS) $::env(POWER_MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design colugo_rsu
puts "power: linked $top_netlist with $tile_netlist"
read_sdc $::env(POWER_SDC)

# Annotate the top's nets, then each tile's own nets
set tiles {}
foreach cell [get_cells -quiet u_tile*] {
    if {[get_property $cell ref_name] eq $tile_module} {
        lappend tiles [get_full_name $cell]
    }
}
if {[llength $tiles] != 8} {
    stop "the top has [llength $tiles] instances of $tile_module, not 8"
}
if {$::env(POWER_TOP_SPEF) ne ""} {
    read_spef $::env(POWER_TOP_SPEF)
}
if {$::env(POWER_TILE_SPEF) ne ""} {
    foreach tile $tiles {
        read_spef -path $tile $::env(POWER_TILE_SPEF)
    }
}
puts "power: parasitics of the top from '$::env(POWER_TOP_SPEF)', of the tiles from '$::env(POWER_TILE_SPEF)'"

# Read the window's activity
read_saif -scope $::env(POWER_SCOPE) $saif
puts "power: $window activity from $saif"
report_activity_annotation > $report.annotation
puts [exec cat $report.annotation]

# Report the groups and keep the standard cells: everything but macros and pads
report_power -digits 6 > $report.groups
puts [exec cat $report.groups]
set figures [dict create]
foreach line [split [exec cat $report.groups] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 6 && [lindex $words 0] in {Sequential Combinational Clock Macro Pad Total}} {
        foreach value [lrange $words 1 4] {
            if {![string is double -strict $value]} {
                stop "report line not understood: $line"
            }
        }
        dict set figures [lindex $words 0] [lindex $words 4]
    }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $figures $group]} {
        stop "report_power gave no $group line"
    }
}

# Split the standard cells between the tiles and the top's own cells
set tile_total 0.0
foreach tile $tiles {
    foreach cell [get_cells $tile/*] {
        set tile_total [expr {$tile_total + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
    }
}

set cells [expr {[dict get $figures Total] - [dict get $figures Macro] - [dict get $figures Pad]}]
set handle [open $report w]
puts $handle "window $window"
puts $handle "saif $saif"
puts $handle "standard_cells_w $cells"
puts $handle "tiles_w $tile_total"
puts $handle "top_own_w [expr {$cells - $tile_total}]"
dict for {group value} $figures {
    puts $handle "[string tolower $group]_w $value"
}
close $handle
puts [exec cat $report]
