# Colugo-RSU top, scan shift (ps, fF)

# Both clocks at 200 MHz. The tester drives ring_clk in phase with clk, so ring_clk is timed as a copy of
# clk, and scan_en, which both domains take, reaches the ring's registers within one shift cycle as it
# reaches the core's.
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_generated_clock -name ring_clk -source [get_ports clk] -divide_by 1 [get_ports ring_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Scan enable
# Nothing is held in this mode. scan_en is timed from its port to every load, the scan flops' enables, the
# clock gates' test enables, the scan output gates and the reset synchronizers' gating, so that it settles
# within the shift cycle wherever it goes. Each scan flop is timed from both its data and its scan input.

# Endpoints left unconstrained in this mode
#   unconstrained operand_desc\[(2[1-9]|3[01])\]: descriptor bits 31 to 21 are reserved and read by no logic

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

# Port groups: the ring ports and scan chain 19 are on ring_clk, the rest on clk
set ring_inputs [get_ports {ring_in_valid ring_in_data* scan_in[19]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[19]}]
set core_inputs [get_ports {operand_valid operand_data* operand_active* operand_segment* operand_desc* result_ready scan_en}]
set core_outputs [get_ports {operand_ready result_valid result_data* result_mask*}]
for {set bit 0} {$bit < 19} {incr bit} {
    lappend core_inputs [get_ports "scan_in\[$bit\]"]
    lappend core_outputs [get_ports "scan_out\[$bit\]"]
}

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Reset pins, each clocked by its own domain so that every input is clocked. The arrival is 0 and not
# counted from the tree, because the bound below ignores clock latency and would otherwise start late.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# The resets are asynchronous at their pins and enter through two-stage synchronizers, so they get a bound of
# one core period and no hold check.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Mode bits reach the core through synchronizers, and status and counters return by a request and acknowledge
# handshake, so both directions between the clocks' registers get a bound of one core period and no hold
# check. scan_en, which is clocked by clk, keeps its setup and hold checks into the ring's registers.
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 889 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks ring_clk]
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks ring_clk]
