# Top with a VDD strap on M5 inside the keep-out
# Level: sau
# Expect: keep-out supply nets below M8 1 \(VDD\)

read_db $::env(FLOW_ODB)
set block [ord::get_db_block]

# Add a short vertical strap to the VDD special wiring
set net [$block findNet VDD]
set swire [lindex [$net getSWires] 0]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M5] 170000 375000 170120 385000 STRIPE
puts "Case: added a VDD strap on M5 in the keep-out"

write_db $::env(FLOW_BAD_ODB)
