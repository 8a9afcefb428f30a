# Early-view top runs only: add the partitions' final obstructions to a database placed against early views
#
# A top placed and clock-tree built against partition views of an earlier stage (FLOW_VIEW_STAGE) holds the
# obstructions of that stage's abstract. The final abstract covers a little more of each partition (the
# routed partition reaches nearer its edges), so this script adds each rectangle of the final abstract's OBS
# section to the partition's master in the database, before global routing, so that no top wire enters it.
# Usage: FLOW_LEVEL, FLOW_BUILD, FLOW_BUILD_ROOT (the final views) and FLOW_STAGE (the database to patch, in place).

source flow/lib/open.tcl
set stage $::env(FLOW_STAGE)
read_db $build/$stage.odb
set db [ord::get_db]
set tech [$db getTech]
set units [[$db getChip] getBlock]
set units [$units getDbUnitsPerMicron]

foreach block $hardened_blocks {
  set master [$db findMaster $block]
  if {$master eq "NULL"} {
    error "no master $block in $stage.odb"
  }
  set channel [open [block_view $block lef]]
  set text [read $channel]
  close $channel
  set start [string first "\n  OBS" $text]
  set end [string first "\n  END" $text $start]
  if {$start < 0 || $end < 0} {
    error "no OBS section in [block_view $block lef]"
  }
  set added 0
  set layer ""
  foreach line [split [string range $text $start $end] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        error "unknown layer $name in the abstract of $block"
      }
    } elseif {[regexp {^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;} $line -> x0 y0 x1 y1]} {
      odb::dbBox_create $master $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
      incr added
    } elseif {[string trim $line] ni {"" OBS END}} {
      error "unparsed line in the OBS section of $block: $line"
    }
  }
  if {$added == 0} {
    error "no obstruction rectangle read for $block"
  }
  puts "Obstructions: $added final rectangles added to $block"
}
write_db $build/$stage.odb
