# ------------------------------------------------------------------------------
# clock_trim.tcl    Domain pads and delay-line trims of the column trees
# ------------------------------------------------------------------------------

# ==============================================================================
# Arrivals
# ==============================================================================

# Midpoint of the early and late rising arrival of a clock at a pin, in ns,
# or nothing where the clock does not reach the pin at that corner
proc top_pin_arrival {pin clock corner} {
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
  if {![llength $arrivals]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2 * 1e9}]
}

proc top_is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock]
                && ![string match sg13g2_slgcp_* [$master getName]]}]
}

# Mean arrival at the top's own registers
proc top_mean_latency {clock corner} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![top_is_register [sta::sta_to_db_inst [$pin instance]]]} {
      continue
    }
    set at [top_pin_arrival $pin $clock $corner]
    if {$at ne ""} {
      set total [expr {$total + $at}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# How far (ns) the middle of the column's register range lies after the
# middle of the slices' at the slow corner, each slice's range being its
# pin's arrival plus the range inside it (slice_clocks.tcl). With the two
# ranges centred the spread over every register is smallest.
proc top_column_offset {clock} {
  set column {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[top_is_register [sta::sta_to_db_inst [$pin instance]]]} {
      lappend column [top_pin_arrival $pin $clock slow]
    }
  }
  lassign [slice_insertion slow $clock] low -> high
  set slices {}
  foreach pin [get_pins u_slice*/$clock] {
    set at [top_pin_arrival $pin $clock slow]
    lappend slices [expr {$at + $low}] [expr {$at + $high}]
  }
  set column_middle [expr {([tcl::mathfunc::min {*}$column] + [tcl::mathfunc::max {*}$column]) / 2}]
  set slice_middle  [expr {([tcl::mathfunc::min {*}$slices] + [tcl::mathfunc::max {*}$slices]) / 2}]
  return [expr {$column_middle - $slice_middle}]
}

# How far (ns) clk_axi's mean at the top's registers lies after clk_core's
# at the slow corner
proc top_family_offset {} {
  return [expr {[top_mean_latency clk_axi slow] - [top_mean_latency clk_core slow]}]
}

# ==============================================================================
# SRAM clock pins
# ==============================================================================

# Designed offsets of the top's SRAM clock pins from the mean arrival of
# their clock at the top's flip-flops (ns). The SRAMs are clocked from a
# branch that leaves the column's root above the register tree, for their
# read paths. These are the offsets with which release 1.1 signed off the
# top's SRAM paths (run r26, extraction at sign-off's capacitance), so they
# hold for the routed database, at which the first repair round aims the
# SRAM branches (clock_eco.tcl). The estimates before routing read the
# register tree slower and the offsets up to 0.3 ns wider.
array set ::designed_offset {
  {u_algo_buffer B_CLK slow}   -0.52
  {u_algo_buffer B_CLK fast}   -0.17
  {u_algo_buffer A_CLK slow}   -0.57
  {u_algo_buffer A_CLK fast}   -0.21
  {u_derandomizer A_CLK slow}  -0.52
  {u_derandomizer A_CLK fast}  -0.17
}

# Designed offset of an SRAM clock pin, from its block and pin name
proc sram_designed {name corner} {
  regexp {/([A-Z_]+)$} $name -> pin
  set pin [string map {_BIST_ _} $pin]
  foreach block {u_algo_buffer u_derandomizer} {
    if {[string match *.$block.* $name]} {
      return $::designed_offset([list $block $pin $corner])
    }
  }
  utl::error FLW 973 "No designed offset for $name"
}

# Mean distance (ns) of a clock's SRAM clock pins from their designed
# offsets at the slow corner
proc top_sram_offset {clock} {
  set mean [top_mean_latency $clock slow]
  set total 0.0
  set count 0
  foreach pin [get_pins -quiet *.u_macro/*CLK] {
    set at [top_pin_arrival $pin $clock slow]
    if {$at ne ""} {
      set total [expr {$total + $at - $mean - [sram_designed [get_full_name $pin] slow]}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# ==============================================================================
# Domain pads
# ==============================================================================

# A cell takes another master, and the swap is remembered
set ::trim_swapped {}
proc trim_swap {inst name} {
  $inst swapMaster [[ord::get_db] findMaster $name]
  lappend ::trim_swapped [$inst getName]
}

# Cells that a pad or a delay-line cell may take, the fastest first
set ::trim_masters {
  sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_1 sg13g2_buf_4
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}

# The input of a cell that its clock enters by
proc trim_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

# Whether a net is driven by the column's root or its delay line
proc trim_column_net {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [regexp {^clk(root|dly)_} [[$driver getInst] getName]]}]
}

# Roots of a clock's domains in the column: each clock gate, the root of
# the tree builder's register tree, and each leaf that cts.tcl added for
# registers on the tree above the gates
proc trim_domain_roots {clock} {
  set block [ord::get_db_block]
  set roots {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $name]
        && [top_pin_arrival [get_pins [$inst getName]/CLK] $clock slow] ne ""} {
      lappend roots $inst
    }
  }
  set regs [$block findNet ${clock}_column_regs]
  if {$regs ne "NULL"} {
    lappend roots [[$regs getFirstOutput] getInst]
  }
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_top_* [$inst getName]]
        || [top_pin_arrival [get_pins [$inst getName]/A] $clock slow] eq ""} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    while {![trim_column_net $net]} {
      set driver [[$net getFirstOutput] getInst]
      if {[string match sg13g2_slgcp_* [[$driver getMaster] getName]] || $driver in $roots} {
        break
      }
      set net [[trim_clock_input $driver] getNet]
    }
    if {[trim_column_net $net]} {
      lappend roots $inst
    }
  }
  return $roots
}

# Clock pins of the top's registers below a pad: through buffers, and
# through the gate that the pad drives, but no further gate
proc trim_domain_pins {pad} {
  set timed [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set timed [sta::sta_to_db_pin $pin] $pin
  }
  set pins {}
  set nets [list [[$pad findITerm X] getNet]]
  set first 1
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[top_is_register $inst] && [dict exists $timed $iterm]} {
        lappend pins [dict get $timed $iterm]
      } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]
                || ($first && [string match sg13g2_slgcp_* $name])} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    set first 0
  }
  return $pins
}

# A pad ahead of every domain root of a clock
proc trim_pad_domains {clock} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::trim_masters 0]]
  set index  0
  foreach root [trim_domain_roots $clock] {
    set input [trim_clock_input $root]
    set net [$input getNet]
    set pad [odb::dbInst_create $block $master clkpad_${clock}_$index]
    set box [$root getBBox]
    $pad setLocation [$box xMin] [$box yMin]
    $pad setPlacementStatus PLACED
    set padded [odb::dbNet_create $block clknet_pad_${clock}_$index]
    $padded setSigType CLOCK
    $input disconnect
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $padded
    $input connect $padded
    incr index
  }
  return $index
}

# A pad of the given master ahead of the SRAM branch of a clock's column
proc trim_pad_branch {clock master} {
  set block  [ord::get_db_block]
  set branch [$block findInst clkbuf_sram_${clock}_column]
  if {$branch eq "NULL"} {
    return
  }
  set input [$branch findITerm A]
  set net   [$input getNet]
  set box   [$branch getBBox]
  # Two cells in series: the pad and a fine one of the fastest master,
  # whose sums step by 0.05 ns or less where one cell steps by up to 0.3 ns
  # (dlygate4sd2 to sd3). The routed trim swaps both (clock_eco.tcl).
  foreach {name cell_master} [list sram $master sramfine [lindex $::trim_masters 0]] {
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell_master] clkpad_${clock}_$name]
    $pad setLocation [$box xMin] [$box yMin]
    $pad setPlacementStatus PLACED
    set padded [odb::dbNet_create $block clknet_pad_${clock}_$name]
    $padded setSigType CLOCK
    $input disconnect
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $padded
    $input connect $padded
    set input [$pad findITerm A]
    set net   [$input getNet]
  }
}

# The pads or delay-line cells of a clock, by name pattern
proc trim_cells {pattern} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# The clock of a trim cell, from its name
proc trim_cell_clock {inst} {
  regexp {^clk(?:pad|dly)_(clk_[a-z]+)_} [$inst getName] -> clock
  return $clock
}

# Delay of a cell from its input to its output at the slow corner
proc trim_cell_delay {inst clock} {
  set name [$inst getName]
  set in  [top_pin_arrival [get_pins $name/A] $clock slow]
  set out [top_pin_arrival [get_pins $name/X] $clock slow]
  return [expr {$out - $in}]
}

# Delay of each master in the place of one cell, measured there
proc trim_delays {inst clock update} {
  set original [[$inst getMaster] getName]
  set delays [dict create]
  foreach name $::trim_masters {
    $inst swapMaster [[ord::get_db] findMaster $name]
    {*}$update
    dict set delays $name [trim_cell_delay $inst $clock]
  }
  $inst swapMaster [[ord::get_db] findMaster $original]
  {*}$update
  return $delays
}

# Delays that a cell would have with each master in its place: its own,
# measured there, scaled by the masters' delays measured on another cell
proc trim_alternatives {inst clock delays} {
  set scale [expr {[trim_cell_delay $inst $clock] / [dict get $delays [[$inst getMaster] getName]]}]
  return [dict map {name delay} $delays {expr {$delay * $scale}}]
}

# The master whose delay lies nearest a wanted delay
proc trim_nearest {delays wanted} {
  set best ""
  dict for {name delay} $delays {
    if {$best eq "" || abs($delay - $wanted) < abs([dict get $delays $best] - $wanted)} {
      set best $name
    }
  }
  return $best
}

# Each domain pad takes the master that brings the mean of its registers
# nearest the latest domain's mean with its fastest master. Returns the
# spread of the domains' means before and after.
proc trim_balance {clock delays update} {
  set block [ord::get_db_block]
  set pads [lsearch -all -inline -not [trim_cells clkpad_${clock}_*] [$block findInst clkpad_${clock}_sram]]
  set domains [dict create]
  set target ""
  foreach pad $pads {
    set arrivals [lmap pin [trim_domain_pins $pad] {top_pin_arrival $pin $clock slow}]
    if {![llength $arrivals]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set choices [trim_alternatives $pad $clock $delays]
    set own [dict get $choices [[$pad getMaster] getName]]
    dict set domains [$pad getName] [list $mean $own $choices]
    set earliest [expr {$mean - $own + [tcl::mathfunc::min {*}[dict values $choices]]}]
    set target [expr {$target eq "" ? $earliest : max($target, $earliest)}]
  }
  if {[dict size $domains] < 2} {
    return {0.0 0.0}
  }
  # The top's registers of the clock below no pad keep their arrival, and
  # the padded domains aim no earlier than their mean. Run r38 left
  # clk_bx's eleven one-register domains 0.25 ns after its unpadded
  # register tree, aligned with each other alone.
  set padded [dict create]
  foreach pad [trim_cells clkpad_${clock}_*] {
    foreach pin [trim_domain_pins $pad] {
      dict set padded [get_full_name $pin] 1
    }
  }
  set free {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[top_is_register [sta::sta_to_db_inst [$pin instance]]] && ![dict exists $padded [get_full_name $pin]]} {
      set at [top_pin_arrival $pin $clock slow]
      if {$at ne ""} {
        lappend free $at
      }
    }
  }
  if {[llength $free]} {
    set target [expr {max($target, [tcl::mathop::+ {*}$free] / [llength $free])}]
  }
  set before [lmap {name entry} $domains {lindex $entry 0}]
  dict for {name entry} $domains {
    lassign $entry mean own choices
    set master [trim_nearest $choices [expr {$own + $target - $mean}]]
    set pad [$block findInst $name]
    if {$master ne [[$pad getMaster] getName]} {
      trim_swap $pad $master
    }
  }
  {*}$update
  set after {}
  dict for {name entry} $domains {
    set arrivals [lmap pin [trim_domain_pins [$block findInst $name]] {top_pin_arrival $pin $clock slow}]
    lappend after [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return [list [expr {[tcl::mathfunc::max {*}$before] - [tcl::mathfunc::min {*}$before]}] \
    [expr {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after]}]]
}

# Mean delay (ns) that a clock's domain pads add at its top registers, the
# registers below no pad counting as none
proc trim_pad_mean {clock} {
  set block [ord::get_db_block]
  set total 0.0
  foreach pad [trim_cells clkpad_${clock}_*] {
    if {[$pad getName] ne "clkpad_${clock}_sram"} {
      set total [expr {$total + [trim_cell_delay $pad $clock] * [llength [trim_domain_pins $pad]]}]
    }
  }
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[top_is_register [sta::sta_to_db_inst [$pin instance]]]} {
      incr count
    }
  }
  return [expr {$total / $count}]
}

# ==============================================================================
# Delay lines and branches
# ==============================================================================

# The cells named by the pattern take the masters that bring the offset
# command nearest zero, one cell at a time, the cell and master that gain
# most first. Returns the offset.
proc trim_line {pattern delays offset_command update} {
  {*}$update
  set offset [{*}$offset_command]
  for {set pass 0} {$pass < 4} {incr pass} {
    set best ""
    set best_left [expr {abs($offset)}]
    foreach cell [trim_cells $pattern] {
      set choices [trim_alternatives $cell [trim_cell_clock $cell] $delays]
      set own [dict get $choices [[$cell getMaster] getName]]
      dict for {name delay} $choices {
        set left [expr {abs($offset + $delay - $own)}]
        if {$left < $best_left - 0.005} {
          set best [list $cell $name]
          set best_left $left
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best cell name
    trim_swap $cell $name
    {*}$update
    set offset [{*}$offset_command]
  }
  return $offset
}
