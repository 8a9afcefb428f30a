# ECO of the top, read by the timing ECO stage alone
#
# The partitions' ECO swaps threshold voltages and keeps every wire. The top needs larger cells and a few new ones
# as well, so this file runs the top's whole ECO on the routed database's extracted parasitics and ends the
# session, so that the rest of the stage, which allows swaps only, does not run.
#
# Run top-16's first ECO repaired slew with buffers, setup with buffers and clones, and let legalization move any
# cell. The new and split nets had no parasitics in that session (EST-0027: wire load models), 1,168 cells moved,
# 2,464 nets were routed again in 63 minutes, and sign-off then read -26.5 ps on paths that the ECO had not
# touched. So this ECO keeps to moves that leave every net as it is where it can, and so keeps its extracted
# parasitics: a threshold-voltage swap or a larger cell of the same function. Only hold repair adds cells, at the
# load pins, where the new nets are short. Legalization moves only new and resized cells, and only the nets of
# cells that moved or changed outline are routed again.

# Setup margin at SS and hold margin at FF, in ps, for the repair on extracted parasitics
set eco_setup_margin 10
set eco_hold_margin $hold_margin

# Slew target in ps: the cells' limit of 320 ps less 10%, as the repair after global routing uses
set eco_slew_target 288

# The partitions' L2 inputs pass through the top from its link ports. Flat timing of run top-16 read setup at
# those bank pins 29 to 45 ps worse at SS, and hold up to 10.5 ps worse at FF, than the top's own timing on the
# partitions' views (runs/seventh_pass.rst). The ECO asks the top's share of those paths for more than its
# constraints do, by a later and an earlier arrival at its link inputs. The hold extra, with the hold margin,
# covers the whole difference (8 + 5 ps against 10.5). The setup extra covers part of it: with 40 ps, the delay
# cells that hold needs at u_bank0/l2_req_ready and u_bank3/l2_rsp_id[1] were refused for setup, and their hold
# was left near zero; the rest belongs to the bank's budgets for those inputs.
set eco_link_setup_extra 20
set eco_link_hold_extra 8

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

# Note every instance's master, place and placement status, and every net's pins, to find the nets to route again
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
  set before_status([$inst getName]) [$inst getPlacementStatus]
}
foreach net [$block getNets] {
  set before_net([$net getName]) [net_pins $net]
}

# Move the link inputs' arrival by the extra of each side, from the budget that the top's constraints give them
proc link_budget {side} {
  global design
  set channel [open constraints/${design}_func.sdc]
  set text [read $channel]
  close $channel
  if {![regexp "set_input_delay \\{\\*\\}\\\$outside -$side (-?\[0-9.\]+) \\\$link_inputs" $text -> value]} {
    error "ECO: no -$side input delay of the link inputs in constraints/${design}_func.sdc"
  }
  return $value
}
set link_inputs [get_ports l2_* -filter "direction == input"]
if {![llength $link_inputs]} {
  error "ECO: no link inputs"
}
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {[link_budget max] + $eco_link_setup_extra}] $link_inputs
set_input_delay {*}$outside -min [expr {[link_budget min] - $eco_link_hold_extra}] $link_inputs
puts [format "ECO: link inputs asked %s ps more for setup and %s ps more for hold; worst slack %.1f / %.1f ps" \
  $eco_link_setup_extra $eco_link_hold_extra [sta::worst_slack -max] [sta::worst_slack -min]]

# The global router must be in incremental mode while repair changes cells
global_route -start_incremental

