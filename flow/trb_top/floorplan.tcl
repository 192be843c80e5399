# ------------------------------------------------------------------------------
# floorplan.tcl    Slices, SRAM pairs and pins of the trb_top strip
# ------------------------------------------------------------------------------

source flow/lib/floorplan.tcl

# ==============================================================================
# Scan flip-flops
# ==============================================================================

# Every flip-flop becomes its scan twin ahead of the power grid, as in the
# slice. The chains are stitched after global placement.
scan_replace

set block  [ord::get_db_block]
set height [fp_um [[$block getDieArea] dy]]
set column $::env(TOP_COLUMN)
set pitch  $::env(TOP_PITCH)
lassign $::env(MACRO_PLACE_HALO) halo

# ==============================================================================
# Slices
# ==============================================================================

# Slice 0 abuts the top column, the others follow at the slice pitch. The gap
# under them is the broadcast channel, rounded down to the row pitch because
# a channel may be at most 40 um wide.
set slices [fp_insts_of_master trb_slice]
set south  [expr {floor($::env(TOP_SOUTH) / 0.42) * 0.42}]
set s 0
foreach slice $slices {
  fp_place_macro $slice [expr {$column + $s * $pitch}] $south R0
  incr s
}
set slice_top [expr {$south + [fp_um [[[lindex $slices 0] getMaster] getHeight]]}]

# The grid's TopMetal1 stubs stop short of a slice, so the two rows next to
# its north and south edges would hang on a rail that no stub reaches.
set keep_out [fp_dbu [expr {2 * 3.78}]]
foreach slice $slices {
  set box [$slice getBBox]
  fp_blockage [$box xMin] [expr {[$box yMin] - $keep_out}] [$box xMax] [$box yMin]
  fp_blockage [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $keep_out}]
}

# The top's logic stays in the column. Soft blockages keep the global placer
# out of the channels around the slices, which the long wires to the slices
# need whole. Port buffers, ties and repeaters may still be legalized there.
set die [$block getDieArea]
foreach left $slices right [concat [lrange $slices 1 end] [list ""]] {
  set east [expr {$right eq "" ? [$die xMax] : [[$right getBBox] xMin]}]
  fp_blockage [[$left getBBox] xMax] [$die yMin] $east [$die yMax] soft
}
set box [[lindex $slices 0] getBBox]
fp_blockage [$box xMin] [expr {[$box yMax] + $keep_out}] [$die xMax] [$die yMax] soft
fp_blockage [$box xMin] [$die yMin] [$die xMax] [expr {[$box yMin] - $keep_out}] soft

# ==============================================================================
# SRAM pairs
# ==============================================================================

# Each pair faces its pins into one shared channel: the upper macro R0, the
# lower one mirrored. The algorithm macros top out level with the slices and
# the derandomizer banks start level with them, so the strips above and below
# the slices run on under the column. A channel as wide as those between the
# slices runs along the west edge, from the pins to the logic east of and
# between the pairs.
set pin_gap   80.22
set west      [expr {ceil($::env(TOP_CHANNEL) / 0.48) * 0.48}]
set algorithm [fp_insts_of_master RM_IHPSG13_2P_512x32_c2_bm_bist]
set banks     [fp_insts_of_master RM_IHPSG13_1P_512x64_c2_bm_bist]

proc place_pair {pair x y_low gap} {
  lassign $pair upper lower
  set h [fp_um [[$upper getMaster] getHeight]]
  fp_place_macro $lower $x $y_low MX
  fp_place_macro $upper $x [expr {$y_low + $h + $gap}] R0
}

set algorithm_height [expr {2 * [fp_um [[[lindex $algorithm 0] getMaster] getHeight]] + $pin_gap}]
set algorithm_low    [expr {floor(($slice_top - $algorithm_height) / 0.42) * 0.42}]
place_pair $algorithm $west $algorithm_low $pin_gap
place_pair $banks     $west $south         $pin_gap

foreach inst [concat $algorithm $banks] {
  fp_keepout $inst $halo
}

# The rows under the lower bank stay free of cells. A wire from there to the
# bank channel has to go round the macro.
set lower [[lindex $banks 1] getBBox]
fp_blockage [$die xMin] [$die yMin] [expr {[$lower xMax] + [fp_dbu $halo]}] [expr {[$lower yMin] - [fp_dbu $halo]}]

# ==============================================================================
# Pins
# ==============================================================================

# Object bits drop straight onto their slice pin below
foreach bterm [fp_bterms {bx_obj*}] {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "trb_slice"} {
      set box [$iterm getBBox]
      set x [fp_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  place_pin -pin_name [$bterm getName] -layer Metal2 -location [list $x $height] \
    -pin_size {0.2 1.0} -force_to_die_boundary
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus LOCKED
  }
}

# Algorithm bits north over the east end of their SRAM pair, where the write
# registers sit. The readout stream leaves south between the banks and the
# slices, so the output register sits in the open column east of the banks.
set algorithm_east [expr {$west + [fp_um [[[lindex $algorithm 0] getMaster] getWidth]] + $halo}]
set banks_east     [expr {$west + [fp_um [[[lindex $banks 0] getMaster] getWidth]] + $halo}]
fp_place_pins north Metal2 {bx_algo*} [expr {$algorithm_east - 200}] [expr {$algorithm_east + 100}]
fp_place_pins south Metal2 {ro_*}     $banks_east                    [expr {$column - $halo}]

# West edge, along the west channel, south to north: test, AXI4-Lite, clocks
# and resets, then the accept side
fp_place_pins west Metal3 {scan_out* scan_in* test_mode scan_en axi_* rst_* clk_* trg_*} \
  $south $slice_top
