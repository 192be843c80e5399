# ------------------------------------------------------------------------------
# long_nets.tcl    Repeaters along long nets at the slices
# ------------------------------------------------------------------------------

# A slice's Liberty view gives its inputs no slew limit, so the resizer lets
# long wires reach slice pins, and after placement it leaves the test
# controls alone as constant nets. Run r15 signed off the diodes beside
# scan_en and test_mode at up to 3.6 ns against 2.507. Each net at a slice
# gets a buffer every 600 um of its path before the diodes go in, whatever
# its constraints.
set pitch_um  600
set repeater  sg13g2_buf_4

namespace eval long_nets {
  variable column
  variable corridor
  variable floor
  variable ceiling
  variable lanes
  variable gaps      {}
  variable obstacles {}
}
set block [ord::get_db_block]
set core  [$block getCoreArea]
set um    [$block getDbUnitsPerMicron]
set pitch [expr {$pitch_um * $um}]

# ==============================================================================
# Channels
# ==============================================================================

# Paths run in the column east of its SRAMs, in the broadcast channel under
# the slices, in the strip above them and in the gaps beside them. A point in
# a gap or in the column runs north or south along the gap's or the column's
# middle.
set slices    {}
set sram_east 0
set halo      [expr {10 * $um}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend long_nets::obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[[$inst getMaster] getName] eq "trb_slice"} {
    lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    set sram_east [expr {max($sram_east, [$box xMax] + $halo)}]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend long_nets::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set slices [lsort -integer -index 0 $slices]
set long_nets::column   [lindex $slices 0 0]
set long_nets::corridor [expr {($sram_east + $long_nets::column) / 2}]
set long_nets::floor    [tcl::mathfunc::min {*}[lmap box $slices {lindex $box 1}]]
set long_nets::ceiling  [tcl::mathfunc::max {*}[lmap box $slices {lindex $box 3}]]
set long_nets::lanes    [list [expr {([$core yMin] + $long_nets::floor) / 2}] \
                              [expr {([$core yMax] + $long_nets::ceiling) / 2}]]
foreach box $slices next [lrange $slices 1 end] {
  set east [expr {$next eq "" ? [$core xMax] : [lindex $next 0]}]
  lappend long_nets::gaps [list [expr {[lindex $box 2] - 2 * $um}] [expr {$east + 2 * $um}]]
}

namespace eval long_nets {

  # A point as {x y approach}, the approach being the x where its path runs
  # north or south
  proc point {x y} {
    variable column
    variable corridor
    variable floor
    variable ceiling
    variable gaps
    if {$x <= $column} {
      return [list $x $y $corridor]
    }
    if {$y > $floor && $y < $ceiling} {
      foreach gap $gaps {
        lassign $gap west east
        if {$x >= $west && $x <= $east} {
          return [list $x $y [expr {($west + $east) / 2}]]
        }
      }
    }
    list $x $y $x
  }

  proc pin_point {iterm} {
    lassign [$iterm getAvgXY] -> x y
    point $x $y
  }

  # Corners of the path from a to b: an L within the column, straight along
  # one corridor, otherwise through the nearer of the two channels along the
  # slices. A point on the path has the same path onwards.
  proc path {a b} {
    variable column
    variable lanes
    lassign $a ax ay aa
    lassign $b bx by ba
    if {$ax < $column && $bx < $column} {
      return [list [list $ax $ay] [list $ax $by] [list $bx $by]]
    }
    if {$aa == $ba} {
      return [list [list $ax $ay] [list $aa $ay] [list $aa $by] [list $bx $by]]
    }
    set lane [lindex $lanes 0]
    foreach y $lanes {
      if {abs($ay - $y) + abs($by - $y) < abs($ay - $lane) + abs($by - $lane)} {
        set lane $y
      }
    }
    list [list $ax $ay] [list $aa $ay] [list $aa $lane] [list $ba $lane] [list $ba $by] [list $bx $by]
  }

  proc length {a b} {
    set total   0
    set corners [path $a $b]
    foreach p [lrange $corners 0 end-1] q [lrange $corners 1 end] {
      incr total [expr {abs([lindex $q 0] - [lindex $p 0]) + abs([lindex $q 1] - [lindex $p 1])}]
    }
    return $total
  }

  proc point_at {a b distance} {
    set corners [path $a $b]
    foreach p [lrange $corners 0 end-1] q [lrange $corners 1 end] {
      lassign $p px py
      lassign $q qx qy
      set step [expr {abs($qx - $px) + abs($qy - $py)}]
      if {$step >= $distance} {
        set f [expr {$step ? double($distance) / $step : 0.0}]
        return [point [expr {round($px + $f * ($qx - $px))}] [expr {round($py + $f * ($qy - $py))}]]
      }
      set distance [expr {$distance - $step}]
    }
    return $b
  }

  proc free {xya} {
    variable obstacles
    lassign $xya x y
    foreach box $obstacles {
      lassign $box x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        return 0
      }
    }
    return 1
  }
}

