# Flat timing of the routed top and tiles

set reports $::env(FLAT_REPORTS)
set started [clock milliseconds]

proc stop {message} {
    puts "flat timing: ERROR $message"
    exit 2
}

# Table over every session

proc read_results {file} {
    set results {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^(\S+) (.*)$} $line -> key value]} {
            close $channel
            error "unparsed line in $file: $line"
        }
        dict set results $key $value
    }
    close $channel
    return $results
}

proc fails {results side} {
    set counts [lmap kind {inside across top} { dict get $results ${side}_failing_$kind }]
    format "%d (%s)" [dict get $results ${side}_failing] [join $counts /]
}

proc fails_in_words {results side} {
    format "%d ends failing, %d inside a tile, %d across a tile boundary and %d at the top" \
        {*}[lmap key {failing failing_inside failing_across failing_top} { dict get $results ${side}_$key }]
}

if {[info exists ::env(FLAT_SUMMARY)]} {
    set table [open $::env(FLAT_SUMMARY) w]
    set passed 1
    set worst {}
    puts $table "Flat timing of the routed top with its tiles, one session per mode and corner (ps)"
    puts $table "Failing endpoints are split as inside a tile / across a tile boundary / at the top.\n"
    set row "%-6s %-6s %10s %12s %-22s %10s %12s %-22s %7s %8s"
    puts $table [format $row mode corner "setup WNS" "setup TNS" "setup fails" "hold WNS" "hold TNS" "hold fails" "time s" "peak GB"]
    set notes {}
    set scan_rows {}
    foreach session $::env(FLAT_SESSIONS) {
        lassign [split $session /] mode corner
        set file $reports/$mode/$corner/results.txt
        if {![file exists $file]} {
            puts $table [format "%-6s %-6s %s" $mode $corner "no results, see $reports/$mode/$corner/session.log"]
            set passed 0
            lappend worst "$mode $corner did not finish"
            continue
        }
        if {[catch {read_results $file} results]} {
            puts $table [format "%-6s %-6s %s" $mode $corner $results]
            set passed 0
            lappend worst "$mode $corner: $results"
            continue
        }
        puts $table [format $row $mode $corner \
            [dict get $results setup_wns_ps] [dict get $results setup_tns_ps] [fails $results setup] \
            [dict get $results hold_wns_ps] [dict get $results hold_tns_ps] [fails $results hold] \
            [dict get $results run_s] [dict get $results peak_gb]]
        foreach side {setup hold} {
            if {[dict get $results ${side}_wns_ps] < 0} {
                set passed 0
                lappend worst "$side [dict get $results ${side}_wns_ps] ps in $mode $corner with [fails_in_words $results $side]"
            }
        }
        if {![dict get $results scan_enable_passed]} {
            set passed 0
            lappend worst "scan_en in $mode $corner: [dict get $results scan_enable_reason]"
        }
        lappend scan_rows [format "%-6s %-6s %6s %9s %9s %10s %10s  %s" $mode $corner \
            [dict get $results scan_enable_loads] [dict get $results scan_enable_untimed_setup] \
            [dict get $results scan_enable_untimed_hold] [dict get $results scan_enable_setup_ps] \
            [dict get $results scan_enable_hold_ps] [expr {[dict get $results scan_enable_passed] ? "met" : "FAIL"}]]
        set channel [open $reports/$mode/$corner/session.log]
        set warnings [lsort -unique [regexp -all -inline {\[WARNING [A-Z]+-\d+\]} [read $channel]]]
        close $channel
        set note [dict get $results notes]
        if {[llength $warnings] > 0} {
            append note "; timer warnings [join [lmap warning $warnings { string range $warning 9 end-1 }] {, }]"
        }
        lappend notes [format "%-6s %-6s %s" $mode $corner $note]
    }
    if {[llength $scan_rows] > 0} {
        puts $table "\nscan_en from its port to every load (ps; untimed loads for setup and hold)\n"
        puts $table [format "%-6s %-6s %6s %9s %9s %10s %10s  %s" mode corner loads "untimed S" "untimed H" setup hold verdict]
        puts $table [join $scan_rows \n]
    }
    if {[llength $notes] > 0} {
        puts $table "\nNotes"
        puts $table [join $notes \n]
    }
    if {$passed} {
        puts $table "\nflat timing: PASS, every session meets setup and hold, and scan_en is timed and met in shift"
    } else {
        puts $table "\nflat timing: FAIL, [join $worst {; }]"
    }
    close $table
    puts [string trimright [exec cat $::env(FLAT_SUMMARY)]]
    exit [expr {$passed ? 0 : 1}]
}

