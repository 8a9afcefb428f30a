# Global-route trial: one set of per-layer track reserves on a level's clock-tree database, for the reserve
# trials in runs/second_pass.rst. ADJ lists layers and reserves, OUT names the report files; NO_PIN_ACCESS skips
# pin access, and WRITE keeps the database. Example, from the repository's root:
#   FLOW_LEVEL=sau_pack FLOW_BUILD=build/flow/sau_pack FLOW_BUILD_ROOT=build/flow FLOW_THREADS=2 NO_PIN_ACCESS=1 \
#     ADJ="M2 0.3 M3 0.25 M4 0.15 M5 0.1 M6 0.1" OUT=build/trial/pack_d openroad -exit -no_init scripts/grt_trial.tcl
source flow/lib/open.tcl
source flow/lib/corners.tcl
open_corner_stage cts
foreach {layer value} $::env(ADJ) { set_global_routing_layer_adjustment $layer $value }
if {![info exists ::env(NO_PIN_ACCESS)]} { pin_access }
global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $::env(OUT).rpt
if {[info exists ::env(WRITE)]} { write_db $::env(OUT).odb }
