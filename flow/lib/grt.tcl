# Global routing stage

source flow/lib/open.tcl
source flow/lib/corners.tcl
open_corner_stage cts

# Route with the level's track reserve for each layer, 15% where it sets none, and let the detailed router clear
# what overflow remains. The kit's 25% on every layer left the pack 105 overflows at its dense south pin edge.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.15
if {[info exists route_layer_adjustments]} {
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
set reports $build/reports
file mkdir $reports
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/grt_congestion.rpt -allow_congestion -verbose

# Repair on routed parasitics unless the level skips it
if {![info exists global_route_repair] || $global_route_repair} {
  # Repair slews and long wires on routed parasitics, and reroute what moved
  # A margin of 10% on slew and capacitance: the partitions' first routes put up to 26 pins 5% over the slew limit
  estimate_parasitics -global_routing
  reread_flow_constraints
  repair_design -slew_margin 10 -cap_margin 10
  global_route -start_incremental
  detailed_placement {*}$legalize_options
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt

  # Repair setup and hold on routed parasitics, and reroute what moved
  estimate_parasitics -global_routing
  reread_flow_constraints
  if {[llength $setup_repair_options]} {
    repair_timing -setup {*}$setup_repair_options
  }
  repair_hold

  # Give hold from the input ports a wider margin. Their first flip-flops can sit far from the port buffer, and
  # global-route parasitics overstate such a wire's delay: in run bank-21, scan_in[1] into a table flip-flop read
  # +21.8 ps of hold at SS here and -5.4 ps after extraction, and l2_rsp_id[3] into u_link.tail_live +2.7 and
  # -5.7 ps at FF.
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
  repair_hold_at_loads 0 25 [all_inputs -no_clocks]
  set_dont_use $dont_use_cells

  # Repair slews again, because setup repair may take out buffers that the first pass put in: in run bank-21 it
  # left 90 loads on one BUFx5, whose pins read 392 ps at SS after routing against the limit of 320
  repair_design -slew_margin 10 -cap_margin 10
  global_route -start_incremental
  detailed_placement {*}$legalize_options
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt
  check_placement -verbose
}

# Check antennas; the kit's LEF has no antenna rules, so this finds nothing to repair
check_antennas -report_file $reports/grt_antennas.rpt

global_connect
write_db $build/grt.odb

estimate_parasitics -global_routing
reread_flow_constraints
report_stage grt
