# Top with the keep-out's M4 obstruction removed
# Level: sau
# Expect: routing obstructions missing on M4

read_db $::env(FLOW_ODB)
set block [ord::get_db_block]

# Destroy the obstruction on M4
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M4"} {
    odb::dbObstruction_destroy $obstruction
    puts "Case: removed the M4 obstruction"
  }
}

write_db $::env(FLOW_BAD_ODB)
