#!/usr/bin/env python3
"""Antenna check of the final GDS with the kit's deck made strict.

The kit's antenna deck takes a gate as protected when any diffusion lies on its net, even one
that only a higher metal joins. The strict copy, written at run time from the kit's deck, lets a
driver or diode protect a gate only from the metal layer that joins it, and it reads the metal
and gates inside the SRAMs, which check_antennas does not see. A cumulative metal ratio up to
220 against the limit of 200 may stand, as the kit's notes in signoff's closing help say; every
other result fails the check.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ElementTree

STRICT_EDITS = [
    (r"area(d) > 0.16 ? 1 : 0", "0"),
    (r"{ var =>", '{ "d" => diode, var =>'),
]
METAL_STANDING = 220.0
METAL_LIMIT = 200.0


def deck_folder():
    return os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                        "rule_decks")


def write_strict_deck(path):
    folder = deck_folder()
    with open(os.path.join(folder, "antenna.drc")) as stream:
        text = stream.read()
    for old, new in STRICT_EDITS:
        if old not in text:
            raise SystemExit(f"antenna_strict_check: the kit's deck has no '{old}'")
        text = text.replace(old, new)
    if "area(#{var})" not in text:
        raise SystemExit("antenna_strict_check: the kit's deck has no 'area(#{var})'")
    text = text.replace("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})")
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{folder}'", text, flags=re.M)
    if count != 1:
        raise SystemExit("antenna_strict_check: the kit's deck has no single script_dir line")
    with open(path, "w") as stream:
        stream.write(text)


# A gate with 100 um of Metal1 on its input and no diode, which the check must fail
def write_broken(path):
    import klayout.db as db

    cells = db.Layout()
    cells.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds",
                            "sg13g2_stdcell.gds"))
    layout = db.Layout()
    layout.dbu = cells.dbu
    top = layout.create_cell("antenna_broken")
    inverter = layout.create_cell("sg13g2_inv_1")
    inverter.copy_tree(cells.cell("sg13g2_inv_1"))
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans()))
    metal1 = layout.layer(8, 0)
    top.shapes(metal1).insert(db.DBox(-100.0, 0.5, -0.5, 3.0))
    top.shapes(metal1).insert(db.DBox(-0.5, 1.6, 0.5, 1.75))
    layout.write(path)


def cumulative_ratio(category, values):
    match = re.match(r"Ant\.[bd]_(\w+)$", category)
    if not match:
        return None
    metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    metal_keys = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
    vias = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
    via_keys = ["v1", "v2", "v3", "v4", "tv1", "tv2"]
    name = match.group(1)
    if category.startswith("Ant.b") and name in metals:
        keys = metal_keys[:metals.index(name) + 1]
    elif category.startswith("Ant.d") and name in vias:
        keys = via_keys[:vias.index(name) + 1]
    else:
        return None
    try:
        return sum(values[f"{key}_ratio"] for key in keys)
    except KeyError as missing:
        raise SystemExit(f"antenna_strict_check: an item of {category} has no ratio {missing}")


def read_report(path):
    root = ElementTree.parse(path).getroot()
    items = root.find("items")
    if items is None:
        raise SystemExit(f"antenna_strict_check: {path} has no items section")
    results = []
    for item in items.findall("item"):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        polygon = ""
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            found = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if found:
                values[found.group(1)] = float(found.group(2))
            elif text.startswith("polygon:") or text.startswith("box:"):
                polygon = text.split(":", 1)[1].strip()
            else:
                raise SystemExit(f"antenna_strict_check: unread value '{text}' in {category}")
        results.append((category, cell, polygon, values))
    return results


def place(polygon):
    points = [tuple(float(number) for number in pair.split(","))
              for pair in polygon.strip("()").split(";") if pair]
    if not points:
        return "?"
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return f"({min(xs):.2f}, {min(ys):.2f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top", default="notchback_ddt")
    parser.add_argument("--report", default=None)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=10800)
    parser.add_argument("--break", dest="broken", metavar="GDS",
                        help="write a GDS that breaks the rule, with top cell antenna_broken")
    arguments = parser.parse_args()

    if arguments.broken:
        write_broken(arguments.broken)
        print(f"Broken antenna layout written to {arguments.broken}")
        return 0
    if not arguments.gds or not os.path.isfile(arguments.gds):
        print(f"antenna_strict_check: no GDS {arguments.gds}: FAIL")
        return 1

    # The deck takes a relative report path from the layout's folder
    gds = os.path.abspath(arguments.gds)
    report = os.path.abspath(arguments.report or os.path.splitext(gds)[0] + "_antenna_strict.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    with tempfile.TemporaryDirectory() as folder:
        deck = os.path.join(folder, "antenna_strict.drc")
        write_strict_deck(deck)
        command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd",
                   f"topcell={arguments.top}", "-rd", f"report={report}", "-rd",
                   f"threads={arguments.threads}"]
        print("Running " + " ".join(command))
        sys.stdout.flush()
        try:
            run = subprocess.run(command, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            print(f"antenna_strict_check: the deck ran over {arguments.timeout} s: FAIL")
            return 1
    if run.returncode != 0 or not os.path.isfile(report):
        print(f"antenna_strict_check: the deck ended with exit code {run.returncode}: FAIL")
        return 1

    results = read_report(report)

    # One line for each gate: its worst ratio and the first layer that breaks the rule
    gates = {}
    for category, cell, polygon, values in results:
        ratio = cumulative_ratio(category, values)
        key = (cell, place(polygon))
        standing = category.startswith("Ant.b") and ratio is not None and ratio <= METAL_STANDING
        worst, first, fails = gates.get(key, (0.0, category, False))
        gates[key] = (max(worst, ratio or 0.0), first, fails or not standing)
    failing = []
    standing = []
    for (cell, where), (ratio, first, fails) in gates.items():
        line = f"gate in {cell} at {where}: {ratio:.1f} from {first}"
        (failing if fails else standing).append((ratio, line))
    print(f"Strict antenna report {report}: {len(results)} items on {len(gates)} gates")
    print(f"Gates over the limit that may stand (metal ratio {METAL_LIMIT:.0f} to "
          f"{METAL_STANDING:.0f}): {len(standing)}")
    for ratio, line in sorted(standing, reverse=True):
        print(f"  {line}")
    print(f"Gates that fail: {len(failing)}")
    for ratio, line in sorted(failing, reverse=True):
        print(f"  {line}")
    worst = max([ratio for ratio, line in standing + failing], default=0.0)
    print(f"Worst strict antenna ratio: {worst:.1f}")
    verdict = "PASS" if not failing else "FAIL"
    print(f"antenna_strict_check: {verdict}")
    return 0 if not failing else 1


if __name__ == "__main__":
    sys.exit(main())
