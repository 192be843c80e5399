#!/bin/bash
# ------------------------------------------------------------------------------
# staging_latency.sh    Window reader staging assertion, quiet and planted
# ------------------------------------------------------------------------------

# Usage: tests/cases/staging_latency.sh WORK [RTL]
# RTL names the folder holding the slice's sources, rtl/ by default.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$1
rtl=${2:-$root/rtl}
clean_runs="+test=abort +seed=5|+test=full +seed=1"
planted_run="+test=full +seed=1"

# ==============================================================================
# Simulator and sources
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
slice_files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
  "$root/designs/trb_slice.json")
kit=(
  "$models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "${kit[@]}" "$root/tb/trb_netlist_cells.sv" "$root/model/trb_model.sv" "$root/tb/trb_slice_tb.sv"; do
  if [ ! -s "$file" ]; then
    echo "FAIL  no file $file"
    exit 1
  fi
done

rm -rf "$work"
mkdir -p "$work/clean" "$work/planted"
for file in $slice_files; do
  cp "$rtl/$(basename "$file")" "$work/clean/" || { echo "FAIL  no file $rtl/$(basename "$file")"; exit 1; }
done
cp "$work"/clean/* "$work/planted/"

# ==============================================================================
# Planted late staging
# ==============================================================================

# The access step takes one more register, so every staging enable comes a
# cycle after the assertion expects it
reader=$work/planted/trb_window_reader.sv
if ! python3 - "$reader" <<'PY'
import re
import sys
path = sys.argv[1]
text = open(path).read()
declare = "  logic                             step_write;\n"
head, marker, tail = text.partition("// Macro access\n")
pattern = r"^      step_(write|close|lost|buffer|cross)\s*<= (.*);$"
steps = re.findall(pattern, tail, re.M)
if text.count(declare) != 1 or not marker or sorted(name for name, _ in steps[:5]) != ["buffer", "close", "cross", "lost", "write"]:
    sys.exit("the window reader no longer has the lines that the plant edits")
late = ["  logic       late_write, late_close, late_lost, late_buffer;", "  logic [2:0] late_cross;",
        "  always_ff @(posedge clk) begin", "    if (!rst_n) begin"]
late += ["      late_%s <= '0;" % name for name, _ in steps[:5]]
late += ["    end else begin"]
late += ["      late_%s <= %s;" % (name, value) for name, value in steps[:5]]
late += ["    end", "  end", ""]
for name, _ in steps[:5]:
    tail = re.sub(r"^      step_%s\s*<= .*;$" % name, "      step_%s <= late_%s;" % (name, name), tail, count=1, flags=re.M)
text = (head + marker + tail).replace(declare, declare + "\n".join(late) + "\n")
open(path, "w").write(text)
PY
then
  echo "FAIL  the late staging could not be planted"
  exit 1
fi

# ==============================================================================
# Build
# ==============================================================================

cat >"$work/kit.vlt" <<VLT
\`verilator_config
lint_off -file "$models/*"
VLT

build() {
  local copy=$1 sources=()
  for file in $slice_files; do
    sources+=("$work/$copy/$(basename "$file")")
  done
  if ! verilator --binary --assert --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
      --x-assign unique --x-initial unique --top-module trb_slice_tb -j 4 \
      -I"$root/model" -I"$root/tb" --Mdir "$work/$copy/obj" "$work/kit.vlt" "${kit[@]}" \
      "$root/tb/trb_netlist_cells.sv" "${sources[@]}" "$root/model/trb_model.sv" "$root/tb/trb_slice_tb.sv" \
      >"$work/$copy/build.log" 2>&1; then
    grep -E "%Error" "$work/$copy/build.log" | head -10 || tail -10 "$work/$copy/build.log"
    echo "FAIL  $copy: verilator build failed"
    exit 1
  fi
}

# A failed assertion may stop the run with an abort, so the shell's report
# goes to the log too. A run cut by the time limit has no verdict line.
simulate() {
  local copy=$1 name=$2
  shift 2
  (timeout 120 "$work/$copy/obj/Vtrb_slice_tb" +verilator+rand+reset+2 +verilator+seed+1 "$@" \
    +period_ns=8.695 || true) >"$work/$copy/$name.log" 2>&1
}

build clean
build planted

# ==============================================================================
# Runs
# ==============================================================================

status=0

# The unchanged copy passes its runs, abort sweep included, with no assertion
IFS='|' read -ra runs <<<"$clean_runs"
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  read -ra args <<<"$run"
  simulate clean "$name" "${args[@]}"
  log=$work/clean/$name.log
  if grep -q "Assertion failed\|%Error" "$log"; then
    grep "Assertion failed\|%Error" "$log" | head -3
    echo "FAIL  clean $run: an assertion fired"
    status=1
  elif [ "$(grep -v '^- \|^$\|^SIGNOFF' "$log" | tail -1)" != "BENCH PASS" ]; then
    tail -3 "$log"
    echo "FAIL  clean $run: no BENCH PASS"
    status=1
  else
    echo "PASS  clean $run: BENCH PASS, staging_latency quiet"
  fi
done

# The planted copy fires staging_latency
read -ra args <<<"$planted_run"
simulate planted planted "${args[@]}"
log=$work/planted/planted.log
if grep "Assertion failed" "$log" | grep -q "staging_latency"; then
  echo "PASS  planted $planted_run: $(grep "Assertion failed" "$log" | grep "staging_latency" | head -1 | cut -c1-160)"
else
  grep "Assertion failed\|%Error\|BENCH" "$log" | head -3 || true
  echo "FAIL  planted $planted_run: staging_latency did not fire on the late staging"
  status=1
fi

exit $status
