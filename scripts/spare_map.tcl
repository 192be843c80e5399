# ------------------------------------------------------------------------------
# spare_map.tcl    Picture of a level's spare clusters and flip-flops
# ------------------------------------------------------------------------------

# openroad -no_init -no_splash -exit scripts/spare_map.tcl from the project's
# root, with SPARE_LAYOUT set to a level's database (.odb), SPARE_MAP to the
# drawing to write (ImageMagick's MVG; make spare-maps turns it into a PNG),
# SPARE_REACH (um) and SPARE_RICH_MIX as for scripts/spare_distance.tcl, and
# SPARE_COLUMN_ONLY as in the flow; SPARE_MAP_RUN names the run in the
# legend. The picture shows, at one pixel for
# SPARE_MAP_UM_PER_PX um (default 1):
# - the die or, with SPARE_COLUMN_ONLY, the part west of the hardened
#   blocks with 100 um of them;
# - macros and hardened blocks in grey, SRAM pin channels in yellow;
# - flip-flops that the spares serve in blue, pin-channel registers in
#   orange;
# - each cluster at the centre of its cells' bounding box: a green square
#   for a cluster of the basic mix, a red one for a full cluster, each with
#   its number and the outline of its SPARE_REACH (Manhattan).
# Exits 1 when an input is missing or the level has no spare.

source flow/lib/spares.tcl

foreach name {SPARE_LAYOUT SPARE_MAP SPARE_REACH SPARE_RICH_MIX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  spare map: $name is not set"
    exit 1
  }
}
if {![file exists $::env(SPARE_LAYOUT)]} {
  puts "FAIL  spare map: $::env(SPARE_LAYOUT) does not exist"
  exit 1
}
read_db $::env(SPARE_LAYOUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scale [expr {[info exists ::env(SPARE_MAP_UM_PER_PX)] ? double($::env(SPARE_MAP_UM_PER_PX)) : 1.0}]

# Drawn window, in database units
set die [$block getDieArea]
set wx1 [$die xMin]
set wy1 [$die yMin]
set wx2 [$die xMax]
set wy2 [$die yMax]
set edge [spare_west_edge]
if {$edge ne ""} {
  set wx2 [expr {min($wx2, $edge + 100 * $dbu)}]
}
set width  [expr {int(ceil(($wx2 - $wx1) / double($dbu) / $scale))}]
# A strip above the window holds the legend
set strip  24
set height [expr {int(ceil(($wy2 - $wy1) / double($dbu) / $scale)) + $strip}]

# Picture coordinates: x east, y down from the window's north edge
proc px {x} {
  expr {($x - $::wx1) / double($::dbu) / $::scale}
}
proc py {y} {
  expr {($::wy2 - $y) / double($::dbu) / $::scale + $::strip}
}
proc pbox {x1 y1 x2 y2} {
  format "%.1f,%.1f %.1f,%.1f" [px $x1] [py $y2] [px $x2] [py $y1]
}

set out {}
lappend out "viewbox 0 0 $width $height"
lappend out "fill white stroke none rectangle 0,0 $width,$height"
lappend out "fill none stroke black stroke-width 1 rectangle [pbox [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"

# Macros and hardened blocks
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] >= $wx2} {
    continue
  }
  lappend out "fill #c8c8c8 stroke #808080 stroke-width 1 rectangle [pbox [$box xMin] [$box yMin] [expr {min([$box xMax], $wx2)}] [$box yMax]]"
}

# Pin channels
set channels [spare_channels]
foreach box $channels {
  lassign $box x1 y1 x2 y2
  lappend out "fill #fff3a0 stroke none rectangle [pbox $x1 $y1 $x2 $y2]"
}

# Flip-flops, as the distance check counts them
lassign [spare_flops $channels] served exempt
set r [expr {max(0.8, 1.5 / $scale)}]
foreach {list colour} [list $served #2060d0 $exempt #f08000] {
  lappend out "fill $colour stroke none"
  foreach flop $list {
    lassign $flop x y
    set cx [px $x]
    set cy [py $y]
    lappend out [format "circle %.1f,%.1f %.1f,%.1f" $cx $cy [expr {$cx + $r}] $cy]
  }
}

# Clusters: bounding box of spare_<n>_* cells
set boxes [dict create]
set rich  [dict create]
set rich_masters $::env(SPARE_RICH_MIX)
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName]]} {
    continue
  }
  set k [regsub {^spare_(\d+)_.*} [$inst getName] {\1}]
  set box [$inst getBBox]
  if {[dict exists $boxes $k]} {
    lassign [dict get $boxes $k] x1 y1 x2 y2
    dict set boxes $k [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  } else {
    dict set boxes $k [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[[$inst getMaster] getName] in $rich_masters} {
    dict set rich $k 1
  }
}
if {[dict size $boxes] == 0} {
  puts "FAIL  spare map: no spare_<cluster>_* cell in $::env(SPARE_LAYOUT)"
  exit 1
}
set reach [expr {$::env(SPARE_REACH) / $scale}]
set a [expr {max(3.0, 6.0 / $scale)}]
dict for {k box} $boxes {
  lassign $box x1 y1 x2 y2
  set cx [px [expr {($x1 + $x2) / 2}]]
  set cy [py [expr {($y1 + $y2) / 2}]]
  set colour [expr {[dict exists $rich $k] ? "#d02020" : "#10a040"}]
  lappend out [format "fill none stroke %s stroke-width 1 stroke-opacity 0.35 polygon %.1f,%.1f %.1f,%.1f %.1f,%.1f %.1f,%.1f" \
    $colour $cx [expr {$cy - $reach}] [expr {$cx + $reach}] $cy $cx [expr {$cy + $reach}] [expr {$cx - $reach}] $cy]
  lappend out [format "fill %s stroke black stroke-width 1 stroke-opacity 1 rectangle %.1f,%.1f %.1f,%.1f" \
    $colour [expr {$cx - $a}] [expr {$cy - $a}] [expr {$cx + $a}] [expr {$cy + $a}]]
  lappend out [format "fill black stroke none font-size %d text %.1f,%.1f '%s'" \
    [expr {max(8, int(12 / $scale))}] [expr {$cx + $a + 1}] [expr {$cy - $a - 1}] $k]
}

# Legend
set fs 15
set y0 18
lappend out "fill black stroke none font-size $fs"
set run [expr {[info exists ::env(SPARE_MAP_RUN)] && $::env(SPARE_MAP_RUN) ne "" ? " (run $::env(SPARE_MAP_RUN))" : ""}]
lappend out "text 6,$y0 '[$block getName]$run: [dict size $boxes] spare clusters ([dict size $rich] full, red), [llength $served] flip-flops served (blue), [llength $exempt] in pin channels (orange); outlines: [format %g $::env(SPARE_REACH)] um reach'"

set file [open $::env(SPARE_MAP) w]
puts $file [join $out "\n"]
close $file
puts "PASS  spare map: [dict size $boxes] clusters, [llength $served] flip-flops served, [llength $exempt] in pin channels, written to $::env(SPARE_MAP)"
