# ------------------------------------------------------------------------------
# clock_trunk.tcl    Clock trunks from the ports to the slices and the column
# ------------------------------------------------------------------------------

source flow/lib/floorplan.tcl

# ==============================================================================
# Trunk wire and repeaters
# ==============================================================================

# Horizontal runs take Metal5 and vertical ones TopMetal1, the range that
# route_layers.tcl gives every clock net above the leaves. The kit's
# extraction rules price Metal2 to Metal5 at 0.44 ohm/um whatever the width
# and TopMetal1 at 0.011 ohm/um, so a wider wire gains nothing in the
# parasitics that sign-off reads. Spacing does: a 1 mm Metal5 wire extracts
# at 0.168 fF/um with a neighbour one track off on each side and at
# 0.114 fF/um with 0.84 um to it. The global router of this OpenROAD stalls
# on nets with a non-default rule (with 0.84 um still in overflow after 30
# minutes, with 0.42 um GRT-0229), so the trunks take their spacing rule
# after global routing, for the detailed router alone.
# Routed trunk nets extract at 0.1 to 0.15 fF/um with the rule at slow
# (0.19 to 0.29 without) and at 0.44 ohm/um plus the via stacks at both
# ends, about 0.64 ohm/um over a stage. A chain of sg13g2_inv_16 (41 fF in,
# about 290 ohm out, 0.03 ns intrinsic at slow) every 700 um then costs
# 0.15 to 0.19 ns/mm at slow with 0.10 to 0.13 ns of slew. sg13g2_buf_16
# costs 0.21 to 0.25 ns/mm at its best spacing of 1,000 um, since its
# intrinsic delay is 0.08 ns, and sg13g2_inv_8 0.20 to 0.27 ns/mm.
set ::trunk_repeater sg13g2_inv_16
set ::trunk_spacing  700
set ::trunk_buffer   sg13g2_buf_16
set ::trunk_rule     clock_trunk
set ::trunk_layers   {
  Metal1    0.16 0.18
  Metal2    0.20 0.21
  Metal3    0.20 0.21
  Metal4    0.20 0.21
  Metal5    0.20 0.84
  TopMetal1 1.64 1.28
  TopMetal2 2.00 2.00
}

# The trunks' spacing rule, given after global routing for the detailed
# router to keep. Each routing layer needs an entry, since the global
# router's estimate reads the rule of every layer that a net uses.
proc trunk_apply_rule {} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule $::trunk_rule] eq "NULL"} {
    set widths {}
    set spacings {}
    foreach {layer width spacing} $::trunk_layers {
      lappend widths $layer $width
      lappend spacings $layer $spacing
    }
    create_ndr -name $::trunk_rule -width $widths -spacing $spacings
  }
  set rule [$block findNonDefaultRule $::trunk_rule]
  set count 0
  foreach net [$block getNets] {
    if {[string match clknet_clktrunk_* [$net getName]]} {
      $net setNonDefaultRule $rule
      incr count
    }
  }
  utl::info FLW 980 "$count trunk nets keep the spacing rule $::trunk_rule"
}

# Length of a path of points in dbu
proc trunk_length {points} {
  set length 0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# Repeaters along a path of points in dbu, count of them or one every
# trunk_spacing, evenly spaced and the first at the start. The last
# repeater's net runs on to the end of the path, where its loads are.
# Returns that net.
proc trunk_wire {name net points {count 0}} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::trunk_repeater]
  set length [trunk_length $points]
  if {$count == 0} {
    set count [expr {max(1, int(ceil(double($length) / [fp_dbu $::trunk_spacing])))}]
  }
  set step [expr {double($length) / $count}]

  set walked 0.0
  set k 0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$k < $count && $k * $step < $walked + $span - 0.5} {
      set t [expr {$span ? ($k * $step - $walked) / $span : 0.0}]
      set x [expr {round($x0 + $t * ($x1 - $x0))}]
      set y [expr {round($y0 + $t * ($y1 - $y0))}]
      set repeater [odb::dbInst_create $block $master ${name}_$k]
      $repeater setLocation [expr {$x - [$master getWidth] / 2}] $y
      $repeater setPlacementStatus PLACED
      set out [odb::dbNet_create $block clknet_${name}_$k]
      $out setSigType CLOCK
      [$repeater findITerm A] connect $net
      [$repeater getFirstOutput] connect $out
      set net $out
      incr k
    }
    set walked [expr {$walked + $span}]
  }
  return $net
}

