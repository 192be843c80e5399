# ------------------------------------------------------------------------------
# timing.tcl    Setup and hold per clock at one stage of the top
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TOP_STAGE)
load_design $stage.odb $stage.sdc

# Parasitics as far as the stage has wires
source flow/trb_top/parasitics.tcl
puts "Parasitics: [top_stage_parasitics $stage]"
if {![string match 3_* $stage]} {
  set_propagated_clock [all_clocks]
}

# Worst and total negative slack of the paths captured by each clock
proc slack_summary {clock corner side} {
  set paths [find_timing_paths -to [get_clocks $clock] -path_delay $side -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing [llength $paths]]
}

puts [format "%-10s %-6s %-5s %9s %9s %8s %9s" clock corner check "WNS (ns)" "TNS (ns)" failing endpoints]
foreach corner {slow fast} {
  foreach side {max min} {
    foreach clock {clk_core clk_axi clk_bx} {
      lassign [slack_summary $clock $corner $side] worst total failing count
      puts [format "%-10s %-6s %-5s %9.3f %9.3f %8d %9d" $clock $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] $worst $total $failing $count]
    }
  }
}

foreach clock {clk_core clk_axi clk_bx} {
  report_checks -path_delay max -corner slow -to [get_clocks $clock] -fields {slew cap fanout} \
    -digits 3
}

# ==============================================================================
# Long wires to the slices
# ==============================================================================

# The broadcast crosses the south channel to slice 3 in one cycle, and its
# first address reaches the slice's SRAM address pins with no slice register
# between. Setup at the slow corner and hold at the fast one.
foreach pins {acc_addr* acc_valid acc_len* acc_lost acc_abort} {
  report_checks -path_delay max -corner slow -through [get_pins u_slice3/$pins] \
    -fields {slew cap fanout} -digits 3
}
report_checks -path_delay min -corner fast -through [get_pins u_slice*/acc_*] \
  -group_path_count 3 -digits 3

