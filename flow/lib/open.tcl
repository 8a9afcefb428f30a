# Session setup

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
source flow/lib/platform.tcl
source flow/$level/setup.tcl

# Keep the count of openroad's -threads unless the caller names one
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}

# Read the physical views once, ahead of the netlist
proc read_physical_views {} {
  global tech_lef flavors macros hardened_blocks
  read_lef $tech_lef
  foreach flavor $flavors {
    read_lef [cell_lef $flavor]
  }
  foreach macro $macros {
    read_lef [macro_lef $macro]
  }
  foreach block $hardened_blocks {
    read_lef [block_view $block lef]
  }
}

# Read the slow corner, the kit's cells first so that SDC units are ps and fF
proc read_timing_views {} {
  global flavors macros hardened_blocks platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach flavor $flavors {
    foreach file [liberty_files SS $flavor] {
      read_liberty $file
    }
  }
  foreach macro $macros {
    read_liberty [macro_liberty $macro]
  }
  foreach block $hardened_blocks {
    read_liberty [block_view $block lib]
  }
}

# Keep the level's gap between neighbouring cells, in sites, in every placement and legalization
proc apply_cell_padding {} {
  global cell_padding
  if {[info exists cell_padding]} {
    set_placement_padding -global -left $cell_padding -right $cell_padding
  }
}

# Open a stage's database with its constraints and wire parasitics
proc open_stage {stage} {
  global build design platform_dir min_routing_layer max_routing_layer dont_use_cells
  read_timing_views
  read_db $build/$stage.odb
  apply_cell_padding
  read_flow_constraints

  # Keep repair off the cells that synthesis may not use either
  set_dont_use $dont_use_cells
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
}

# Read the functional constraints as the flow uses them
proc read_flow_constraints {} {
  global design
  read_sdc constraints/${design}_func.sdc

  # Free scan_en, which the SDC holds low, so that repair buffers its net and times the scan paths. Its own
  # timing belongs to shift mode, so its paths are false here.
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# Read the constraints again once the clock tree has wire parasitics. Each port budget counts from the register
# nearest the mean clock arrival, which the SDC measures when it is read, and sign-off reads it after the
# parasitics. Read before them on run top-16's routed database, the link inputs' hold read 9.8 ps better and
# their setup 21.0 ps worse than after.
proc reread_flow_constraints {} {
  read_flow_constraints
  set_propagated_clock [all_clocks]
}

# Views of a hardened partition, written by its own place stage
proc block_view {block kind} {
  return $::env(FLOW_BUILD_ROOT)/$block/views/$block.$kind
}

# The one macro instance inside a wrapper instance
proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $wrapper.* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro inside $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

# Place pins by edge region and layer
proc place_level_pins {regions} {
  global pin_layers
  foreach {region patterns} $regions {
    set_io_pin_constraint -pin_names [get_ports $patterns] -region $region
  }
  set horizontal {}
  set vertical {}
  foreach layer $pin_layers {
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
      lappend horizontal $layer
    } else {
      lappend vertical $layer
    }
  }
  # The placer wants layers of both directions, even for edges that carry no pin
  if {![llength $horizontal]} {
    set horizontal M4
  }
  if {![llength $vertical]} {
    set vertical M5
  }
  place_pins -hor_layers $horizontal -ver_layers $vertical -min_distance 3 -min_distance_in_tracks -corner_avoidance 2
}
