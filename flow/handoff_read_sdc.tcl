# Fresh read of a delivered SDC

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# Read the constraints alone; the recipe fails on any message between the two marks
puts "handoff: reading $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
puts "handoff: read $::env(HANDOFF_SDC)"

# Summarize the gaps and the worst slacks on ideal wires
with_output_to_variable gaps { check_setup -verbose }
set summary [lsearch -all -inline -not -regexp [split $gaps \n] {^\s|^$}]
puts "handoff: check_setup [expr {[llength $summary] ? [join $summary {; }] : {clean}}]"
proc slack_text {value} {
    expr {abs($value) > 1e30 ? "none" : [format "%.1f" $value]}
}
puts "handoff: worst setup slack [slack_text [worst_slack -max]], worst hold slack [slack_text [worst_slack -min]]"

# List the unconstrained endpoints, which the recipe holds to the reasons in the constraints
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set endpoints [lmap line [lsearch -all -inline -regexp [split $unconstrained \n] {^\s+\S}] { string trim $line }]
puts "handoff: [llength $endpoints] unconstrained endpoints"
foreach endpoint $endpoints {
    puts "handoff: unconstrained $endpoint"
}
puts "handoff: read to the end"
puts $gaps
