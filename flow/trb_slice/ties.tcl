# ------------------------------------------------------------------------------
# ties.tcl    One tie cell for neighbouring constant macro pins
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set span  [expr {round($::env(SLICE_TIE_SPAN) * [$block getDbUnitsPerMicron])}]

# ==============================================================================
# Tie cells and their limits
# ==============================================================================

# A tie cell is a core cell with one output, no input and a constant function
proc tie_value {master} {
  if {[$master getType] ne "CORE" || [$master isFiller]} {
    return ""
  }
  set outputs {}
  foreach mterm [$master getMTerms] {
    switch [$mterm getIoType] {
      INPUT   { return "" }
      OUTPUT  { lappend outputs [$mterm getName] }
    }
  }
  if {[llength $outputs] != 1} {
    return ""
  }
  set port [get_lib_pins [$master getName]/[lindex $outputs 0]]
  if {[llength $port] == 0} {
    return ""
  }
  set function [[lindex $port 0] function]
  return [expr {$function in {0 1} ? $function : ""}]
}

# The pin's own max_fanout and max_capacitance, else the library defaults,
# the smallest over the corners' libraries
proc liberty_limit {cell attribute} {
  set limit ""
  foreach lib_cell [get_lib_cells $cell] {
    set file [open [get_property [get_property $lib_cell library] filename]]
    set text [read $file]
    close $file
    set value ""
    set start [string first "cell ($cell)" $text]
    if {$start < 0} {
      set start [string first "cell (\"$cell\")" $text]
    }
    set end [string first "cell (" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    if {![regexp "\\m$attribute\\s*:\\s*(\[0-9.eE+-\]+)" $body -> value]} {
      regexp "default_$attribute\\s*:\\s*(\[0-9.eE+-\]+)" $text -> value
    }
    if {$value eq ""} {
      utl::error FLW 914 "No $attribute for $cell in [get_property [get_property $lib_cell library] filename]"
    }
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
  return $limit
}

# Value of each master, empty for all but tie cells
set values {}
set before 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $values [$master getName]]} {
    dict set values [$master getName] [tie_value $master]
  }
  if {[dict get $values [$master getName]] ne ""} {
    incr before
  }
}

# ==============================================================================
# Constant macro pins
# ==============================================================================

# repair_tie_fanout gave each constant macro pin its own tie, which
# channels.tcl fixed beside the pin. Pins as {x y iterm tie capacitance} by
# macro and value, for ties that drive one macro pin and nothing else, with
# the largest capacitance over the corners.
set pins {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set terms [$net getITerms]
    if {[llength $terms] != 2 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [lindex $terms [expr {[lindex $terms 0] eq $iterm}]]
    set tie    [$driver getInst]
    set value  [dict get $values [[$tie getMaster] getName]]
    if {$value eq ""} {
      continue
    }
    set cap 0.0
    foreach port [get_lib_pins [[$macro getMaster] getName]/[[$iterm getMTerm] getName]] {
      set cap [expr {max($cap, [get_property $port capacitance])}]
    }
    set box [$iterm getBBox]
    dict lappend pins [list $macro $value] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $iterm $tie $cap]
  }
}

# ==============================================================================
# Groups
# ==============================================================================

# Neighbours along the macro edge, west to east, while the tie cell's Liberty
# fanout and capacitance limits and SLICE_TIE_SPAN (um) allow
set fanout   {}
set capacity {}
set groups   {}
dict for {key list} $pins {
  set cell [[[lindex [lindex $list 0] 3] getMaster] getName]
  if {![dict exists $fanout $cell]} {
    dict set fanout   $cell [expr {int([liberty_limit $cell max_fanout])}]
    dict set capacity $cell [liberty_limit $cell max_capacitance]
  }
  set group {}
  set load  0.0
  foreach pin [lsort -integer -index 0 $list] {
    set cap [lindex $pin 4]
    if {[llength $group] > 0 && ([llength $group] >= [dict get $fanout $cell] ||
        [lindex $pin 0] - [lindex [lindex $group 0] 0] > $span ||
        abs([lindex $pin 1] - [lindex [lindex $group 0] 1]) > $span ||
        $load + $cap > [dict get $capacity $cell])} {
      lappend groups $group
      set group {}
      set load  0.0
    }
    lappend group $pin
    set load [expr {$load + $cap}]
  }
  lappend groups $group
}

# ==============================================================================
# Rewiring
# ==============================================================================

# The tie of the middle pin stays, so the shared tie already sits beside its
# group, and the others go with their nets
set removed 0
foreach group $groups {
  set keep [lindex $group [expr {[llength $group] / 2}]]
  set net  [[lindex $keep 2] getNet]
  foreach pin $group {
    lassign $pin -> -> iterm tie
    if {$pin eq $keep} {
      continue
    }
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old
    incr removed
  }
}

set after [expr {$before - $removed}]
utl::info FLW 915 "Tie cells $before before, $after after: [llength $groups] shared ties for [expr {[llength $groups] + $removed}] macro pins"
