# Parasitics of the routed database for the timing ECO, or of the database FLOW_ECO_EXTRACT into FLOW_ECO_SPEF
# (the top's ECO rounds), in a session of its own, because extraction drops the router's patches from the
# database it works on

source flow/lib/open.tcl
set extract_odb route.odb
set extract_spef eco_before.spef
if {[info exists ::env(FLOW_ECO_EXTRACT)]} {
  set extract_odb $::env(FLOW_ECO_EXTRACT)
  set extract_spef $::env(FLOW_ECO_SPEF)
}
read_db $build/$extract_odb

# Give the cut layers the kit's via resistances (those of its setRC.tcl), as sign-off does
# The technology LEF has none, so the extractor would take every via as a short.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# Extract and write the parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$extract_spef
