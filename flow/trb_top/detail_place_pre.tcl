# ------------------------------------------------------------------------------
# detail_place_pre.tcl    Cells over a slice leave by the channels
# ------------------------------------------------------------------------------

# Global placement and the fan-out repair leave some buffers over the
# slices, and the legalizer takes each to the nearest free site. Over much
# of a slice that is the gap beside it, whose width the wires to the slices
# need whole: in run r62 ten sg13g2_buf_8 of repeater chains along the
# channel under the slices, left up to 120 um north of it over slices 0 and
# 1, went into the gap between them, each net crossed the gap's mouth twice,
# and global routing stopped with nets through the slices' own gcells.
# Such a cell moves to the channel under the slice or the strip above it,
# whichever is nearer, at the same x, and the legalizer places it there.
# Over slice 0, a cell nearer the column than both goes west as before.
set block [ord::get_db_block]
set um    [$block getDbUnitsPerMicron]
# The rows along a slice's north and south edges are kept out (floorplan.tcl)
set keep_out [expr {round(2 * 3.78 * $um)}]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "trb_slice"} {
    set box [$inst getBBox]
    lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $slices] != 4} {
  error "detail_place_pre: [llength $slices] slices found, not 4"
}
set west [tcl::mathfunc::min {*}[lmap box $slices {lindex $box 0}]]

set south  0
set north  0
set column 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach slice $slices {
    lassign $slice x1 y1 x2 y2
    if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} {
      continue
    }
    set to_south [expr {$y - $y1}]
    set to_north [expr {$y2 - $y}]
    if {$x1 == $west && $x - $x1 < min($to_south, $to_north)} {
      incr column
    } elseif {$to_south <= $to_north} {
      $inst setLocation [$box xMin] [expr {$y1 - $keep_out - [$master getHeight]}]
      incr south
    } else {
      $inst setLocation [$box xMin] [expr {$y2 + $keep_out}]
      incr north
    }
    break
  }
}
utl::info FLW 986 "Cells over the slices: $south to the channel under them,\
  $north to the strip above them, $column left to the column"
