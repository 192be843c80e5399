#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_ir_report.py    IR ECO figures before and after, per level
# ------------------------------------------------------------------------------

import argparse
import csv
import json
import sys
from pathlib import Path

SUPPLY_V = 1.2
SCALE = 1.25
RAILS = ("VDD", "VSS")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MODES = ("func", "shift", "mbist")
FROZEN = ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")


def fail(message):
    print(f"FAIL  eco-ir-report: {message}")
    sys.exit(1)


def read_report(signoff, level):
    path = signoff / level / "report.json"
    if not path.is_file():
        fail(f"no sign-off report {path}")
    report = json.loads(path.read_text())
    return report


def figure(report, name, level):
    figures = report.get("figures", {})
    if name not in figures:
        fail(f"{level}: sign-off report has no figure {name}")
    return figures[name]


def read_voltages(signoff, level, rail):
    path = signoff / level / "ir" / f"{rail}.voltage.csv"
    if not path.is_file():
        fail(f"no voltage file {path}")
    pins = {}
    with path.open() as handle:
        for row in csv.DictReader(handle):
            try:
                volts = float(row["Voltage"])
            except (KeyError, ValueError):
                fail(f"{path}: unparsed line {row}")
            pins[(row["Instance"], row["Terminal"])] = volts
    if not pins:
        fail(f"{path} has no pins")
    return pins


def drop_mv(volts, rail):
    return (SUPPLY_V - volts) * 1000.0 if rail == "VDD" else volts * 1000.0


def read_places(maps, level, rail):
    path = maps / "worst_places.csv"
    if not path.is_file():
        fail(f"no worst places {path}")
    with path.open() as handle:
        rows = [row for row in csv.DictReader(handle) if row["level"] == level and row["rail"] == rail]
    if not rows:
        fail(f"{path} has no places for {level} {rail}")
    return sorted(rows, key=lambda row: int(row["rank"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--before-maps", type=Path, required=True)
    parser.add_argument("--after-maps", type=Path, required=True)
    parser.add_argument("--level", nargs=2, action="append", metavar=("BEFORE", "AFTER"), required=True)
    parser.add_argument("--run", required=True)
    args = parser.parse_args()

    lines = [f"Written by scripts/eco_ir_report.py from the sign-off runs and IR maps of run {args.run}.",
             "Drop is static, on the power-virus run; the 1.25 x column scales the solved drop, which is linear",
             "in the current. A place before the ECO is read again at its worst pin after it.", ""]
    verdict = 0

    for before, after in args.level:
        old = read_report(args.signoff, before)
        new = read_report(args.signoff, after)
        lines.append(f"{before} -> {after}")
        lines.append(f"  verdict after: {new.get('verdict', 'none')}")
        lines.append(f"  power mW: {figure(old, 'power_mw', before):.2f} -> {figure(new, 'power_mw', after):.2f}")
        lines.append("")
        lines.append(f"  {'rail':5} {'before mV':>10} {'after mV':>10} {'before x1.25':>13} {'after x1.25':>12}")
        for rail in RAILS:
            old_pins = read_voltages(args.signoff, before, rail)
            new_pins = read_voltages(args.signoff, after, rail)
            old_worst = max(drop_mv(volts, rail) for volts in old_pins.values())
            new_worst = max(drop_mv(volts, rail) for volts in new_pins.values())
            lines.append(f"  {rail:5} {old_worst:10.3f} {new_worst:10.3f} {old_worst * SCALE:13.3f} "
                         f"{new_worst * SCALE:12.3f}")

            lines.append(f"    ten worst places before, read again after ({rail})")
            for place in read_places(args.before_maps, before, rail):
                key = (place["worst_pin_instance"], place["worst_pin_terminal"])
                then = float(place["drop_mv"])
                if key in new_pins:
                    now = drop_mv(new_pins[key], rail)
                    change = f"{now:7.3f} mV ({now - then:+.3f})"
                else:
                    change = "pin not in the ECO run"
                lines.append(f"    {int(place['rank']):2} ({float(place['x_um']):8.2f}, {float(place['y_um']):8.2f}) "
                             f"{then:7.3f} mV -> {change}  {place['worst_pin_instance']}")
            lines.append(f"    ten worst places after ({rail})")
            for place in read_places(args.after_maps, after, rail):
                lines.append(f"    {int(place['rank']):2} ({float(place['x_um']):8.2f}, {float(place['y_um']):8.2f}) "
                             f"{float(place['drop_mv']):7.3f} mV  {place['worst_pin_instance']}")
        lines.append("")

        lines.append(f"  {'slack ns':22} {'setup before':>13} {'after':>8} {'hold before':>12} {'after':>8}")
        for mode in MODES:
            for corner in CORNERS:
                names = [f"{side}_slack_{mode}_{corner}_ns" for side in ("setup", "hold")]
                values = [figure(old, names[0], before), figure(new, names[0], after),
                          figure(old, names[1], before), figure(new, names[1], after)]
                lines.append(f"  {mode + ' ' + corner:22} {values[0]:13.3f} {values[1]:8.3f} {values[2]:12.3f} "
                             f"{values[3]:8.3f}")
                if values[1] < 0 or values[3] < 0:
                    verdict = 1
        lines.append("")
        moved = ", ".join(f"{name} {figure(new, name, after):g}" for name in FROZEN)
        lines.append(f"  frozen check figures: {moved}")
        lines.append("")

    print("\n".join(lines))
    if verdict:
        print("FAIL  eco-ir-report: negative slack after the ECO")
        return 1
    print("PASS  eco-ir-report")
    return 0


if __name__ == "__main__":
    sys.exit(main())
