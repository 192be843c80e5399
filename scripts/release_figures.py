#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# release_figures.py    Figures of a whole run, from its sign-off reports and
#                       the step list of make release
# -----------------------------------------------------------------------------
"""Print the main figures of a run for its record in runs/.

Reads build/signoff/NAME/report.json of each sign-off configuration and, when
given, the step list that make release writes (build/release/steps.txt and
STEP.rc). Fails (exit 1) when a report or a figure is missing or unreadable,
so that a record is never written from part of a run.
"""

import argparse
import json
import pathlib
import re
import sys

CONFIGS = ["trb_slice", "trb_top", "trb_slice_eco", "trb_top_eco", "trb_slice_rehearsal", "trb_top_rehearsal",
           "trb_slice_bist", "trb_top_bist"]
WHOLE = ["trb_slice", "trb_top", "trb_slice_eco", "trb_top_eco", "trb_slice_rehearsal", "trb_top_rehearsal"]
# Configurations whose [frozen] check compares against a start database
FROZEN = ["trb_slice_eco", "trb_top_eco", "trb_slice_rehearsal", "trb_top_rehearsal"]
MODES = ["func", "shift", "mbist"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


class Missing(Exception):
    pass


def load(signoff, name):
    path = signoff / name / "report.json"
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Missing(f"{path}: {error}")


def figure(report, key):
    value = report.get("figures", {}).get(key)
    if value is None:
        raise Missing(f"{report.get('name')}: no figure {key}")
    return value


def check_items(report, check):
    entry = report.get("checks", {}).get(check)
    if entry is None:
        raise Missing(f"{report.get('name')}: no check {check}")
    return entry


def verdict_line(report):
    checks = report.get("checks", {})
    passed = sum(1 for entry in checks.values() if entry.get("status") == "pass")
    failed = sorted(name for name, entry in checks.items() if entry.get("status") not in ("pass", "n/a"))
    text = f"{report['verdict']:8s} release={'yes' if report.get('release') else 'no ':3s} {passed} checks passed"
    if failed:
        text += ", not passed: " + ", ".join(failed)
    if report.get("not_run"):
        text += ", not run: " + ", ".join(report["not_run"])
    return text


def whole(report, out):
    name = report["name"]
    out.append(f"{name}")
    out.append(f"  verdict       {verdict_line(report)}")
    out.append(f"  setup, hold   {figure(report, 'setup_slack_ns'):+.3f} / {figure(report, 'hold_slack_ns'):+.3f} ns (worst)")
    for mode in MODES:
        cells = []
        for corner in CORNERS:
            setup = report["figures"].get(f"setup_slack_{mode}_{corner}_ns")
            hold = report["figures"].get(f"hold_slack_{mode}_{corner}_ns")
            if setup is None or hold is None:
                raise Missing(f"{name}: no slack of {mode} at {corner}")
            cells.append(f"{corner.split('_')[0]} {setup:+.3f}/{hold:+.3f}")
        out.append(f"  {mode:13s} " + "   ".join(cells) + "  (setup/hold ns)")
    out.append(f"  cells         {figure(report, 'placed_cells'):,} placed, cell area {figure(report, 'cell_area_um2'):,.0f} um2,"
               f" utilisation {figure(report, 'utilisation_pct'):.1f}% (sign-off's figure)")
    out.append(f"  die           {figure(report, 'die_width_um'):.2f} x {figure(report, 'die_height_um'):.2f} um,"
               f" {figure(report, 'die_area_um2'):,.0f} um2")
    out.append(f"  wire          {figure(report, 'wire_length_um'):,.0f} um, {figure(report, 'vias'):,} vias,"
               f" router violations {figure(report, 'router_violations')}, DRC {figure(report, 'drc_violations')}")
    out.append(f"  power         {figure(report, 'power_mw'):.2f} mW (clock {figure(report, 'clock_power_mw'):.2f},"
               f" macros {figure(report, 'macro_power_mw'):.2f})")
    for item in check_items(report, "ir")["items"]:
        out.append(f"  IR {item['name']:10s} {item['text']}")
    out.append(f"  clocks        latency {figure(report, 'clock_latency_ns'):.3f} ns, skew {figure(report, 'clock_skew_ns'):.3f} ns,"
               f" port skew {figure(report, 'port_skew_ns'):.3f} ns, clock slew {figure(report, 'clock_slew_ps'):.0f} ps")
    if name in FROZEN:
        frozen = check_items(report, "frozen")
        counts = ", ".join(f"{key} {figure(report, key)}" for key in
                           ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"))
        out.append(f"  frozen        {frozen['status']}: {counts}")
    for check in ("mutants", "coverage", "record", "levels"):
        entry = report.get("checks", {}).get(check)
        if entry is None:
            continue
        notes = "; ".join(entry.get("notes", []))[:200]
        out.append(f"  {check:13s} {entry['status']}" + (f" ({notes})" if notes else ""))
    if name.endswith("_rehearsal"):
        out.append("  bench         not run: the rehearsal's function is not a product change")
    elif report["figures"].get("mutants_percent") is not None:
        out.append(f"  bench         mutants {figure(report, 'mutants_percent'):.1f}%, control {figure(report, 'control_mutants_percent'):.1f}%,"
                   f" lines {figure(report, 'lines_percent'):.1f}%, branches {figure(report, 'branches_percent'):.1f}%")
    out.append("")


def bist(report, out):
    out.append(f"{report['name']} (--only power,ir)")
    out.append(f"  verdict       {verdict_line(report)}")
    out.append(f"  power         {figure(report, 'power_mw'):.2f} mW")
    for item in check_items(report, "ir")["items"]:
        out.append(f"  IR {item['name']:10s} {item['text']}")
    out.append("")


def steps(folder, out):
    lines = (folder / "steps.txt").read_text().splitlines()
    out.append("Steps of make release (start, step, exit status, minutes)")
    for line in lines:
        out.append("  " + line)
    failed = []
    for rc in sorted(folder.glob("*.rc")):
        text = rc.read_text().strip()
        if not re.fullmatch(r"\d+", text):
            raise Missing(f"{rc}: unreadable exit status {text!r}")
        if text != "0":
            failed.append(rc.stem)
    out.append("  steps failed: " + (", ".join(failed) if failed else "none"))
    out.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", type=pathlib.Path)
    parser.add_argument("--run", required=True, help="the run's name, for the header")
    parser.add_argument("--steps", action="store_true", help="read build/release as well")
    args = parser.parse_args()

    out = [f"Written by scripts/release_figures.py from the sign-off reports of run {args.run}.", ""]
    try:
        if args.steps:
            steps(args.build / "release", out)
        signoff = args.build / "signoff"
        for name in CONFIGS:
            report = load(signoff, name)
            (whole if name in WHOLE else bist)(report, out)
    except (Missing, OSError, KeyError, TypeError, ValueError) as error:
        print("\n".join(out))
        print(f"FAIL release_figures: {error}")
        return 1
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
