# ------------------------------------------------------------------------------
# clock_eco.tcl    Column trims on the extraction, ahead of the first repair
# ------------------------------------------------------------------------------

# The estimates before routing misjudge the column's trees against the
# trunks, so the domain pads, the SRAM branches' pads and the delay lines are
# trimmed here on the extraction that the round has read. A trim only swaps
# cells, so every other net keeps its wires.
set trim_dir [file dirname [info script]]
source $trim_dir/slice_clocks.tcl
source $trim_dir/clock_trim.tcl

proc eco_clock_update {} {
  report_worst_slack -max -digits 3
}

# The column's tree buffers whose extracted output reaches a load slower
# than the clock report's limit of 0.15 ns at slow take the next stronger
# buffer first. In run r38 one of the register tree's inner nets held
# 0.369 pF once routed (0.271 ns at its loads), and its seven registers'
# leaf took 0.50 ns, which put the derandomizer's pointers 0.36 ns after the
# tree's mean.
set stronger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set upsized 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match clkbuf_* [$inst getName]] || ![dict exists $stronger $master]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set worst 0.0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
      set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
      if {[llength $pin]} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  if {$worst > 0.15} {
    trim_swap $inst [dict get $stronger $master]
    puts [format "eco: %s from %s to %s, %.3f ns at its loads" [$inst getName] $master [dict get $stronger $master] $worst]
    incr upsized
  }
}
eco_clock_update
puts "eco: $upsized clock buffers upsized"

# Domains first, then each column against the slices, clk_axi against
# clk_core's registers, and the SRAM branches against their designed offsets
foreach clock {clk_core clk_bx clk_axi} {
  set sample [lindex [concat [trim_cells clkpad_${clock}_*] [trim_cells clkdly_${clock}_*]] 0]
  set delays [trim_delays $sample $clock eco_clock_update]
  lassign [trim_balance $clock $delays eco_clock_update] before
  lassign [trim_balance $clock $delays eco_clock_update] -> after
  puts [format "eco: %s domains' means %.3f ns apart at slow, %.3f before the pads' trim" $clock $after $before]
  dict set tables $clock $delays
}
foreach clock {clk_core clk_bx} {
  set offset [trim_line clkdly_${clock}_* [dict get $tables $clock] [list top_column_offset $clock] eco_clock_update]
  puts [format "eco: %s column range %+.3f ns from the slices' at slow" $clock $offset]
}
set offset [trim_line clkdly_clk_axi_* [dict get $tables clk_axi] top_family_offset eco_clock_update]
puts [format "eco: clk_axi mean %+.3f ns from clk_core's at slow" $offset]
foreach clock {clk_core clk_bx} {
  set offset [trim_line clkpad_${clock}_sram* [dict get $tables $clock] [list top_sram_offset $clock] eco_clock_update]
  puts [format "eco: %s SRAM pins %+.3f ns from their designed offsets at slow" $clock $offset]
}
set ::eco_changed_cells [lsort -unique $::trim_swapped]
puts "eco: [llength $::eco_changed_cells] clock cells trimmed"
