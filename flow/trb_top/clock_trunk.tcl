# ------------------------------------------------------------------------------
# clock_trunk.tcl    Clock trunks from the ports to the slices
# ------------------------------------------------------------------------------

source flow/lib/floorplan.tcl

set block [ord::get_db_block]

# ==============================================================================
# Floorplan lines
# ==============================================================================

# The trunks run in the channels that hold no macro: down the west channel,
# east along the gap between the SRAM pairs to the hub, down the strip east of
# the SRAMs and east along the south channel under the slices. The hub is
# where the column's own trees start.
set die    [$block getDieArea]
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

set halo       0
set sram_west  [$die xMax]
set sram_east  [$die xMin]
set bank_top   [$die yMin]
set algo_low   [$die yMax]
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
set keep_out    [fp_dbu [expr {2 * 3.78}]]
set slice_west  [[lindex $slices 0 1] getBBox]
set west_x      [expr {($sram_west - $halo) / 2}]
set middle_y    [expr {($bank_top + $algo_low) / 2}]
set east_x      [expr {($sram_east + $halo + [$slice_west xMin]) / 2}]
set south_y     [expr {([$slice_west yMin] - $keep_out) / 2}]

# ==============================================================================
# Repeated wires
# ==============================================================================

# Buffers evenly spaced along a path of points in dbu, the first one at the
# start. The last buffer's net runs on to the end of the path, where its loads
# are. Returns that net.
proc trunk_wire {name net points} {
  set block   [ord::get_db_block]
  set master  [[ord::get_db] findMaster $::trunk_buffer]
  set spacing [fp_dbu $::trunk_spacing]

  set length 0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {max(1, int(ceil(double($length) / $spacing)))}]
  set step  [expr {double($length) / $count}]

  set walked 0.0
  set k 0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$k < $count && $k * $step < $walked + $span - 0.5} {
      set t [expr {$span ? ($k * $step - $walked) / $span : 0.0}]
      set x [expr {round($x0 + $t * ($x1 - $x0))}]
      set y [expr {round($y0 + $t * ($y1 - $y0))}]
      set buffer [odb::dbInst_create $block $master ${name}_$k]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
      $buffer setPlacementStatus PLACED
      set out [odb::dbNet_create $block clknet_${name}_$k]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $out
      set net $out
      incr k
    }
    set walked [expr {$walked + $span}]
  }
  return $net
}

# ==============================================================================
# Trunks
# ==============================================================================

# Each clock runs from its port to the hub and on down the east strip and
# along the south channel to the root of the slices' tree, halfway between
# the outer slices' clock pins. From the root one branch goes to each pair of
# slices and one from there to each pin, so every pin is as far from the root
# as the outermost one, and none is reached later than a direct wire to slice
# 3 would reach it. The column's branch leaves at the same root and runs back
# to the hub. The column and the slices so share the trunk to the root, and
# their branches from there are wire and buffers alike, which the corners
# scale alike. clk_axi has no slice, and its trunk runs out to the same root
# and back to stay in step with clk_core at every corner.
set ::trunk_buffer  sg13g2_buf_16
set ::trunk_spacing 600
set hub_buffer      sg13g2_buf_8
set tap_buffer      sg13g2_buf_16

# The column's branch leaves the trunk this far (um) short of the root. The
# slice's own clk_bx tree is 0.8 ns shorter than its clk_core tree, so the
# clk_bx column branch leaves early enough for its delay line to close the
# rest of the gap.
array set column_lead {
  clk_core 0
  clk_bx   300
  clk_axi  0
}

set x_pins {}
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "trb_slice"} {
    set pin [$iterm getBBox]
    lappend x_pins [expr {([$pin xMin] + [$pin xMax]) / 2}]
  }
}
set x_pins      [lsort -integer $x_pins]
set core_root_x [expr {([lindex $x_pins 0] + [lindex $x_pins end]) / 2}]

