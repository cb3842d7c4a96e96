# Colugo-RSU top, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Control ring clock, asynchronous to clk
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Hold the scan enable low: the scan flops take their functional data input.
set_case_analysis 0 [get_ports scan_en]

# Each tile gates its scan outputs with scan_en, which the tile's timing model does not show, so hold them
# at 0 here as the top's own gates are.
set_case_analysis 0 [get_pins u_tile*/scan_out*]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The scratchpad macro has only a typical view, so it gets twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 6.0 [get_ports {result_valid result_data* result_mask*}]
set_load 4.0 [get_ports {operand_ready ring_out_valid ring_out_data* scan_out*}]

# Port groups
set operand_inputs [get_ports {operand_valid operand_data* operand_active* operand_segment* operand_desc*}]
set operand_outputs [get_ports operand_ready]
set result_inputs [get_ports result_ready]
set result_outputs [get_ports {result_valid result_data* result_mask*}]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set bit 0} {$bit < 19} {incr bit} {
    lappend core_scan_inputs [get_ports "scan_in\[$bit\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$bit\]"]
}
set ring_scan_inputs [get_ports {scan_in[19]}]
set ring_scan_outputs [get_ports {scan_out[19]}]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Operand port, next to the operand collector
# Descriptor bits 31 to 21 are reserved and drive no logic, so the timer lists their ports as unconstrained.
#   unconstrained operand_desc\[(2[1-9]|3[01])\]: descriptor bits 31 to 21 are reserved and read by no logic
set_input_delay {*}$core_outside -max 355 $operand_inputs
set_input_delay {*}$core_outside -min 0 $operand_inputs
set_output_delay {*}$core_outside -max 355 $operand_outputs
set_output_delay {*}$core_outside -min 0 $operand_outputs

# Result port, towards the writeback crossbar
set_input_delay {*}$core_outside -max 445 $result_inputs
set_input_delay {*}$core_outside -min 0 $result_inputs
set_output_delay {*}$core_outside -max 445 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# Control ring
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports; chain 19 shifts on ring_clk
set_input_delay {*}$core_outside -max 445 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 445 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 445 $ring_scan_inputs
set_input_delay {*}$ring_outside -min 0 $ring_scan_inputs
set_output_delay {*}$ring_outside -max 445 $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0 $ring_scan_outputs

# Reset pins, each clocked by its own domain so that every input is clocked. The arrival is 0 and not
# counted from the tree, because the bound below ignores clock latency and would otherwise start late.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# The resets are asynchronous at their pins and enter through two-stage synchronizers, so they get a bound of
# one core period and no hold check.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Mode bits reach the core through synchronizers, and status and counters return by a request and acknowledge
# handshake, so both directions between the clocks get a bound of one core period and no hold check.
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
