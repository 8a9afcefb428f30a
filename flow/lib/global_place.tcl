# Global placement stage

source flow/lib/open.tcl
source flow/lib/scan.tcl
open_stage pdn

# Place cells with timing and routability
global_placement -timing_driven -routability_driven -density $place_density

# Stitch scan chains by location
stitch_scan_chains $build/scan_chains.txt

# Connect the supplies of the cells that repair added
global_connect

write_db $build/global_place.odb
