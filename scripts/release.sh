#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# release.sh    make signoff and make eco-ir as one run, with the slice's
#               sign-off and IR ECO beside the top's flow
# -----------------------------------------------------------------------------
# Called by make release from the project's root. The steps are those of the
# two targets, in an order that keeps each input ready before its reader:
#
#   slice-views (the slice to GDS, its repair rounds and views)
#   slice branch:  signoff-slice, slice-ecoir-views, signoff-slice-eco
#   top branch:    top-views, then, once signoff-slice has ended (its LVS
#                  verdict is read by the top's levels check), signoff-top;
#                  signoff-bist and signoff-checks beside the top's IR round;
#                  top-eco-ir once the slice's ECO views exist, and
#                  signoff-top-eco once signoff-slice-eco has ended
#   eco-ir-after:  IR maps before and after, flat timing and BIST on the ECO
#                  netlists, the before and after record, the hand-off views;
#                  beside it kit-rules, the strict antenna deck and the
#                  TopMetal rules on both levels' GDS
#   rehearsal:     each level's base-layer digest, its metal-only change of
#                  eco/rehearsal and that change's sign-off (the top's after
#                  the slice's), and the digest check refusing a moved cell
#
# A flow step that fails stops what reads it; a failing check stops nothing.
# Each step's output is in $BUILD/release/STEP.log, and steps.txt lists
# every step with its exit status, start and minutes. The exit status is 1 if
# any step failed.
set -u

BUILD=${BUILD:-build}
MAKE=${MAKE:-make}
FLAGS=${SIGNOFF_FLAGS:-}
RUN=${ECOIR_RUN:-unnamed}
LOGS=$BUILD/release

rm -rf "$LOGS"
mkdir -p "$LOGS"

m() { "$MAKE" --no-print-directory "$@"; }

# step NAME COMMAND...: runs the command into NAME.log, writes NAME.rc and a
# line of steps.txt, and returns the command's status
step() {
  local name=$1 start rc
  shift
  start=$(date +%s)
  echo "$(date +%T) $name started" >> "$LOGS/steps.txt"
  "$@" > "$LOGS/$name.log" 2>&1
  rc=$?
  echo "$rc" > "$LOGS/$name.rc"
  echo "$(date +%T) $name exit $rc after $(( ($(date +%s) - start + 30) / 60 )) min" >> "$LOGS/steps.txt"
  tail -1 "$LOGS/$name.log" | sed "s/^/$name: /"
  return $rc
}

# wait_for NAME: waits until step NAME has ended, and returns its status
wait_for() {
  while [ ! -f "$LOGS/$1.rc" ]; do
    sleep 20
  done
  return "$(cat "$LOGS/$1.rc")"
}

# A step that never ran counts as failed
skipped() {
  echo 1 > "$LOGS/$1.rc"
  echo "$(date +%T) $1 not run: $2" >> "$LOGS/steps.txt"
  echo "$1: not run: $2"
}

step slice-views m slice-views || { echo "make release: the slice's flow failed"; exit 1; }

# Slice branch, with the rehearsal of a metal-only change on the slice's
# hand-off database once its digest is recorded
(
  step signoff-slice m signoff-slice SIGNOFF_FLAGS="$FLAGS"
  if step slice-ecoir-views m slice-ecoir-views; then
    step signoff-slice-eco m signoff-slice-eco SIGNOFF_FLAGS="$FLAGS" &
    if step base-digest-trb_slice m base-digest-trb_slice && step slice-metal-eco m slice-metal-eco METAL_ECO_AIM=far; then
      step signoff-slice-rehearsal m signoff-slice-rehearsal SIGNOFF_FLAGS="$FLAGS"
      step metal-eco-layers-trb_slice m metal-eco-layers-trb_slice
    else
      skipped signoff-slice-rehearsal "the slice's rehearsal failed"
    fi
    step base-digest-refuses m base-digest-refuses
    wait
  else
    for name in signoff-slice-eco base-digest-trb_slice slice-metal-eco signoff-slice-rehearsal base-digest-refuses; do
      skipped $name "the slice's IR round failed"
    done
  fi
) &
slice_branch=$!

# Top branch
if step top-views m top-views top_SLICE_DEP=; then
  wait_for signoff-slice
  step signoff-top m signoff-top SIGNOFF_FLAGS="$FLAGS"
  ( step signoff-bist m signoff-bist; step signoff-checks m signoff-checks ) &
  checks_branch=$!
  if ! wait_for slice-ecoir-views; then
    skipped top-eco-ir "the slice's IR round failed"
    skipped signoff-top-eco "the slice's IR round failed"
  elif step top-eco-ir m top-eco-ir; then
    (
      wait_for signoff-slice-eco
      step signoff-top-eco m signoff-top-eco SIGNOFF_FLAGS="$FLAGS"
    ) &
    # The top's rehearsal holds the rehearsed slice
    if step base-digest-trb_top m base-digest-trb_top && wait_for slice-metal-eco \
        && step top-metal-eco m top-metal-eco METAL_ECO_AIM=far; then
      wait_for signoff-slice-rehearsal
      step signoff-top-rehearsal m signoff-top-rehearsal SIGNOFF_FLAGS="$FLAGS" &
      step metal-eco-layers-trb_top m metal-eco-layers-trb_top
      wait
    else
      skipped signoff-top-rehearsal "the top's rehearsal failed"
    fi
    wait
  else
    for name in signoff-top-eco base-digest-trb_top top-metal-eco signoff-top-rehearsal; do
      skipped $name "the top's IR round failed"
    done
  fi
  wait $checks_branch
else
  for name in signoff-top signoff-bist signoff-checks top-eco-ir signoff-top-eco base-digest-trb_top \
      top-metal-eco signoff-top-rehearsal; do
    skipped $name "the top's flow failed"
  done
fi
wait $slice_branch

# The kit's rules that sign-off does not report, on both levels' GDS before
# and after the IR ECO, beside the record of the IR round
step kit-rules m kit-rules &
step eco-ir-after m eco-ir-after ECOIR_RUN="$RUN"
wait

status=0
for rc in "$LOGS"/*.rc; do
  [ "$(cat "$rc")" = 0 ] || { status=1; echo "make release: $(basename "$rc" .rc) failed"; }
done
echo "make release: $([ $status = 0 ] && echo every step passed || echo a step failed)"
exit $status
