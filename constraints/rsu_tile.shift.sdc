# Lane tile, scan shift (ps, fF)

# Core clock at 200 MHz
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# Nothing is held in this mode. scan_en is timed from its port to every load, the scan flops' enables, the
# clock gates' test enables, the scan output gates and the reset synchronizers' gating, so that it settles
# within the shift cycle wherever it goes. Each scan flop is timed from both its data and its scan input.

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
