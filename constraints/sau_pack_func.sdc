# Pack partition, functional mode

# Clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Hold scan_en low, so that clock gates and scan flip-flops take their functional arcs.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets, version 1, from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Texels and reset in
set texel_inputs [get_ports {pk_in_* rst_n}]
set_input_delay {*}$outside -max 460 $texel_inputs
set_input_delay {*}$outside -min 0 $texel_inputs

# Packed texels out
set_output_delay {*}$outside -max 570 [get_ports pk_out_*]
set_output_delay {*}$outside -min 0 [get_ports pk_out_*]

# Scan ports, idle in this mode
set_input_delay {*}$outside -max 770 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 830 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
