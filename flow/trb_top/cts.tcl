# ------------------------------------------------------------------------------
# cts.tcl    Leaves, SRAM clocks, delay lines and repair after the tree
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
source flow/trb_top/slice_clocks.tcl
source flow/trb_top/clock_trim.tcl

# ==============================================================================
# Clock buffers over the fanout limit
# ==============================================================================

# The tree builder can leave a small gated tree with its root buffer driving
# all its leaf buffers and dummy loads, past the Liberty fanout limit. The
# loads are ranked along their wider spread and cut into groups of at most
# eight, and each group after the first moves to a copy of the buffer placed
# at the group's centre. A halving left clk_axi's column root at 16 loads on
# each half (run r19), so the cut follows the count, and the pass repeats in
# case a copy brings its driver over the limit.
#
# A node whose loads spread over more than TOP_CLOCK_DIODE_SPAN um (half
# perimeter) keeps one load free: its wires are long enough for the antenna
# repair to put a diode on the net after routing. In runs r39 to r41
# clkbuf_1_0_0_clk_core_column drove eight loads over 1,278 um, the first
# routed round's antenna repair added a ninth (a diode beside a delay pad),
# and the round's upsizing to sg13g2_buf_16 left it over the fanout limit.
set ::fanout_limit 8
set ::diode_span [expr {$::env(TOP_CLOCK_DIODE_SPAN) * [$block getDbUnitsPerMicron]}]
proc top_net_limit {net loads limit span} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] -> x y
    lappend xs $x
    lappend ys $y
  }
  set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  expr {$extent > $span ? $limit - 1 : $limit}
}
set ::split_index 0
proc top_split_crowded {} {
  set block [ord::get_db_block]
  set fanout_limit $::fanout_limit
  set diode_span $::diode_span
  for {set pass 0} {$pass < 4} {incr pass} {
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
      if {[llength $loads] > 1 && [llength $loads] > [top_net_limit $net $loads $fanout_limit $diode_span]} {
        lappend crowded [list $net [$driver getInst] $loads]
      }
    }
    if {![llength $crowded]} {
      break
    }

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
      foreach iterm $loads key $keys x $xs y $ys {
        lappend ranked [list $key $iterm $x $y]
      }
      set ranked [lsort -integer -index 0 $ranked]
      set limit  [top_net_limit $net $loads $fanout_limit $diode_span]
      set groups [expr {([llength $ranked] + $limit - 1) / $limit}]
      set size   [expr {([llength $ranked] + $groups - 1) / $groups}]

      for {set group 1} {$group < $groups} {incr group} {
        set members [lrange $ranked [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach member $members {
          set sum_x [expr {$sum_x + [lindex $member 2]}]
          set sum_y [expr {$sum_y + [lindex $member 3]}]
        }
        set copy [odb::dbInst_create $block [$buffer getMaster] clkbuf_split_$::split_index]
        $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $copy setPlacementStatus PLACED
        set branch [odb::dbNet_create $block clknet_split_$::split_index]
        $branch setSigType CLOCK
        [$copy findITerm A] connect [[$buffer findITerm A] getNet]
        [$copy findITerm X] connect $branch
        foreach member $members {
          set iterm [lindex $member 1]
          $iterm disconnect
          $iterm connect $branch
        }
        utl::info FLW 936 "[$buffer getName] drove [llength $loads] loads, [llength $members] moved to [$copy getName]"
        incr ::split_index
      }
    }
  }
  detailed_placement
}
top_split_crowded

# ==============================================================================
# Registers on the leaves
# ==============================================================================

