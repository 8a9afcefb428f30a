# Procedures of the top's ECO rounds, read by flow/sau/eco_second.tcl

# Settings of both rounds, in ps: setup margin at SS, slew target (the cells' limit of 320 ps less 10%), and the
# link inputs' extra arrival (flow/sau/eco.tcl gives the reasons)
set eco_setup_margin 10
set eco_slew_target 288
set eco_link_setup_extra 20
set eco_link_hold_extra 8

# Delay cells, the longer first, and the most rounds of them for hold misses that repair leaves
set eco_hold_cells {HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set eco_hold_rounds 4

# Extract a database's parasitics in a session of its own, because extraction drops the router's patches from the
# database it works on
proc eco_extract {odb spef} {
  global build
  file delete -force $build/$spef
  exec env FLOW_ECO_EXTRACT=$odb FLOW_ECO_SPEF=$spef openroad -exit -no_init -threads $::env(FLOW_THREADS) \
    -log $build/[file rootname $spef]_parasitics.log flow/sau/eco_second.tcl
  if {![file exists $build/$spef] || [file size $build/$spef] == 0} {
    error "extraction of $odb wrote no parasitics"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$spef
  }
}

# Read the constraints again with the extracted clock nets, as sign-off does, and move the link inputs' arrival
# by the extras from the budget that the top's constraints give them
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
proc eco_constraints {} {
  global eco_link_setup_extra eco_link_hold_extra
  read_flow_constraints
  set_propagated_clock [all_clocks]
  set link_inputs [get_ports l2_* -filter "direction == input"]
  if {![llength $link_inputs]} {
    error "ECO: no link inputs"
  }
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -max [expr {[link_budget max] + $eco_link_setup_extra}] $link_inputs
  set_input_delay {*}$outside -min [expr {[link_budget min] - $eco_link_hold_extra}] $link_inputs
}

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

# Every instance's master and place, and every net's pins, to find the nets to route again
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
proc eco_note_state {} {
  global before_inst before_net
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set before_inst([$inst getName]) [instance_state $inst]
  }
  foreach net [$block getNets] {
    set before_net([$net getName]) [net_pins $net]
  }
}

# A cell's function and threshold voltage from its name, and the larger cells of both that repair may use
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

# Pins over a slew limit in ps, read from the design rule report
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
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

# Give the driver of each net over the slew target a larger cell of the same function and threshold voltage, the
# smallest that brings the net under the target while setup at SS keeps its margin (or its slack before, if lower).
# A net that no larger cell mends keeps the best of them. Returns the pins still over the target.
proc eco_resize_for_slew {} {
  global eco_slew_target eco_setup_margin
  set slew_pins [slew_violators $eco_slew_target]
  puts "ECO: [llength $slew_pins] pins over the slew target of $eco_slew_target ps"
  set resized 0
  set drivers {}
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
    if {[lsearch -exact $drivers $cell_name] >= 0} {
      continue
    }
    lappend drivers $cell_name
    set master [[sta::sta_to_db_inst $cell] getMaster]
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
    puts [format "ECO: %s %s to %s, slew %.1f to %.1f ps" $cell_name [$master getName] [lindex $best 1] \
      $slew_before [lindex $best 0]]
  }
  set slew_pins [slew_violators $eco_slew_target]
  puts "ECO: $resized drivers resized for slew; [llength $slew_pins] pins over the target remain"
  return $slew_pins
}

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

# Put delay cells ahead of the load pin of each hold miss at FF that repair left, one at a time, while setup at SS
# keeps its margin (or its slack before the cell, if lower) and hold improves
proc eco_hold_cells_at_loads {prefix} {
  global hold_margin eco_setup_margin eco_hold_cells eco_hold_rounds
  set block [ord::get_db_block]
  set added 0
  set tried {}
  for {set round 0} {$round < $eco_hold_rounds} {incr round} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 \
        -slack_max [expr {$hold_margin - 0.05}]] {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
    set round_added 0
    foreach end $ends {
      if {[lsearch -exact $tried $end] >= 0} {
        continue
      }
      set pin [get_pins $end]
      set hold_before [get_property $pin slack_min]
      if {![string is double -strict $hold_before] || $hold_before >= $hold_margin} {
        continue
      }
      set setup_before [sta::worst_slack -max]
      set placed 0
      foreach cell_name $eco_hold_cells {
        set name ${prefix}_$added
        insert_buffer -buffer_cell $cell_name -load_pins $pin -buffer_name $name -net_name ${name}_net
        # The new cell drives the load pin now (insert_buffer may add a number to the names it is given)
        set cell ""
        foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set cell [$iterm getInst]
          }
        }
        if {$cell eq "" || [[$cell getMaster] getName] ne $cell_name} {
          error "ECO: no $cell_name drives $end after insert_buffer"
        }
        set setup_after [sta::worst_slack -max]
        set hold_after [get_property $pin slack_min]
        if {$setup_after < min($eco_setup_margin, $setup_before) || $hold_after <= $hold_before} {
          puts [format "ECO: no %s at %s (hold %.1f to %.1f ps, setup %.1f to %.1f ps)" $cell_name $end \
            $hold_before $hold_after $setup_before $setup_after]
          remove_hold_cell $cell
          continue
        }
        puts [format "ECO: %s (%s) at %s, hold %.1f to %.1f ps" [$cell getName] $cell_name $end $hold_before \
          $hold_after]
        set placed 1
        break
      }
      if {!$placed} {
        lappend tried $end
        continue
      }
      incr added
      incr round_added
    }
    if {!$round_added} {
      break
    }
  }
  puts "ECO: $added delay cells added at hold misses"
}

# A cell that only changed threshold voltage keeps its outline, place and pin shapes, and so its wires
proc keeps_wires {inst} {
  global before_inst
  lassign $before_inst([$inst getName]) old_master x y orient
  set master [$inst getMaster]
  set old [[ord::get_db] findMaster $old_master]
  return [expr {[list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]]
    && [$old getWidth] == [$master getWidth]
    && [regsub {_ASAP7_75t_[A-Z]+$} $old_master {}] eq [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {}]}]
}

# Legalize the new and resized cells around the others, which are held in place, and connect their supplies
proc eco_legalize {} {
  global before_inst legalize_options
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

# Take the wires off every net whose pins changed, or whose cells moved or changed outline, and list the changes
proc eco_strip_changed_wires {file} {
  global before_inst before_net
  set block [ord::get_db_block]
  set changed_nets 0
  set swapped 0
  set changes [open $file w]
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
  return $changed_nets
}
