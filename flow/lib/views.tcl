# Partition views for the top

source flow/lib/open.tcl
open_stage place
estimate_parasitics -placement

# Write the abstract and the slow-corner timing model
file mkdir $build/views
write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
write_timing_model -library_name ${design}_SS -cell_name $design $build/views/$design.lib

# Keep the chain lengths with the views, for the top's scan stitching
file copy -force $build/scan_chains.txt $build/views/scan_chains.txt
