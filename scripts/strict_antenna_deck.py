#!/usr/bin/env python3
"""Writes a stricter copy of the kit's antenna deck, at run time, outside
the repository.

The kit's deck protects a gate when a diode is anywhere on its finished net,
and then holds the net only to the ratio allowed with a diode. During
manufacture a diode protects a gate only from the metal layer on which the
two are first joined. The copy therefore
  - evaluates each metal and via layer with the diodes that are joined to
    the gate up to that layer, and counts no ratio on a layer where a diode
    of at least the kit's minimum size (0.16 um2, rule Ant.g) is joined;
  - sets no gate as protected as a whole, so that every layer's ratio is
    held to the limit without a diode (Ant.b and Ant.d).
It also reads the kit's rule values from the kit's own folder.

Each edit must match the kit's deck exactly once; otherwise nothing is
written and the exit status is 2.

Usage: strict_antenna_deck.py KIT_DECK OUT"""

import os
import sys

EDITS = [
    # Rule values from the kit's folder, wherever the copy lies
    ("  script_dir = File.expand_path(File.dirname(__FILE__))",
     "  script_dir = {folder!r}"),
    # Each layer's ratio is evaluated with the diodes joined up to it
    ("    { var => eval(layer.to_s) },",
     "    { 'd' => diode, var => eval(layer.to_s) },"),
    ("    \"put('#{ratio_name}', area(#{var}) / area)\"",
     "    \"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
    # No gate counts as protected on every layer
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"",
     "\"put('has_diode', 0)\""),
]


def main(kit_deck, out):
    with open(kit_deck, encoding="utf-8") as handle:
        text = handle.read()
    folder = os.path.dirname(os.path.abspath(kit_deck))
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            print(f"ERROR: {kit_deck}: {count} matches, not 1, of: {old.strip()}")
            return 2
        text = text.replace(old, new.format(folder=folder) if "{folder" in new else new)
    with open(out, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"wrote {out} from {kit_deck} with {len(EDITS)} edits")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
