# Lane tile, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the scan enable low: the scan flops take their functional data input.
set_case_analysis 0 [get_ports scan_en]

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

# Inputs: 889 - 25 - 390 leaves 474 ps inside, for at most 450 ps of logic and the register's setup.
set_input_delay {*}$outside -max 390 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs

# Outputs come straight from a register: 889 - 25 - 714 leaves 150 ps for clock-to-output and a buffer to the pin.
set_output_delay {*}$outside -max 714 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
