# Clock tree stage

source flow/lib/open.tcl
source flow/lib/corners.tcl
read_corner_views
read_db $build/place.odb
read_flow_constraints
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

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

# Give each register file a clock buffer of its own beside its clock pins, fed from the input of the nearest leaf
# buffer of the tree below its former net. A buffer beside the leaf instead left 90 ps of wire ahead of the pins
# at FF and clocked the register files 130 ps after the flip-flops that write them.
proc attach_macro_clocks {detached} {
  global macro_halo
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set pins_of {}
  foreach {iterm net} $detached {
    dict lappend pins_of [[$iterm getInst] getName] $iterm $net
  }
  dict for {name pins} $pins_of {
    lassign $pins first_pin net
    set macro_box [[$first_pin getInst] getBBox]

    # Find the leaf buffer nearest the macro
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

    # Place the new buffer just outside the halo, level with the first clock pin, on the pin's side
    set pin_box [$first_pin getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gap [expr {round(($macro_halo + 0.5) * $units)}]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
      set x [expr {[$macro_box xMin] - $gap - [[$nearest getMaster] getWidth]}]
    } else {
      set x [expr {[$macro_box xMax] + $gap}]
    }
    set buffer [odb::dbInst_create $block [$nearest getMaster] ${name}_clock]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    set clock_net [odb::dbNet_create $block ${name}_clock_net]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    foreach {iterm former} $pins {
      $iterm connect $clock_net
    }
    puts "Clock: $name on a buffer at its clock pin, fed beside [$nearest getName]"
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

# Split each clock net whose pins spread over more than span um into groups of its flip-flops of at most half that
# span, each behind a buffer of its own at its centre. The builder leaves such nets where a gated branch's
# flip-flops lie in separate clumps, and their clock pins then break the clock slew limit at TT. It also hangs a
# lone flip-flop on a trunk net now and then: in run bank-18, u_table.g_store[0].data[16] sat alone among eleven
# leaf buffers on a net 49 by 60 um, and its clock pin read 74.5 ps at TT against the limit of 60.
proc split_long_leaves {span master} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set limit [expr {$span * $units}]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] && [pins_span [$net getITerms]] > $limit} {
      lappend nets $net $sinks
    }
  }
  set added 0
  foreach {net sinks} $nets {
    foreach group [split_group $sinks [expr {$limit / 2}]] {
      set x 0
      set y 0
      foreach iterm $group {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set count [llength $group]
      set buffer [add_clock_buffer leaf_split_$added $master \
        [expr {double($x) / $count / $units}] [expr {double($y) / $count / $units}] $net]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect [[$buffer findITerm Y] getNet]
      }
      incr added
    }
  }
  puts "Clock: [expr {[llength $nets] / 2}] leaf nets over $span um split behind $added buffers"
}

# Half-perimeter of the pins' centres, in database units
proc pins_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Halve a group of pins across its longer side until each part spans at most the limit
proc split_group {iterms limit} {
  if {[llength $iterms] < 2 || [pins_span $iterms] <= $limit} {
    return [list $iterms]
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend keyed [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}] $iterm]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap item [lsort -integer -index $index $keyed] {lindex $item 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 $half-1] $limit] [split_group [lrange $sorted $half end] $limit]]
}

# Add a clock buffer of the given master at a point, between a driving net and a new net of its own
proc add_clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Buffer every port but the clock, and legalize the buffers
buffer_ports -inputs -outputs
detailed_placement {*}$legalize_options

# Build the level's tree
source flow/$level/clock.tcl

# Time against the built tree, so that port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
estimate_parasitics -placement
reread_flow_constraints

# Repair setup at SS, then hold at FF with a margin for flat timing, and legalize
repair_design
if {[llength $setup_repair_options]} {
  repair_timing -setup {*}$setup_repair_options
}
repair_hold
detailed_placement {*}$legalize_options
check_placement -verbose

# Connect the supplies of the cells that repair added
global_connect

write_db $build/cts.odb

report_stage cts
