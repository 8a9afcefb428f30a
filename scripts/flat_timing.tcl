# Flat timing of the top

set started [clock seconds]
set root [file normalize [file dirname [info script]]/..]
cd $root
set levels {sau sau_bank sau_pack}
set partitions {u_bank0 sau_bank u_bank1 sau_bank u_bank2 sau_bank u_bank3 sau_bank u_pack sau_pack}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc progress {message} {
  global started
  puts "flat: [expr {[clock seconds] - $started}] s: $message"
  flush stdout
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc stop_on_failures {stage} {
  global failures
  if {$failures} {
    puts "flat: stopped after $stage with $failures failures"
    exit 1
  }
}

# Settings of the session
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set source [setting FLAT_SOURCE signoff]

# A placed level has no clock tree yet, so its clocks stay ideal
set clocks [setting FLAT_CLOCKS [expr {$source eq "placed" ? "ideal" : "propagated"}]]
set reference [setting FLAT_REFERENCE top]
set flavors [setting FLAT_FLAVORS {LVT RVT SLVT}]
set out [file normalize [setting FLAT_OUT $root/build/flat/$mode/$corner]]
set sdc [file normalize [setting FLAT_SDC $root/constraints/sau_$mode.sdc]]
set path_count [setting FLAT_PATHS 20]
if {$mode ni {func shift}} { fail "FLAT_MODE is $mode, not func or shift" }
if {$corner ni {SS FF}} { fail "FLAT_CORNER is $corner, not SS or FF" }
if {$clocks ni {propagated ideal}} { fail "FLAT_CLOCKS is $clocks, not propagated or ideal" }
if {$reference ni {top all}} { fail "FLAT_REFERENCE is $reference, not top or all" }
stop_on_failures settings
file mkdir $out
file delete {*}[glob -nocomplain $out/summary.txt $out/ports.txt $out/ports.tsv $out/paths_*.rpt]
progress "mode $mode, corner $corner, $source netlists and parasitics, $clocks clocks, output in $out"

# Name each level's netlist and parasitics
set signoff_root [setting FLAT_SIGNOFF_ROOT $root/build/signoff]
set flow_root [setting FLAT_FLOW_ROOT $root/build/flow]
set placed_root [setting FLAT_PLACED_ROOT $root/build/flat/placed]
foreach level $levels key {TOP BANK PACK} {
  switch $source {
    signoff {
      set netlist $signoff_root/$level/layout/final.v
      set spef $signoff_root/$level/parasitics/$corner.spef
    }
    flow {
      set netlist $flow_root/$level/final.v
      set spef $flow_root/$level/final.spef
    }
    placed {
      set netlist $placed_root/$level.v
      set spef $placed_root/$level.spef
    }
    default {
      fail "FLAT_SOURCE is $source, not signoff, flow or placed"
      stop_on_failures settings
    }
  }
  set netlists($level) [setting FLAT_${key}_NETLIST $netlist]
  set spefs($level) [setting FLAT_${key}_SPEF $spef]
}

# Name the Liberty files of the corner
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
if {![info exists ::env(FLOW_BUILD_ROOT)]} { set ::env(FLOW_BUILD_ROOT) $flow_root }
source $root/flow/lib/platform.tcl
set cell_libraries {}
foreach flavor $flavors {
  lappend cell_libraries {*}[liberty_files $corner $flavor]
}
set macro_libraries [lmap macro $register_files { macro_liberty $macro }]

# Check every input before reading any
foreach file [concat $cell_libraries $macro_libraries [list $sdc] [lmap level $levels { set netlists($level) }] \
    [lmap level $levels { set spefs($level) }]] {
  if {![file readable $file]} {
    fail "missing input $file"
  } elseif {![file size $file]} {
    fail "empty input $file"
  }
}
stop_on_failures "the input check"

# Copy the sequential cells without the clock gates' enable condition
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1, which leaves the shift mode's gated
# registers untimed, so the condition is dropped as the sign-off tool drops it.
set gate_condition {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";}
file mkdir $out/liberty
set read_libraries {}
foreach file $cell_libraries {
  if {![string match *_SEQ_* [file tail $file]]} {
    lappend read_libraries $file
    continue
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set removed [regsub -all $gate_condition $text "" text]
  if {!$removed} {
    fail "no clock gate enable condition found in $file"
  }
  set copy $out/liberty/[file tail $file]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  lappend read_libraries $copy
}
stop_on_failures "the Liberty copy"

# Read the kit's cells first, so that the SDC's units are ps and fF
suppress_msg 1212
foreach file [concat $read_libraries $macro_libraries] {
  read_liberty $file
}
progress "read [llength $read_libraries] cell and [llength $macro_libraries] macro Liberty files"

# Read and link the three levels
foreach level {sau_bank sau_pack sau} {
  read_verilog $netlists($level)
}
if {[catch { link_design sau } error]} {
  fail "sau does not link: $error"
  stop_on_failures link
}
foreach {instance module} $partitions {
  set cell [get_cells -quiet $instance]
  if {![llength $cell]} {
    fail "no instance $instance in the top's netlist"
  } elseif {[get_property $cell ref_name] ne $module || ![get_property $cell is_hierarchical]} {
    fail "$instance is not an expanded $module"
  }
}

# Count leaf cells and black boxes
# A cell with no Liberty view and no connection is a physical cell (tap, fill) and is ignored.
set leaf_count 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr leaf_count
  if {[get_property $cell liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $cell]]} {
    fail "[get_full_name $cell] ([get_property $cell ref_name]) has no Liberty view"
  }
}
stop_on_failures link
progress "linked sau with $leaf_count leaf cells"

# Read each level's parasitics, a partition's once for each instance
proc spef_header {file key} {
  set stream [open $file]
  set value ""
  while {[gets $stream line] >= 0} {
    if {[regexp "^\\*$key\\s+\"?(\[^\"\]*)\"?" $line -> value] || [string match {\*PORTS*} $line]} break
    if {[string match {\*D_NET*} $line]} break
  }
  close $stream
  return [string trim $value]
}

proc read_level_spef {file design path} {
  set found [spef_header $file DESIGN]
  if {$found ne $design} {
    fail "$file is the parasitics of '$found', not of $design"
    return
  }

  # Read names with the file's own divider, as the sign-off tool does
  set divider [spef_header $file DIVIDER]
  if {$divider eq ""} { set divider / }
  sta::set_path_divider $divider
  set arguments [expr {$path eq "" ? {} : [list -path $path]}]
  sta::redirect_string_begin
  set status [catch { read_spef {*}$arguments $file } error]
  set messages [sta::redirect_string_end]
  sta::set_path_divider /
  puts -nonewline $messages
  if {$status} {
    fail "read_spef $arguments $file: $error"
  }
  set unmatched [regexp -all -line {^Warning.*not found} $messages]
  if {$unmatched} {
    fail "$unmatched names of $file are not in the netlist of [expr {$path eq {} ? {sau} : $path}]"
  }
}

read_level_spef $spefs(sau) sau ""
foreach {instance module} $partitions {
  read_level_spef $spefs($module) $module $instance
}
progress "read the parasitics of sau and of [join [dict keys $partitions] {, }]"

# Check that every loaded net is annotated
# A driver whose net reaches no load (an unused macro output) has no wire to annotate. Any other unannotated or
# partially annotated driver times with pin loads alone, which is optimistic, so the default limit is zero.
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 0]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set counts {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
    set section [expr {$partial eq "" ? "unannotated" : "partial"}]
    dict set counts $section,reported $count
    continue
  }
  set name [string trim $line]
  if {$section eq "" || $name eq ""} continue
  set pin [sta::find_pin $name]
  set loads 0
  if {$pin eq "NULL"} {
    fail "report_parasitic_annotation names $name, which is not a pin"
    set loads 1
  } else {
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[$other is_load] || ([$other is_top_level_port] && [sta::pin_direction $other] eq "output")} { incr loads }
    }
    $iterator finish
  }
  if {![regexp {^(u_bank\d|u_pack)/} $name -> level]} { set level sau }
  set kind [expr {$loads ? "loaded" : "dangling"}]
  dict incr counts $section,$kind
  dict incr counts $section,$kind,$level
  if {$loads && [dict get $counts $section,$kind] <= 20} { puts "flat: $section driver with loads: $name" }
}
foreach section {unannotated partial} {
  if {![dict exists $counts $section,reported]} {
    fail "report_parasitic_annotation gave no count of $section drivers"
    continue
  }
  set loaded [expr {[dict exists $counts $section,loaded] ? [dict get $counts $section,loaded] : 0}]
  set dangling [expr {[dict exists $counts $section,dangling] ? [dict get $counts $section,dangling] : 0}]
  set by_level {}
  foreach level [concat sau [dict keys $partitions]] {
    if {[dict exists $counts $section,loaded,$level]} { lappend by_level "$level [dict get $counts $section,loaded,$level]" }
  }
  set where [expr {[llength $by_level] ? " ([join $by_level {, }])" : ""}]
  progress "$section drivers: $loaded with loads$where, $dangling without"
  if {$loaded > $unannotated_limit} {
    fail "$loaded $section drivers with loads, above the limit of $unannotated_limit"
  }
}
stop_on_failures "the parasitics"
if {[setting FLAT_CHECK_ONLY 0]} {
  progress "inputs, link and parasitics checked"
  exit 0
}

