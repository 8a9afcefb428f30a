# Final stage: fill, netlist, parasitics and reports

source flow/lib/open.tcl
source flow/lib/corners.tcl
open_corner_stage route

# Fill every free site, so that the wells and rails run unbroken; no decap, which could break spacing to wires
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect

# Write the database and DEF before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v

# Extract, and report timing at both corners on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
report_stage final
check_antennas -report_file $build/reports/final_antennas.rpt
