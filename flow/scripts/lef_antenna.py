import re
import sys


def fail(message):
    sys.exit("lef_antenna: " + message)


# CELL AND MACRO PINS
def read_cells(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = cells.setdefault(words[1], {})
            elif words[0] == "PIN" and macro is not None:
                pin = macro.setdefault(words[1], {"gate": 0.0, "diff": 0.0})
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro:
                pin = None
            elif pin is not None and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                key = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                pin[key] = max(pin[key], float(words[1]))
    return cells


def read_widths(path):
    widths = {}
    layer = None
    routing = False
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
            layer, routing = words[1], False
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer and routing and words and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1])
        elif layer and words[:2] == ["END", layer]:
            layer = None
    return widths


# DESIGN
def statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        fail("no %s section in the DEF" % section)
    return [part.split() for part in re.split(r"^\s*- ", match.group(1), flags=re.M)[1:]]


def read_design(path, widths):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    masters = {words[0]: words[1] for words in statements(text, "COMPONENTS")}
    ports = {}
    for words in statements(text, "PINS"):
        if "NET" in words:
            ports[words[0]] = words[words.index("NET") + 1]
    nets = {}
    for words in statements(text, "NETS"):
        pins = []
        area = {}
        at = 1
        while at < len(words) and words[at] == "(":
            pins.append((words[at + 1], words[at + 2]))
            at += 4
        layer = previous = None
        while at < len(words):
            word = words[at]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer, previous = words[at + 1], None
                at += 2
            elif word == "RECT" and layer:
                x0, y0, x1, y1 = (float(value) / scale for value in words[at + 2:at + 6])
                area[layer] = area.get(layer, 0.0) + abs(x1 - x0) * abs(y1 - y0)
                at += 7
            elif word == "(" and layer:
                end = words.index(")", at)
                x, y = words[at + 1:at + 3]
                point = (previous[0] if x == "*" else float(x) / scale, previous[1] if y == "*" else float(y) / scale)
                if previous and layer in widths:
                    length = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    area[layer] = area.get(layer, 0.0) + (length + widths[layer]) * widths[layer]
                previous = point
                at = end + 1
            else:
                at += 1
        nets[words[0]] = {"pins": pins, "area": area}
    return masters, ports, nets


# ABSTRACT
def annotate(lef_path, masters, ports, nets, cells):
    lines = [line for line in open(lef_path) if not line.strip().startswith(("ANTENNA", "ANTENNAMODEL"))]
    out = []
    at = 0
    annotated = 0
    while at < len(lines):
        words = lines[at].split()
        out.append(lines[at])
        at += 1
        if len(words) != 2 or words[0] != "PIN":
            continue
        name = words[1]
        block = []
        while at < len(lines) and lines[at].split()[:1] != ["PORT"]:
            block.append(lines[at])
            at += 1
        out.extend(block)
        text = "".join(block)
        if "USE SIGNAL" not in text:
            continue
        direction = re.search(r"DIRECTION (\w+)", text).group(1)
        layer = re.search(r"LAYER (\S+) ;", "".join(lines[at:at + 3]))
        if layer is None:
            fail("pin %s has no port layer" % name)
        layer = layer.group(1)
        if name not in ports:
            fail("pin %s has no net in the DEF" % name)
        if ports[name] not in nets:
            fail("net %s of pin %s is missing from the DEF's nets" % (ports[name], name))
        net = nets[ports[name]]
        gate = diff = 0.0
        for instance, pin in net["pins"]:
            if instance == "PIN":
                continue
            if instance not in masters:
                fail("instance %s on net %s is missing from the DEF's components" % (instance, ports[name]))
            master = masters[instance]
            if master not in cells or pin not in cells[master]:
                fail("no LEF pin %s/%s on net %s" % (master, pin, ports[name]))
            gate += cells[master][pin]["gate"]
            diff += cells[master][pin]["diff"]
        if direction == "INPUT" and gate == 0.0:
            fail("input %s reaches no gate" % name)
        if direction == "OUTPUT" and diff == 0.0:
            fail("output %s has no driver with a diffusion area" % name)
        indent = re.match(r"\s*", block[0]).group(0)
        for metal, area in sorted(net["area"].items()):
            out.append("%sANTENNAPARTIALMETALAREA %.4f LAYER %s ;\n" % (indent, area, metal))
        if diff > 0.0:
            out.append("%sANTENNADIFFAREA %.4f LAYER %s ;\n" % (indent, diff, layer))
        if gate > 0.0:
            out.append("%sANTENNAMODEL OXIDE1 ;\n" % indent)
            out.append("%s  ANTENNAGATEAREA %.4f LAYER %s ;\n" % (indent, gate, layer))
        annotated += 1
    if annotated == 0:
        fail("no signal pin in " + lef_path)
    open(lef_path, "w").writelines(out)
    print("lef_antenna: antenna figures on %d signal pins of %s" % (annotated, lef_path))


def main():
    if len(sys.argv) < 5:
        fail("usage: lef_antenna.py BLOCK.lef BLOCK.def TECH.lef CELLS.lef [MACRO.lef ...]")
    lef_path, def_path, tech_path = sys.argv[1:4]
    widths = read_widths(tech_path)
    if not widths:
        fail("no routing layer widths in " + tech_path)
    cells = read_cells(sys.argv[4:])
    masters, ports, nets = read_design(def_path, widths)
    annotate(lef_path, masters, ports, nets, cells)


if __name__ == "__main__":
    main()
