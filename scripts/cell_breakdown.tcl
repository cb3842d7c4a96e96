# Cell breakdown by purpose

set database $::env(BREAKDOWN_DB)
set report $::env(BREAKDOWN_REPORT)
if {![file exists $database]} {
    puts "breakdown: ERROR $database is missing"
    exit 2
}
read_db $database
set block [ord::get_db_block]

# Purpose of an instance, from its master and the prefix that each step gives its cells
proc purpose {inst} {
    set name [$inst getName]
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock]} {
        return macros
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
        return physical
    }
    switch -regexp -- $name {
        {^spare_} { return spares }
        {^eco_[0-9]} { return "engineering change" }
        {^hold[0-9]} { return "hold buffers" }
        {^port_delay_} { return "input port delays" }
        {^(clkbuf|clkload|clkinv|cts|delaybuf|split_clk)} { return "clock tree" }
        {_clock_delay_} { return "clock tree" }
        {^(input|output)[0-9]} { return "port buffers" }
        {^(load_slew|max_length|max_cap|fanout|wire)[0-9]} { return "electrical repair" }
        {^(rebuffer|split|clone|gate_clone|remap|sizeup|pinswap)[0-9]} { return "setup repair" }
        {^scan_out_(gate|buffer)} { return "scan outputs" }
    }
    if {[$master isSequential] || [regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} $cell]} {
        return "registers and gates from synthesis"
    }
    return "logic from synthesis"
}

# Endpoint class of a hold buffer chain: follow buffers to the first pin that is not one
proc hold_endpoint {inst} {
    set seen 0
    while {$seen < 200} {
        incr seen
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            return "unconnected"
        }
        set net [$output getNet]
        set next ""
        set classes {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[regexp {^hold[0-9]} [$load getName]]} {
                set next $load
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set master [$load getMaster]
            if {[$master isBlock]} {
                lappend classes "[expr {[regexp {^fakeram} [$master getName]] ? {SRAM} : {tile}}] input"
            } elseif {$pin eq "SI"} {
                lappend classes "scan input of a register"
            } elseif {$pin eq "D"} {
                lappend classes "data input of a register"
            } else {
                lappend classes "other logic"
            }
        }
        foreach bterm [$net getBTerms] {
            lappend classes "output port"
        }
        if {[llength $classes]} {
            return [lindex [lsort -unique $classes] 0]
        }
        if {$next eq ""} {
            return "no load"
        }
        set inst $next
    }
    return "chain too long"
}

# Driver class at the head of a hold buffer's chain: walk back through hold buffers
proc hold_start {inst} {
    set seen 0
    while {$seen < 200} {
        incr seen
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return "unconnected"
        }
        set net [$input getNet]
        if {[llength [$net getBTerms]]} {
            return "input port"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return "no driver"
        }
        if {[regexp {^hold[0-9]} [$driver getName]]} {
            set inst $driver
            continue
        }
        if {[regexp {^(input[0-9]|port_delay_)} [$driver getName]]} {
            return "input port"
        }
        set master [$driver getMaster]
        if {[$master isBlock]} {
            return "[expr {[regexp {^fakeram} [$master getName]] ? {SRAM} : {tile}}] output"
        }
        if {[$master isSequential] || [regexp {^(SDF|DFF|ASYNC)} [$master getName]]} {
            return "register output"
        }
        return "logic"
    }
    return "chain too long"
}

# Count every instance
set counts [dict create]
set areas [dict create]
set hold_ends [dict create]
set hold_starts [dict create]
foreach inst [$block getInsts] {
    set group [purpose $inst]
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    dict incr counts $group
    dict set areas $group [expr {[dict exists $areas $group] ? [dict get $areas $group] + $area : $area}]
    if {$group eq "hold buffers"} {
        dict incr hold_ends [hold_endpoint $inst]
        dict incr hold_starts [hold_start $inst]
    }
}

# Write the table
set out [open $report w]
puts $out [format "%-36s %8s %12s" "purpose" "cells" "area um2"]
set total_cells 0
set total_area 0.0
foreach group [lsort [dict keys $counts]] {
    puts $out [format "%-36s %8d %12.1f" $group [dict get $counts $group] [dict get $areas $group]]
    if {$group ne "physical" && $group ne "macros"} {
        incr total_cells [dict get $counts $group]
        set total_area [expr {$total_area + [dict get $areas $group]}]
    }
}
puts $out [format "%-36s %8d %12.1f" "standard cells without physical" $total_cells $total_area]
puts $out ""
puts $out "hold buffers by the pin that their chain ends on"
foreach end [lsort [dict keys $hold_ends]] {
    puts $out [format "  %-34s %8d" $end [dict get $hold_ends $end]]
}
puts $out "hold buffers by the driver at the head of their chain"
foreach start [lsort [dict keys $hold_starts]] {
    puts $out [format "  %-34s %8d" $start [dict get $hold_starts $start]]
}
close $out
puts "breakdown: wrote $report from $database"
