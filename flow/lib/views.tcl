# Partition views for the top, one corner a session

source flow/lib/open.tcl
set kit_corner $::env(FLOW_CORNER)
source $platform_dir/liberty_suppressions.tcl
foreach flavor $flavors {
  foreach file [liberty_files $kit_corner $flavor] {
    read_liberty $file
  }
}
foreach macro $macros {
  read_liberty [macro_liberty $macro]
}
read_db $build/final.odb

# Read the constraints without the driving cells, which the model would add into every arc, and with scan_en
# free, so that the model holds the scan paths that shift mode times at the top
set views $build/views
file mkdir $views
set channel [open constraints/${design}_func.sdc]
set constraints [regsub -all -line {^(set_driving_cell|set_case_analysis) .*$} [read $channel] {}]
close $channel
set channel [open $views/views.sdc w]
puts $channel $constraints
close $channel
set ::clock_tree_built 1
read_sdc $views/views.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# Model the partition at this corner, with the clock's source latency left to the top
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$kit_corner -cell_name $design $views/${design}_$kit_corner.lib

# Write the abstract once, with the slow corner
if {$kit_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  file copy -force $build/scan_chains.txt $views/scan_chains.txt
}
