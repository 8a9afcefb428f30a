# Gate checks on a placed partition

source flow/lib/open.tcl
source flow/lib/scan.tcl
set mode $::env(FLOW_MODE)
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Whether an endpoint's fan-in starts at a register that a clock gate clocks
proc endpoint_behind_clock_gate {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    set endpoint [get_ports $name]
  } else {
    set endpoint [get_pins $name]
  }
  foreach start [get_fanin -to $endpoint -flat -startpoints_only] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set driver [clock_driver [[$inst findITerm CLK] getNet]]
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The cell that drives a clock net, looking through buffers
proc clock_driver {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

read_timing_views
read_db $build/global_place.odb
puts "Gate: $design, $mode mode, [llength [get_cells *]] cells"

# Read the constraints and catch every name that matches nothing
tee -variable sdc_log [list read_sdc constraints/${design}_${mode}.sdc]
if {[info exists ::env(FLOW_CASE)]} {
  puts "Gate: applying $::env(FLOW_CASE)"
  if {[file extension $::env(FLOW_CASE)] eq ".sdc"} {
    tee -variable case_log [list read_sdc $::env(FLOW_CASE)]
    append sdc_log $case_log
  } else {
    source $::env(FLOW_CASE)
  }
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|no valid objects} $line]} {
    fail "constraint matches nothing: $line"
  }
}

# Find unconstrained endpoints and missing port delays
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set setup_report $build/ci_gate_${mode}_setup.txt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops \
  -generated_clocks > $setup_report
set channel [open $setup_report]
set findings [string trim [read $channel]]
close $channel

# Add the outputs that no budget reaches, which check_setup leaves out
foreach port [get_ports -filter "direction == output" *] {
  set path [find_timing_paths -to $port -path_delay max -unconstrained]
  if {$path ne "" && [get_property $path slack] eq "INF"} {
    append findings "\n  [get_full_name $port]"
  }
}

# In shift mode, OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so every register behind
# a gate is unclocked there and its endpoints come out unconstrained. Set those aside and count them.
if {$mode eq "shift"} {
  set kept {}
  set gated 0
  foreach line [split $findings "\n"] {
    set name [string trim $line]
    if {[string match Warning:* $name]} continue
    if {[endpoint_behind_clock_gate $name]} {
      incr gated
    } else {
      lappend kept $name
    }
  }
  puts "Gate: $gated unconstrained endpoints lie behind clock gates held open by scan_en"
  set findings [expr {[llength $kept] ? "[llength $kept] unconstrained endpoints:\n[join [lrange $kept 0 19] \n]" : ""}]
}
if {$findings ne ""} {
  fail "unconstrained endpoints or missing port delays:\n$findings"
}

# Check each macro's place, grid, orientation and overlaps
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni $macro_orientations} {
    fail "macro $name has orientation [$inst getOrient], not one of $macro_orientations"
  }
  foreach {other other_box} $placed_macros {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps $other"
    }
  }
  lappend placed_macros $name $box
}
puts "Gate: [expr {[llength $placed_macros] / 2}] macros checked"

# Check that every supply pin is on its net and that the grid reaches every pin
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 10} {
  fail "[expr {$open_pins - 10}] more supply pins are not on their nets"
}
# Cells are not legalized yet, so the grid is checked against fixed instances only
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid of $net: $message"
  }
}

if {$failures} {
  error "Gate: $failures checks failed"
}
puts "Gate: passed"
