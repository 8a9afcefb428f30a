# Parasitics of one of the top's ECO databases (FLOW_ECO_EXTRACT) into FLOW_ECO_SPEF, in a session of its own,
# because extraction drops the router's patches from the database it works on

source flow/lib/open.tcl
read_db $build/$::env(FLOW_ECO_EXTRACT)

# The kit's via resistances (those of its setRC.tcl), as flow/lib/eco_parasitics.tcl gives them; the technology
# LEF has none, so the extractor would take every via as a short
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$::env(FLOW_ECO_SPEF)
