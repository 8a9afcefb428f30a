# Bank partition, functional mode, budget version 2
#
# Version 2 is version 1 rebudgeted once from flat timing of run top-16 (the top, four banks and the pack with
# extracted parasitics), port group by port group; the floorplan document, section "Port budgets, version 2",
# gives the reason for each group. Only the link's control inputs change. Version 1 is kept as sau_bank_v1_func.sdc.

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

# Budgets, version 2, from the mean clock arrival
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

# L2 link: data inputs and outputs as in version 1
set link_controls [get_ports {l2_req_ready l2_rsp_valid l2_rsp_id*}]
set link_inputs [get_ports l2_rsp_data*]
set link_outputs [get_ports l2_* -filter "direction == output"]
set_input_delay {*}$outside -max 680 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 680 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# L2 link control inputs, version 2: 40 ps less for setup and 30 ps more for hold than version 1. Flat timing
# read -6.9 ps of setup and -9.4 ps of hold at these pins. The registers behind the link's head gate, which they
# reach, are clocked 34 to 41 ps before the top's reference register at SS (early arrival against late) and
# 60 ps after it at FF (late against early), since the two clock paths part at the clock port; and the top's hold
# repair put delay cells of up to 86 ps on their strip.
set_input_delay {*}$outside -max 720 $link_controls
set_input_delay {*}$outside -min -30 $link_controls

# Scan ports, idle in this mode
set_input_delay {*}$outside -max 700 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 770 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
