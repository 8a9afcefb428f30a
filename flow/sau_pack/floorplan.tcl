# Pack floorplan

# Give each lane its own stretch of the south edge, with the shared control pins in the middle
# Lanes convert independently, so each lane's logic then gathers above its own pins. The pins keep to the west part
# of the edge, above the top's spine, where the top can route them south without crossing a bank.
set lane_count [llength [get_ports pk_in_lane_valid*]]
set control_width 8.0
lassign $pin_span span_x0 span_x1
set lane_width [expr {($span_x1 - $span_x0 - $control_width) / $lane_count}]
set lane_pins [lrepeat $lane_count {}]
foreach port [get_ports {pk_in_texel* pk_out_data* pk_in_lane_valid* pk_out_lane_valid*}] {
  set name [get_full_name $port]
  regexp {\[(\d+)\]$} $name -> bit
  set lane [expr {[string match *lane_valid* $name] ? $bit : $bit / 128}]
  lset lane_pins $lane [concat [lindex $lane_pins $lane] [list $name]]
}
set pin_regions {}
set x $span_x0
for {set lane 0} {$lane < $lane_count} {incr lane} {
  if {$lane == $lane_count / 2} {
    lappend pin_regions [format "bottom:%.2f-%.2f" $x [expr {$x + $control_width}]] \
      {clk rst_n scan_en scan_in* scan_out* pk_in_valid pk_in_format* pk_out_valid}
    set x [expr {$x + $control_width}]
  }
  lappend pin_regions [format "bottom:%.2f-%.2f" $x [expr {$x + $lane_width}]] [lindex $lane_pins $lane]
  set x [expr {$x + $lane_width}]
}
