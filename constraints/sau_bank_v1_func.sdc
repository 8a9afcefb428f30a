# Bank partition, functional mode, budget version 1 (kept beside version 2, which the flow and sign-off read)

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
# Derate the register files by 10%, because their only Liberty view is typical.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets, version 1, from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Crossbar operations and reset in
set crossbar_inputs [get_ports {xb_* rst_n} -filter "direction == input"]
set_input_delay {*}$outside -max 440 $crossbar_inputs
set_input_delay {*}$outside -min 0 $crossbar_inputs

# Ready and returns out
set crossbar_outputs [get_ports {xb_* rt_*} -filter "direction == output"]
set_output_delay {*}$outside -max 500 $crossbar_outputs
set_output_delay {*}$outside -min 0 $crossbar_outputs

# L2 link
set link_inputs [get_ports l2_* -filter "direction == input"]
set link_outputs [get_ports l2_* -filter "direction == output"]
set_input_delay {*}$outside -max 680 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 680 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Scan ports, idle in this mode
set_input_delay {*}$outside -max 700 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 770 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
