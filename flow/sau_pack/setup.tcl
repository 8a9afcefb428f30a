# Pack partition settings

set design sau_pack
set rtl_files [lsort [glob rtl/*.sv]]
set hardened_blocks {}
set macros {}

# Synthesis
set flavors {LVT RVT}
set abc_period_ps 1176
set abc_load_ff 3.9

# Floorplan
set die_width 157.032
set die_height 37.8
set core_margin 1.08
set macro_halo 2.0
set row_halo {2.0 2.0}
set utilization_range {55.5 60.5}
set min_routing_layer M2
set max_routing_layer M6
set pin_sides {
  south {*}
}
set pin_layers {M3 M5}
# The pins keep to the part of the edge above the top's spine and the west end of u_bank0
set pin_span {1.0 80.0}
set power_pin_layer M6
set partition_orientations {R0 MY}
set block_orientations {}
set macro_orientations {}

# Placement
set place_density 0.66
set strap_pitch 5.4

# Scan
set scan_chains 2
set scan_chain_limit 3000

# Routing
# Detailed routing stops after its second iteration (iterations 0 and 1). The full route still had 2,217
# violations after six iterations and two and a half hours, each iteration taking 10 to 50 minutes.
set route_iterations 1
