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

# Insertion delay from the slice's clock pin to its sinks at one corner, as
# {min mean max} in ns: the mean over its flip-flops, the extremes over its
# flip-flops and macros. The views' clock report gives them. The placed
# slice's abstract has no such report, and its Liberty view's clock-tree
# paths stand in, with their midpoint as the mean.
proc slice_insertion {corner clock} {
  set lib ""
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *trb_slice_*.lib $file]} {
      set lib $file
    }
  }
  if {$lib eq ""} {
    utl::error FLW 941 "No Liberty view of the slice at the $corner corner"
  }
  set report [file join [file dirname $lib] trb_slice_clocks.txt]
  if {![file exists $report]} {
    utl::warn FLW 942 "No $report, the slice's Liberty view gives its insertion delay"
    lassign [liberty_insertion $lib $clock] low high
    return [list $low [expr {($low + $high) / 2}] $high]
  }

  set low  ""
  set mean ""
  set high ""
  set in [open $report]
  foreach line [split [read $in] \n] {
    if {![regexp {^(\S+)\s+(\S+)\s+(flops|macros)\s+\d+ sinks\s+insertion\s+(\S+) mean\s+(\S+) max ns\s+skew\s+(\S+) ns} \
          $line -> at name kind average late skew]} {
      continue
    }
    if {$at ne $corner || $name ne $clock} {
      continue
    }
    if {$kind eq "flops"} {
      set mean $average
    }
    set early [expr {$late - $skew}]
    set low  [expr {$low eq "" ? $early : min($low, $early)}]
    set high [expr {$high eq "" ? $late : max($high, $late)}]
  }
  close $in
  if {$mean eq ""} {
    utl::error FLW 943 "No $corner $clock flip-flop insertion in $report"
  }
  return [list $low $mean $high]
}
