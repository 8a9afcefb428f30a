# Tap cell stage

source flow/lib/open.tcl
read_db $build/floorplan.odb

# Cut rows under macro halos and insert taps and end caps
lassign $row_halo halo_x halo_y
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo_x -halo_width_y $halo_y

write_db $build/tap.odb
