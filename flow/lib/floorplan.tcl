# Floorplan stage

source flow/lib/open.tcl
source flow/lib/scan.tcl

# Link the synthesized netlist
read_physical_views
read_timing_views
read_verilog $build/synth.v
link_design $design
read_sdc constraints/${design}_func.sdc

# Remove the buffers that synthesis inserted, which repair sizes afresh
remove_buffers

# Swap in scan flip-flops
swap_scan_flops

# Outline, rows and tracks
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place macros, partitions and blockages, and set pin regions
set pin_regions {}
foreach {side patterns} $pin_sides {
  lappend pin_regions [dict get {west left east right north top south bottom} $side]:* $patterns
}
source flow/$level/floorplan.tcl

# Place pins against a rough placement of the cells
global_placement -skip_io -skip_nesterov_place -density $place_density
place_level_pins $pin_regions

# Unplace the cells again, since the rough placement served only the pins
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}

report_design_area
write_db $build/floorplan.odb