# Repair slew by giving the driver of each net over the target a larger cell of the same function and threshold
# voltage, the smallest that brings the net under the target while setup at SS keeps its margin (or its slack
# before, if lower). A net that no larger cell mends keeps the best of them and goes to the buffering repair below.
proc cell_family {name} {
  if {![regexp {^(.+)x(p?[0-9]+(?:p[0-9]+)?f?)_(ASAP7_75t_[A-Z]+)$} $name -> family drive flavor]} {
    return ""
  }
  return [list $family $flavor]
}
proc larger_cells {master} {
  global dont_use_cells
  set family [cell_family [$master getName]]
  if {$family eq ""} {
    return {}
  }
  lassign $family name flavor
  set found {}
  foreach lib_cell [get_lib_cells -quiet */${name}x*_$flavor] {
    set cell_name [get_name $lib_cell]
    if {[cell_family $cell_name] ne $family || $cell_name eq [$master getName]} continue
    set barred 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern $cell_name]} {
        set barred 1
      }
    }
    set candidate [[ord::get_db] findMaster $cell_name]
    if {$barred || $candidate eq "NULL" || [$candidate getHeight] != [$master getHeight]} continue
    if {[$candidate getWidth] * 1.0 <= [$master getWidth]} continue
    lappend found [list [$candidate getWidth] $cell_name]
  }
  set names {}
  foreach pair [lsort -integer -index 0 [lsort -unique $found]] {
    lappend names [lindex $pair 1]
  }
  return $names
}
proc slew_violators {} {
  global eco_slew_target
  set_max_transition $eco_slew_target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "ECO: unread line of the slew report: $line"
    }
  }
  return [lsort -unique $pins]
}
proc net_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    foreach rf {rise fall} {
      set slew [get_property $pin slew_max_$rf]
      if {![string is double -strict $slew]} {
        error "ECO: no slew at [get_full_name $pin]"
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}
set slew_pins [slew_violators]
puts "ECO: [llength $slew_pins] pins over the slew target of $eco_slew_target ps"
set resized 0
set slew_drivers {}
foreach pin_name $slew_pins {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "ECO: $pin_name has no single driving cell"
    continue
  }
  set cell [get_cells -of_objects $driver]
  set cell_name [get_full_name $cell]
  if {[lsearch -exact $slew_drivers $cell_name] >= 0} {
    continue
  }
  lappend slew_drivers $cell_name
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set setup_before [sta::worst_slack -max]
  set slew_before [net_worst_slew $net]
  set best [list $slew_before [$master getName]]
  foreach candidate [larger_cells $master] {
    replace_cell $cell $candidate
    set slew [net_worst_slew $net]
    if {[sta::worst_slack -max] >= min($eco_setup_margin, $setup_before) && $slew < [lindex $best 0]} {
      set best [list $slew $candidate]
      if {$slew <= $eco_slew_target} {
        break
      }
    }
  }
  replace_cell $cell [lindex $best 1]
  if {[lindex $best 1] ne [$master getName]} {
    incr resized
  }
  puts [format "ECO: %s %s to %s, slew %.1f to %.1f ps" $cell_name [$master getName] [lindex $best 1] $slew_before \
    [lindex $best 0]]
}
set slew_pins [slew_violators]
puts "ECO: $resized drivers resized for slew; [llength $slew_pins] pins over the target remain"

# Buffer the nets that larger drivers could not mend
if {[llength $slew_pins]} {
  repair_design -slew_margin 10 -cap_margin 10
  puts "ECO: [llength [slew_violators]] pins over the slew target after buffering"
}

# Repair setup at SS by threshold-voltage swaps and larger cells, which keep every net
repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap,sizeup {*}$setup_repair_options

# Repair hold at FF, then put delay cells ahead of the load pin of each hold miss that repair left, one at a
# time, while setup at SS keeps its margin (or its slack before the cell, if lower)
repair_hold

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
eco_report $reports/eco_repaired.rpt

# A cell that only changed threshold voltage keeps its outline, place and pin shapes, and so its wires
proc keeps_wires {inst} {
  global before_inst
  lassign $before_inst([$inst getName]) old_master x y orient
  set master [$inst getMaster]
  set old [[ord::get_db] findMaster $old_master]
  set old_family [cell_family $old_master]
  set family [cell_family [$master getName]]
  return [expr {[list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]]
    && [$old getWidth] == [$master getWidth] && $old_family ne "" && $family ne ""
    && [regsub {_ASAP7_75t_[A-Z]+$} $old_master {}] eq [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {}]}]
}

# Legalize the new and resized cells around the others, which are held in place, and connect their supplies
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before_inst($name)] && ([instance_state $inst] eq $before_inst($name) || [keeps_wires $inst])} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
}
detailed_placement {*}$legalize_options
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Take the wires off every net whose pins changed, or whose cells moved or changed outline
set changed_nets 0
set swapped 0
set changes [open $build/eco_changes.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before_inst($name)]} {
    puts $changes "added $name [[$inst getMaster] getName]"
    set moved($name) 1
  } elseif {[instance_state $inst] ne $before_inst($name)} {
    puts $changes "changed $name $before_inst($name) -> [instance_state $inst]"
    if {[keeps_wires $inst]} {
      incr swapped
    } else {
      set moved($name) 1
    }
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
puts "ECO: $swapped cells swapped threshold voltage in place, [array size moved] cells new, resized or moved"
puts "ECO: $changed_nets nets to route again"

# Route the changed nets globally, then in detail around the routed rest
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt

write_db $build/eco.odb
exit
