# Lane tile, scan shift (ps, fF)

# Core clock at 200 MHz
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the scan enable high at its loads, so that every scan flop shifts from its scan input. The walk below
# follows scan_en through its buffers and inverters into the tiles and leaves out the clock gates' test
# enables: a timer that holds a clock gate's test enable at 1 passes no clock edge through the gate and leaves
# the gated flops untimed. The port then reaches only those test enables, which are timed from it.
set scan_enable_loads [dict create 0 {} 1 {}]
set scan_enable_nets [list [get_nets scan_en] 1]
while {[llength $scan_enable_nets]} {
    set next_nets {}
    foreach {net value} $scan_enable_nets {
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            if {[get_property $pin is_hierarchical]} {
                lappend next_nets [get_nets [get_full_name $pin]] $value
                continue
            }
            set cell [get_cells -of_objects $pin]
            set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            switch -glob [get_property $cell ref_name] {
                BUF* { lappend next_nets $output $value }
                INV* { lappend next_nets $output [expr {!$value}] }
                ICG* {}
                default { dict lappend scan_enable_loads $value $pin }
            }
        }
    }
    set scan_enable_nets $next_nets
}
foreach value {0 1} {
    if {[llength [dict get $scan_enable_loads $value]]} {
        # Hold this share of the scan enable's loads at the value that scan_en at 1 gives them
        set_case_analysis $value [dict get $scan_enable_loads $value]
    }
}

# Endpoints left unconstrained in this mode

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set core_inputs [all_inputs -no_clocks]
set core_outputs [all_outputs]

set_input_delay {*}$outside -max 2000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 2000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
