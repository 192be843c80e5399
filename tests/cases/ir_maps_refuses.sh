#!/bin/sh
# ------------------------------------------------------------------------------
# ir_maps_refuses.sh    Drop maps must refuse bad sign-off outputs
# ------------------------------------------------------------------------------

# Usage: tests/cases/ir_maps_refuses.sh SIGNOFF WORK SLICE.odb TOP.odb
# SIGNOFF holds the sign-off outputs and WORK the geometry tables of make
# ir-maps. Each case runs scripts/ir_map.py on a copy of the outputs with one
# fault and expects it to fail with the named message.
set -eu
signoff=$1
work=$2
slice_db=$3
top_db=$4
root=$(cd "$(dirname "$0")/../.." && pwd)
copy=$(mktemp -d)
trap 'rm -rf "$copy"' EXIT

for table in "$work/trb_slice.geometry.csv" "$work/trb_top.geometry.csv"; do
  if [ ! -s "$table" ]; then
    echo "FAIL  no geometry table $table (run make ir-maps first)"
    exit 1
  fi
done

# Links to every input, so that a case replaces only the file it spoils
reset_copy() {
  rm -rf "$copy/signoff"
  for level in trb_slice trb_top; do
    mkdir -p "$copy/signoff/$level/ir"
    ln -s "$signoff/$level/report.json" "$copy/signoff/$level/report.json"
    for file in "$signoff/$level/ir/"*.csv; do
      ln -s "$file" "$copy/signoff/$level/ir/$(basename "$file")"
    done
  done
}

status=0

# $1 case name, $2 message expected, then the arguments of ir_map.py
expect() {
  name=$1
  message=$2
  shift 2
  if python3 "$root/scripts/ir_map.py" --signoff "$copy/signoff" --out "$copy/out" "$@" \
      >"$copy/$name.log" 2>&1; then
    tail -3 "$copy/$name.log"
    echo "FAIL  $name: passed"
    status=1
  elif ! grep -q "^FAIL .*$message" "$copy/$name.log"; then
    tail -3 "$copy/$name.log"
    echo "FAIL  $name: failed, but not with '$message'"
    status=1
  else
    echo "PASS  $name: $(grep -m 1 "^FAIL .*$message" "$copy/$name.log" | sed 's/^FAIL *//')"
  fi
}

top_only="--level trb_top $work/trb_top.geometry.csv $top_db"
stacked="--level trb_slice $work/trb_slice.geometry.csv $slice_db $top_only --stack trb_slice trb_top"
voltages=$copy/signoff/trb_top/ir/VDD.voltage.csv
source=$signoff/trb_top/ir/VDD.voltage.csv

# ==============================================================================
# Unspoiled inputs pass
# ==============================================================================

reset_copy
# shellcheck disable=SC2086
if python3 "$root/scripts/ir_map.py" --signoff "$copy/signoff" --out "$copy/out" $stacked \
    >"$copy/clean.log" 2>&1; then
  echo "PASS  clean: the unspoiled copy passes"
else
  grep "^FAIL" "$copy/clean.log" || tail -3 "$copy/clean.log"
  echo "FAIL  clean: the unspoiled copy fails, so no case below can show a refusal"
  exit 1
fi

# ==============================================================================
# Spoiled inputs
# ==============================================================================

# A drop file cut in the middle of a line, with a line end put back
reset_copy
rm "$voltages"
head -c $(($(wc -c <"$source") / 2)) "$source" >"$voltages"
echo >>"$voltages"
# shellcheck disable=SC2086
expect truncated "unparsed" $top_only

# A drop file cut after a whole line
reset_copy
rm "$voltages"
head -n 1000 "$source" >"$voltages"
# shellcheck disable=SC2086
expect short "holds 999 pins" $top_only

# A rail without pins
reset_copy
rm "$voltages"
head -n 1 "$source" >"$voltages"
# shellcheck disable=SC2086
expect empty "the rail is empty" $top_only

# A missing current file
reset_copy
rm "$copy/signoff/trb_top/ir/VSS.current.csv"
# shellcheck disable=SC2086
expect missing "no file" $top_only

# A budget below the drop sum of the unspoiled outputs
reset_copy
# shellcheck disable=SC2086
expect budget "budget" $stacked --budget 0.001

exit $status
