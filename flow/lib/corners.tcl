# Slow and fast corners

# Repair hold with a margin, because hold inside a partition reads a few ps worse in flat timing
set hold_margin 5

# Allow hold buffers up to 40% of the instances, since every scan path between gated branches needs one
set buffer_percent 40

# Repair every failing endpoint's setup, unless the level bounds the effort
if {![info exists setup_repair_options]} {
  set setup_repair_options {-repair_tns 100}
}

# Legalize with the placer's default reach, unless the level sets its own
if {![info exists legalize_options]} {
  set legalize_options {}
}

# Repair hold with the kit's delay cells (HB1xp67 to HB4xp67) allowed. The list of cells kept out of synthesis
# bars them with the other weak *xp* cells, but each gives a hold path more delay for its area than a plain
# buffer, so fewer cells are added. They are barred again after the repair, so that setup and slew repair never
# pick them. Misses that the repair leaves then get delay cells at their load pins (below), while setup stays at
# or above setup_floor ps at SS.
proc repair_hold {{setup_floor 0}} {
  global hold_margin buffer_percent dont_use_cells
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $buffer_percent
  repair_hold_at_loads $setup_floor
  set_dont_use $dont_use_cells
}

# Delay cells, the longer first, for hold misses at load pins, and the most of them on one pin. The plain buffer
# comes last, for a pin whose setup slack is too small for a delay cell.
set hold_load_cells {HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set hold_load_rounds 4

# A pin up the path carries other paths too, so a cell there must leave it this much setup slack (ps) at SS
set hold_site_setup_floor 20

# The pins that may take a delay cell for a hold miss at end: end itself, then the cell input pins on its worst
# hold path at either corner, from the endpoint back to the start point (ports and clock pins excluded)
proc hold_load_sites {search end} {
  set sites [list $end]
  set worst_slack ""
  set worst_pins {}
  foreach corner {fast slow} {
    # Read each path at once: the next search frees the paths of this one
    foreach path [find_timing_paths {*}$search -to [get_pins $end] -path_delay min -corner $corner \
        -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst_slack ne "" && $slack >= $worst_slack} continue
      set worst_slack $slack
      set worst_pins {}
      foreach point [get_property $path points] {
        lappend worst_pins [get_property $point pin]
      }
    }
  }
  for {set index [expr {[llength $worst_pins] - 2}]} {$index >= 1} {incr index -1} {
    set point_pin [lindex $worst_pins $index]
    if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "input"} {
      continue
    }
    set name [get_full_name $point_pin]
    if {[lsearch -exact $sites $name] < 0} {
      lappend sites $name
    }
  }
  return $sites
}

