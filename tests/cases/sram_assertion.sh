#!/bin/bash
# ------------------------------------------------------------------------------
# sram_assertion.sh    BIST enable assertion of both SRAM wrappers
# ------------------------------------------------------------------------------

# Usage: tests/cases/sram_assertion.sh WORK [RTL]
# RTL names the folder holding the two wrappers, rtl/ by default.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$1
rtl=${2:-$root/rtl}
bench=$root/tests/cases/sram_assertion_tb.sv
violations="men bist_men men_after bist_men_after"

# ==============================================================================
# Simulator, wrappers and macro models
# ==============================================================================

if ! command -v verilator >/dev/null 2>&1; then
  echo "FAIL  no verilator on PATH"
  exit 1
fi
if [ -z "${PDK_ROOT:-}" ]; then
  echo "FAIL  PDK_ROOT is not set"
  exit 1
fi
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=(
  "$bench"
  "$rtl/trb_sram_2p.sv"
  "$rtl/trb_sram_1p.sv"
  "$models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "${sources[@]}"; do
  if [ ! -s "$file" ]; then
    echo "FAIL  no file $file"
    exit 1
  fi
done

# ==============================================================================
# Build
# ==============================================================================

rm -rf "$work"
mkdir -p "$work"

# The kit's models carry lint warnings of their own, so lint is off for them only
cat >"$work/kit.vlt" <<VLT
\`verilator_config
lint_off -file "$models/*"
VLT

# Registers without an initial value start random (fixed seed below), as in
# a gate-level run
if ! verilator --binary --assert --timing --x-assign unique --x-initial unique -DFUNCTIONAL \
    --top-module sram_assertion_tb -j 2 --Mdir "$work/obj" "$work/kit.vlt" "${sources[@]}" \
    >"$work/build.log" 2>&1; then
  grep -E "%(Error|Warning)" "$work/build.log" | head -20 || tail -20 "$work/build.log"
  echo "FAIL  verilator build failed"
  exit 1
fi

# ==============================================================================
# Runs
# ==============================================================================

# A failed assertion stops the run, with an abort in some Verilator versions,
# so the shell's own report of the signal goes to the log too. A run cut by
# the time limit has no verdict line and fails below.
simulate() {
  (timeout 60 "$work/obj/Vsram_assertion_tb" +verilator+rand+reset+2 +verilator+seed+7 \
    +wrapper="$1" +violation="$2" || true) >"$work/$1_$2.log" 2>&1
}

status=0
for wrapper in 2p 1p; do
  instance=sram_assertion_tb.u_sram_$wrapper.bist_enable_idle

  # Reset high from time 0 with illegal BIST enable toggles, then legal use
  simulate "$wrapper" none
  log=$work/${wrapper}_none.log
  if grep -q "%Error\|%Warning" "$log"; then
    grep "%Error\|%Warning" "$log" | head -5
    echo "FAIL  $wrapper start: the legal run reported an error"
    status=1
  elif ! grep -q "^SRAM ASSERTION END $wrapper none" "$log"; then
    tail -5 "$log"
    echo "FAIL  $wrapper start: the run did not reach its end"
    status=1
  else
    echo "PASS  $wrapper start: no assertion before or after the reset"
  fi

  # One planted violation a run. It must fire at the next rising edge, within
  # the bench's clock period of 10000 ps.
  for violation in $violations; do
    simulate "$wrapper" "$violation"
    log=$work/${wrapper}_$violation.log
    verdict=$(awk -v instance="$instance" '
      /^SRAM ASSERTION PLANT/ { planted = $NF }
      /Assertion failed in/ && !fired {
        fired = substr($1, 2, length($1) - 2)
        name  = $0
      }
      END {
        if (fired == "")                           print "no assertion"
        else if (index(name, instance " ") == 0 && index(name, instance ":") == 0)
                                                   print "another assertion fired"
        else if (planted == "" || fired + 0 < planted + 0)
                                                   print "fired before the violation was planted"
        else if (fired - planted > 10000)          print "fired later than the next rising edge"
        else                                       print "ok " fired
      }' "$log")
    if [ "${verdict#ok }" != "$verdict" ]; then
      echo "PASS  $wrapper $violation: bist_enable_idle fired at ${verdict#ok } ps"
    else
      grep "Assertion failed\|^SRAM ASSERTION PLANT" "$log" | head -3 || true
      echo "FAIL  $wrapper $violation: $verdict"
      status=1
    fi
  done
done

exit $status
