#!/bin/bash
# ------------------------------------------------------------------------------
# four_state.sh    Unknown control outputs after reset, whole block
# ------------------------------------------------------------------------------

# Usage: scripts/four_state.sh TOP.v SLICE.v WORK
set -euo pipefail
top=$1
slice=$2
work=$3
root=$(cd "$(dirname "$0")/.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

for file in "$top" "$slice"; do
  if [ ! -s "$file" ]; then
    echo "FAIL  no netlist $file"
    exit 1
  fi
done

# ==============================================================================
# Cell and macro models
# ==============================================================================

# The macros' timing checks are left out (FUNCTIONAL), the cells keep theirs
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# ==============================================================================
# Copy with one reset removed
# ==============================================================================

# The flip-flop behind ro_valid loses the input through which the synchronized
# core reset reaches its D cone. The pin is left open, so it reads Z.
cat >"$work/no_reset.tcl" <<'TCL'
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design trb_top

proc driver {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

# A net traced back through buffers, inverters and delay cells (hold repair)
proc source_net {net} {
  set pin [driver $net]
  while {$pin ne "" && [regexp {^sg13g2_(buf|inv|dly)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]]
    set pin [driver $net]
  }
  return $net
}

set flop [get_cells -of_objects [driver [source_net [get_nets ro_valid]]]]
set front [get_pins -of_objects $flop -filter "name == D"]
set cut ""
for {set depth 0} {$depth < 6 && $cut eq ""} {incr depth} {
  set next {}
  foreach pin $front {
    set net [source_net [get_nets -of_objects $pin]]
    if {[get_full_name $net] eq "core_rst_n"} {
      set cut $pin
      break
    }
    set cell [get_cells -quiet -of_objects [driver $net]]
    if {$cell ne "" && [regexp {^sg13g2_(a|o|n|x|mux)} [get_property $cell ref_name]]} {
      lappend next {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
  }
  set front $next
}
if {$cut eq ""} {
  error "no core reset in the D cone of [get_full_name $flop]"
}
puts "open pin [get_full_name $cut] in the D cone of [get_full_name $flop]"
disconnect_pin [get_nets -of_objects $cut] $cut
write_verilog $::env(NO_RESET_NETLIST)
TCL

if ! TOP_NETLIST=$top SLICE_NETLIST=$slice NO_RESET_NETLIST=$work/no_reset.v \
    sta -no_init -no_splash -exit "$work/no_reset.tcl" >"$work/no_reset.log" 2>&1; then
  cat "$work/no_reset.log"
  echo "FAIL  the copy without a reset could not be written"
  exit 1
fi
grep "^open pin" "$work/no_reset.log"

# ==============================================================================
# Simulation
# ==============================================================================

# Prints the verdict and returns 0 on a pass, 1 on a fail. A build or run
# without a verdict ends the script.
simulate() {
  local name=$1
  shift
  local start=$SECONDS
  if ! iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$work/$name.vvp" \
      "$root/tests/cases/four_state_tb.sv" "$@" "${models[@]}" >"$work/${name}_build.log" 2>&1; then
    # Icarus reports every edge-sensitive ifnone path of the cell models
    grep -v "ifnone with an edge-sensitive path" "$work/${name}_build.log" | head -20
    echo "FAIL  $name: iverilog failed"
    exit 1
  fi
  vvp -n "$work/$name.vvp" >"$work/${name}_sim.log" 2>&1 || true
  local verdict
  verdict=$(grep "^FOUR STATE" "$work/${name}_sim.log" || true)
  if [ -z "$verdict" ]; then
    tail -20 "$work/${name}_sim.log"
    echo "FAIL  $name: simulation ended without a verdict"
    exit 1
  fi
  grep "unknown$" "$work/${name}_sim.log" | head -5 || true
  echo "$name  $verdict  ($((SECONDS - start)) s)"
  [ "${verdict#FOUR STATE PASS}" != "$verdict" ]
}

status=0
simulate netlist "$top" "$slice" || status=1

if simulate no_reset "$work/no_reset.v"; then
  echo "FAIL  the copy without the core reset on ro_valid passed"
  status=1
elif ! grep -q "ro_valid unknown" "$work/no_reset_sim.log"; then
  echo "FAIL  the copy without a reset failed, but not on ro_valid"
  status=1
fi

exit $status
