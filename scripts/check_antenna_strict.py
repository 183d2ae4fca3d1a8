"""Antenna ratios of each gate with no credit for a driver that only a higher metal joins.

The kit's antenna deck counts any diffusion on a net as a protection diode,
also where the driver is joined only by a metal above the layer being judged,
so a gate of a block or SRAM input can pass it while its wire is etched with
no discharge path. The strict copy written here credits only a diode of more
than 0.16 um2 on the same part of the net, and judges every gate by the
limits without diode (200 for metals, 20 for vias). sign-off's closing notes
(section ihp-sg13g2) give the copy and allow a ratio up to 220 to stand.

Usage:
  $PYTHON_EXE scripts/check_antenna_strict.py deck KIT_DECK OUT_DECK
  $PYTHON_EXE scripts/check_antenna_strict.py judge [--limit 220] LYRDB LOG
  $PYTHON_EXE scripts/check_antenna_strict.py plant STDCELL_GDS OUT_GDS TOPCELL

'deck' writes the strict copy and fails unless each edit applies exactly as
often as expected. 'judge' reads the deck's report: it fails on a gate whose
cumulative metal ratio is over the limit, on any other antenna rule's marker,
on a report or log that is missing or can't be read, and on a log that does
not show the deck's last rule. 'plant' writes a one-cell layout whose
inverter input carries 120 um2 of Metal1 and no diode, which must fail.
"""
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ET

# (pattern, replacement, expected count): the three edits of the closing notes
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", lambda m: "area(d) > 0.16 ? 0 : " + m.group(0), 1),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.M)

# Ant.b_LAYER is judged on the cumulative ratio up to LAYER
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
LAST_RULE = "Executing rule Ant.i"


def fail(message):
    print(f"FAIL {message}")
    print("antenna strict: FAIL")
    sys.exit(1)


def write_deck(kit_deck, out_deck):
    if not os.path.isfile(kit_deck):
        fail(f"no file {kit_deck}")
    with open(kit_deck) as handle:
        text = handle.read()
    for pattern, replacement, expected in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != expected:
            fail(f"deck edit '{pattern}' applied {count} times, expected {expected}")
    text, count = SCRIPT_DIR.subn(f"script_dir = '{os.path.dirname(os.path.abspath(kit_deck))}'", text)
    if count != 1:
        fail(f"deck's script_dir line found {count} times, expected 1")
    with open(out_deck, "w") as handle:
        handle.write(text)
    print(f"deck written: {out_deck}")


def judge(lyrdb, log, limit):
    for path in (lyrdb, log):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    with open(log) as handle:
        log_text = handle.read()
    if LAST_RULE not in log_text:
        fail(f"the deck's log {log} does not reach '{LAST_RULE}'")
    try:
        root = ET.parse(lyrdb).getroot()
    except ET.ParseError as error:
        fail(f"report {lyrdb} can't be read: {error}")
    items = root.find("items")
    if root.find("categories") is None or items is None:
        fail(f"report {lyrdb} has no categories or items section")
    gates = {}
    others = []
    for item in items:
        cell = item.findtext("cell", "")
        category = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.find("values")]
        if not values or not values[0].startswith("polygon: "):
            fail(f"marker of {category} in {cell} has no polygon: {values[:1]}")
        polygon = values[0][len("polygon: "):]
        ratios = {}
        for text in values[1:]:
            match = re.fullmatch(r"\[#(\w+)\] float: ([-\d.e+]+)", text.strip())
            if not match:
                fail(f"marker of {category} in {cell}: value '{text}' not understood")
            ratios[match.group(1)] = float(match.group(2))
        match = re.fullmatch(r"Ant\.b_(\w+)", category)
        if not match:
            others.append((category, cell, polygon))
            continue
        key = CUMULATIVE.get(match.group(1))
        if key is None or key not in ratios:
            fail(f"marker of {category} in {cell} at {polygon} has no {key or 'known layer'} ratio")
        gate = gates.setdefault((cell, polygon), [{}, ()])
        gate[0][match.group(1)] = ratios[key]
        gate[1] = tuple(sorted((name, round(value, 6)) for name, value in ratios.items()
                               if not name.startswith("sum_")))
    # A gate split into fingers gives a marker for each finger, with equal
    # ratios: markers with equal ratios in one cell count as one net.
    nets = {}
    for (cell, polygon), (layers, vector) in gates.items():
        ratio = max(layers.values())
        # the lowest layer marked: the ratio first passes 200 there
        layer = min(layers, key=list(CUMULATIVE).index)
        nets.setdefault((cell, vector), []).append((polygon, ratio, layer))
    status = 0
    for (cell, vector), markers in sorted(nets.items(), key=lambda entry: -entry[1][0][1]):
        ratio, layer = markers[0][1], markers[0][2]
        verdict = "FAIL" if ratio > limit else "ok"
        status |= ratio > limit
        where = "; ".join(f"({polygon})" for polygon, _, _ in sorted(markers))
        print(f"{verdict} net in {cell}: cumulative ratio {ratio:.1f}, over 200 from {layer}, limit {limit:g}, "
              f"{len(markers)} gate shape(s) at {where}")
    for category, cell, polygon in others:
        status = 1
        print(f"FAIL {category} in {cell} at ({polygon})")
    over = sum(markers[0][1] > limit for markers in nets.values())
    print(f"nets over 200: {len(nets)}; over {limit:g}: {over}; other antenna markers: {len(others)}")
    print(f"antenna strict: {'FAIL' if status else 'PASS'}")
    return status


def plant(stdcell_gds, out_gds, topcell):
    import klayout.db as db
    if not os.path.isfile(stdcell_gds):
        fail(f"no file {stdcell_gds}")
    layout = db.Layout()
    layout.read(stdcell_gds)
    inverter = layout.cell("sg13g2_inv_1")
    if inverter is None:
        fail(f"no sg13g2_inv_1 in {stdcell_gds}")
    top = layout.create_cell(topcell)
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    metal1 = layout.layer(8, 0)
    # 400 x 0.3 um of Metal1 from the input pin (0.31 1.52 0.625 1.85), westward
    top.shapes(metal1).insert(db.DBox(-400.0, 1.55, 0.625, 1.85))
    keep = {top.cell_index(), inverter.cell_index()} | set(inverter.called_cells())
    for index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep]:
        if layout.is_valid_cell_index(index):
            layout.prune_cell(index, -1)
    layout.write(out_gds)
    print(f"planted: {out_gds}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="mode", required=True)
    deck = sub.add_parser("deck")
    deck.add_argument("kit_deck")
    deck.add_argument("out_deck")
    check = sub.add_parser("judge")
    check.add_argument("--limit", type=float, default=220.0)
    check.add_argument("lyrdb")
    check.add_argument("log")
    planted = sub.add_parser("plant")
    planted.add_argument("stdcell_gds")
    planted.add_argument("out_gds")
    planted.add_argument("topcell")
    args = parser.parse_args()
    if args.mode == "deck":
        write_deck(args.kit_deck, args.out_deck)
    elif args.mode == "judge":
        sys.exit(judge(args.lyrdb, args.log, args.limit))
    else:
        plant(args.stdcell_gds, args.out_gds, args.topcell)


if __name__ == "__main__":
    main()
