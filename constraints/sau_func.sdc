# Top level, functional mode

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
# Derate the descriptor table by 10%, because its only Liberty view is typical.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Requests in, ready out
set request_inputs [get_ports {req_* rst_n} -filter "direction == input"]
set_input_delay {*}$outside -max 470 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max 530 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# Returns out, ready in
set_output_delay {*}$outside -max 530 [get_ports ret_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports ret_* -filter "direction == output"]
set_input_delay {*}$outside -max 470 [get_ports ret_ready]
set_input_delay {*}$outside -min 0 [get_ports ret_ready]

# L2 links
set link_inputs [get_ports l2_* -filter "direction == input"]
set link_outputs [get_ports l2_* -filter "direction == output"]
set_input_delay {*}$outside -max 640 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 640 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Scan ports, idle in this mode
set_input_delay {*}$outside -max 470 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 530 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
