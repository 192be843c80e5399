# ------------------------------------------------------------------------------
# channel_widths.tcl    Channels between the blocks of a level
# ------------------------------------------------------------------------------

# openroad -no_init -no_splash -exit scripts/channel_widths.tcl with
#   CHANNELS_LAYOUT  the level's database (.odb)
#   CHANNELS_LIMIT   widest channel allowed between slices and along them
#                    (um), 40 unless set
# Prints one line per channel and exits 1 if a judged channel is wider than
# the limit. Pin channels between facing macros and the band between the
# slice's macro pairs are only measured: the specification sets the pin
# channel near 80 um, which check_floorplan.tcl judges.

set failures 0
set judged   0

if {![info exists ::env(CHANNELS_LAYOUT)] || ![file exists $::env(CHANNELS_LAYOUT)]} {
  puts "FAIL  input        CHANNELS_LAYOUT is not set or does not exist"
  exit 1
}
set limit 40.0
if {[info exists ::env(CHANNELS_LIMIT)]} {
  set limit $::env(CHANNELS_LIMIT)
}
read_db $::env(CHANNELS_LAYOUT)

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc channel {name width {note ""}} {
  global failures judged limit
  if {$note ne ""} {
    puts [format "INFO  %-28s %8.2f um  %s" $name $width $note]
    return
  }
  incr judged
  if {$width <= $limit} {
    puts [format "PASS  %-28s %8.2f um  at most %.2f" $name $width $limit]
  } else {
    puts [format "FAIL  %-28s %8.2f um  at most %.2f" $name $width $limit]
    incr failures
  }
}

proc overlap {low1 high1 low2 high2} {
  return [expr {$high1 > $low2 && $high2 > $low1}]
}

# ==============================================================================
# Blocks
# ==============================================================================

set slices {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  if {[$master getName] eq "trb_slice"} {
    lappend slices [list [[$inst getBBox] xMin] $inst]
  } else {
    lappend macros $inst
  }
}
set slices [lmap pair [lsort -integer -index 0 $slices] {lindex $pair 1}]
puts "Layout  $::env(CHANNELS_LAYOUT)"

# ==============================================================================
# Slices and the top column
# ==============================================================================

if {[llength $slices] > 0} {
  foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
    set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    channel "[$left getName]|[$right getName]" $gap
  }

  # The column ends at the east edge of its easternmost macro halo or
  # standard cell beside slice 0. Fill does not count.
  set first [[lindex $slices 0] getBBox]
  set column_east [$core xMin]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "trb_slice" || [$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set box  [$inst getBBox]
    set east [$box xMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set east [expr {$east + [$halo xMax]}]
    }
    if {$east <= [$first xMin] && [overlap [$box yMin] [$box yMax] [$first yMin] [$first yMax]]} {
      set column_east [expr {max($column_east, $east)}]
    }
  }
  channel "column|[[lindex $slices 0] getName]" [um [expr {[$first xMin] - $column_east}]]

  set south 0
  set north 0
  foreach slice $slices {
    set south [expr {max($south, [[$slice getBBox] yMin] - [$core yMin])}]
    set north [expr {max($north, [$core yMax] - [[$slice getBBox] yMax])}]
  }
  channel "south channel" [um $south]
  channel "north edge" [um $north] "strip to the core edge"
  set last [[lindex $slices end] getBBox]
  channel "east edge" [um [expr {[$core xMax] - [$last xMax]}]] "strip to the core edge"
}

# ==============================================================================
# Facing macros
# ==============================================================================

# Each macro and the nearest macro above it that shares part of its width
set ordered [lsort -command {apply {{a b} {
  expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} $macros]
set count [llength $ordered]
for {set i 0} {$i < $count} {incr i} {
  set lower [lindex $ordered $i]
  set lbox  [$lower getBBox]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set upper [lindex $ordered $j]
    set ubox  [$upper getBBox]
    if {[$ubox yMin] < [$lbox yMax] || ![overlap [$lbox xMin] [$lbox xMax] [$ubox xMin] [$ubox xMax]]} {
      continue
    }
    set gap [um [expr {[$ubox yMin] - [$lbox yMax]}]]
    if {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0"} {
      set note "pin channel"
    } else {
      set note "between pairs"
    }
    regsub {\.u_macro$} [$lower getName] {} lower_name
    regsub {\.u_macro$} [$upper getName] {} upper_name
    channel "[string map {\\ {}} $lower_name]|[string map {\\ {}} $upper_name]" $gap $note
    break
  }
}

# ==============================================================================
# Verdict
# ==============================================================================

if {[llength $slices] + [llength $macros] == 0} {
  puts "CHANNELS FAIL (no blocks in the layout)"
  exit 1
}
if {$failures > 0} {
  puts "CHANNELS FAIL ($failures of $judged judged channels wider than $limit um)"
  exit 1
}
puts "CHANNELS PASS ($judged judged channels, none wider than $limit um)"
exit 0
