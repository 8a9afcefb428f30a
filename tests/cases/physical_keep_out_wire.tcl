# Top with a signal wire on M3 across the keep-out
# Level: sau
# Expect: keep-out signal nets below M8 1

read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Route one net with an M3 segment, a via up to M4 and an M4 segment that end inside the keep-out
set net [$block findNet rst_n]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint 170000 360000
$encoder addPoint 170000 380000
$encoder addTechVia [$tech findVia VIA34]
$encoder addPoint 175000 380000
$encoder end
puts "Case: routed [$net getName] into the keep-out"

write_db $::env(FLOW_BAD_ODB)
