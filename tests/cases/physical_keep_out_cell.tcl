# Top with a buffer moved into the keep-out
# Level: sau
# Expect: keep-out instances

read_db $::env(FLOW_ODB)
set block [ord::get_db_block]

# Move the first buffer into the middle of the keep-out
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation 174000 388260
    puts "Case: moved [$inst getName] into the keep-out"
    break
  }
}

write_db $::env(FLOW_BAD_ODB)
