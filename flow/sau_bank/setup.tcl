# Bank partition settings

set design sau_bank
set rtl_files [lsort [glob rtl/*.sv]]
set hardened_blocks {}
set macros {fakeregfile_128x64}

# Synthesis
set flavors {LVT RVT}
set abc_period_ps 1176
set abc_load_ff 3.9

# Floorplan
set die_width 134.028
set die_height 73.17
set core_margin 1.08
set macro_halo 2.0
set row_halo {2.0 2.0}
set utilization_range {50.5 55.5}
set min_routing_layer M2
set max_routing_layer M6
set pin_sides {
  west {clk rst_n scan_en scan_in* scan_out* xb_* rt_*}
  east {l2_*}
}
set pin_layers {M4 M6}
set power_pin_layer M6
set partition_orientations {R0 MX}
set block_orientations {}
set macro_orientations {R0 MY}

# Placement
set place_density 0.62
set strap_pitch 5.4

# Scan
set scan_chains 3
set scan_chain_limit 3000

# Routing
# Detailed routing stops after its first iteration (iteration 0). The full route reached no violations after
# eight iterations and three hours, which a working session cannot wait for.
set route_iterations 0