# ==============================================================================
# Repeaters
# ==============================================================================

# Nets of the slices' pins, clock nets left to the tree
set work {}
set seen [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == trb_slice" *]] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
    continue
  }
  dict set seen [get_full_name $net] 1
  set db_net [sta::sta_to_db_net $net]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch] || [llength $driver] != 1} {
    continue
  }
  lappend work [list $net [long_nets::pin_point [sta::sta_to_db_pin $driver]] [get_full_name $net]]
}

# Each round takes the farthest load of a net and places a buffer one pitch
# along the path to it. Where that falls on a macro or a hard blockage, the
# buffer steps back, by at most half a pitch, and else forward to the first
# free place. The buffer takes every load nearer to it than to the net's
# driver, and the net goes back on the list until all its other loads are
# within a pitch. A buffer placed here is not measured again from its own
# driver, since its pin lies a few microns off the planned point.
set step  [expr {5 * $um}]
set added 0
set long  [dict create]
while {[llength $work]} {
  set work [lassign $work item]
  lassign $item net from root

  set loads {}
  set far   0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set iterm  [sta::sta_to_db_pin $pin]
    set point  [long_nets::pin_point $iterm]
    set length [long_nets::length $from $point]
    lappend loads [list $pin $point $length]
    if {$length > $far && ![string match long_net_buf* [[$iterm getInst] getName]]} {
      set far       $length
      set far_pin   $pin
      set far_point $point
    }
  }
  if {$far <= $pitch} {
    continue
  }

  set distance $pitch
  while {![long_nets::free [long_nets::point_at $from $far_point $distance]] && $distance > $pitch / 2} {
    incr distance -$step
  }
  if {![long_nets::free [long_nets::point_at $from $far_point $distance]]} {
    set distance $pitch
    while {![long_nets::free [long_nets::point_at $from $far_point $distance]] && $distance < $far} {
      incr distance $step
    }
  }
  set at [long_nets::point_at $from $far_point $distance]
  if {[long_nets::length $at $far_point] >= $far} {
    utl::warn FLW 943 "No repeater place found on [get_full_name $net] towards [get_full_name $far_pin]"
    continue
  }

  set moved {}
  foreach load $loads {
    lassign $load pin point length
    if {$pin eq $far_pin || [long_nets::length $at $point] < $length} {
      lappend moved $pin
    }
  }
  lassign $at x y
  set target [expr {[llength $moved] > 1 ? [list -net $net] : {}}]
  set buffer [insert_buffer -buffer_cell $repeater {*}$target -load_pins $moved \
    -location [list [expr {double($x) / $um}] [expr {double($y) / $um}]] \
    -buffer_name long_net_buf -net_name long_net]
  set output [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  dict set long $root 1
  incr added
  lappend work [list $output $at $root] [list $net $from $root]
}
utl::info FLW 942 "Inserted $added repeaters on [dict size $long] long nets at the slices"

detailed_placement
