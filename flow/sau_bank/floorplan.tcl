# Bank floorplan

# Place the register files in one row along the north edge of the core
# Data macros face each other in pairs across a channel for the word select and the ALU, and stand back to back
# between pairs. The tag macro faces the pipeline control on the west.
set block [ord::get_db_block]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set channel 12.0
# Leave one M4 pitch below the core's edge, since the placer rounds each macro up onto its pins' tracks
set pin_pitch 0.048
set control_width 26.0
set x [expr {[$core xMin] / double($units) + $control_width}]
foreach {name orientation gap} {
  u_tag   R0 back
  u_data0 MY channel
  u_data1 R0 back
  u_data2 MY channel
  u_data3 R0 end
} {
  set macro [find_macro $name]
  set width [expr {[[$macro getMaster] getWidth] / double($units)}]
  set height [expr {[[$macro getMaster] getHeight] / double($units)}]
  set y [expr {[$core yMax] / double($units) - $height - $pin_pitch}]
  place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation
  set x [expr {$x + $width + ($gap eq "channel" ? $channel : 2 * $macro_halo)}]
}
