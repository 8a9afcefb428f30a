# Clock tree stage

source flow/lib/open.tcl
open_stage place

# Disconnect the clock pins of every register file, and return each pin with its net
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
      set iterm [$inst findITerm [get_name $pin]]
      lappend detached $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
  return $detached
}

# Give each register file a clock buffer beside the nearest leaf buffer of the tree below its former net
# The buffer takes the leaf buffer's input, so the register file is clocked with the flip-flops of that leaf.
proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  set pins_of {}
  foreach {iterm net} $detached {
    dict lappend pins_of [[$iterm getInst] getName] $iterm $net
  }
  dict for {name pins} $pins_of {
    lassign $pins first_pin net
    set macro_box [[$first_pin getInst] getBBox]

    # Find the nearest leaf buffer
    set nearest ""
    foreach leaf [clock_leaf_nets $net] {
      foreach driver [$leaf getITerms] {
        if {![$driver isOutputSignal]} continue
        set box [[$driver getInst] getBBox]
        set distance [expr {abs([$box xMin] + [$box xMax] - [$macro_box xMin] - [$macro_box xMax])
                            + abs([$box yMin] + [$box yMax] - [$macro_box yMin] - [$macro_box yMax])}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest [$driver getInst]
          set nearest_distance $distance
        }
      }
    }

    # Add a buffer of the same master on the leaf buffer's input, beside it, and move the pins onto its output
    set buffer [odb::dbInst_create $block [$nearest getMaster] ${name}_clock]
    lassign [$nearest getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    set clock_net [odb::dbNet_create $block ${name}_clock]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    foreach {iterm former} $pins {
      $iterm connect $clock_net
    }
    puts "Clock: $name on a buffer beside [$nearest getName]"
  }
}

# Nets below a clock net, through the tree's buffers, that drive flip-flops
proc clock_leaf_nets {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        # Skip the builder's dummy loads, whose outputs drive nothing
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match SDF* $master] && $net ni $leaves} {
        lappend leaves $net
      }
    }
  }
  return $leaves
}

# Build the level's tree
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]

# Time against the built tree, so that port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# Repair setup, then hold, and legalize
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# Connect the supplies of the cells that repair added
global_connect

write_db $build/cts.odb

# Report timing and the tree
set reports $build/reports
estimate_parasitics -placement
sta::redirect_file_begin $reports/cts_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -digits 1
sta::redirect_file_end
sta::redirect_file_begin $reports/cts_summary.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_clock_min_period
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
sta::redirect_file_end