# ==============================================================================
# Floorplan lines
# ==============================================================================

# The trunks run in the channels that hold no macro: down the west channel,
# east along the gap between the SRAM pairs, down the strip east of the SRAMs
# and east along the south channel under the slices. Returns the lines' x
# and y in dbu and the slices' clock pins of each clock, west to east.
proc trunk_lines {} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set slices {}
  set srams  {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq "trb_slice"} {
      lappend slices [list [[$inst getBBox] xMin] $inst]
    } elseif {[string match RM_IHPSG13_* $name]} {
      lappend srams $inst
    }
  }
  set slices [lsort -integer -index 0 $slices]

  set halo      0
  set sram_west [$die xMax]
  set sram_east [$die xMin]
  set bank_top  [$die yMin]
  set algo_low  [$die yMax]
  foreach sram $srams {
    set box [$sram getBBox]
    if {[$sram getHalo] ne "NULL"} {
      set halo [expr {max($halo, [[$sram getHalo] xMin])}]
    }
    set sram_west [expr {min($sram_west, [$box xMin])}]
    set sram_east [expr {max($sram_east, [$box xMax])}]
    if {[string match *512x64* [[$sram getMaster] getName]]} {
      set bank_top [expr {max($bank_top, [$box yMax])}]
    } else {
      set algo_low [expr {min($algo_low, [$box yMin])}]
    }
  }

  # The two rows along a slice's edge hold no cells
  set keep_out   [fp_dbu [expr {2 * 3.78}]]
  set slice_west [[lindex $slices 0 1] getBBox]
  set lines [dict create \
    west_x   [expr {($sram_west - $halo) / 2}] \
    middle_y [expr {($bank_top + $algo_low) / 2}] \
    east_x   [expr {($sram_east + $halo + [$slice_west xMin]) / 2}] \
    south_y  [expr {([$slice_west yMin] - $keep_out) / 2}]]

  foreach clock {clk_core clk_bx} {
    set pins {}
    foreach entry $slices {
      set iterm [[lindex $entry 1] findITerm $clock]
      set box [$iterm getBBox]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
    }
    dict set lines pins $clock $pins
  }
  return $lines
}

# ==============================================================================
# Column roots, before the tree
# ==============================================================================

# Each clock's column sinks move to a net of their own behind a root buffer,
# on which the tree builder builds the column's tree; the slices stay on the
# port until cts.tcl lays the trunks. The tree builder moves the root to the
# middle of its sinks, and it is placed there to begin with.
proc trunk_columns {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::trunk_buffer]
  set ::top_column_nets {}
  foreach clock {clk_core clk_bx clk_axi} {
    set port [[$block findBTerm $clock] getNet]
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$port getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "trb_slice"} {
        continue
      }
      lappend sinks $iterm
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach iterm $sinks {
      $iterm disconnect
    }

    set root [odb::dbInst_create $block $master clkroot_${clock}_column]
    $root setLocation \
      [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $root setPlacementStatus PLACED
    set column [odb::dbNet_create $block ${clock}_column]
    $column setSigType CLOCK
    [$root findITerm A] connect $port
    [$root findITerm X] connect $column
    foreach iterm $sinks {
      $iterm connect $column
    }
    lappend ::top_column_nets $column

    # The SRAM clock pins, off the tree until cts.tcl hangs them on a branch
    # of the column tree, belong to the column net now
    set entries {}
    foreach entry $::top_sram_clocks {
      lassign $entry inst_name pin net_name
      if {$net_name eq [$port getName]} {
        set net_name [$column getName]
      }
      lappend entries [list $inst_name $pin $net_name]
    }
    set ::top_sram_clocks $entries
    utl::info FLW 937 "$clock: [llength $sinks] column sinks on [$column getName]"
  }
}