# A register on a net that also feeds further tree buffers or clock gates is
# clocked a level early. Such registers move to leaf buffers of their own,
# one for each group of up to eight within reach of each other.
set cluster_reach [expr {60 * [$block getDbUnitsPerMicron]}]
set index 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  set registers {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[top_is_register $inst]} {
      lappend registers $iterm
    } elseif {[$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
      incr branches
    }
  }
  if {![llength $registers] || !$branches} {
    continue
  }
  set clusters {}
  foreach iterm $registers {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set joined 0
    for {set c 0} {$c < [llength $clusters]} {incr c} {
      lassign [lindex $clusters $c] seed_x seed_y members
      if {abs($x - $seed_x) + abs($y - $seed_y) < $cluster_reach && [llength $members] < 8} {
        lset clusters $c [list $seed_x $seed_y [concat $members [list [list $x $y $iterm]]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend clusters [list $x $y [list [list $x $y $iterm]]]
    }
  }
  foreach cluster $clusters {
    set members [lindex $cluster 2]
    set x 0
    set y 0
    foreach member $members {
      incr x [expr {[lindex $member 0] / [llength $members]}]
      incr y [expr {[lindex $member 1] / [llength $members]}]
    }
    set master [[ord::get_db] findMaster [expr {[llength $members] > 4 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]]
    set leaf [odb::dbInst_create $block $master clkbuf_leaf_top_$index]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block clknet_leaf_top_$index]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $net
    [$leaf findITerm X] connect $leaf_net
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    incr index
  }
}
utl::info FLW 938 "$index leaf buffers for registers on inner tree nets"
detailed_placement

# The tree builder can leave a leaf buffer on the far side of an SRAM from
# its registers, and the routed wire then goes round the macro: 850 ps of
# clock-pin slew at global routing on the derandomizer's hold registers. A
# leaf buffer more than 100 um from the middle of its registers moves there.
set reach [expr {100 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
      || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [top_is_register [$iterm getInst]]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set leaf [$driver getInst]
  set box  [$leaf getBBox]
  if {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) > $reach} {
    $leaf setLocation $x $y
    incr moved
  }
}
utl::info FLW 944 "$moved leaf buffers moved to their registers"
detailed_placement

# ==============================================================================
# Late leaves
# ==============================================================================

# Without the clock's name the tree builder does not balance the gated trees
# against the others, and its leaves differ by up to two buffer delays. A
# leaf buffer or clock gate whose registers arrive more than a buffer's delay
# after the mean of their clock moves up one level of the tree, while the net
# there has room and a buffer drives it. The latest go first.
proc top_leaf_latency {driver arrivals} {
  set total 0.0
  set count 0
  set nets [list [[$driver getFirstOutput] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[top_is_register $inst]} {
        if {[dict exists $arrivals [$inst getName]]} {
          set total [expr {$total + [dict get $arrivals [$inst getName]]}]
          incr count
        }
      } elseif {[string match sg13g2_slgcp_* [[$driver getMaster] getName]]
                && [$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set stage 0.15
foreach clock {clk_core clk_bx clk_axi} {
  set mean [top_mean_latency $clock slow]
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set at [top_pin_arrival $pin $clock slow]
    if {$at ne ""} {
      dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] $at
    }
  }
  set late {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match sg13g2_slgcp_* $name] && ![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set at [top_leaf_latency $inst $arrivals]
    if {$at ne "" && $at - $mean > $stage} {
      lappend late [list $at $inst]
    }
  }
  set moved 0
  foreach entry [lsort -real -decreasing -index 0 $late] {
    lassign $entry at inst
    set input  [expr {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set pin    [$inst findITerm $input]
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    if {[llength [$parent getITerms]] > 8} {
      continue
    }
    # Only a buffer takes the leaf: a clock gate (sg13g2_slgcp_1) has the
    # drive of the smallest buffer. In run r50 six leaves of readout entry 0
    # moved onto its gate, which then drove eight buf_8 inputs over 341 um at
    # a slew of 0.99 ns on the routed slow corner, and the entry's registers
    # arrived at 3.02 ns, 0.27 ns after release 1.3's latest.
    set parent_driver [$parent getFirstOutput]
    if {$parent_driver eq "NULL" || ![string match sg13g2_buf_* [[[$parent_driver getInst] getMaster] getName]]} {
      continue
    }
    $pin disconnect
    $pin connect $parent
    incr moved
  }
  utl::info FLW 939 "$clock: [llength $late] leaves more than $stage ns late, $moved moved up a level"
}

# ==============================================================================
# SRAM clock pins on the tree
# ==============================================================================

# Buffers of the tree below a clock net whose outputs reach registers, as
# {x y buffer} in dbu. Clock gates end the walk.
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
      } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
                && ![string match sg13g2_slgcp_* $name]} {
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

# The SRAMs are clocked ahead of the registers, from a branch of their own
# that leaves the column net at the hub, above the whole register tree. Their
# data inputs need up to 0.9 ns of hold at the slow corner, and the read
# paths, 6.6 ns from the clock, gain as much. Each SRAM's leaf buffer sits
# beside the register leaf nearest its clock pins, so it shares that leaf's
# wire. A buffer at the pins would hang a new wire on the branch, which has
# to go round the macros. The second macro of a pair takes the first one's
# place, so a pair that shares its data registers is clocked together.
set groups [dict create]
set pair_leaf [dict create]
foreach entry $::top_sram_clocks {
  lassign $entry inst_name pin net_name
  dict lappend groups [list $inst_name $net_name] $pin
}

set branches [dict create]
set index 0
dict for {key pins} $groups {
  lassign $key inst_name net_name
  set column [$block findNet $net_name]
  if {![dict exists $branches $net_name]} {
    set root   [[$column getFirstOutput] getInst]
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set branch_buffer [odb::dbInst_create $block $master clkbuf_sram_$net_name]
    $branch_buffer setLocation [[$root getBBox] xMax] [[$root getBBox] yMin]
    $branch_buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block clknet_sram_$net_name]
    $branch setSigType CLOCK
    [$branch_buffer findITerm A] connect $column
    [$branch_buffer findITerm X] connect $branch
    dict set branches $net_name $branch
  }
  set branch [dict get $branches $net_name]

  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm [lindex $pins 0]]
  set box   [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked {}
  foreach leaf [top_leaf_buffers $column] {
    lassign $leaf leaf_x leaf_y buffer
    lappend ranked [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $buffer]
  }
  set buffer [lindex [lsort -integer -index 0 $ranked] 0 1]
  set kind [list [[$inst getMaster] getName] $pins $net_name]
  if {[dict exists $pair_leaf $kind]} {
    set buffer [dict get $pair_leaf $kind]
  }
  dict set pair_leaf $kind $buffer

  set sram_buffer [odb::dbInst_create $block [$buffer getMaster] clkbuf_sram_$index]
  $sram_buffer setLocation [[$buffer getBBox] xMax] [[$buffer getBBox] yMin]
  $sram_buffer setPlacementStatus PLACED
  set sram_clock [odb::dbNet_create $block clknet_sram_$index]
  $sram_clock setSigType CLOCK
  [$sram_buffer findITerm A] connect $branch
  [$sram_buffer findITerm X] connect $sram_clock
  foreach pin $pins {
    [$inst findITerm $pin] connect $sram_clock
  }
  utl::info FLW 932 "$inst_name [join $pins {, }] on [$branch getName] beside [$buffer getName]"
  incr index
}
detailed_placement

# ==============================================================================
# Domain balance
# ==============================================================================

# Arrivals after an edit
proc top_update {} {
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# The gated trees reach their registers up to a gate's delay after the
# ungated ones: 0.30 ns between the ungated registers' mean and the latest
# gated tree's in run r26 (routed, slow). Each domain of a column (a clock
# gate, the tree builder's register tree, a leaf added above the gates)
# gets a pad ahead of its root, and each pad takes the cell that brings its
# registers' mean nearest the latest domain's. The SRAM branch of a clock
# gets a pad of the delay that the pads add at its registers on average,
# where that is more than half the fastest pad's, which keeps the macros'
# designed offset. The first repair round trims the pads and the delay
# lines on the extraction (clock_eco.tcl).
foreach clock {clk_core clk_bx clk_axi} {
  set pads [trim_pad_domains $clock]
  if {$pads < 2} {
    utl::info FLW 981 "$clock: $pads domain pads"
    continue
  }
  top_update
  set delays [trim_delays [lindex [trim_cells clkpad_${clock}_*] 0] $clock top_update]
  lassign [trim_balance $clock $delays top_update] first
  lassign [trim_balance $clock $delays top_update] -> last
  set mean [trim_pad_mean $clock]
  set fine [dict get $delays [lindex $::trim_masters 0]]
  if {$mean > [tcl::mathfunc::min {*}[dict values $delays]] / 2} {
    trim_pad_branch $clock [trim_nearest $delays [expr {$mean - $fine}]]
  }
  utl::info FLW 981 [format "%s: %d domain pads, the domains' means %.3f ns apart at slow (%.3f without)" \
    $clock $pads $last $first]
}

# ==============================================================================
# Trunks and delay lines
# ==============================================================================

source flow/trb_top/clock_trunk.tcl

# An offset (clock_trim.tcl) read after an edit
proc top_measure {args} {
  top_update
  return [{*}$args]
}

# Delay per micron of a clock's path from its port to the column root at
# the slow corner
proc top_trunk_rate {clock layout} {
  set from [top_pin_arrival [get_pins clktrunk_${clock}_feed_0/A] $clock slow]
  set to   [top_pin_arrival [get_pins clkroot_${clock}_column/A] $clock slow]
  return [expr {($to - $from) / [dict get $layout column_length]}]
}

# Delay cells go in right behind the driver of a net, ahead of all its
# loads, the coarse ones first, while the column stays early by the
# offset command. The split then closes the rest.
proc top_delay_line {net clock offset_command} {
  set block [ord::get_db_block]
  set box [[[$net getFirstOutput] getInst] getBBox]
  set added 0
  set offset [{*}$offset_command]
  foreach name {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
    set master [[ord::get_db] findMaster $name]
    while {$offset < 0} {
      set loads [lsearch -all -inline -not [$net getITerms] [$net getFirstOutput]]
      set line [odb::dbNet_create $block clknet_${clock}_delay_$added]
      $line setSigType CLOCK
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $line
      }
      set cell [odb::dbInst_create $block $master clkdly_${clock}_$added]
      $cell setLocation [expr {[$box xMax] + 3000 * $added}] [$box yMin]
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $line

      set after [{*}$offset_command]
      if {$after > 0} {
        odb::dbInst_destroy $cell
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $net
        }
        odb::dbNet_destroy $line
        break
      }
      set offset $after
      set net $line
      incr added
    }
  }
  return $added
}

# Lays a trunk again until the offset command reads within the tolerance
# (ns), from a length extra (um) that the lay command takes and an offset
# read at it. The offset's change per micron starts from the way back's
# delay per micron and follows what each new layout gives.
proc top_trim {lay_command offset_command extra offset slope tolerance} {
  set layout ""
  for {set pass 0} {$pass < 4 && abs($offset) > $tolerance} {incr pass} {
    set next   [expr {$extra - $offset / $slope}]
    set layout [{*}$lay_command $next]
    set after  [{*}$offset_command]
    if {$after != $offset && ($after - $offset) / ($next - $extra) > 0} {
      set slope [expr {($after - $offset) / ($next - $extra)}]
    }
    set extra  $next
    set offset $after
  }
  return [list $layout $extra $offset]
}

# The column's path from the split is as long as a slice's and has as many
# repeaters, so the two share every wire's error and scale alike over the
# corners. Where the column still arrives late, the split moves west, which
# shortens the column's path and lengthens the slices'. Delay cells then
# bring an early column to within a cell's delay, and the split moves east
# by the rest. clk_axi takes clk_core's column path and follows clk_core's
# registers, as the two are timed as one family.
#
# The estimates read the column's own trees faster than the extraction
# does: run r38's routed column reached its registers' range 0.38 ns
# (clk_core) and 0.10 ns (clk_bx) after the slices' once routed, where the
# tree stage had put the two within 0.01 ns, with no delay cell left for the
# first repair round to trim. The column is therefore laid early by
# TOP_COLUMN_LEAD (ns, by clock), and the split first leaves it earlier by
# TOP_COLUMN_LINE more, which the delay line then fills, so that the routed
# trims (clock_eco.tcl) can move it either way.
set tolerance 0.01
proc top_env_clock {name clock} {
  if {[info exists ::env($name)] && [dict exists $::env($name) $clock]} {
    return [dict get $::env($name) $clock]
  }
  return 0.0
}
proc top_led {lead args} {
  return [expr {[{*}$args] + $lead}]
}
foreach clock {clk_core clk_bx} {
  set lead [top_env_clock TOP_COLUMN_LEAD $clock]
  set line [top_env_clock TOP_COLUMN_LINE $clock]
  set lay [list apply {{clock extra} {trunk_lay $clock [trunk_lead $clock $extra]}} $clock]
  set measure [list top_led $lead top_measure top_column_offset $clock]
  set reserve [list top_led [expr {$lead + $line}] top_measure top_column_offset $clock]
  set layout [{*}$lay 0.0]
  set extra 0.0
  set offset [{*}$reserve]
  if {$offset > $tolerance} {
    lassign [top_trim $lay $reserve $extra $offset [top_trunk_rate $clock $layout] $tolerance] layout extra offset
  }
  set cells [top_delay_line [$block findNet ${clock}_column] $clock $measure]
  set offset [{*}$measure]
  set trimmed [top_trim $lay $measure $extra $offset [top_trunk_rate $clock $layout] $tolerance]
  if {[lindex $trimmed 0] ne ""} {
    lassign $trimmed layout extra offset
  }
  dict set layouts $clock $layout
  utl::info FLW 934 [format "%s: %d delay cells, column path %+.0f um against a slice's, column range %+.3f ns from the slices' at slow, aimed at %+.3f" \
    $clock $cells [expr {[dict get $layout back_length] - [dict get $layout slice_length]}] [expr {$offset - $lead}] [expr {-$lead}]]
}

set lay [list apply {{like extra} {trunk_lay clk_axi $extra $like}} [dict get $layouts clk_core]]
set layout [{*}$lay 0.0]
set measure [list top_measure top_family_offset]
set cells  [top_delay_line [$block findNet clk_axi_column] clk_axi $measure]
set offset [{*}$measure]
set trimmed [top_trim $lay $measure 0.0 $offset [top_trunk_rate clk_axi $layout] $tolerance]
if {[lindex $trimmed 0] ne ""} {
  lassign $trimmed layout extra offset
}
utl::info FLW 934 [format "clk_axi: %d delay cells, column path %+.0f um against clk_core's, mean %+.3f ns from clk_core's at slow" \
  $cells [expr {[dict get $layout column_length] - [dict get $layouts clk_core column_length]}] $offset]
detailed_placement

# The registers' leaves, the SRAM branches and the delay lines add loads
# after the first pass: run r41's clknet_1_0_0_clk_core_column had eight
# over 1,272 um at this point, and the routed round's diode made nine
top_split_crowded

# The tree is built: the spare flip-flops are held from repair from here on,
# as their gates and ties have been since placement
source flow/lib/spares.tcl
spares_hold all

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

# The broadcast's repeaters in the south channel stay where placement put them.
# Setup is repaired with the buffer cells of the fan-out repair (resize.tcl).
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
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