# Measure budgets from the registers that the top's own sign-off counts
# The SDC places port budgets at the register nearest the mean clock arrival. The top's sign-off reads the
# partitions and register files as macros, whose pins it leaves out, so the flat run leaves the same pins out
# while the SDC is read. FLAT_REFERENCE=all counts every register of the flat design instead.
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
  global reference register_files
  set found {}
  foreach pin [::sta::flat_all_registers {*}$args] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $register_files} continue
    if {$reference eq "top" && [regexp {^(u_bank\d|u_pack)/} [get_full_name $pin]]} continue
    lappend found $pin
  }
  return $found
}

# Read the mode's constraints with the clock tree built
set ::clock_tree_built [expr {$clocks eq "propagated"}]
if {[catch { read_sdc $sdc } error]} {
  fail "read_sdc $sdc: $error"
  stop_on_failures constraints
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers

# Find the reference register's clock latency, once arrivals are searched again after the constraints
sta::worst_slack_cmd max
set budget_reference "the clock edge"
foreach key [array names ::clock_arrival::chosen] {
  set pin $::clock_arrival::chosen($key)
  set clock [lindex [split $key ,] 0]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals $clock]} {
    fail "no arrival of $clock at the reference pin [get_full_name $pin]"
    continue
  }
  if {$reference eq "top" && [regexp {^(u_bank\d|u_pack)/} [get_full_name $pin]]} {
    fail "the port budgets count from [get_full_name $pin], inside a partition"
  }
  set latency [sta::time_sta_ui [lindex [dict get $arrivals $clock] 1]]
  set budget_reference "[get_full_name $pin], [format %.1f $latency] ps after the clock edge"
}
progress "read $sdc; budgets from $budget_reference"

