import gzip
import os
import re
from pathlib import Path

PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
KIT_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeram7_64x28.lef"]


def plain(name):
    return name.replace("\\", "")


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise SystemExit(f"{path} is missing")
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace").read()
    return path.read_text(errors="replace")


# LEF
def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        master = pin = site = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2 and master is None:
                site = words[1]
            elif words[0] == "MACRO":
                master = {"class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = master
                pin = site = None
            elif site is not None:
                if words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif words[0] == "END":
                    site = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = master["pins"].setdefault(words[1], {"direction": "", "use": "SIGNAL"})
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in master["pins"]:
                pin = None
    return masters, sites


def kit_lefs(extra=()):
    return [PLATFORM / "lef" / name for name in KIT_LEFS] + [Path(path) for path in extra]


def signal_pins(master, direction):
    return [name for name, pin in master["pins"].items()
            if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]


# DEF
def def_sections(text):
    found = {}
    for match in re.finditer(r"^\s*(COMPONENTS|PINS|NETS|BLOCKAGES)\s+\d+\s*;(.*?)^\s*END\s+\1", text, re.M | re.S):
        found[match[1]] = match[2]
    return found


def read_def(path):
    text = read_text(path)
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}, "net_use": {},
              "blockages": []}
    if match := re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text):
        design["units"] = float(match[1])
    scale = design["units"]
    if match := re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S):
        design["die"] = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match[1])]
    row = re.compile(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?", re.M)
    for match in row.finditer(text):
        design["rows"].append({"site": match[1], "x": int(match[2]) / scale, "y": int(match[3]) / scale,
                               "columns": int(match[5]), "lines": int(match[6]),
                               "step_x": int(match[7] or 0) / scale, "step_y": int(match[8] or 0) / scale})
    parts = def_sections(text)
    missing = [name for name in ("COMPONENTS", "NETS") if name not in parts]
    if missing:
        raise SystemExit(f"{path}: no {' or '.join(missing)} section")

    for statement in parts["COMPONENTS"].split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words):
                component.update(status=word, x=int(words[index + 2]) / scale, y=int(words[index + 3]) / scale,
                                 orient=words[index + 5])
        design["components"][plain(words[1])] = component

    for statement in parts.get("PINS", "").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"net": None, "direction": None, "use": "SIGNAL"}
        for index, word in enumerate(words[:-1]):
            if word == "NET":
                pin["net"] = plain(words[index + 1])
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
        design["pins"][plain(words[1])] = pin

    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in parts["NETS"].split(";"):
        head, _, tail = statement.partition("+")
        words = head.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            continue
        name = plain(words[1])
        members = []
        for match in connection.finditer(words[2] if len(words) > 2 else ""):
            members.append(("PIN" if match[1] == "PIN" else plain(match[1]), plain(match[2])))
        design["nets"][name] = members
        if match := re.search(r"\bUSE\s+(\w+)", tail):
            design["net_use"][name] = match[1]

    for statement in parts.get("BLOCKAGES", "").split(";"):
        words = statement.split()
        if len(words) < 2 or words[1] != "PLACEMENT":
            continue
        kind = "soft" if "SOFT" in words else "partial" if "PARTIAL" in words else "hard"
        for match in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            x0, y0, x1, y1 = (int(value) / scale for value in match.groups())
            design["blockages"].append((kind, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    return design


def pin_nets(design):
    where = {}
    for net, members in design["nets"].items():
        for member in members:
            where[member] = net
    return where


def component_box(component, master):
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def box_distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return (dx * dx + dy * dy) ** 0.5


def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 1e-6 and height > 1e-6 else 0.0


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# VERILOG NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\[[^\]]*\])|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, number, index, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("const", number)
        elif index is not None:
            yield ("index", index.replace(" ", ""))
        else:
            yield ("symbol", symbol)


def expression_nets(items):
    """Nets of a connection expression, in order; a constant stands as None."""
    nets = []
    position = 0
    while position < len(items):
        kind, value = items[position]
        if kind == "name":
            if position + 1 < len(items) and items[position + 1][0] == "index":
                value += items[position + 1][1]
                position += 1
            nets.append(value)
        elif kind == "const":
            nets.append(None)
        position += 1
    return nets


def read_netlist(path, top):
    """Instances {name: (master, {pin: [nets]})}, assigns [(left, right)] and ports {name: direction} of one module."""
    stream = list(tokens(read_text(path)))
    start = next((index for index in range(len(stream) - 1)
                  if stream[index] == ("name", "module") and stream[index + 1] == ("name", top)), None)
    if start is None:
        raise SystemExit(f"{path}: no module {top}")
    instances, assigns, ports = {}, [], {}
    position = start + 2
    while stream[position] != ("symbol", ";"):
        position += 1
    position += 1
    statement = []
    while position < len(stream):
        item = stream[position]
        position += 1
        if item == ("name", "endmodule"):
            break
        if item != ("symbol", ";"):
            statement.append(item)
            continue
        if not statement:
            continue
        head = statement[0][1]
        if head in ("input", "output", "inout"):
            for kind, value in statement[1:]:
                if kind == "name" and value not in ("wire", "logic", "reg", "signed"):
                    ports[value] = head
        elif head == "assign":
            equals = statement.index(("symbol", "="))
            assigns.append((expression_nets(statement[1:equals]), expression_nets(statement[equals + 1:])))
        elif head not in ("wire", "supply0", "supply1", "tri", "reg") and len(statement) >= 3 and statement[1][0] == "name":
            master, name = head, statement[1][1]
            pins = {}
            index = 2
            while index < len(statement):
                if statement[index] == ("symbol", ".") and index + 1 < len(statement):
                    pin = statement[index + 1][1]
                    depth, index = 0, index + 2
                    inner = []
                    while index < len(statement):
                        symbol = statement[index]
                        if symbol == ("symbol", "("):
                            depth += 1
                            if depth == 1:
                                index += 1
                                continue
                        elif symbol == ("symbol", ")"):
                            depth -= 1
                            if depth == 0:
                                break
                        if depth >= 1:
                            inner.append(symbol)
                        index += 1
                    pins[pin] = expression_nets(inner)
                index += 1
            instances[name] = (master, pins)
        statement = []
    return instances, assigns, ports


def def_net_ends(design, masters, net):
    """Drivers and loads of a DEF net, each an (instance, pin) pair or ('PIN', port)."""
    drivers, loads = [], []
    for instance, pin in design["nets"].get(net, []):
        if instance == "PIN":
            direction = design["pins"].get(pin, {}).get("direction")
            (drivers if direction == "INPUT" else loads).append((instance, pin))
            continue
        master = masters.get(design["components"].get(instance, {}).get("master"), {"pins": {}})
        direction = master["pins"].get(pin, {}).get("direction")
        (drivers if direction == "OUTPUT" else loads).append((instance, pin))
    return drivers, loads


def netlist_net_ends(instances, assigns, ports, masters):
    """Drivers and loads of every net of a netlist, keyed by net."""
    ends = {}

    def add(net, side, end):
        if net is not None:
            ends.setdefault(net, ([], []))[side].append(end)

    for name, (master_name, pins) in instances.items():
        master = masters.get(master_name, {"pins": {}})
        directions = {re.sub(r"\[\d+\]$", "", pin): data["direction"] for pin, data in master["pins"].items()}
        for pin, nets in pins.items():
            side = 0 if directions.get(pin) == "OUTPUT" else 1
            for net in nets:
                add(net, side, (name, pin))
    for left, right in assigns:
        for net in left:
            add(net, 0, ("assign", ", ".join(str(value) for value in right)))
        for net in right:
            add(net, 1, ("assign", ", ".join(str(value) for value in left)))
    for port, direction in ports.items():
        for net in [port] + [net for net in ends if net.startswith(port + "[")]:
            add(net, 0 if direction == "input" else 1, ("PIN", port))
    return ends
