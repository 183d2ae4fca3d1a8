"""Windowed density over the part of each window inside the top's outline, for the windows that the notch cuts.

Usage: $PYTHON_EXE scripts/check_window_density.py [options] GDS TOPCELL OUTLINE
       $PYTHON_EXE scripts/check_window_density.py --strip-fill L/D --window X1,Y1,X2,Y2 --write OUT GDS TOPCELL
"""
import argparse
import json
import multiprocessing
import os
import re
import resource
import sys
import time

import klayout.db as db

KIT_DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"


class DeckError(Exception):
    pass


# DECK READING

def deck_values(deck_path):
    # Same lookup as the deck: its own defaults, overridden by the pycell library's values
    deck_dir = os.path.dirname(os.path.abspath(deck_path))
    default_path = os.path.join(deck_dir, "sg13g2_tech_default.json")
    mod_path = os.path.normpath(os.path.join(deck_dir, "../../../python/sg13g2_pycell_lib/sg13g2_tech_mod.json"))
    values = {}
    for path in (default_path, mod_path):
        if not os.path.isfile(path):
            raise DeckError(f"no rule values at {path}")
        with open(path) as handle:
            values.update(json.load(handle)["drc_rules"])
    return values, [default_path, mod_path]


class Deck:
    def __init__(self, text, values):
        self.values = values
        self.assignments = [(m.start(), m.group(1), m.group(2).strip())
                            for m in re.finditer(r"^[ \t]*(\w+) = (.+)$", text, re.M)]
        self.layers = {name: (int(layer), int(datatype)) for name, layer, datatype in
                       re.findall(r"^(\w+) = get_polygons\((\d+), (\d+)\)", text, re.M)}
        if not self.layers:
            raise DeckError("no get_polygons layer in the deck")

    def expression(self, name, position):
        found = [expr for start, target, expr in self.assignments if target == name and start < position]
        if not found:
            raise DeckError(f"{name} is not set before offset {position}")
        return found[-1]

    def number(self, name, position):
        expr = self.expression(name, position)
        if re.fullmatch(r"[\d.]+", expr):
            return float(expr)
        match = re.fullmatch(r"drc_rules\['(\w+)'\]\.to_f", expr)
        if match:
            if match.group(1) not in self.values:
                raise DeckError(f"no value for {match.group(1)}")
            return float(self.values[match.group(1)])
        match = re.fullmatch(r"(\w+)\.um|tile_size\((\w+)\)|tile_step\((\w+)\)", expr)
        if match:
            return self.number(next(g for g in match.groups() if g), position)
        match = re.fullmatch(r"([\d.]+) \* (\w+)", expr)
        if match:
            return float(match.group(1)) * self.number(match.group(2), position)
        raise DeckError(f"can't evaluate {name} = {expr}")

    def derivation(self, name, position):
        # Joins first, then slits taken away, as the deck writes every density layer
        expr = self.expression(name, position)
        match = re.fullmatch(r"(\w+)((?:\.(?:join|not)\(\w+\))*)", expr)
        if not match or match.group(1) not in self.layers:
            raise DeckError(f"can't read layer {name} = {expr}")
        plus, minus = [self.layers[match.group(1)]], []
        for operation, operand in re.findall(r"\.(join|not)\((\w+)\)", match.group(2)):
            if operand not in self.layers or (operation == "join" and minus):
                raise DeckError(f"can't read layer {name} = {expr}")
            (plus if operation == "join" else minus).append(self.layers[operand])
        return plus, minus