# ==============================================================================
# Trunks, after the tree
# ==============================================================================

# Takes a clock's trunk out and puts the slices' pins and the column root
# back on the port
proc trunk_remove {clock} {
  set block [ord::get_db_block]
  set port  [[$block findBTerm $clock] getNet]
  set loads [list [[$block findInst clkroot_${clock}_column] findITerm A]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "trb_slice" && [$inst findITerm $clock] ne "NULL"} {
      lappend loads [$inst findITerm $clock]
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clktrunk_${clock}_* $name] || [string match clktap_${clock}_* $name]} {
      set net [[$inst getFirstOutput] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $port
  }
}

# Lays one clock's trunk with its split lead (um) short of the slices' root
# on the south channel, and returns the layout as a dict: lengths in um of
# the feed, of the column's path and of a slice's from the split, and the
# repeaters on the feed and on the way back.
#
# The feed runs from the port to the split. From there one path runs on to
# the root halfway between the outer slices' clock pins, a branch of equal
# length to each pair of slices and one from there to each pin, ending in a
# tap at the pin; the other runs back along the south channel and up the
# east strip to the column's root. A clock without slices (clk_axi) takes
# the column path of the clock named in like, with as many repeaters on
# the feed and on its way back, and a split that gives that length plus
# lead.
proc trunk_lay {clock lead {like ""}} {
  set block [ord::get_db_block]
  set lines [trunk_lines]
  dict with lines {}
  set port_term [$block findBTerm $clock]
  set port [$port_term getNet]
  set box  [[lindex [$port_term getBPins] 0] getBBox]
  set port_x [$box xMax]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set root [$block findInst clkroot_${clock}_column]
  set root_box [$root getBBox]
  set column_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
  set column_y [expr {([$root_box yMin] + [$root_box yMax]) / 2}]

  trunk_remove $clock
  set column_pin [$root findITerm A]
  $column_pin disconnect
  set slice_pins {}
  if {[dict exists $lines pins $clock]} {
    set slice_pins [dict get $lines pins $clock]
    foreach pair $slice_pins {
      [lindex $pair 1] disconnect
    }
  }

  set feed_head [list $port_x $port_y $west_x $port_y $west_x $middle_y $east_x $middle_y $east_x $south_y]
  set back_tail [list $east_x $south_y $east_x $column_y $column_x $column_y]
  set tail_length [trunk_length $back_tail]

  if {$like eq ""} {
    set xs [lmap pair $slice_pins {lindex $pair 0}]
    set root_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set split_x [expr {$root_x - [fp_dbu $lead]}]
    lassign $xs x0 x1 x2 x3
    set pair_x [list [expr {($x0 + $x1) / 2}] [expr {($x2 + $x3) / 2}]]

    # Inverters on every path from the port to a sink come in an even
    # number, the feed taking one more where needed
    set root_path  [list $split_x $south_y $root_x $south_y]
    set pair_path  [list $root_x $south_y [lindex $pair_x 0] $south_y]
    set slice_path [list [lindex $pair_x 0] $south_y $x0 $south_y]
    set stages [expr {[trunk_count $pair_path] + [trunk_count $slice_path]}]
    if {$split_x < $root_x} {
      incr stages [trunk_count $root_path]
    }
    set feed_count [trunk_count [concat $feed_head $split_x $south_y]]
    incr feed_count [expr {($feed_count + $stages) % 2}]
    set feed [trunk_wire clktrunk_${clock}_feed $port [concat $feed_head $split_x $south_y] $feed_count]

    # Slices: split to root, root to pairs, pairs to pins
    set trunk $feed
    if {$split_x < $root_x} {
      set trunk [trunk_wire clktrunk_${clock}_root $feed $root_path]
    }
    set pair_nets {}
    foreach side {0 1} x $pair_x {
      lappend pair_nets [trunk_wire clktrunk_${clock}_pair$side $trunk [list $root_x $south_y $x $south_y] \
        [trunk_count $pair_path]]
    }
    foreach entry $slice_pins slice {0 1 2 3} {
      lassign $entry x iterm
      set side [expr {$slice / 2}]
      set points [list [lindex $pair_x $side] $south_y $x $south_y]
      set wire [trunk_wire clktrunk_${clock}_slice$slice [lindex $pair_nets $side] $points \
        [trunk_count $slice_path]]
      set master [[ord::get_db] findMaster $::trunk_buffer]
      set tap [odb::dbInst_create $block $master clktap_${clock}_slice$slice]
      $tap setLocation [expr {$x - [$master getWidth] / 2}] $south_y
      $tap setPlacementStatus PLACED
      set pin_net [odb::dbNet_create $block ${clock}_slice$slice]
      $pin_net setSigType CLOCK
      [$tap findITerm A] connect $wire
      [$tap findITerm X] connect $pin_net
      $iterm connect $pin_net
    }
    set slice_length [fp_um [expr {2 * $root_x - $split_x - $x0}]]
  } else {
    # As long as the other clock's column path, with its repeaters
    set stages     [dict get $like back_count]
    set feed_count [dict get $like feed_count]
    set head       [trunk_length $feed_head]
    set target     [fp_dbu [expr {[dict get $like column_length] + $lead}]]
    set split_x [expr {$east_x + ($target - $head - $tail_length) / 2}]
    if {$split_x < $east_x} {
      utl::warn FLW 975 "$clock: the column path is [fp_um [expr {$east_x - $split_x}]] um short of [dict get $like clock]'s"
      set split_x $east_x
    }
    set feed [trunk_wire clktrunk_${clock}_feed $port [concat $feed_head $split_x $south_y] $feed_count]
    set slice_length 0
  }

  # The column's way back, with as many repeaters as a slice's path
  set back [concat $split_x $south_y $back_tail]
  set hub [trunk_wire clktrunk_${clock}_return $feed $back $stages]
  $column_pin connect $hub

  set feed_length [fp_um [trunk_length [concat $feed_head $split_x $south_y]]]
  set back_length [fp_um [trunk_length $back]]
  utl::info FLW 976 [format "%s: feed %.0f um on %d repeaters, way back %.0f um on %d%s" \
    $clock $feed_length $feed_count $back_length $stages \
    [expr {$slice_length ? [format ", a slice's path %.0f um" $slice_length] : ""}]]
  return [dict create clock $clock feed_count $feed_count back_count $stages \
    column_length [expr {$feed_length + $back_length}] slice_length $slice_length back_length $back_length]
}

# Repeaters that trunk_wire puts on a path at the standard spacing
proc trunk_count {points} {
  return [expr {max(1, int(ceil(double([trunk_length $points]) / [fp_dbu $::trunk_spacing])))}]
}

# The split lead (um) that gives the column's path from the split the
# length of a slice's path plus extra (um): the column's way back runs from
# the split west to the east strip, north to the column root's height and
# west to the root.
proc trunk_lead {clock extra} {
  set block [ord::get_db_block]
  set lines [trunk_lines]
  dict with lines {}
  set xs [lmap pair [dict get $lines pins $clock] {lindex $pair 0}]
  set root_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set branch [expr {[lindex $xs end] - $root_x}]
  set box [[$block findInst clkroot_${clock}_column] getBBox]
  set column_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set column_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set tail [expr {abs($column_y - $south_y) + abs($east_x - $column_x)}]
  # (split - east) + tail = (root - split) + branch + extra
  set split_x [expr {($root_x + $east_x + $branch + [fp_dbu $extra] - $tail) / 2}]
  set split_x [expr {min($root_x, max($east_x, $split_x))}]
  return [fp_um [expr {$root_x - $split_x}]]
}
