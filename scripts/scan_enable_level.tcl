# Scan enable timing of one routed level

source scripts/scan_enable.tcl

set mode $::env(SCAN_ENABLE_MODE)
set corner $::env(SCAN_ENABLE_CORNER)
set directory $::env(SCAN_ENABLE_OUT)/$mode/$corner
set design $::env(SCAN_ENABLE_DESIGN)
set label "$design, $mode mode, $corner corner"

# Check every input before reading any
set inputs [concat $::env(SCAN_ENABLE_LIBS) [list $::env(SCAN_ENABLE_NETLIST) $::env(SCAN_ENABLE_SPEF) $::env(SCAN_ENABLE_SDC)]]
if {[llength $::env(SCAN_ENABLE_LIBS)] == 0} {
    puts "scan enable $mode $corner: ERROR no cell libraries"
    exit 2
}
foreach input $inputs {
    if {![file exists $input]} {
        puts "scan enable $mode $corner: ERROR $input is missing"
        exit 2
    }
}
file mkdir $directory
file delete $directory/results.txt

# Read the corner, the routed netlist and its extraction
foreach library $::env(SCAN_ENABLE_LIBS) {
    read_liberty $library
}
read_verilog $::env(SCAN_ENABLE_NETLIST)
link_design $design
read_spef $::env(SCAN_ENABLE_SPEF)

# Time the built tree from the mode's constraints
set ::clock_tree_built 1
read_sdc $::env(SCAN_ENABLE_SDC)
set_propagated_clock [all_clocks]

# Apply a bad input's own edits, where one is given
if {[info exists ::env(SCAN_ENABLE_EDIT)] && $::env(SCAN_ENABLE_EDIT) ne ""} {
    source $::env(SCAN_ENABLE_EDIT)
}

# Report the loads and write the verdict
set figures [scan_enable_report $mode $directory $label]
lassign [scan_enable_verdict $mode $figures] passed reason
set results [open $directory/results.txt w]
dict for {key value} $figures {
    puts $results "$key $value"
}
puts $results "passed $passed"
puts $results "reason $reason"
close $results
puts "scan enable $mode $corner: [expr {$passed ? "PASS" : "FAIL"}], $reason"
exit [expr {$passed ? 0 : 1}]
