# ------------------------------------------------------------------------------
# handoff_liberty.tcl    Timing model of the routed top for one corner
# ------------------------------------------------------------------------------

# Run from the project's root in sta, one corner a session: with several
# loaded, the fast view takes the slow corner's clock-to-output and hides
# hold misses a level up. The top is read flat, with the slices' netlist and
# extraction under each slice instance. OpenROAD's hierarchical link left
# 748 drivers partially annotated here, and its flat link drops the slice
# instances that the slice's extraction is read under.
set corner   $::env(HANDOFF_CORNER)
set mode     $::env(HANDOFF_MODE)
set model    $::env(HANDOFF_LIB)
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set slices   {u_slice0 u_slice1 u_slice2 u_slice3}

# Cell and macro Liberty names of each corner (the macros' fast corner is -55 C)
switch $corner {
  slow { set cells slow_1p08V_125C; set macro slow_1p08V_125C }
  typ  { set cells typ_1p20V_25C;   set macro typ_1p20V_25C }
  fast { set cells fast_1p32V_m40C; set macro fast_1p32V_m55C }
  default { error "unknown corner $corner" }
}

read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/RM_IHPSG13_2P_512x32_c2_bm_bist_$macro.lib
read_liberty $kit/RM_IHPSG13_1P_512x64_c2_bm_bist_$macro.lib
read_verilog $::env(HANDOFF_TOP_NETLIST)
read_verilog $::env(HANDOFF_SLICE_NETLIST)
link_design trb_top
if {[llength [get_cells -quiet u_slice0/*]] == 0} {
  error "the slices' netlist did not link"
}

# ==============================================================================
# Parasitics
# ==============================================================================

# The corner's own extraction, at the capacitance sign-off reads there
read_spef $::env(HANDOFF_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(HANDOFF_SLICE_SPEF)
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
  error "the netlists do not match the extraction: $annotation"
}

# ==============================================================================
# Constraints
# ==============================================================================

# The mode's SDC is read without its driving cells. A driving cell stays in
# force under set_input_transition, and on the clock ports it puts its delay
# into the clock latency that every setup and hold arc subtracts, while the
# chip times its own driver into the same pin. Port delays refer to the
# clock edge and are replaced below.
set ::clock_tree_built 0
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/trb_top.$mode.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_input_transition 0 [all_inputs]

# The chip adds the clock's source latency itself
set_clock_latency -source 0 [all_clocks]

# ==============================================================================
# Model
# ==============================================================================

# write_timing_model takes the derates out while it measures, and it holds
# every port at the session's input transition: each check is one value, and
# each clock-to-output table assumes a clock with no slew. Flat, the top is
# derated, and the chip's clock reaches the clock pins with a slew of its
# own. The model is written once for each clock transition, the checks are
# measured again with the derates in place, and both are put together as
# tables over the transitions.
set transitions       {0.0 0.2 0.5 1.0 2.0 4.0}
set clock_transitions {0.0 0.3 0.6 1.2}
set clock_ports       [get_ports {clk_core clk_bx clk_axi}]

proc read_lines {file} {
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  return $lines
}

# Clock-to-output tables of one written model, by "pin clock table"
proc output_tables {lines} {
  set tables {}
  set type   ""
  foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {related_pin : "([^"]+)"} $line -> clock
    regexp {timing_type : ([a-z_]+)} $line -> type
    if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
      set key "$pin $clock $table"
    }
    if {$type eq "rising_edge" && [info exists key]} {
      if {[regexp {index_1\("([^"]*)"\)} $line -> index]} {
        dict set tables $key index $index
      }
      if {[regexp {values\("([^"]*)"\)} $line -> values]} {
        dict set tables $key values $values
        unset key
      }
    }
  }
  return $tables
}

# The last model written, with no clock slew, keeps its clock tree arcs
set outputs {}
foreach clock_transition [lreverse $clock_transitions] {
  set_input_transition $clock_transition $clock_ports
  write_timing_model $model
  set outputs [linsert $outputs 0 [output_tables [read_lines $model]]]
}
set lines [read_lines $model]

# ==============================================================================
# Input checks
# ==============================================================================

# Inputs of the written model by clock. The reset ports reach the first
# stages of synchronizers in two domains under a maximum delay, which a
# check arc cannot hold, and keep the arcs that the model was written with.
set arcs {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {related_pin : "([^"]+)"} $line -> clock
  if {[regexp {timing_type : (setup|hold)_rising} $line]} {
    dict set arcs $pin $clock 1
  }
}
set clocked {}
set kept    {}
dict for {pin clocks} $arcs {
  if {[dict size $clocks] == 1} {
    dict lappend clocked [dict keys $clocks] $pin
  } else {
    lappend kept $pin
  }
}

# The model leaves out clock uncertainty, and the slack of a path launched at
# the clock edge then gives the margin: period less slack for setup, minus
# the slack for hold. Each input reaches one clock, so its port slack is that
# of its paths to the clock.
set_clock_uncertainty 0 [all_clocks]
set inputs {}
dict for {clock pins} $clocked {
  set_input_delay 0 -clock $clock [get_ports $pins]
  lappend inputs {*}$pins
}
set margins {}
foreach transition $transitions {
  set_input_transition $transition [get_ports $inputs]
  foreach clock_transition $clock_transitions {
    set_input_transition $clock_transition $clock_ports
    dict for {clock pins} $clocked {
      set period [get_property [get_clocks $clock] period]
      foreach pin $pins {
        foreach edge {rise fall} {
          foreach side {max min} {
            set slack [get_property [get_ports $pin] slack_${side}_$edge]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
              error "no $side path from $edge $pin to $clock"
            }
            set margin [expr {$side eq "max" ? $period - $slack : -$slack}]
            dict lappend margins "$pin $clock $side $edge" [format %.5f $margin]
          }
        }
      }
    }
  }
}

# ==============================================================================
# Tables
# ==============================================================================

set index       [join [lmap value $transitions { format %.5f $value }] ", "]
set clock_index [join [lmap value $clock_transitions { format %.5f $value }] ", "]
set columns     [llength $clock_transitions]

# Rows of a flat list of values, one row for each value of the first index
proc rows {values columns} {
  set rows {}
  for {set at 0} {$at < [llength $values]} {incr at $columns} {
    lappend rows "\"[join [lrange $values $at [expr {$at + $columns - 1}]] {, }]\""
  }
  return [join $rows ", "]
}

set rewritten {}
set type    ""
set checks  0
set tables  0
set body    ""
foreach line $lines {
  if {[regexp {^\s*(type|cell)\s*\(} $line] && ![info exists templates]} {
    set templates 1
    lappend rewritten \
      "  lu_table_template(check_transitions) \{" \
      "    variable_1 : constrained_pin_transition;" \
      "    variable_2 : related_pin_transition;" \
      "    index_1(\"$index\");" \
      "    index_2(\"$clock_index\");" \
      "  \}" \
      "  lu_table_template(clock_transition) \{" \
      "    variable_1 : input_net_transition;" \
      "    index_1(\"$clock_index\");" \
      "  \}" \
      "  lu_table_template(clock_transition_load) \{" \
      "    variable_1 : input_net_transition;" \
      "    variable_2 : total_output_net_capacitance;" \
      "    index_1(\"$clock_index\");" \
      "    index_2(\"$clock_index\");" \
      "  \}"
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {related_pin : "([^"]+)"} $line -> clock
  regexp {timing_type : ([a-z_]+)} $line -> type

  # Index and values lines of a replaced table are dropped
  if {$body ne "" && [regexp {^\s*(index_1|values)\(} $line]} {
    continue
  }
  set body ""

  if {[regexp {^(\s*)(rise|fall)_constraint\(} $line -> indent edge]
      && [regexp {^(setup|hold)_rising$} $type -> check] && $pin ni $kept} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    lappend rewritten "${indent}${edge}_constraint(check_transitions) \{" \
      "${indent}  index_1(\"$index\");" \
      "${indent}  index_2(\"$clock_index\");" \
      "${indent}  values([rows [dict get $margins "$pin $clock $side $edge"] $columns]);"
    set body check
    incr checks
    continue
  }

  if {[regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> indent table]
      && $type eq "rising_edge"} {
    set key "$pin $clock $table"
    set loads [expr {[dict exists [lindex $outputs 0] $key index] ? [dict get [lindex $outputs 0] $key index] : ""}]
    set values {}
    foreach measured $outputs {
      lappend values "\"[dict get $measured $key values]\""
    }
    if {$loads eq ""} {
      lappend rewritten "${indent}${table}(clock_transition) \{" \
        "${indent}  index_1(\"$clock_index\");" \
        "${indent}  values(\"[join [lmap value $values { string trim $value \" }] {, }]\");"
    } else {
      lappend rewritten "${indent}${table}(clock_transition_load) \{" \
        "${indent}  index_1(\"$clock_index\");" \
        "${indent}  index_2(\"$loads\");" \
        "${indent}  values([join $values {, }]);"
    }
    set body output
    incr tables
    continue
  }
  lappend rewritten $line
}

# Every single-clock check measured is a table of the model, and nothing more
set measured [dict size $margins]
if {$checks != $measured} {
  error "replaced $checks checks for $measured measured ones"
}
if {$tables != [dict size [lindex $outputs 0]]} {
  error "replaced $tables clock-to-output tables of [dict size [lindex $outputs 0]]"
}
set out [open $model w]
puts -nonewline $out [join $rewritten \n]
close $out
puts "handoff liberty: $corner, mode $mode, $checks checks and $tables clock-to-output tables over the transitions, [llength $kept] reset ports as written"
