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
  set offset [trim_line clkpad_${clock}_sram [dict get $tables $clock] [list top_sram_offset $clock] eco_clock_update]
  puts [format "eco: %s SRAM pins %+.3f ns from their designed offsets at slow" $clock $offset]
}
set ::eco_changed_cells [lsort -unique $::trim_swapped]
puts "eco: [llength $::eco_changed_cells] clock cells trimmed"
