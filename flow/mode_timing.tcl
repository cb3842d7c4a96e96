# Timing of one mode on the final layout

source flow/common.tcl
source $::env(FLOW_MODE_SETTINGS)
load_corners $::env(FLOW_MODE_STAGE)
set mode $::env(FLOW_MODE)
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# Read the one extraction at every corner, as the final stage does
foreach corner {slow typical fast} {
    read_spef -corner $corner $::env(FLOW_MODE_SPEF)
}

# Time the built tree from this mode's constraints alone, so that the port budgets count from the mean
# clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_MODE_SDC)
set_propagated_clock [all_clocks]

# Write the constraints as the timer holds them
write_sdc $::env(FLOW_MODE_SDC_OUT)
puts "final: $::env(FLOW_MODE_SDC_OUT)"

# Report both corners and the endpoints that no constraint reaches
report_corners "final, $mode"
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
        > $reports/${mode}_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -digits 1 > $reports/${mode}_hold_$corner.rpt
}
check_setup -verbose -unconstrained_endpoints > $reports/${mode}_check_setup.rpt
set unconstrained 0
set channel [open $reports/${mode}_check_setup.rpt]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s+\S} $line]} {
        incr unconstrained
    }
}
close $channel
puts "final, $mode: $unconstrained unconstrained endpoints"