# The window grid of the deck's with_density_backup, mirrored in window_grid;
# the check stops when the deck no longer holds these lines.
GRID_LINES = [
    "base_origin_x = bbox.left + (bbox.width >= tile_width ? (tile_width - tile_step_x) / 2 : 0)",
    "base_origin_y = bbox.bottom + (bbox.height >= tile_height ? (tile_height - tile_step_y) / 2 : 0)",
    "tile_count_x = [1 + ((bbox.width - tile_width) / tile_step_x).floor, 1].max",
    "tile_count_y = [1 + ((bbox.height - tile_height) / tile_step_y).floor, 1].max",
    "need_top_row = bbox.height > tile_height + (tile_count_y - 1) * tile_step_y",
    "need_right_column = bbox.width > tile_width + (tile_count_x - 1) * tile_step_x",
    "top_origin_y = base_origin_y + [bbox.height - tile_height, 0].max",
    "right_origin_x = base_origin_x + [bbox.width - tile_width, 0].max",
    "top_tile_count = DRC::DRCTileCount::new([2, tile_count_x].max, 1)",
    "right_tile_count = DRC::DRCTileCount::new(1, [2, tile_count_y].max)",
    "if (need_top_row && bbox.width > tile_width) || (need_right_column && bbox.height > tile_height)",
    "corner_tile_origin = DRC::DRCTileOrigin::new(right_origin_x, top_origin_y)",
    "corner_tile_count = DRC::DRCTileCount::new(1, 2)",
    "result.raw.select_inside(boundary_layer)",
]


def read_rules(deck_path):
    if not os.path.isfile(deck_path):
        raise DeckError(f"no density deck at {deck_path}")
    with open(deck_path) as handle:
        text = handle.read()
    values, value_files = deck_values(deck_path)

    helper = re.search(r"^  def with_density_backup\(.*?^  end$", text, re.M | re.S)
    if not helper:
        raise DeckError("no with_density_backup helper in the deck")
    helper_lines = {" ".join(line.split()) for line in helper.group(0).splitlines()}
    missing = [line for line in GRID_LINES if line not in helper_lines]
    if missing:
        raise DeckError(f"window grid of the deck changed, no line '{missing[0]}'")
    outside = text[:helper.start()] + text[helper.end():]
    if re.search(r"\.with_density\(", outside):
        raise DeckError("a windowed density rule outside with_density_backup")
    deck = Deck(outside, values)

    match = re.search(r"^\s*chip_for_density = (\w+)$", outside, re.M)
    if not match or match.group(1) not in deck.layers:
        raise DeckError("no chip boundary layer for density")
    boundary = deck.layers[match.group(1)]

    calls = list(re.finditer(r"\.with_density_backup\(", outside))
    pattern = re.compile(r"(\w+)\.with_density_backup\(([\w.]+?)\.\.([\w.]+),\s*(\w+),\s*(\w+),\s*density_tile_boundary,\s*chip_bbox\)")
    parsed = list(pattern.finditer(outside))
    if not calls:
        raise DeckError("no windowed density rule in the deck")
    if len(parsed) != len(calls):
        raise DeckError(f"{len(calls) - len(parsed)} of {len(calls)} with_density_backup calls not understood")

    rules = []
    for call in parsed:
        position = call.start()
        layer, low, high, size, step = call.groups()
        if low == "0.0":
            kind, limit = "min", deck.number(high, position)
        elif high == "1.0":
            kind, limit = "max", deck.number(low, position)
        else:
            raise DeckError(f"can't read density range {low}..{high}")
        size_x = deck.number(size, position)
        step_x = deck.number(step, position)
        names = re.findall(r"logger\.info\(['\"]Executing rule ([^'\"]+)['\"]\)", outside[:position])
        if not names:
            raise DeckError(f"no rule name before offset {position}")
        name = names[-1]

        # Rules written in a loop over layers
        loops = [m for m in re.finditer(r"^\s*(\w+)\.each_with_index do \|(\w+), (\w+)\|", outside[:position], re.M)
                 if m.group(2) == layer]
        if loops:
            loop = loops[-1]
            items = re.fullmatch(r"\[([\w, ]+)\]", deck.expression(loop.group(1), loop.start()))
            if not items:
                raise DeckError(f"can't read layer list {loop.group(1)}")
            body = outside[loop.end():position]
            counters = {}
            for counter in re.findall(r"#\{(\w+)\}", name):
                offset = re.search(rf"^\s*{counter} = {loop.group(3)} \+ (\w+)$", body, re.M)
                if not offset:
                    raise DeckError(f"can't read {counter} in rule {name}")
                counters[counter] = int(deck.number(offset.group(1), loop.start()))
            for index, item in enumerate(item.strip() for item in items.group(1).split(",")):
                rule_name = name
                for counter, start in counters.items():
                    rule_name = rule_name.replace(f"#{{{counter}}}", str(index + start))
                rules.append(dict(name=rule_name, layer=item, kind=kind, limit=limit, size=size_x, step=step_x,
                                  derivation=deck.derivation(item, position)))
        else:
            if "#{" in name:
                raise DeckError(f"can't name rule {name}")
            rules.append(dict(name=name, layer=layer, kind=kind, limit=limit, size=size_x, step=step_x,
                              derivation=deck.derivation(layer, position)))
    return rules, boundary, value_files


