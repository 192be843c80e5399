# ------------------------------------------------------------------------------
# abstract.tcl    Slice timing view for one corner, and its LEF
# ------------------------------------------------------------------------------

# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.
set corner   $::env(ABSTRACT_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
set model    $::env(ABSTRACT_DIR)/trb_slice_$corner.lib

# Cell and macro Liberty names of each corner (the macros' fast corner is -55 C)
switch $corner {
  slow { set cells slow_1p08V_125C; set macro slow_1p08V_125C }
  typ  { set cells typ_1p20V_25C;   set macro typ_1p20V_25C }
  fast { set cells fast_1p32V_m40C; set macro fast_1p32V_m55C }
  default { error "unknown corner $corner" }
}

read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty ${sram}_$macro.lib
read_db $::env(ABSTRACT_DB)

# ==============================================================================
# Constraints
# ==============================================================================

# The SDC is read without its driving cells and port delays. A driving cell
# stays in force under set_input_transition, and on the clock ports it put
# its delay into the clock latency that every setup and hold arc subtracts
# (0.2 ns at the slow corner), while the top times its own driver into the
# same pin. The port delays are replaced below, and OpenSTA is not safe
# replacing one that has a reference pin.
set sdc_in  [open $::env(ABSTRACT_SDC)]
set sdc_out [open $::env(ABSTRACT_DIR)/trb_slice_$corner.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![regexp {^\s*set_(driving_cell|input_delay|output_delay)\s} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $::env(ABSTRACT_DIR)/trb_slice_$corner.sdc
file delete $::env(ABSTRACT_DIR)/trb_slice_$corner.sdc
source $platform/setRC.tcl

# The placed database has estimates and ideal clocks, the routed one its
# extracted SPEF and the built tree
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

set_input_transition 0 [all_inputs]

# The top adds the clock's source latency itself
set_clock_latency -source 0 [all_clocks]

# ==============================================================================
# Model
# ==============================================================================

# write_timing_model takes the derates out while it measures, and it holds
# every port at the session's input transition: each check is one value, and
# each clock-to-output table assumes a clock with no slew. Flat, the slice is
# derated like the top, the top's clock reaches the slice's clock pins with
# about 0.5 ns of slew and some inputs with over 1 ns, and both slow the
# first stage inside. The model is written once for each clock transition,
# the checks are measured again with the derates in place, and both are put
# together as tables over the transitions.
set transitions       {0.0 0.2 0.5 1.0 2.0 4.0}
set clock_transitions {0.0 0.3 0.6 1.2}
set clock_ports       [get_ports {clk_core clk_bx}]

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

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/trb_slice.lef
}

# ==============================================================================
# Input checks
# ==============================================================================

# Inputs of the written model by clock
set arcs {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {related_pin : "([^"]+)"} $line -> clock
  if {[regexp {timing_type : (setup|hold)_rising} $line]} {
    dict set arcs $clock $pin 1
  }
}

# The model leaves out clock uncertainty, and the slack of a path launched at
# the clock edge then gives the margin: period less slack for setup, minus
# the slack for hold.
set_clock_uncertainty 0 [all_clocks]
set margins {}
dict for {clock pins} $arcs {
  set pins [dict keys $pins]
  set period [get_property [get_clocks $clock] period]
  set_input_delay 0 -clock $clock [get_ports $pins]
  foreach transition $transitions {
    set_input_transition $transition [get_ports $pins]
    foreach clock_transition $clock_transitions {
      set_input_transition $clock_transition $clock_ports
      foreach pin $pins {
        foreach edge {rise fall} {
          foreach side {max min} {
            set path [find_timing_paths -${edge}_from [get_ports $pin] -to [get_clocks $clock] \
                        -path_delay $side -group_path_count 1 -slack_max 1e30]
            if {$path eq ""} {
              error "no $side path from $edge $pin to $clock"
            }
            set slack [get_property $path slack]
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
set clocked 0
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
      && [regexp {^(setup|hold)_rising$} $type -> check]} {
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
    foreach tables $outputs {
      lappend values "\"[dict get $tables $key values]\""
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
    incr clocked
    continue
  }
  lappend rewritten $line
}
if {$checks != [dict size $margins]} {
  error "replaced $checks checks for [dict size $margins] measured ones"
}
if {$clocked != [dict size [lindex $outputs 0]]} {
  error "replaced $clocked clock-to-output tables of [dict size [lindex $outputs 0]]"
}
set out [open $model w]
puts -nonewline $out [join $rewritten \n]
close $out
puts "abstract: $checks checks and $clocked clock-to-output tables over the transitions"
