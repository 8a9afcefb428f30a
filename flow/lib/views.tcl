# Partition views for the top

source flow/lib/open.tcl
open_stage place
estimate_parasitics -placement

# Write the abstract and the slow-corner timing model
file mkdir $build/views
write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
write_timing_model -library_name ${design}_SS -cell_name $design $build/views/$design.lib

# Drop the model's clock tree path arcs, which before the tree is built hold the delay of the unbuffered clock net
set channel [open $build/views/$design.lib]
set model [read $channel]
close $channel
set dropped [regsub -all {\n\s*timing\(\) \{\n\s*timing_sense : positive_unate;\n\s*timing_type : (min|max)_clock_tree_path;\n\s*cell_rise\(scalar\) \{\n[^\}]*\}\n\s*cell_fall\(scalar\) \{\n[^\}]*\}\n\s*\}} $model "" model]
set channel [open $build/views/$design.lib w]
puts -nonewline $channel $model
close $channel
puts "Views: dropped $dropped clock tree path arcs"

# Keep the chain lengths with the views, for the top's scan stitching
file copy -force $build/scan_chains.txt $build/views/scan_chains.txt