# WINDOWS

def window_grid(bbox, size, step):
    """Windows as the deck's with_density_backup places them, in database units."""
    def row(origin_x, origin_y, count_x, count_y):
        # with_density centres its tiles on the step grid, so each window starts half the overlap below its step tile
        shift = (size - step) // 2
        return [db.Box(origin_x - shift + i * step, origin_y - shift + j * step,
                       origin_x - shift + i * step + size, origin_y - shift + j * step + size)
                for j in range(count_y) for i in range(count_x)]

    width, height = bbox.width(), bbox.height()
    base_x = bbox.left + ((size - step) // 2 if width >= size else 0)
    base_y = bbox.bottom + ((size - step) // 2 if height >= size else 0)
    count_x = max(1 + (width - size) // step, 1)
    count_y = max(1 + (height - size) // step, 1)
    windows = row(base_x, base_y, count_x, count_y)
    need_top = height > size + (count_y - 1) * step
    need_right = width > size + (count_x - 1) * step
    top_y = base_y + max(height - size, 0)
    right_x = base_x + max(width - size, 0)
    if need_top:
        windows += row(base_x, top_y, max(2, count_x), 1)
    if need_right:
        windows += row(right_x, base_y, 1, max(2, count_y))
    if (need_top and width > size) or (need_right and height > size):
        windows += row(right_x, top_y, 1, 2)
    unique = []
    for window in windows:
        if bbox.contains(window.p1) and bbox.contains(window.p2) and window not in unique:
            unique.append(window)
    return unique


def read_outline(path, dbu):
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if len(lines) != 1:
        raise ValueError(f"{path}: expected one line of x y pairs, found {len(lines)} lines")
    try:
        numbers = [float(value) for value in lines[0]]
    except ValueError:
        raise ValueError(f"{path}: not a list of numbers")
    if len(numbers) % 2 or len(numbers) < 6:
        raise ValueError(f"{path}: {len(numbers)} numbers do not make a polygon")
    points = [db.Point(round(x / dbu), round(y / dbu)) for x, y in zip(numbers[0::2], numbers[1::2])]
    return db.Polygon(points)


# DENSITY

# Set before the pool forks, so that its workers share the layout
LAYOUT = None
TOP = None
OUTLINE = None
PIECES = []
DERIVATIONS = {}


def material(derivation, box):
    plus, minus = db.Region(), db.Region()
    for target, layers in ((plus, derivation[0]), (minus, derivation[1])):
        for layer, datatype in layers:
            index = LAYOUT.find_layer(layer, datatype)
            if index is not None:
                target.insert(TOP.begin_shapes_rec_touching(index, box))
    return (plus - minus) if not minus.is_empty() else plus


def pieces_of(windows):
    """Rectangles between every window edge, each inside at least one window."""
    xs = sorted({w.left for w in windows} | {w.right for w in windows})
    ys = sorted({w.bottom for w in windows} | {w.top for w in windows})
    pieces = []
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            piece = db.Box(left, bottom, right, top)
            if any(w.contains(piece.p1) and w.contains(piece.p2) for w in windows):
                pieces.append(piece)
    return pieces


def measure(number):
    piece = PIECES[number]
    piece_region = db.Region(piece)
    clip = piece_region & OUTLINE
    areas = {}
    for key, derivation in DERIVATIONS.items():
        shapes = material(derivation, piece) & piece_region
        areas[key] = (shapes.area(), (shapes & clip).area())
    return number, areas


def strip_fill(args):
    layer, datatype = (int(value) for value in args.strip_fill.split("/"))
    corners = [float(value) for value in args.window.split(",")]
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.topcell)
    if top is None:
        sys.exit(f"FAIL no cell {args.topcell} in {args.gds}")
    index = layout.find_layer(layer, datatype)
    if index is None:
        sys.exit(f"FAIL no layer {layer}/{datatype} in {args.gds}")
    box = db.DBox(*corners).to_itype(layout.dbu)

    # Fill cells placed once at the origin lose their shapes in place; the top's own shapes likewise
    removed = 0
    owners = [top] + [layout.cell(inst.cell_index) for inst in top.each_inst()
                      if inst.trans == db.Trans() and not inst.is_regular_array()
                      and layout.cell(inst.cell_index).name.endswith("_FILL")
                      and len(list(layout.cell(inst.cell_index).each_parent_inst())) == 1]
    for cell in owners:
        shapes = cell.shapes(index)
        doomed = [shape for shape in shapes.each_overlapping(box) if shape.bbox().inside(box)]
        for shape in doomed:
            shapes.erase(shape)
        removed += len(doomed)
    if removed == 0:
        sys.exit(f"FAIL no {layer}/{datatype} fill inside {args.window} in {args.topcell}'s fill")
    layout.write(args.write)
    print(f"removed {removed} shapes of {layer}/{datatype} inside ({args.window}) um, wrote {args.write}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("outline", nargs="?")
    parser.add_argument("--deck", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_DECKS, "density.drc"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--list", action="store_true", help="print every window's density")
    parser.add_argument("--limit", action="append", default=[], metavar="RULE=PERCENT",
                        help="replace one rule's limit, for a fault run")
    parser.add_argument("--strip-fill", metavar="L/D")
    parser.add_argument("--window", metavar="X1,Y1,X2,Y2")
    parser.add_argument("--write", metavar="GDS")
    args = parser.parse_args()
    if args.strip_fill:
        if not (args.window and args.write):
            parser.error("--strip-fill needs --window and --write")
        return strip_fill(args)
    if not args.outline:
        parser.error("no outline file")
    start = time.time()

    # Rules from the kit's deck
    try:
        rules, boundary_layer, value_files = read_rules(args.deck)
    except DeckError as error:
        print(f"FAIL deck {args.deck}: {error}")
        return 1
    print(f"deck {args.deck}, values from {' and '.join(value_files)}")
    for planted in args.limit:
        name, _, percent = planted.partition("=")
        matches = [rule for rule in rules if rule["name"] == name]
        if not matches:
            print(f"FAIL --limit {planted}: no rule {name} in the deck")
            return 1
        for rule in matches:
            rule["limit"] = float(percent) / 100
        print(f"planted limit {name} {percent}%")

    # Layout and outline
    global LAYOUT, TOP, OUTLINE, PIECES, DERIVATIONS
    for path in (args.gds, args.outline):
        if not os.path.isfile(path):
            print(f"FAIL no file {path}")
            return 1
    LAYOUT = db.Layout()
    LAYOUT.read(args.gds)
    TOP = LAYOUT.cell(args.topcell)
    if TOP is None:
        print(f"FAIL no cell {args.topcell} in {args.gds}")
        return 1
    dbu = LAYOUT.dbu
    try:
        outline = read_outline(args.outline, dbu)
    except ValueError as error:
        print(f"FAIL outline {error}")
        return 1
    boundary_index = LAYOUT.find_layer(*boundary_layer)
    boundary = db.Region(TOP.begin_shapes_rec(boundary_index)) if boundary_index is not None else db.Region()
    boundary.merge()
    outline_region = db.Region(outline)
    if boundary.is_empty() or not (boundary ^ outline_region).is_empty():
        print(f"FAIL boundary {boundary_layer[0]}/{boundary_layer[1]} of {args.gds} differs from {args.outline}")
        return 1
    bbox = outline.bbox()
    notch = db.Region(bbox) - outline_region
    print(f"outline {outline.num_points()} points, {outline_region.area() * dbu * dbu:.0f} um2, "
          f"same as {boundary_layer[0]}/{boundary_layer[1]}; notch {notch.area() * dbu * dbu:.0f} um2")
    if notch.is_empty():
        print("FAIL outline has no notch")
        return 1

    # Windows that the notch cuts
    grids = {}
    for rule in rules:
        key = (round(rule["size"] / dbu), round(rule["step"] / dbu))
        grids.setdefault(key, window_grid(bbox, *key))
    tasks, empty, clear = {}, set(), set()
    for key, windows in grids.items():
        for window in windows:
            clip = db.Region(window) & outline_region
            if (db.Region(window) & notch).is_empty():
                clear.add(window)
            elif clip.is_empty():
                empty.add(window)
            else:
                tasks[window] = clip
    if not tasks:
        print("FAIL no window cut by the notch")
        return 1
    for (size, step), windows in grids.items():
        cut = [w for w in windows if w in tasks]
        print(f"windows {size * dbu:g} x {size * dbu:g} um at {step * dbu:g} um step: {len(windows)} on the deck's grid, "
              f"{len(cut)} cut by the notch and checked here, {len([w for w in windows if w in empty])} wholly in the notch, "
              f"{len([w for w in windows if w in clear])} clear of it and left to sign-off")

    # Material area by piece, so that overlapping windows read each shape once
    DERIVATIONS = {rule["layer"]: rule["derivation"] for rule in rules}
    OUTLINE = outline_region
    PIECES = pieces_of(list(tasks))
    numbers = range(len(PIECES))
    sys.stdout.flush()
    if args.threads > 1:
        with multiprocessing.get_context("fork").Pool(args.threads) as pool:
            measured = pool.map(measure, numbers, chunksize=1)
            pool.close()
            pool.join()
    else:
        measured = map(measure, numbers)
    by_piece = dict(measured)
    results = {}
    for window in tasks:
        inside = [number for number, piece in enumerate(PIECES) if window.contains(piece.p1) and window.contains(piece.p2)]
        results[window] = {key: (sum(by_piece[n][key][0] for n in inside), sum(by_piece[n][key][1] for n in inside))
                           for key in DERIVATIONS}

    # Verdict per rule
    def corner_text(window):
        return f"({window.left * dbu:.2f}, {window.bottom * dbu:.2f}) to ({window.right * dbu:.2f}, {window.top * dbu:.2f})"

    failed = False
    for rule in rules:
        windows = [w for w in grids[(round(rule["size"] / dbu), round(rule["step"] / dbu))] if w in tasks]
        densities = {}
        for window in windows:
            whole, inside = results[window][rule["layer"]]
            densities[window] = (inside / tasks[window].area(), whole / window.area())
        pick = min if rule["kind"] == "min" else max
        worst = pick(windows, key=lambda w: densities[w][0])
        bad = [w for w in windows if (densities[w][0] < rule["limit"] if rule["kind"] == "min" else densities[w][0] > rule["limit"])]
        layers = " + ".join(f"{l}/{d}" for l, d in rule["derivation"][0])
        layers += "".join(f" - {l}/{d}" for l, d in rule["derivation"][1])
        print(f"{'FAIL' if bad else 'ok'} {rule['name']} {rule['kind']} {rule['limit'] * 100:.2f}% of {rule['layer']} ({layers}): "
              f"{len(windows)} windows, worst {densities[worst][0] * 100:.2f}% at {corner_text(worst)} "
              f"({densities[worst][1] * 100:.2f}% of the whole window)")
        if args.list:
            for window in windows:
                print(f"  {rule['name']} {densities[window][0] * 100:.2f}% at {corner_text(window)} "
                      f"({densities[window][1] * 100:.2f}% of the whole window)")
        for window in bad:
            print(f"FAIL {rule['name']} {densities[window][0] * 100:.2f}% at {corner_text(window)}")
        failed = failed or bool(bad)

    elapsed = time.time() - start
    own = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6
    worker = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1e6
    print(f"run time {elapsed:.0f} s at {args.threads} threads, peak memory {own:.2f} GB main process, "
          f"{worker:.2f} GB largest worker")
    print(f"window density check {'FAIL' if failed else 'PASS'}: {len(rules)} rules over the {len(tasks)} windows "
          f"that the notch cuts; windows clear of the notch are judged by sign-off alone")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
