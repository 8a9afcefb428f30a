# Pack with two cells in five swapped to their SLVT twins
# Level: sau_pack
# Expect: SLVT share

read_db $::env(FLOW_ODB)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set block [ord::get_db_block]

# Swap the masters of two cells in every five
set count 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin] || [string match TAPCELL* $name]} continue
  if {[incr count] % 5 >= 2} continue
  set master [[ord::get_db] findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "Case: swapped $swapped of $count cells to SLVT"

write_db $::env(FLOW_BAD_ODB)
