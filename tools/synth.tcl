# Synthesis script

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, standard cells first so that their units (ps, fF) rule
read_liberty {*}$::env(SYNTH_LIBS)
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef {*}$::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the RTL by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL, macros and hardened blocks as boxes
set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOX) {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)
link_design

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Write the netlist and its reports
write_netlist $out/synth.v
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
