# Partition views against flat timing

set root [file normalize [file dirname [info script]]/..]
cd $root
set partitions {u_bank0 sau_bank u_bank1 sau_bank u_bank2 sau_bank u_bank3 sau_bank u_pack sau_pack}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Name the inputs of the session
set corner [setting VIEW_CORNER SS]
set side [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set signoff_root [file normalize [setting FLAT_SIGNOFF_ROOT $root/build/signoff]]
set flow_root [file normalize [setting FLAT_FLOW_ROOT $root/build/flow]]
set flat_table [file normalize [setting VIEW_FLAT_TABLE $root/build/flat/func/$corner/ports.txt]]
set out [file normalize [setting VIEW_OUT $root/build/flat/views/func_$corner.txt]]
set netlist $signoff_root/sau/layout/final.v
set spef $signoff_root/sau/parasitics/$corner.spef
set sdc $root/constraints/sau_func.sdc
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
set ::env(FLOW_BUILD_ROOT) $flow_root
source $root/flow/lib/platform.tcl
set libraries {}
foreach flavor {LVT RVT SLVT} {
  lappend libraries {*}[liberty_files $corner $flavor]
}
lappend libraries {*}[lmap macro $register_files { macro_liberty $macro }]
foreach module {sau_bank sau_pack} {
  lappend libraries $flow_root/$module/views/${module}_$corner.lib
}
if {$corner ni {SS FF}} { fail "VIEW_CORNER is $corner, not SS or FF" }
foreach file [concat $libraries [list $netlist $spef $sdc $flat_table]] {
  if {![file readable $file] || ![file size $file]} {
    fail "missing or empty input $file"
  }
}
if {$failures} { exit 1 }

# Read the top with its partitions as their views, as the top's sign-off does
suppress_msg 1212
foreach file $libraries {
  read_liberty $file
}
read_verilog $netlist
link_design sau
foreach {instance module} $partitions {
  if {[get_property [get_cells $instance] ref_name] ne $module} {
    fail "$instance is not a $module view"
  }
}
set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "view: read $netlist, $spef and the partitions' $corner views"

# Group each partition's pins as flat timing does
source $root/scripts/port_groups.tcl
set groups {}
foreach {instance module} $partitions {
  foreach pin [get_pins $instance/*] {
    if {[sta::is_clock $pin]} continue
    set direction [expr {[sta::pin_direction $pin] eq "input" ? "in" : "out"}]
    dict lappend groups [list $instance [port_group $module [get_property $pin lib_pin_name]] $direction] $pin
  }
}

# Worst slack of the paths that end at the input pins or leave by the output pins
proc group_slack {pins direction side} {
  set target [expr {$direction eq "in" ? "-to" : "-through"}]
  set worst ""
  foreach end [find_timing_paths $target $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Read the flat run's group table
set flat {}
set stream [open $flat_table]
while {[gets $stream line] >= 0} {
  if {[regexp {^(u_\S+)\s+(\S+)\s+(in|out)\s+\d+\s+\d+\s+(\S+)\s+(\S+)\s+\d+\s+\d+$} $line -> instance group direction \
      setup hold]} {
    dict set flat [list $instance $group $direction] [expr {$side eq "max" ? $setup : $hold}]
  }
}
close $stream
if {![dict size $flat]} { fail "no group rows in $flat_table" }

# Compare each group
file mkdir [file dirname $out]
set table [open $out w]
puts $table "Worst $check slack through the partitions' pins at $corner, mode func (ps)"
puts $table "view: the top's netlist and parasitics with the partitions' $corner views, as in the top's sign-off"
puts $table "flat: $flat_table"
puts $table ""
puts $table [format "%-8s %-7s %-4s %9s %9s %9s" instance group dir view flat "view-flat"]
foreach key [lsort [dict keys $groups]] {
  lassign $key instance group direction
  set value [group_slack [dict get $groups $key] $direction $side]
  set view_text [expr {$value eq "" || abs($value) > 1e20 ? "-" : [format %.1f $value]}]
  if {![dict exists $flat $key]} {
    fail "flat timing has no row for $key"
    continue
  }
  set flat_text [dict get $flat $key]
  set difference "-"
  if {$view_text ne "-" && $flat_text ne "-"} {
    set difference [format %+.1f [expr {$view_text - $flat_text}]]
  }
  puts $table [format "%-8s %-7s %-4s %9s %9s %9s" $instance $group $direction $view_text $flat_text $difference]
}
close $table
puts "view: wrote $out"
if {$failures} { exit 1 }