# Time the design, and fail a check whose WNS is below zero
proc slack_text {value} {
  if {$value eq "" || $value eq "INF" || abs($value) > 1e20} { return "-" }
  return [format %.1f $value]
}

set summary [open $out/summary.txt w]
puts $summary "Flat timing of sau, mode $mode, corner $corner, clocks $clocks"
if {[array size ::clock_arrival::chosen]} {
  puts $summary "Port budgets from $budget_reference, chosen among the $reference registers"
} else {
  puts $summary "Port budgets from $budget_reference"
}
puts $summary ""
puts $summary [format "%-8s %12s %14s %10s" check "WNS (ps)" "TNS (ps)" failing]
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  if {[slack_text $worst] eq "-"} {
    fail "no constrained $check path"
  } elseif {$worst < 0} {
    fail "$check WNS is [slack_text $worst] ps in $mode at $corner, below zero (TNS [format %.1f $total] ps)"
  }
  puts $summary [format "%-8s %12s %14.1f %10d" $check [slack_text $worst] $total $failing]
  progress "$check: WNS [slack_text $worst] ps, TNS [format %.1f $total] ps, $failing failing endpoints"
}

# Classify a partition's port
source $root/scripts/port_groups.tcl

# Whether a partition's pin carries a clock
proc clock_pin {pin} {
  set clock 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {![$other is_hierarchical] && [sta::is_clock $other]} { set clock 1 }
  }
  $iterator finish
  return $clock
}

