# Timing ECO stage: setup repair on the routed database, timed on extracted parasitics, then incremental routing
# A level without eco_setup_margin passes its routed database through unchanged.

source flow/lib/open.tcl
source flow/lib/corners.tcl
open_corner_stage route
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

if {![info exists eco_setup_margin]} {
  puts "ECO: none for this level"
  write_db $build/eco.odb
  exit
}

# Give the cut layers the kit's via resistances (those of its setRC.tcl) before extraction, as sign-off does. The
# technology LEF has none, so the extractor would take every via as a short.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Read the parasitics back for each corner: extraction in a session with two corners annotates only one of them
write_spef $build/eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_before.spef
}
sta::redirect_file_begin $reports/eco_before.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
sta::redirect_file_end
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note every instance's master, so that the cells that repair adds or resizes can be found afterwards
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

# Repair setup with the level's margin; hold is repaired only if the setup repair broke it
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
if {[sta::worst_slack_cmd min] < 0} {
  repair_hold
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "ECO: [llength $changed] cells added or resized"

# Legalize the changed cells only: every other placed cell is locked for the legalizer
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Take the wires off every net on a changed cell, and route them again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

write_db $build/eco.odb

# Timing after the ECO on parasitics extracted afresh
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_after.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
