# Final stage: fill, netlist, parasitics and reports

source flow/lib/open.tcl
source flow/lib/corners.tcl
open_corner_stage eco

# Fill every free site with fill of each threshold flavor, so that wells, implants and rails run unbroken
# Decap cells are left out, because cells added after routing can break spacing to wires.
set fillers {}
foreach flavor $flavors {
  lappend fillers FILLER_ASAP7_75t_[flavor_tag $flavor] FILLERxp5_ASAP7_75t_[flavor_tag $flavor]
}
filler_placement $fillers
check_placement -verbose
global_connect

# Rename any net that shares an instance's name, which a Verilog module does not allow
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# Rename any net that has a port's name but is not on that port, which the Verilog netlist would join to the port
# Scan stitching leaves such a net where a partition's scan output first drove a scan_out port.
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    $net rename [$net getName]_net
  }
}

# Write the database and DEF before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v

# Extract, and report timing at both corners on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
if {![file exists $build/final.spef] || [file size $build/final.spef] == 0} {
  error "extraction wrote no parasitics"
}

# Read the parasitics back for each corner: extraction in a session with two corners annotates only one, and the
# report then read the bank's setup 108 ps better than sign-off's
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
reread_flow_constraints
report_stage final
check_antennas -report_file $build/reports/final_antennas.rpt