# Put a delay cell ahead of the load pin of each hold miss that repair_timing left (RSZ-0064), one at a time.
# The resizer weighs a hold buffer against the setup slack of the driving pin, so it leaves a miss whose driver
# also feeds a setup-critical path: in run bank-17 on budget version 2, l2_rsp_id[3]'s port buffer drives both
# u_link.tail_id[3] (hold -43.0 ps at FF) and the long path into response_live (setup -0.3 ps at SS). A cell at
# the load pin delays that endpoint alone. It stands only if hold at the pin improves, the pin's setup slack at
# SS stays at or above the floor (or its slack before, if lower), and so does the design's worst setup slack.
# Where no cell fits at the endpoint, the input pins further up the endpoint's worst hold path are tried, the
# nearest first, under the same conditions, with the setup slack read at the pin that gets the cell: in run
# bank-22, l2_rsp_id[3] reached u_link.tail_live through an OA211 and a NOR2 whose output also carries the setup-
# critical id compare (34.7 ps at SS at the D pin), and sign-off read hold -11.6 ps at FF there, while the
# OA211's input from the port buffer had some 200 ps of setup slack.
# A caller may give a margin of its own and the start points to search from. Both corners are searched, because
# sign-off checks hold at SS too.
proc repair_hold_at_loads {setup_floor {margin ""} {from ""}} {
  global hold_margin hold_load_cells hold_load_rounds hold_site_setup_floor
  if {$margin eq ""} {
    set margin $hold_margin
  }
  set search {}
  if {$from ne ""} {
    set search [list -from $from]
  }
  set block [ord::get_db_block]
  set added 0
  set tried {}
  for {set round 0} {$round < $hold_load_rounds} {incr round} {
    set ends {}
    foreach corner {fast slow} {
      foreach path [find_timing_paths {*}$search -path_delay min -corner $corner -group_path_count 200 \
          -endpoint_path_count 1 -slack_max [expr {$margin - 0.05}]] {
        set end [get_full_name [get_property $path endpoint]]
        if {[lsearch -exact $ends $end] < 0} {
          lappend ends $end
        }
      }
    }
    set round_added 0
    foreach end $ends {
      if {[lsearch -exact $tried $end] >= 0} {
        continue
      }
      set pin [get_pins $end]
      set hold_before [get_property $pin slack_min]
      if {![string is double -strict $hold_before] || $hold_before >= $margin} {
        continue
      }
      set placed 0
      set sites [list $end]
      for {set site_index 0} {$site_index < [llength $sites]} {incr site_index} {
        set site [lindex $sites $site_index]
        set site_pin [get_pins $site]
        set floor [expr {$site eq $end ? $setup_floor : max($setup_floor, $hold_site_setup_floor)}]
        set setup_before [get_property $site_pin slack_max]
        set worst_before [sta::worst_slack -max]
        foreach cell_name $hold_load_cells {
          set index 0
          while {[$block findInst hold_load_$index] ne "NULL"} {
            incr index
          }
          set name hold_load_$index
          insert_buffer -buffer_cell $cell_name -load_pins $site_pin -buffer_name $name -net_name ${name}_net
          # The new cell drives the load pin now (insert_buffer may add a number to the names it is given)
          set cell ""
          foreach iterm [[[sta::sta_to_db_pin $site_pin] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
              set cell [$iterm getInst]
            }
          }
          if {$cell eq "" || [[$cell getMaster] getName] ne $cell_name} {
            error "hold: no $cell_name drives $site after insert_buffer"
          }
          set hold_after [get_property $pin slack_min]
          set setup_after [get_property $site_pin slack_max]
          if {$hold_after <= $hold_before || $setup_after < min($floor, $setup_before)
              || [sta::worst_slack -max] < min($setup_floor, $worst_before)} {
            remove_hold_cell $cell
            continue
          }
          puts [format "Hold: %s (%s) at %s for %s, hold %.1f to %.1f ps, setup there %.1f to %.1f ps" \
            [$cell getName] $cell_name $site $end $hold_before $hold_after $setup_before $setup_after]
          set placed 1
          break
        }
        if {$placed} {
          break
        }
        # Find the pins up the path only once the endpoint takes no cell, since the search from the start
        # points is slow on the top
        if {$site_index == 0} {
          set sites [hold_load_sites $search $end]
        }
      }
      if {!$placed} {
        puts [format "Hold: no delay cell fits at %s or up its path (hold %.1f ps, setup at the pin %.1f ps)" $end \
          $hold_before [get_property $pin slack_max]]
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
  puts "Hold: $added delay cells at load pins; worst hold [format %.1f [sta::worst_slack -min]] ps"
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

# Read the slow and the fast views, so that repair meets setup at SS and hold at FF
proc read_corner_views {} {
  global flavors macros hardened_blocks platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach {corner kit_corner} {slow SS fast FF} {
    foreach flavor $flavors {
      foreach file [liberty_files $kit_corner $flavor] {
        read_liberty -corner $corner $file
      }
    }

    # The register files have a typical view only, which the SDC derates
    foreach macro $macros {
      read_liberty -corner $corner [macro_liberty $macro]
    }
    foreach block $hardened_blocks {
      read_liberty -corner $corner [block_corner_view $block $kit_corner]
    }
  }
}

proc block_corner_view {block kit_corner} {
  return $::env(FLOW_BUILD_ROOT)/$block/views/${block}_$kit_corner.lib
}

# Open a stage's database at both corners, timed against the built tree
proc open_corner_stage {stage} {
  global build platform_dir min_routing_layer max_routing_layer dont_use_cells
  read_corner_views
  read_db $build/$stage.odb
  apply_cell_padding
  set ::clock_tree_built 1
  read_flow_constraints
  set_propagated_clock [all_clocks]
  set_dont_use $dont_use_cells
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
}

# Report timing at both corners, the worst paths and the design rules
proc report_stage {stage} {
  global build
  set reports $build/reports
  file mkdir $reports
  sta::redirect_file_begin $reports/${stage}_timing.rpt
  foreach corner {slow fast} {
    puts "Corner $corner"
    report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
    report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1
  }
  sta::redirect_file_end
  sta::redirect_file_begin $reports/${stage}_summary.rpt
  foreach corner {slow fast} {
    puts "Corner $corner"
    report_checks -corner $corner -path_delay max -format slack_only -digits 1
    report_checks -corner $corner -path_delay min -format slack_only -digits 1
  }
  report_tns -digits 1
  report_tns -min -digits 1
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
  report_cell_usage
  sta::redirect_file_end
}