# One session: a mode at a corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set sdc $::env(FLAT_SDC)
set libraries [concat $::env(FLAT_LIBS) $::env(FLAT_MACRO_LIBS)]
set session $reports/$mode/$corner
set tile_count 8
set path_kinds {inside across top}
set worst_shown 10

proc say {message} {
    puts "flat timing $::mode $::corner: $message"
}

# Check every input before reading any
if {[llength $::env(FLAT_LIBS)] == 0} {
    stop "no cell libraries for the $corner corner"
}
foreach input [concat $libraries [list $top_netlist $top_spef $tile_netlist $tile_spef $sdc]] {
    if {![file exists $input]} {
        stop "$input is missing"
    }
}
file mkdir $session
file delete $session/results.txt
sta::set_thread_count $::env(FLAT_THREADS)

# Read this corner alone; with several corners loaded, clock latencies mix them
foreach library $libraries {
    read_liberty $library
}

# Link the tile as its own netlist, not as its timing model. A layout session keeps the hierarchy only
# with -hier, which the plain timer does not take.
read_verilog $tile_netlist
read_verilog $top_netlist
if {[info commands ord::get_db] ne ""} {
    link_design -hier colugo_rsu
} else {
    link_design colugo_rsu
}
set tiles {}
foreach instance [get_cells u_tile*] {
    if {[get_property $instance ref_name] eq "rsu_tile"} {
        lappend tiles [get_full_name $instance]
    }
}
if {[llength $tiles] != $tile_count} {
    stop "the top holds [llength $tiles] rsu_tile instances, not $tile_count"
}
say "linked $top_netlist with $tile_netlist ([join $tiles {, }])"

# Tile of a pin, or empty at the top
proc tile_of {name} {
    if {[regexp {^([^/]+)/} $name -> head] && $head in $::tiles} {
        return $head
    }
    return ""
}

# Annotate the top's nets, then each tile's own nets
read_spef $top_spef
foreach tile $tiles {
    read_spef -path $tile $tile_spef
}
say "parasitics from $top_spef, and $tile_spef for each tile"

# Split the unannotated drivers into those with loads and outputs that drive nothing
report_parasitic_annotation -report_unannotated > $session/annotation.rpt
set channel [open $session/annotation.rpt]
set listed [split [string trim [read $channel]] \n]
close $channel
if {![regexp {^Found (\d+) unannotated drivers} [lindex $listed 0] -> unannotated]} {
    stop "unparsed annotation report $session/annotation.rpt"
}
set loaded {}
set unconnected 0
foreach line [lrange $listed 1 $unannotated] {
    set name [string trim $line]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        stop "unannotated driver $name is no pin of the design"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        incr unconnected
    } else {
        lappend loaded $name
    }
}
if {![regexp {^Found (\d+) partially unannotated drivers} [lindex $listed [expr {$unannotated + 1}]] -> partial]} {
    stop "unparsed annotation report $session/annotation.rpt"
}

# Count a tile as annotated only when none of its nets lacks parasitics
set missing [dict create {} 0]
foreach tile $tiles {
    dict set missing $tile 0
}
foreach name $loaded {
    dict incr missing [tile_of $name]
}
set annotated 0
foreach tile $tiles {
    if {[dict get $missing $tile] == 0} {
        incr annotated
    } else {
        say "$tile has [dict get $missing $tile] nets without parasitics"
    }
}
if {$annotated < $tile_count} {
    stop "$annotated of $tile_count tiles annotated"
}
set top_missing [dict get $missing {}]
say "$annotated tiles annotated; $top_missing top nets without parasitics, $partial partly annotated,\
    $unconnected outputs that drive nothing"

# Read the mode with its port budgets counted from the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
say "constraints from $sdc"

# Name every check, since each timer runs a different set without them
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks \
    > $session/check_setup.rpt
set channel [open $session/check_setup.rpt]
set findings [lsearch -all -inline -regexp [split [read $channel] \n] {^Warning: }]
close $channel

# Inside one tile, across a tile boundary, or at the top. A path's pins also hold its launch clock's tree,
# which enters every tile from the top, so only the data pins from startpoint to endpoint count.
proc path_kind {path_end} {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set from [tile_of $start]
    if {$from ne [tile_of $end]} {
        return across
    }
    set names [lmap pin [[$path_end path] pins] { get_full_name $pin }]
    set first [lsearch -exact $names $start]
    set last [lsearch -exact $names $end]
    if {$first < 0 || $last < 0} {
        stop "the path from $start to $end does not hold both pins"
    }
    foreach name [lrange $names [expr {min($first, $last)}] [expr {max($first, $last)}]] {
        if {[tile_of $name] ne $from} {
            return across
        }
    }
    expr {$from eq "" ? "top" : "inside"}
}

