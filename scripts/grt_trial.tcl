# Global-route trial: one set of per-layer track reserves on a level's clock-tree database, for the reserve
# trials in runs/second_pass.rst and runs/throughput_repairs.rst. ADJ lists layers and reserves, OUT names the
# report files; NO_PIN_ACCESS skips pin access, WRITE keeps the database, and TIMING reports slack on the routed
# parasitics before any repair. Example, from the repository's root:
#   FLOW_LEVEL=sau_pack FLOW_BUILD=build/flow/sau_pack FLOW_BUILD_ROOT=build/flow FLOW_THREADS=2 NO_PIN_ACCESS=1 \
#     ADJ="M2 0.3 M3 0.25 M4 0.15 M5 0.1 M6 0.1" OUT=build/trial/pack_d openroad -exit -no_init scripts/grt_trial.tcl
source flow/lib/open.tcl
source flow/lib/corners.tcl
open_corner_stage cts
foreach {layer value} $::env(ADJ) { set_global_routing_layer_adjustment $layer $value }
if {![info exists ::env(NO_PIN_ACCESS)]} { pin_access }
global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $::env(OUT).rpt
if {[info exists ::env(WRITE)]} { write_db $::env(OUT).odb }

# Report slack as the global-route stage reads it before its repair
if {[info exists ::env(TIMING)]} {
  estimate_parasitics -global_routing
  reread_flow_constraints
  puts [format "Trial: setup %.1f ps and TNS %.1f ps at SS, hold %.1f ps at FF" [sta::worst_slack -max -corner slow] \
    [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
  report_checks -corner slow -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 \
    > $::env(OUT)_ends.txt
  report_clock_skew -setup -digits 1
}
