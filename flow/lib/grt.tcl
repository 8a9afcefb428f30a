# Global routing stage

source flow/lib/open.tcl
source flow/lib/corners.tcl
open_corner_stage cts

# Route with a track reserve of 15%, and let the detailed router clear what overflow remains
# The kit's 25% left the pack 105 overflows at its dense south pin edge.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.15
set reports $build/reports
file mkdir $reports
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/grt_congestion.rpt -allow_congestion -verbose

# Repair on routed parasitics unless the level skips it
if {![info exists global_route_repair] || $global_route_repair} {
  # Repair slews and long wires on routed parasitics, and reroute what moved
  estimate_parasitics -global_routing
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt

  # Repair setup and hold on routed parasitics, and reroute what moved
  estimate_parasitics -global_routing
  if {[llength $setup_repair_options]} {
    repair_timing -setup {*}$setup_repair_options
  }
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $buffer_percent
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt
  check_placement -verbose
}

# Check antennas; the kit's LEF has no antenna rules, so this finds nothing to repair
check_antennas -report_file $reports/grt_antennas.rpt

global_connect
write_db $build/grt.odb

estimate_parasitics -global_routing
report_stage grt
