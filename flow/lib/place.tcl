# Placement stage

source flow/lib/open.tcl
open_stage global_place
estimate_parasitics -placement

# Repair slew, capacitance, fanout and setup, then the slews that setup repair leaves
repair_design
repair_timing -setup -repair_tns 100
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supplies of the cells that repair added
global_connect

write_db $build/place.odb

# Report timing, design rules and area
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
sta::redirect_file_begin $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
sta::redirect_file_end
sta::redirect_file_begin $reports/place_summary.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
sta::redirect_file_end

# Estimate congestion by a global route that is not kept
tee -file $reports/place_congestion.rpt {global_route -allow_congestion -congestion_iterations 10 -verbose}
sta::redirect_file_begin $reports/place_route_estimate.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
sta::redirect_file_end
