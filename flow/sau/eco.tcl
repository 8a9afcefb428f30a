# ECO of the top, read by the timing ECO stage alone
#
# The partitions' ECO swaps threshold voltages and keeps every wire. The top needs new cells as well: after global
# routing in run top-16, setup missed by 8.8 ps at SS on the descriptor line sum, hold missed by 13.2 and 7.2 ps
# at FF on two L2 inputs of u_bank0, which the hold repair had left (RSZ-0064), and 130 pins were over the 320 ps
# slew limit, where the timing repair after the slew repair had taken out or moved buffers (the queues' head-data
# nets among them). So this file runs the top's whole ECO on the routed database's extracted parasitics:
# repair of slew, setup and hold, legalization, and a new route of every net whose pins changed or moved. It
# writes the ECO database and ends the session, so the rest of the stage, which allows swaps only, does not run.

# Setup margin at SS and hold margin at FF, in ps, for the repair on extracted parasitics
set eco_setup_margin 10
set eco_hold_margin $hold_margin

# Delay cells, the longer first, and the most of them on one path for a hold miss that repair leaves
set eco_hold_cells {HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set eco_hold_cells_per_path 4

# Extract in a session of its own, because extraction drops the router's patches from the database it works on
exec openroad -exit -no_init -threads $::env(FLOW_THREADS) -log $build/eco_parasitics.log flow/lib/eco_parasitics.tcl
if {![file exists $build/eco_before.spef] || [file size $build/eco_before.spef] == 0} {
  error "extraction wrote no parasitics"
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_before.spef
}
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

proc eco_report {file} {
  sta::redirect_file_begin $file
  report_checks -corner slow -path_delay max -group_path_count 5 -digits 1
  report_checks -corner fast -path_delay min -group_path_count 5 -digits 1
  report_tns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 1
  sta::redirect_file_end
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
eco_report $reports/eco_before.rpt

# Note every instance's master and place, and every net's pins, to find the nets to route again
proc instance_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
foreach inst [$block getInsts] {
  set before_inst([$inst getName]) [instance_state $inst]
}
foreach net [$block getNets] {
  set before_net([$net getName]) [net_pins $net]
}

# Repair slew and capacitance, then setup at SS and hold at FF
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin {*}$setup_repair_options
repair_hold

# Put delay cells ahead of the load pin of each hold miss that repair left, one at a time, while setup at SS
# keeps its margin (or its slack before the cell, if lower)
# Take a delay cell out again, and join its load back to its input net
proc remove_hold_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set hold_cells 0
set tried {}
for {set round 0} {$round < $eco_hold_cells_per_path} {incr round} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 \
      -slack_max [expr {$eco_hold_margin - 0.05}]] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  if {![llength $ends]} {
    break
  }
  set added 0
  foreach end $ends {
    if {[lsearch -exact $tried $end] >= 0} {
      continue
    }
    set pin [get_pins $end]
    if {![string is double -strict [get_property $pin slack_min]] || [get_property $pin slack_min] >= $eco_hold_margin} {
      continue
    }
    set setup_before [sta::worst_slack -max]
    set hold_before [get_property $pin slack_min]
    set placed 0
    foreach eco_hold_cell $eco_hold_cells {
      set name eco_hold_$hold_cells
      insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -buffer_name $name -net_name ${name}_net
      # The new cell drives the load pin now (insert_buffer may add a number to the names it is given)
      set load [sta::sta_to_db_pin $pin]
      set cell ""
      foreach iterm [[$load getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set cell [$iterm getInst]
        }
      }
      if {$cell eq "" || [[$cell getMaster] getName] ne $eco_hold_cell} {
        error "ECO: no $eco_hold_cell drives $end after insert_buffer"
      }
      set setup_after [sta::worst_slack -max]
      set hold_after [get_property $pin slack_min]
      if {$setup_after < min($eco_setup_margin, $setup_before) || $hold_after <= $hold_before} {
        puts [format "ECO: no %s at %s (hold %.1f to %.1f ps, setup %.1f to %.1f ps)" $eco_hold_cell $end \
          $hold_before $hold_after $setup_before $setup_after]
        remove_hold_cell $cell
        continue
      }
      puts [format "ECO: %s (%s) at %s, hold %.1f to %.1f ps" [$cell getName] $eco_hold_cell $end $hold_before \
        $hold_after]
      set placed 1
      break
    }
    if {!$placed} {
      lappend tried $end
      continue
    }
    incr hold_cells
    incr added
  }
  if {!$added} {
    break
  }
}
puts "ECO: $hold_cells delay cells added at hold misses"

# Legalize the new and resized cells, and connect their supplies
detailed_placement {*}$legalize_options
check_placement -verbose
global_connect

# Take the wires off every net whose pins changed, or whose cells moved or changed master
set changed_nets 0
set changes [open $build/eco_changes.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before_inst($name)]} {
    puts $changes "added $name [[$inst getMaster] getName]"
    set moved($name) 1
  } elseif {[instance_state $inst] ne $before_inst($name)} {
    puts $changes "changed $name $before_inst($name) -> [instance_state $inst]"
    set moved($name) 1
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set dirty [expr {![info exists before_net([$net getName])] || [net_pins $net] ne $before_net([$net getName])}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      if {[info exists moved([[$iterm getInst] getName])]} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed_nets
  }
}
close $changes
puts "ECO: $changed_nets nets to route again"

# Route the changed nets globally, then in detail around the routed rest
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
if {[info exists ::env(FLOW_ECO_TRIAL)]} {
  puts "ECO: trial ends before the detailed route"
  exit
}
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt

write_db $build/eco.odb
exit
