# Power grid stage

source flow/lib/open.tcl
read_db $build/tap.odb

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the register files' M4 rails from the M5 straps
if {[llength $macros]} {
  define_pdn_grid -name register_files -voltage_domains CORE -macro -cells $macros \
    -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid register_files -layers {M4 M5}
}

# At the top, carry M7 straps over the partitions to their M6 pins, under an M8 and M9 mesh
# Cut pitches keep the V6 and V8 arrays at the spacing that the DRC deck wants.
if {[llength $hardened_blocks]} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $mesh_pitch -offset 2.7
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch [expr {2 * $mesh_pitch}] -offset 5.4
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch [expr {2 * $mesh_pitch}] -offset 5.4
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $hardened_blocks \
    -halo [lrepeat 4 $partition_halo] -grid_over_boundary
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# Check every supply net
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/pdn.odb