set ::top_column_nets {}
foreach clock {clk_core clk_bx clk_axi} {
  set port [$block findBTerm $clock]
  set root [$port getNet]
  set box  [[lindex [$port getBPins] 0] getBBox]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set pins {}
  set column_sinks {}
  foreach iterm [$root getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "trb_slice"} {
      set pin [$iterm getBBox]
      lappend pins [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $iterm]
    } else {
      lappend column_sinks $iterm
    }
  }
  set pins [lsort -integer -index 0 $pins]
  foreach iterm [$root getITerms] {
    $iterm disconnect
  }
  set root_x $core_root_x
  if {[llength $pins]} {
    set root_x [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2}]
  }

  # Port to the branch point, and on to the root under the slices
  set branch_x [expr {$root_x - [fp_dbu $column_lead($clock)]}]
  set feed [trunk_wire clktrunk_${clock}_feed $root [list [$box xMax] $port_y $west_x $port_y \
    $west_x $middle_y $east_x $middle_y $east_x $south_y $branch_x $south_y]]
  set trunk $feed
  if {$branch_x < $root_x} {
    set trunk [trunk_wire clktrunk_${clock}_root $feed [list $branch_x $south_y $root_x $south_y]]
  }

  # Pairs and pins
  if {[llength $pins]} {
    lassign [lmap pair $pins {lindex $pair 0}] x0 x1 x2 x3
    set left_x  [expr {($x0 + $x1) / 2}]
    set right_x [expr {($x2 + $x3) / 2}]
    set pair_left  [trunk_wire clktrunk_${clock}_pair0 $trunk [list $root_x $south_y $left_x $south_y]]
    set pair_right [trunk_wire clktrunk_${clock}_pair1 $trunk [list $root_x $south_y $right_x $south_y]]
    foreach pair $pins branch {0 1 2 3} from [list $left_x $left_x $right_x $right_x] \
        net [list $pair_left $pair_left $pair_right $pair_right] {
      lassign $pair x iterm
      set wire   [trunk_wire clktrunk_${clock}_slice$branch $net [list $from $south_y $x $south_y]]
      set master [[ord::get_db] findMaster $tap_buffer]
      set tap    [odb::dbInst_create $block $master clktap_${clock}_slice$branch]
      $tap setLocation [expr {$x - [$master getWidth] / 2}] $south_y
      $tap setPlacementStatus PLACED
      set pin_net [odb::dbNet_create $block ${clock}_slice$branch]
      $pin_net setSigType CLOCK
      [$tap findITerm A] connect $wire
      [$tap findITerm X] connect $pin_net
      $iterm connect $pin_net
    }
  }

  # Branch point back to the hub, where the column tree starts
  set hub [trunk_wire clktrunk_${clock}_return $feed \
    [list $branch_x $south_y $east_x $south_y $east_x $middle_y]]
  set master [[ord::get_db] findMaster $hub_buffer]
  set column_root [odb::dbInst_create $block $master clkroot_${clock}_column]
  $column_root setLocation $east_x $middle_y
  $column_root setPlacementStatus PLACED
  set column [odb::dbNet_create $block ${clock}_column]
  $column setSigType CLOCK
  [$column_root findITerm A] connect $hub
  [$column_root findITerm X] connect $column
  foreach iterm $column_sinks {
    $iterm connect $column
  }
  lappend ::top_column_nets $column

  # The SRAM clock pins, off the tree until cts.tcl hangs them on a branch
  # of the column tree, belong to the column net now
  set entries {}
  foreach entry $::top_sram_clocks {
    lassign $entry inst_name pin net_name
    if {$net_name eq [$root getName]} {
      set net_name [$column getName]
    }
    lappend entries [list $inst_name $pin $net_name]
  }
  set ::top_sram_clocks $entries
  utl::info FLW 937 "$clock trunk to [llength $pins] slices, [llength $column_sinks] column sinks on [$column getName]"
}

# ==============================================================================
# Column trees
# ==============================================================================

# The tree builder works on the column nets only, and on the nets behind the
# clock gates there, which get no tree unless they are named. It must not
# rebuffer the trunks. It splits its list of nets at spaces and looks each
# name up as written in the database, escapes included.
set tree_nets {}
foreach net $::top_column_nets {
  lappend tree_nets [$net getName]
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {[string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
      lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_size     $::env(CTS_CLUSTER_SIZE) \
  -buf_list                 $::env(CTS_BUF_LIST) \
  -clk_nets                 [join $tree_nets]]
detailed_placement