# Worst slack at a partition pin's loads, inside for an input, outside for an output
proc load_slacks {pin instance} {
  set inward [expr {[sta::pin_direction $pin] eq "input"}]
  set slacks {max "" min ""}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_hierarchical]} continue
    set inside [string match $instance/* [get_full_name $other]]
    if {$inside != $inward} continue
    if {!([$other is_load] || ([$other is_top_level_port] && [sta::pin_direction $other] eq "output"))} continue
    foreach side {max min} {
      set value [get_property $other slack_$side]
      if {![string is double -strict $value] || abs($value) > 1e20} continue
      set worst [dict get $slacks $side]
      if {$worst eq "" || $value < $worst} { dict set slacks $side $value }
    }
  }
  $iterator finish
  return $slacks
}

# Worst slack of the paths through any of the pins
proc searched_slack {pins side} {
  set worst ""
  foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Group the partitions' pins
set instances [setting FLAT_INSTANCES [dict keys $partitions]]
set pin_file [open $out/ports.tsv w]
puts $pin_file "instance\tpin\tdirection\tgroup\tsetup_no_crpr_ps\thold_no_crpr_ps"
set groups {}
foreach instance $instances {
  if {![dict exists $partitions $instance]} {
    fail "FLAT_INSTANCES names $instance, which is not a partition"
    continue
  }
  set module [dict get $partitions $instance]
  set count 0
  foreach pin [get_pins $instance/*] {
    set port [$pin port_name]
    set direction [sta::pin_direction $pin]
    if {[clock_pin $pin]} {
      puts $pin_file [join [list $instance $port $direction clock - -] \t]
      continue
    }
    dict lappend groups [list $instance [port_group $module $port] [expr {$direction eq "input" ? "in" : "out"}]] $pin
    incr count
  }
  if {!$count} {
    fail "no pin of $instance to time"
  }
}

# Search each group's worst paths with clock reconvergence credit
set searched {}
foreach key [dict keys $groups] {
  foreach side {max min} {
    dict set searched $key $side [searched_slack [dict get $groups $key] $side]
  }
}
progress "searched the paths through [dict size $groups] pin groups of [join $instances {, }]"

# Report the worst paths of each check
proc level_of {pin} {
  if {[regexp {^(u_bank\d|u_pack)/} [get_full_name $pin] -> level]} { return $level }
  return sau
}

puts $summary ""
foreach {check side} {setup max hold min} {
  set ends [lrange [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
    -sort_by_slack] 0 [expr {$path_count - 1}]]
  if {![llength $ends]} {
    fail "no $check path to report"
    continue
  }
  puts $summary "Worst $check paths"
  puts $summary [format "%10s  %-8s %-8s %-60s %s" "slack (ps)" from to startpoint endpoint]
  foreach end $ends {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    puts $summary [format "%10s  %-8s %-8s %-60s %s" [slack_text [get_property $end slack]] [level_of $start] \
      [level_of $finish] [get_full_name $start] [get_full_name $finish]]
  }
  puts $summary ""
  sta::redirect_string_begin
  sta::report_path_ends $ends
  set text [sta::redirect_string_end]
  set stream [open $out/paths_$check.rpt w]
  puts $stream $text
  close $stream
}
close $summary
progress "wrote summary.txt and the $path_count worst paths of each check"

# Time again without clock reconvergence credit
# OpenSTA prunes a path whose arrival differs from a better one only in its CRPR clock pin, and gives the pruned path
# the required time of the one that was kept, that path's own credit included. A load's slack can then be higher
# than the slack of a path through it, so the loads are compared with path search with CRPR switched off, where no
# path is pruned. Every path's credit is zero or more, so the credited search cannot be worse.
sta::set_crpr_enabled 0
set table [open $out/ports.txt w]
puts $table "Worst slack through the partitions' pins, mode $mode, corner $corner (ps)"
puts $table ""
puts $table "The worst slack of a group is that of the worst path through any of its pins, with clock reconvergence"
puts $table "credit. A pin is counted below zero when the worst slack at its loads is negative without that credit."
puts $table ""
puts $table [format "%-8s %-7s %-4s %5s %5s %9s %9s %8s %8s" instance group dir pins timed setup hold "setup<0" "hold<0"]
foreach key [lsort [dict keys $groups]] {
  lassign $key instance group direction
  set pins [dict get $groups $key]
  set timed 0
  set bound {max "" min ""}
  set negative {max 0 min 0}
  foreach pin $pins {
    set slacks [load_slacks $pin $instance]
    puts $pin_file [join [list $instance [$pin port_name] [sta::pin_direction $pin] $group \
      [slack_text [dict get $slacks max]] [slack_text [dict get $slacks min]]] \t]
    if {[dict get $slacks max] ne "" || [dict get $slacks min] ne ""} { incr timed }
    foreach side {max min} {
      set value [dict get $slacks $side]
      if {$value eq ""} continue
      if {$value < 0} { dict incr negative $side }
      if {[dict get $bound $side] eq "" || $value < [dict get $bound $side]} { dict set bound $side $value }
    }
  }
  if {!$timed} {
    fail "no $group $direction pin of $instance is timed"
  }

  # Match path search to the loads and the credited search to the plain one, and fail a group below zero
  foreach {side check} {max setup min hold} {
    set loads [dict get $bound $side]
    set plain [searched_slack $pins $side]
    set credited [dict get $searched $key $side]
    if {$loads eq "" && $plain eq "" && $credited eq ""} continue
    set where "$check slack through the $group $direction pins of $instance"
    if {$loads eq "" || $plain eq "" || abs($plain - $loads) > 0.1} {
      fail "$where without CRPR is [slack_text $plain] ps by path search but [slack_text $loads] ps at their loads"
    }
    if {$credited eq "" || ($plain ne "" && $credited < $plain - 0.1)} {
      fail "$where is [slack_text $credited] ps with CRPR, below the [slack_text $plain] ps without"
    }
    if {$credited ne "" && $credited < 0} {
      fail "$where is [slack_text $credited] ps in $mode at $corner, below zero"
    }
  }
  puts $table [format "%-8s %-7s %-4s %5d %5d %9s %9s %8d %8d" $instance $group $direction [llength $pins] $timed \
    [slack_text [dict get $searched $key max]] [slack_text [dict get $searched $key min]] [dict get $negative max] \
    [dict get $negative min]]
}
close $pin_file
close $table
progress "checked the pin groups against their loads without CRPR; wrote ports.txt and ports.tsv"

if {$failures} {
  puts "flat: $failures failures"
  exit 1
}
progress "done"
