# Detailed routing stage

source flow/lib/open.tcl
read_db $build/grt.odb
if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# Route, with a report of the markers every five iterations
set reports $build/reports
file mkdir $reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set route_options {}
if {[info exists route_iterations]} {
  lappend route_options -droute_end_iter $route_iterations
}
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$route_options

check_antennas -report_file $reports/route_antennas.rpt
write_db $build/route.odb
