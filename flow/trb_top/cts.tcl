# ------------------------------------------------------------------------------
# cts.tcl    SRAM clocks, port budgets and repair after the tree
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

# ==============================================================================
# SRAM clock pins on the tree
# ==============================================================================

# Buffers of the tree below a clock net whose outputs reach registers or
# clock gates, as {x y buffer} in dbu. Clock gates end the walk.
proc top_leaf_buffers {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        set leaf 1
      }
    }
    set driver [$net getFirstOutput]
    if {$leaf && $driver ne "NULL"} {
      set box [[$driver getInst] getBBox]
      lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] [$driver getInst]]
    }
  }
  return $leaves
}

# Each SRAM gets a buffer of its own beside the leaf buffer nearest its clock
# pins, on the net that feeds that leaf, so it sits at the leaves' level and
# shares the leaf's wire. A buffer at the pins would hang a new wire on the
# leaf's parent, which has to go round the macros. The second macro of a pair
# takes the first one's leaf while its parent has room, so a pair that shares
# its data registers is clocked together.
set groups [dict create]
set pair_leaf [dict create]
foreach entry $::top_sram_clocks {
  lassign $entry inst_name pin net_name
  dict lappend groups [list $inst_name $net_name] $pin
}

set index 0
dict for {key pins} $groups {
  lassign $key inst_name net_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm [lindex $pins 0]]
  set box   [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set ranked {}
  foreach leaf [top_leaf_buffers [$block findNet $net_name]] {
    lassign $leaf leaf_x leaf_y buffer
    lappend ranked [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $buffer]
  }
  set parent ""
  set kind [list [[$inst getMaster] getName] $pins $net_name]
  if {[dict exists $pair_leaf $kind]} {
    set ranked [concat [list [list -1 [dict get $pair_leaf $kind]]] $ranked]
  }
  foreach pair [lsort -integer -index 0 $ranked] {
    set buffer [lindex $pair 1]
    set feed [[$buffer findITerm A] getNet]
    if {[llength [$feed getITerms]] < 8} {
      set parent $feed
      break
    }
  }
  if {$parent eq ""} {
    utl::error FLW 931 "No leaf of $net_name has room for the clock of $inst_name"
  }
  dict set pair_leaf $kind $buffer

  set sram_buffer [odb::dbInst_create $block [$buffer getMaster] clkbuf_sram_$index]
  $sram_buffer setLocation [[$buffer getBBox] xMax] [[$buffer getBBox] yMin]
  $sram_buffer setPlacementStatus PLACED
  set sram_clock [odb::dbNet_create $block clknet_sram_$index]
  $sram_clock setSigType CLOCK
  foreach iterm [$sram_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $sram_clock
    }
  }
  foreach pin $pins {
    [$inst findITerm $pin] connect $sram_clock
  }
  utl::info FLW 932 "$inst_name [join $pins {, }] on [$parent getName] beside [$buffer getName]"
  incr index
}

# ==============================================================================
# Clock buffers over the fanout limit
# ==============================================================================

# The tree builder can leave a small gated tree with its root buffer driving
# all its leaf buffers and dummy loads, past the Liberty fanout limit. The
# loads are split along their wider spread, and the far half moves to a copy
# of the buffer beside it.
set fanout_limit 8
set crowded {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
      || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] > $fanout_limit} {
    lappend crowded [list $net [$driver getInst] $loads]
  }
}

set index 0
foreach entry $crowded {
  lassign $entry net buffer loads
  set xs {}
  set ys {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keys [expr {$span_x >= $span_y ? $xs : $ys}]
  set ranked {}
  foreach iterm $loads key $keys {
    lappend ranked [list $key $iterm]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set moved [lrange $ranked [expr {[llength $ranked] / 2}] end]

  set copy [odb::dbInst_create $block [$buffer getMaster] clkbuf_split_$index]
  $copy setLocation [[$buffer getBBox] xMax] [[$buffer getBBox] yMin]
  $copy setPlacementStatus PLACED
  set half [odb::dbNet_create $block clknet_split_$index]
  $half setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm X] connect $half
  foreach pair $moved {
    set iterm [lindex $pair 1]
    $iterm disconnect
    $iterm connect $half
  }
  utl::info FLW 936 "[$buffer getName] drove [llength $loads] loads, [llength $moved] moved to [$copy getName]"
  incr index
}
detailed_placement

# ==============================================================================
# clk_axi in step with clk_core
# ==============================================================================

# Mean rising arrival of a clock at the top's own registers, at one corner
proc top_mean_latency {clock corner} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set arrivals {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> at name]
            && $at eq $corner && $name eq $clock} {
          lappend arrivals [$path arrival]
        }
      }
      $paths finish
    }
    if {[llength $arrivals]} {
      set total [expr {$total + ([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
      incr count
    }
  }
  return [expr {$total / $count * 1e9}]
}

# The core registers wait for the slices' insertion delay, while the AXI tree
# is short. The two clocks are timed as one family, so delay cells at the
# clk_axi port bring its registers to the core registers' mean. They are
# matched at the fast corner, where hold binds: the core tree is partly wire,
# which the corners scale less than cells, so at the slow corner clk_axi then
# arrives later, and the crossings have setup slack for that.
set_propagated_clock [all_clocks]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set axi_port   [$block findBTerm clk_axi]
set added 0
while {1} {
  estimate_parasitics -placement
  report_worst_slack -max -digits 3
  set gap [expr {[top_mean_latency clk_core fast] - [top_mean_latency clk_axi fast]}]
  if {$added == 0} {
    set before $gap
    set step 0.0
    if {$gap <= 0.0} {
      break
    }
  } elseif {$gap < $step / 2} {
    break
  }
  set root [$axi_port getNet]
  set net  [odb::dbNet_create $block clknet_axi_delay_$added]
  $net setSigType CLOCK
  foreach iterm [$root getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  set cell [odb::dbInst_create $block $delay_cell clkdly_axi_$added]
  set pin  [lindex [$axi_port getBPins] 0]
  set box  [$pin getBBox]
  $cell setLocation [expr {[$box xMax] + 2000 * ($added + 1)}] [$box yMin]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $root
  [$cell findITerm X] connect $net
  incr added
  if {$added == 1} {
    estimate_parasitics -placement
    report_worst_slack -max -digits 3
    set step [expr {$before - [top_mean_latency clk_core fast] + [top_mean_latency clk_axi fast]}]
  }
  if {$added > 40} {
    utl::error FLW 933 "clk_axi is still $gap ns behind clk_core after $added delay cells"
  }
}
utl::info FLW 934 [format "clk_axi delayed by %d cells (%.3f ns at the fast corner, %.3f ns left)" \
  $added $before $gap]
detailed_placement

# ==============================================================================
# Port budgets from the built tree
# ==============================================================================

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

puts "Before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ==============================================================================
# Setup and hold repair at both corners
# ==============================================================================

# The broadcast's repeaters in the south channel stay where placement put them
repair_timing_helper -skip_buffer_removal
detailed_placement

# Legalizing the hold buffers moves some far, and setup repair then strings
# chains of small rebuffers behind the moved cells. The chains come out, and
# setup is repaired again by sizing alone.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
    lappend chained [$inst getName]
  }
}
utl::info FLW 935 "Removing [llength $chained] chained rebuffers"
if {[llength $chained]} {
  remove_buffers {*}$chained
}
estimate_parasitics -placement
repair_timing_helper -setup -skip_buffer_removal -sequence "unbuffer,sizeup,swap,clone"
detailed_placement
estimate_parasitics -placement
repair_timing_helper -hold -skip_buffer_removal
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "After repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
