#!/usr/bin/env python3
"""Judges a KLayout report of the kit's rules that sign-off does not run.

  kit_rules.py antenna NAME REPORT   the strict antenna deck's report
  kit_rules.py drc NAME REPORT       a report of the kit's main deck
  kit_rules.py tm2 NAME REPORT       a report of scripts/topmetal2_spacing.drc

antenna: every category of the deck must be declared in the report (the deck
ran to its end). A marker of the cumulative metal rules (Ant.b_<layer>)
stands when its ratio is at most STAND times the limit that its category
names, and is listed; one above that fails, and so does every marker of
another category (poly, contact, via, diode size and well rules). The
strict deck counts a diode only from the metal layer that joins it, so its
ratios are read from the marker's own values.

drc, tm2: every marker fails, by rule.

Each failing marker is printed as NAME:kind:rule/RULE with its place. Exit
status 0 when nothing fails, 1 when a marker fails, 2 when the report can't
be read or is not whole.
"""

import re
import sys
import xml.etree.ElementTree as ET

STAND = 1.10
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# Cumulative ratio that the deck stores for each metal rule
METAL_KEYS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
              "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
              "TopMetal2": "sum_m1_tm2"}
ANTENNA_CATEGORIES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
                      + [f"Ant.{k}_{m}" for m in METALS for k in "be"]
                      + [f"Ant.{k}_{v}" for v in VIAS for k in "df"])


def unquote(text):
    return (text or "").strip().strip("'")


def read(path):
    """Categories (name: description) and items (category, cell, values)."""
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"ERROR: cannot read {path}: {error}")
        sys.exit(2)
    categories = {}
    for category in root.iter("category"):
        name = category.find("name")
        if name is not None:
            categories[unquote(name.text)] = (category.findtext("description") or "").strip()
    items = root.find("items")
    if items is None:
        print(f"ERROR: {path} has no items section")
        sys.exit(2)
    found = []
    for item in items.findall("item"):
        values = [v.text or "" for v in item.iter("value")]
        found.append((unquote(item.findtext("category")), unquote(item.findtext("cell")), values))
    return categories, found


def place(values):
    """Centre of the first shape among the values, as text."""
    for value in values:
        numbers = re.findall(r"-?\d+(?:\.\d+)?", value.split(":", 1)[-1]) if ":" in value else []
        if value.startswith(("polygon", "box", "edge-pair", "edge")) and len(numbers) >= 4:
            xs = [float(n) for n in numbers[0::2]]
            ys = [float(n) for n in numbers[1::2]]
            return f"({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f})"
    return "(no shape)"


def antenna(name, path):
    categories, items = read(path)
    missing = [c for c in ANTENNA_CATEGORIES if c not in categories]
    if missing:
        print(f"ERROR: {path} lacks the categories {', '.join(missing)}: the deck did not run to its end")
        return 2
    failed = 0
    standing = 0
    for category, cell, values in items:
        where = f"{place(values)} in {cell}"
        metal = category[len("Ant.b_"):] if category.startswith("Ant.b_") else None
        if metal not in METAL_KEYS:
            print(f"FAIL {name}:antenna:rule/{category} at {where}")
            failed += 1
            continue
        limit = re.search(r"=\s*([0-9]+(?:\.[0-9]+)?)", categories[category])
        key = METAL_KEYS[metal]
        ratio = [v for v in values if v.startswith(f"[#{key}]")]
        if not limit or len(ratio) != 1:
            print(f"ERROR: {category} marker at {where} without its limit or its {key} value")
            return 2
        limit = float(limit.group(1))
        ratio = float(ratio[0].rsplit(":", 1)[1])
        if ratio > STAND * limit:
            print(f"FAIL {name}:antenna:rule/{category} ratio {ratio:.1f} against {limit:.0f} at {where}")
            failed += 1
        else:
            print(f"STANDS {name}:antenna:rule/{category} ratio {ratio:.1f} against {limit:.0f}"
                  f" (at most {STAND * limit:.0f}) at {where}")
            standing += 1
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} {name}: strict antenna deck, {len(items)} markers, {failed} failing,"
          f" {standing} standing")
    return 1 if failed else 0


def drc(name, path, deck="the kit's deck"):
    categories, items = read(path)
    if not categories:
        print(f"ERROR: {path} declares no rule: the deck did not run")
        return 2
    by_rule = {}
    for category, cell, values in items:
        by_rule.setdefault(category, []).append(f"{place(values)} in {cell}")
    for rule, places in sorted(by_rule.items()):
        more = f" and {len(places) - 3} more" if len(places) > 3 else ""
        print(f"FAIL {name}:drc:rule/{rule}: {len(places)} at {', '.join(places[:3])}{more}")
    verdict = "FAIL" if items else "PASS"
    print(f"{verdict} {name}: {len(categories)} rules of {deck}, {len(items)} markers")
    return 1 if items else 0


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("antenna", "drc", "tm2"):
        sys.exit(__doc__)
    kind, name, path = sys.argv[1:]
    try:
        if kind == "antenna":
            status = antenna(name, path)
        elif kind == "drc":
            status = drc(name, path)
        else:
            status = drc(name, path, "the project's TopMetal2 spacing deck")
    except Exception as error:  # an unread report is never a pass
        print(f"ERROR: {path}: {error!r}")
        status = 2
    sys.exit(status)
