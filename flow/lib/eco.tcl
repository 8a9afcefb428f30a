# Timing ECO stage: threshold-voltage swaps on the routed database, timed on its extracted parasitics
# A level without eco_setup_margin passes its routed database through unchanged. A swap keeps the cell's outline
# and pin shapes, so the routing stands as it is and only the implant layers of the layout change.

source flow/lib/open.tcl
source flow/lib/corners.tcl
open_corner_stage route

# A level may set its margin in an ECO file of its own, which only this stage reads
if {[file exists flow/$level/eco.tcl]} {
  source flow/$level/eco.tcl
}
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

if {![info exists eco_setup_margin]} {
  puts "ECO: none for this level"
  write_db $build/eco.odb
  exit
}

# Extract in a session of its own, because extraction drops the router's patches from the database it works on
exec openroad -exit -no_init -threads $::env(FLOW_THREADS) -log $build/eco_parasitics.log flow/lib/eco_parasitics.tcl
if {![file exists $build/eco_before.spef] || [file size $build/eco_before.spef] == 0} {
  error "extraction wrote no parasitics"
}

# Read the parasitics for each corner: a session with two corners annotates only one from a single read
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_before.spef
}
reread_flow_constraints
sta::redirect_file_begin $reports/eco_before.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
sta::redirect_file_end
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note every instance's master and outline, to hold the repair to swaps afterwards
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set before([$inst getName]) [list [$master getName] [$master getWidth] [$master getHeight]]
}
set instances_before [llength [$block getInsts]]

# Swap threshold voltages on the failing paths, up to the level's margin
# The global router must be in incremental mode while repair changes cells, or its callback on each swap crashes.
# That mode takes the wires off the nets it marks, so this session's database is not written: the swaps are
# applied to the routed database in a session of their own.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap

# Mend the hold misses left at FF by slowing a cell on each failing path to the next threshold voltage of the
# same outline (SLVT to LVT, LVT to RVT), the launching flip-flop first and never the capturing one. A swap stands
# only if setup at SS keeps the margin (or its slack before the swap, if lower) and hold gets no worse.
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 0.0
}
# The twin is the same function and size in another flavor, so the cells kept from synthesis and repair (scan
# flip-flops among them, which only the flow places) are not barred here: the swap adds no new kind of cell.
proc slower_twin {master} {
  set name [$master getName]
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      set twin_name [string range $name 0 end-[string length $from]]$to
      set twin [[ord::get_db] findMaster $twin_name]
      if {$twin ne "NULL" && [$twin getWidth] == [$master getWidth] && [$twin getHeight] == [$master getHeight]} {
        return $twin
      }
      return NULL
    }
  }
  return NULL
}
set hold_swaps 0
set tried {}
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $eco_hold_margin]
  if {![llength $paths]} {
    break
  }
  # Take the cells of every path by name first: a swap retimes the design, and the path objects then go stale
  set path_cells {}
  foreach path $paths {
    set names {}
    foreach point [lrange [get_property $path points] 0 end-1] {
      set cells [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cells]} {
        lappend names [get_full_name $cells]
      }
    }
    lappend path_cells $names
  }
  set changed 0
  foreach names $path_cells {
    foreach name $names {
      if {[lsearch -exact $tried $name] >= 0} {
        continue
      }
      lappend tried $name
      set cells [get_cells $name]
      set inst [sta::sta_to_db_inst $cells]
      set master [$inst getMaster]
      set twin [slower_twin $master]
      if {$twin eq "NULL"} {
        continue
      }
      set setup_before [sta::worst_slack -max]
      set hold_before [sta::worst_slack -min]
      set tns_before [sta::total_negative_slack -min]
      replace_cell $cells [$twin getName]
      set setup_floor [expr {min($eco_setup_margin, $setup_before)}]
      if {[sta::worst_slack -max] < $setup_floor || [sta::worst_slack -min] < $hold_before
          || [sta::total_negative_slack -min] < $tns_before} {
        replace_cell $cells [$master getName]
        continue
      }
      incr hold_swaps
      incr changed
      break
    }
  }
  if {!$changed} {
    break
  }
}
puts "ECO: $hold_swaps hold swaps; hold [format %.1f [sta::worst_slack -min]] ps against a margin of $eco_hold_margin ps"

# Check that repair only swapped cells of the same outline, and list the swaps
if {[llength [$block getInsts]] != $instances_before} {
  error "ECO: repair added or removed cells"
}
set channel [open $build/eco_swaps.txt w]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign $before([$inst getName]) old_name old_width old_height
  if {[$master getName] eq $old_name} continue
  if {[$master getWidth] != $old_width || [$master getHeight] != $old_height} {
    error "ECO: [$inst getName] changed outline from $old_name to [$master getName]"
  }
  puts $channel "[$inst getName] $old_name [$master getName]"
  incr swapped
}
close $channel
puts "ECO: $swapped cells swapped"

# Report timing after the swaps, on the same parasitics, since the wires stay as they are
sta::redirect_file_begin $reports/eco_after.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -digits 1
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
sta::redirect_file_end
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Apply the swaps to the routed database
exec openroad -exit -no_init -threads $::env(FLOW_THREADS) -log $build/eco_apply.log flow/lib/eco_apply.tcl
if {![file exists $build/eco.odb]} {
  error "the swaps were not applied"
}