# Figures, failing ends by kind and the worst paths of each kind
set results [open $session/results.txt.part w]
puts $results "mode $mode"
puts $results "corner $corner"
foreach side {setup hold} delay {max min} {
    set wns [worst_slack -$delay]
    set tns [total_negative_slack -$delay]
    set violations [sta::endpoint_violation_count $delay]
    if {abs($wns) > 1e20} {
        stop "no $side paths are timed"
    }

    # Take the worst path of every endpoint
    set path_ends [find_timing_paths -path_delay $delay -group_path_count [sta::endpoint_count] -endpoint_path_count 1 \
        -sort_by_slack]
    if {[llength $path_ends] == 0} {
        stop "the $side report has no paths"
    }
    set seen {}
    set failing [dict create inside 0 across 0 top 0]
    set shown [dict create inside {} across {} top {}]
    set counted [dict create inside 0 across 0 top 0]
    foreach path_end $path_ends {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        if {[dict exists $seen $endpoint]} continue
        dict set seen $endpoint 1
        set kind [path_kind $path_end]
        dict incr counted $kind
        if {[get_property $path_end slack] < 0} {
            dict incr failing $kind
        }
        if {[llength [dict get $shown $kind]] < $worst_shown} {
            dict lappend shown $kind $path_end
        }
    }
    foreach kind $path_kinds {
        if {[dict get $counted $kind] == 0} {
            stop "the $side report has no paths of kind $kind"
        }
    }
    set classified [tcl::mathop::+ {*}[dict values $failing]]
    if {$classified != $violations} {
        stop "$side: $violations failing endpoints, but $classified found among the paths"
    }

    set report [open $session/${side}_paths.rpt w]
    puts $report "Flat $side paths, $mode mode, $corner corner: the $worst_shown worst endpoints of each kind"
    puts $report "among [dict size $seen] timed endpoints\n"
    foreach kind $path_kinds title {"Inside a tile" "Across a tile boundary" "At the top"} {
        puts $report "== $title: [dict get $failing $kind] failing of [dict get $counted $kind] endpoints\n"
        foreach path_end [dict get $shown $kind] {
            with_output_to_variable text [list sta::report_path_end $path_end]
            puts $report $text
        }
    }
    close $report

    puts $results [format "${side}_wns_ps %.1f" $wns]
    puts $results [format "${side}_tns_ps %.1f" $tns]
    puts $results "${side}_failing $violations"
    foreach kind $path_kinds {
        puts $results "${side}_failing_$kind [dict get $failing $kind]"
    }
    say [format "%s WNS %.1f ps, TNS %.1f ps, %d failing (%d inside a tile, %d across, %d at the top)" \
        $side $wns $tns $violations {*}[dict values $failing]]
}

# Time scan_en to each of its loads across the hierarchy
source scripts/scan_enable.tcl
set scan_figures [scan_enable_report $mode $session "colugo_rsu flat, $mode mode, $corner corner"]
lassign [scan_enable_verdict $mode $scan_figures] scan_passed scan_reason
dict for {key value} $scan_figures {
    puts $results "scan_enable_$key $value"
}
puts $results "scan_enable_passed $scan_passed"
puts $results "scan_enable_reason $scan_reason"
say "scan enable [expr {$scan_passed ? "PASS" : "FAIL"}], $scan_reason"

# Note what the timer left out, then the session's time and memory
set notes [list "$top_missing top nets without parasitics" "$partial partly annotated" \
    "$unconnected unannotated outputs that drive nothing"]
foreach finding $findings {
    lappend notes [string trimright [string range $finding 9 end] .]
}
puts $results "notes [join $notes {; }]"
puts $results [format "run_s %.0f" [expr {([clock milliseconds] - $started) / 1000.0}]]
set peak unknown
if {[file readable /proc/[pid]/status]} {
    set channel [open /proc/[pid]/status]
    regexp {VmHWM:\s+(\d+) kB} [read $channel] -> peak_kb
    close $channel
    set peak [format %.1f [expr {$peak_kb / 1048576.0}]]
}
puts $results "peak_gb $peak"
close $results
file rename -force $session/results.txt.part $session/results.txt
say "done in [expr {([clock milliseconds] - $started) / 1000}] s, peak $peak GB"
