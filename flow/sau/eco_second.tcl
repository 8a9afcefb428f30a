# Second round of the top's ECO: what the first round's route leaves
#
# The first round (flow/sau/eco.tcl) repairs on the routed extraction, but it times the nets that its buffers
# make without parasitics, and its detailed route moves wires it did not touch. In run top-17 sign-off then read
# setup at -18.5 ps on one endpoint and one pin at 347 ps of slew, both on one net that the first round's slew
# buffering had made (wire23415, a BUFx2 on 35 fF). This round extracts the first round's routed database and
# judges it at sign-off's bars with the ECO's constraints. Where nothing fails it passes the database through;
# otherwise it repairs with the first round's moves and routes the changed nets again.

source flow/lib/open.tcl

# Extraction alone, in a session of its own (eco_extract below starts it)
if {[info exists ::env(FLOW_ECO_EXTRACT)]} {
  read_db $build/$::env(FLOW_ECO_EXTRACT)
  # The kit's via resistances (those of its setRC.tcl), as flow/lib/eco_parasitics.tcl gives them
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/$::env(FLOW_ECO_SPEF)
  exit
}

source flow/lib/corners.tcl
source flow/sau/eco_procs.tcl
open_corner_stage eco_first
set reports $build/reports
file mkdir $reports
eco_extract eco_first.odb eco_second_before.spef
eco_constraints
eco_report $reports/eco_second_before.rpt

# Judge the first round's result at sign-off's bars: setup and hold at zero, slew at the cells' 320 ps
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slew_pins [slew_violators 320]
puts [format "ECO: second round finds setup %.1f ps, hold %.1f ps, %d pins over 320 ps of slew" $setup $hold \
  [llength $slew_pins]]
if {$setup >= 0 && $hold >= 0 && ![llength $slew_pins]} {
  puts "ECO: nothing to repair; the first round's database passes through"
  file copy -force $build/eco_first.odb $build/eco.odb
  exit
}

# Repair as the first round does: larger drivers for slew, buffers where none mends a net, setup by
# threshold-voltage swaps and larger cells, hold with delay cells at load pins that repair leaves
eco_note_state
global_route -start_incremental
if {[llength [eco_resize_for_slew]]} {
  # The buffering's own wire model reads low (wire23415 above: 347 ps on extraction, 288 ps aimed at), so it aims
  # 30% below the limit
  repair_design -slew_margin 30 -cap_margin 10
  puts "ECO: [llength [slew_violators $eco_slew_target]] pins over the slew target after buffering"
}
repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap,sizeup {*}$setup_repair_options
repair_hold
eco_hold_cells_at_loads eco_second_hold
eco_report $reports/eco_second_repaired.rpt

eco_legalize
eco_strip_changed_wires $build/eco_second_changes.txt
global_route -end_incremental -congestion_report_file $reports/eco_second_congestion.rpt
detailed_route -output_drc $reports/eco_second_route_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_second_antennas.rpt
write_db $build/eco.odb
