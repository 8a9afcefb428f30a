# Netlist of a placed level

read_db $::env(SCAN_ODB)

# Write every cell with a function, leaving out taps, fillers and decaps
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
puts "scan: wrote $::env(SCAN_NETLIST) from $::env(SCAN_ODB)"
