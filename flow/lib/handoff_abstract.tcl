# ------------------------------------------------------------------------------
# handoff_abstract.tcl    LEF abstract of the top and its pin map
# ------------------------------------------------------------------------------

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set lef   $::env(HANDOFF_LEF)
set pins  $::env(HANDOFF_PINS)

write_abstract_lef -bloat_occupied_layers $lef

# ==============================================================================
# Supply taps in the abstract
# ==============================================================================

# Every TopMetal2 shape of a supply pin must be a port of that pin in the
# abstract, the six taps of each rail among them
proc lef_rects {file net} {
  set in [open $file]
  set inside 0
  set rects {}
  while {[gets $in line] >= 0} {
    if {[regexp "^\\s*PIN $net\\s*$" $line]} {
      set inside 1
    } elseif {$inside && [regexp "^\\s*END $net\\s*$" $line]} {
      break
    } elseif {$inside && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
      set current $layer
    } elseif {$inside && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      lappend rects [format "%s %.3f %.3f %.3f %.3f" $current $x0 $y0 $x1 $y1]
    }
  }
  close $in
  return $rects
}

set failed 0
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    puts "ABSTRACT FAIL  the database has no $net pin"
    exit 1
  }
  set written [lef_rects $lef $net]
  set taps    0
  set missing 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      set rect [format "TopMetal2 %.3f %.3f %.3f %.3f" \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      if {$rect ni $written} {
        incr missing
        puts "ABSTRACT  $net shape $rect is not in the abstract"
      }
      if {[llength [$bpin getBoxes]] == 1} {
        incr taps
      }
    }
  }
  puts "ABSTRACT  $net: $taps taps and [llength $written] shapes in the abstract, $missing database shapes missing"
  if {$missing > 0 || $taps != 6} {
    incr failed
  }
}
if {$failed} {
  puts "ABSTRACT FAIL  supply taps missing from the abstract or not six per rail"
  exit 1
}

# ==============================================================================
# Pin map
# ==============================================================================

# One row for each pin shape: name, edge it touches, layer and box
set die    [$block getDieArea]
set width  [$die xMax]
set height [$die yMax]
set out [open $pins w]
puts $out [format "# die 0 0 %.3f %.3f um" [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
puts $out "# pin edge layer x0 y0 x1 y1 (um)"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == 0} {
        set edge west
      } elseif {[$box xMax] == $width} {
        set edge east
      } elseif {[$box yMin] == 0} {
        set edge south
      } elseif {[$box yMax] == $height} {
        set edge north
      } else {
        set edge inside
      }
      puts $out [format "%s %s %s %.3f %.3f %.3f %.3f" [$bterm getName] $edge [[$box getTechLayer] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}
close $out
puts "ABSTRACT PASS  $lef"
