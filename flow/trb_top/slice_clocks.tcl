# ------------------------------------------------------------------------------
# slice_clocks.tcl    Clock insertion inside the slice, from its views
# ------------------------------------------------------------------------------

# Clock-tree path of a block's clock pin in a Liberty file, rising, as {min max}
proc liberty_insertion {file pin} {
  set in [open $file]
  set text [read $in]
  close $in
  set start [string first "pin(\"$pin\")" $text]
  set body [string range $text $start [expr {$start + 1500}]]
  set body [regsub -all {\s+} $body {}]
  set delays {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;cell_rise\(scalar\)\{values\("([0-9.eE+-]+)"}]
    if {![regexp $pattern $body -> value]} {
      utl::error FLW 940 "No $side clock-tree path for $pin in $file"
    }
    lappend delays $value
  }
  return $delays
}

# The slice's Liberty view at one corner
proc slice_liberty {corner} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *trb_slice_*.lib $file]} {
      return $file
    }
  }
  utl::error FLW 941 "No Liberty view of the slice at the $corner corner"
}

# The views' clock report, or nothing beside the placed slice's abstract
proc slice_clock_report {} {
  set report [file join [file dirname [slice_liberty slow]] trb_slice_clocks.txt]
  return [expr {[file exists $report] ? $report : ""}]
}

# Factor from the late arrivals of the slice's clock report to midpoints of
# the early and late arrival, as the top reads its own pins, from the
# derates in the views' own constraints
proc slice_midpoint_factor {} {
  set sdc [file join [file dirname [slice_liberty slow]] trb_slice.sdc]
  if {![file exists $sdc]} {
    utl::error FLW 978 "No $sdc beside the slice's views"
  }
  set in [open $sdc]
  set text [read $in]
  close $in
  foreach side {early late} {
    set pattern [string map [list SIDE $side] {^set_timing_derate\s+-SIDE\s+(?:-\S+_delay\s+)?([0-9.]+)\s*$}]
    set found [regexp -all -inline -line $pattern $text]
    set values [lsort -unique -real [lmap {line value} $found {set value}]]
    if {[llength $values] != 1} {
      utl::error FLW 979 "Expected one $side derate in $sdc, found [llength $values]"
    }
    set derate($side) [lindex $values 0]
  }
  return [expr {($derate(early) + $derate(late)) / (2 * $derate(late))}]
}

# Insertion from the slice's clock pin to one kind of its sinks (flops or
# macros) at one corner, as {min mean max} in ns. The views' clock report
# gives the mean, the latest arrival and their spread, all of them late
# arrivals, which are turned to midpoints here. The placed slice's abstract
# has no such report, and its Liberty view's clock-tree paths stand in for
# both kinds, with their midpoint as the mean.
proc slice_sinks {corner clock kind} {
  set report [slice_clock_report]
  if {$report eq ""} {
    utl::warn FLW 942 "No clock report beside the slice's views, its Liberty view gives the insertion delay"
    lassign [liberty_insertion [slice_liberty $corner] $clock] low high
    return [list $low [expr {($low + $high) / 2}] $high]
  }

  set in [open $report]
  set lines [split [read $in] \n]
  close $in
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(flops|macros)\s+\d+ sinks\s+insertion\s+(\S+) mean\s+(\S+) max ns\s+skew\s+(\S+) ns$} \
          $line -> at name sinks mean high spread]} {
      utl::error FLW 972 "Unread line in $report: $line"
    }
    if {$at eq $corner && $name eq $clock && $sinks eq $kind} {
      set factor [slice_midpoint_factor]
      return [lmap value [list [expr {$high - $spread}] $mean $high] {expr {$value * $factor}}]
    }
  }
  utl::error FLW 943 "No $corner $clock $kind insertion in $report"
}

# Flip-flops' {min mean max}, which the top balances against
proc slice_insertion {corner clock} {
  return [slice_sinks $corner $clock flops]
}
