# ------------------------------------------------------------------------------
# detail_place_pre.tcl    Cells over a slice leave on the side of their nets
# ------------------------------------------------------------------------------

# Global placement and the fan-out repair leave some cells over the
# slices, and the legalizer takes each to the nearest free site. Over much
# of a slice that is the gap beside it, whose width the wires to the slices
# need whole: in run r62 ten sg13g2_buf_8 of repeater chains along the
# channel under the slices, left up to 120 um north of it over slices 0 and
# 1, went into the gap between them, each net crossed the gap's mouth twice,
# and global routing stopped with nets through the slices' own gcells.
# Such a cell moves out of the slice before legalization, to the channel
# under the slice or the strip above it, or into the gap beside it only if
# a fixed pin of its nets (a slice's or an SRAM's pin, or a port) lies in
# that gap; over slice 0 the column counts as a side too. Of those sides it
# takes the one nearest its nets' fixed pins in sum, or, with none, nearest
# itself. It keeps its x for a channel and its y for a side, and the
# legalizer places it there. Sent to the nearer channel regardless of its
# pins, the tie cells of slice 3's unused up_data inputs on its east edge
# went to the channel, 480 um from their pins, and their nets took the
# slice's own gcells; sent to the side nearest its pins with every side
# open, a buffer over slice 0 on a net to slice 2's south edge went into
# the gap, since that side lies nearer the pin in x. Movable neighbours are
# no guide: global placement leaves the chains' other buffers over the
# slices too.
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

# Points of the fixed pins on the cell's signal nets
proc fixed_pins {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner ne $inst && [[$owner getMaster] isBlock]} {
        lassign [$other getAvgXY] ok px py
        lappend points [list $px $py]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

set slices [lsort -integer -index 0 $slices]
set west   [lindex $slices 0 0]
set core   [$block getCoreArea]
set margin [expr {round(1.0 * $um)}]

# True when a point lies in the gap from x = a to x = b, its edges and a
# margin beside them included
proc in_gap {point a b margin} {
  set px [lindex $point 0]
  expr {$px >= $a - $margin && $px <= $b + $margin}
}
set moved [dict create south 0 north 0 west 0 east 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach slice $slices previous [concat [list ""] [lrange $slices 0 end-1]] \
          next [concat [lrange $slices 1 end] [list ""]] {
    if {$slice eq ""} {
      break
    }
    lassign $slice x1 y1 x2 y2
    if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} {
      continue
    }
    set width  [$master getWidth]
    set height [$master getHeight]
    # Each side as {name x y} of the cell's centre just outside the slice
    set sides [list \
      [list south $x [expr {$y1 - $keep_out - $height / 2}]] \
      [list north $x [expr {$y2 + $keep_out + $height / 2}]] \
      [list west [expr {$x1 - $width / 2}] $y] \
      [list east [expr {$x2 + $width / 2}] $y]]
    set points [fixed_pins $inst]
    set west_end [expr {$previous eq "" ? $x1 : [lindex $previous 2]}]
    set east_end [expr {$next eq "" ? [$core xMax] : [lindex $next 0]}]
    set open [lrange $sides 0 1]
    if {$x1 == $west || [llength [lmap p $points {if {[in_gap $p $west_end $x1 $margin]} {set p} else continue}]]} {
      lappend open [lindex $sides 2]
    }
    if {[llength [lmap p $points {if {[in_gap $p $x2 $east_end $margin]} {set p} else continue}]]} {
      lappend open [lindex $sides 3]
    }
    set sides $open
    if {[llength $points] == 0} {
      set points [list [list $x $y]]
    }
    set best ""
    foreach side $sides {
      lassign $side name sx sy
      set cost 0
      foreach point $points {
        lassign $point px py
        set cost [expr {$cost + abs($px - $sx) + abs($py - $sy)}]
      }
      if {$best eq "" || $cost < [lindex $best 3]} {
        set best [list $name $sx $sy $cost]
      }
    }
    lassign $best name sx sy
    $inst setLocation [expr {round($sx - $width / 2)}] [expr {round($sy - $height / 2)}]
    dict incr moved $name
    break
  }
}
utl::info FLW 986 "Cells over the slices moved out: [dict get $moved south] to the channel under\
  them, [dict get $moved north] to the strip above, [dict get $moved west] west and\
  [dict get $moved east] east"
