#!/usr/bin/env python3
"""Hold a placed layout of fsync to its floorplan, grid and scan settings."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# DEF orientation of each database orientation
ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4", "met5"]
EDGE_TOLERANCE = 1.0
# Repair can string this many buffers and inverters along one net
BUFFER_DEPTH = 64
# Straps end on a rail, up to a row's height from where the halo begins
HALO_TOLERANCE = 2.72


class CheckError(Exception):
    pass


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    """Size, class and pin directions of each macro."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            macros[match.group(1)] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return macros


def def_sections(text):
    sections = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(r"^" + name + r"\s+\d+\s*;(.*?)^END\s+" + name, text, re.M | re.S)
        sections[name] = match.group(1) if match else ""
    return sections


def statements(section):
    """Statements of a DEF section, each starting with '-' and ending with ';'."""
    for chunk in re.split(r"(?:^|\n)\s*-\s+", section):
        chunk = chunk.strip()
        if chunk:
            yield chunk.rstrip(";").strip()


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        rows.append((float(x) / units, float(y) / units, (float(x) + int(count) * float(step)) / units))
    sections = def_sections(text)

    components = {}
    for item in statements(sections["COMPONENTS"]):
        words = item.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        components[words[0]] = {
            "master": words[1],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for item in statements(sections["PINS"]):
        name = item.split()[0]
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        net = re.search(r"\+\s+NET\s+(\S+)", item)
        ports = re.split(r"\+\s+PORT\b", item)
        for port in ports[1:] or ports:
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if place is None:
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            for layer in layers or [(None, 0, 0, 0, 0)]:
                pins.setdefault(name, []).append({
                    "net": net.group(1) if net else name,
                    "use": use.group(1) if use else "SIGNAL",
                    "layer": layer[0],
                    "rect": [float(v) / units for v in layer[1:]] if layer[0] else None,
                    "at": (float(place.group(1)) / units, float(place.group(2)) / units, place.group(3)) if place else None,
                })

    special = defaultdict(list)
    special_vias = defaultdict(list)
    for item in statements(sections["SPECIALNETS"]):
        net = item.split()[0]
        for via in re.finditer(r"(met\d)\s+\d+\s+\+\s+SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item):
            special_vias[net].append((via.group(1), float(via.group(2)) / units, float(via.group(3)) / units, via.group(4)))
        for wire in re.finditer(r"(met\d|li1)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)", item):
            layer, width, shape, x1, y1, x2, y2 = wire.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            special[net].append((layer, float(width) / units, shape, float(x1) / units, float(y1) / units,
                                 float(x2) / units, float(y2) / units))

    nets = {}
    wire_layers = defaultdict(set)
    for item in statements(sections["NETS"]):
        name = item.split()[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
        nets[name] = [(comp, pin) for comp, pin in connections]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", item):
            wire_layers[layer].add(name)
    return {"die": die, "rows": rows, "components": components, "pins": pins, "special": special,
            "special_vias": special_vias, "nets": nets, "wire_layers": wire_layers}


def read_netlist_cells(path):
    cells = []
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(sky130_\w+)\s+(\\\S+|[\w$]+)\s*\(", line)
        if match:
            cells.append(match.group(1))
    return cells


def box_of(component, macros):
    master = macros[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def pin_box(pin):
    x, y, orient = pin["at"]
    x1, y1, x2, y2 = pin["rect"]
    corners = [(x1, y1), (x2, y2)]
    turned = []
    for px, py in corners:
        if orient == "N":
            turned.append((px, py))
        elif orient == "S":
            turned.append((-px, -py))
        elif orient == "E":
            turned.append((py, -px))
        elif orient == "W":
            turned.append((-py, px))
        else:
            turned.append((px, py))
    xs = [x + px for px, _ in turned]
    ys = [y + py for _, py in turned]
    return (min(xs), min(ys), max(xs), max(ys))


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1


def check_outline(layout, settings, macros, netlist_cells, report):
    xl, yl, xh, yh = layout["die"]
    width, height = xh - xl, yh - yl
    aspect = float(settings["DIE_ASPECT"])
    report.item("outline", abs(width / height - aspect) <= 0.01 * aspect and width > height,
                f"die {width:.2f} x {height:.2f} um, {width / height:.3f}:1 against {aspect:g}:1, long east-west")

    rows = layout["rows"]
    if not rows:
        raise CheckError("the DEF has no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + row_height(macros))
    missing = sorted({cell for cell in netlist_cells if cell not in macros})
    if missing:
        raise CheckError(f"cells of the netlist missing from the LEF: {', '.join(missing[:5])}")
    area = sum(macros[cell]["width"] * macros[cell]["height"] for cell in netlist_cells)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    target = float(settings["CORE_UTILIZATION"])
    report.item("utilization", abs(utilization - target) <= 0.5,
                f"{utilization:.2f}% of the synthesized cells and macros over the core, target {target:g}%")
    return core


def row_height(macros):
    for master in macros.values():
        if master["class"].startswith("CORE") and master["height"] > 0:
            return master["height"]
    raise CheckError("no core cell in the LEF gives a row height")


def check_macros(layout, settings, macros, core, report):
    components = layout["components"]
    name = settings["MACRO_MASTER"]
    placed = {inst: comp for inst, comp in components.items() if comp["master"] == name}
    report.item("macro count", len(placed) == 8, f"{len(placed)} instances of {name}")
    if not placed:
        return {}
    boxes = {inst: box_of(comp, macros) for inst, comp in placed.items()}
    die = layout["die"]
    middle = (die[1] + die[3]) / 2
    north = {inst for inst, box in boxes.items() if (box[1] + box[3]) / 2 > middle}
    south = set(boxes) - north
    report.item("macro rows", len(north) == 4 and len(south) == 4,
                f"{len(north)} in the north row, {len(south)} in the south row")

    wrong = [f"{inst} {placed[inst]['orient']}" for inst in north if placed[inst]["orient"] != ORIENT["R0"]]
    wrong += [f"{inst} {placed[inst]['orient']}" for inst in south if placed[inst]["orient"] != ORIENT["MX"]]
    report.item("macro orientation", not wrong, "north R0, south MX" if not wrong else "; ".join(sorted(wrong)))

    unfixed = [inst for inst, comp in placed.items() if comp["status"] not in ("FIXED", "FIRM", "COVER")]
    report.item("macro status", not unfixed, "all fixed" if not unfixed else ", ".join(sorted(unfixed)))

    outside = [inst for inst, box in boxes.items()
               if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6]
    report.item("macros in core", not outside, "inside the core" if not outside else ", ".join(sorted(outside)))

    gap = float(settings["MACRO_ROW_GAP"])
    gaps = [die[3] - boxes[inst][3] for inst in north] + [boxes[inst][1] - die[1] for inst in south]
    report.item("row gap", all(0.8 * gap <= value <= 1.2 * gap for value in gaps),
                f"{min(gaps):.1f} to {max(gaps):.1f} um between the SRAM rows and the die edge, about {gap:g}")

    north_bottom = min(boxes[inst][1] for inst in north) if north else 0
    south_top = max(boxes[inst][3] for inst in south) if south else 0
    report.item("channel", north_bottom > south_top, f"{north_bottom - south_top:.1f} um between the rows")
    return boxes


def check_keepouts(layout, settings, macros, boxes, report):
    halo = float(settings["MACRO_HALO"])
    zones = {inst: grow(box, halo - 1e-3) for inst, box in boxes.items()}
    intruders = []
    for inst, comp in layout["components"].items():
        if comp["master"] == settings["MACRO_MASTER"] or comp["x"] is None:
            continue
        if comp["master"] not in macros:
            raise CheckError(f"component {inst} has master {comp['master']}, which no LEF gives")
        box = box_of(comp, macros)
        for macro, zone in zones.items():
            if overlaps(box, zone):
                intruders.append(f"{inst} at {macro}")
    rows = []
    height = row_height(macros)
    for x1, y, x2 in layout["rows"]:
        for macro, zone in zones.items():
            if overlaps((x1, y, x2, y + height), zone):
                rows.append(f"row at y {y:.2f} by {macro}")
    report.item("keep-outs", not intruders and not rows,
                f"no cell or row within {halo:g} um of a macro" if not intruders and not rows
                else "; ".join((intruders + rows)[:10]))


def pin_rules(boxes, layout, settings):
    """Edge and span of each interface, from the macro columns."""
    die = layout["die"]
    halo = float(settings["MACRO_HALO"])
    columns = sorted({round(box[0], 3): box for box in boxes.values()}.values(), key=lambda box: box[0])
    north = [box for box in boxes.values() if (box[1] + box[3]) / 2 > (die[1] + die[3]) / 2]
    south = [box for box in boxes.values() if box not in north]
    channel = (max(box[3] for box in south), min(box[1] for box in north))
    middle_gap = (columns[1][2], columns[2][0])
    west_end = (die[0], columns[0][0] - halo)
    return [
        (r"^in_", "west", channel),
        (r"^(out_|seed_)", "east", channel),
        (r"^(rpt_|clk_rpt$|rst_rpt_n$)", "north", middle_gap),
        (r"^(clk_sym|rst_sym_n)$", "south", west_end),
        (r"^(scan_|test_mode$)", "south", None),
    ]


def check_pins(layout, settings, boxes, report):
    if len(boxes) != 8:
        report.item("pin sides", False, "no macro columns to place the pins by")
        return
    die = layout["die"]
    rules = pin_rules(boxes, layout, settings)
    edge_layer = {"west": settings["PIN_HOR_LAYER"], "east": settings["PIN_HOR_LAYER"],
                  "north": settings["PIN_VER_LAYER"], "south": settings["PIN_VER_LAYER"]}
    problems = []
    counted = 0
    for name, shapes in layout["pins"].items():
        if shapes[0]["use"] in ("POWER", "GROUND"):
            continue
        counted += 1
        rule = next((rule for rule in rules if re.search(rule[0], name)), None)
        if rule is None:
            problems.append(f"{name} belongs to no interface")
            continue
        _, edge, span = rule
        shape = shapes[0]
        if shape["at"] is None or shape["rect"] is None:
            problems.append(f"{name} is not placed")
            continue
        box = pin_box(shape)
        at_edge = {
            "west": abs(box[0] - die[0]) <= EDGE_TOLERANCE,
            "east": abs(box[2] - die[2]) <= EDGE_TOLERANCE,
            "north": abs(box[3] - die[3]) <= EDGE_TOLERANCE,
            "south": abs(box[1] - die[1]) <= EDGE_TOLERANCE,
        }[edge]
        position = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        if not at_edge:
            problems.append(f"{name} is not on the {edge} edge")
        elif span and not span[0] <= position <= span[1]:
            problems.append(f"{name} at {position:.1f} um is outside {span[0]:.1f} to {span[1]:.1f} on the {edge} edge")
        if shape["layer"] != edge_layer[edge]:
            problems.append(f"{name} is on {shape['layer']}, not {edge_layer[edge]}")
    report.item("pin sides", not problems and counted > 0,
                f"{counted} signal pins on their interface's edge" if not problems else "; ".join(problems[:10]))


def check_layers(layout, settings, macros, boxes, report):
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    report.item("routing layers", (low, high) == ("met1", "met4"), f"signals on {low} to {high}")
    allowed = SIGNAL_LAYERS[SIGNAL_LAYERS.index(low):SIGNAL_LAYERS.index(high) + 1]
    stray = sorted(layer for layer in layout["wire_layers"] if layer not in allowed and not layer.startswith("via")
                   and not layer.startswith("M") and layer != "li1")
    pins = sorted({shape["layer"] for shapes in layout["pins"].values() for shape in shapes
                   if shape["use"] not in ("POWER", "GROUND") and shape["layer"] not in allowed})
    report.item("signal wires", not stray and not pins,
                f"signal pins and wires on {low} to {high}" if not stray and not pins
                else f"wires on {stray}, pins on {pins}")

    for net in (settings["POWER_NET"], settings["GROUND_NET"]):
        wires = layout["special"].get(net, [])
        stripes = [wire for wire in wires if wire[2] == "STRIPE"]
        met4 = [wire for wire in stripes if wire[0] == "met4"]
        met5 = [wire for wire in stripes if wire[0] == "met5"]
        others = sorted({wire[0] for wire in stripes} - {"met4", "met5"})
        upright = all(abs(w[3] - w[5]) < 1e-6 for w in met4)
        level = all(abs(w[4] - w[6]) < 1e-6 for w in met5)
        report.item(f"grid {net}", bool(met4) and bool(met5) and not others and upright and level,
                    f"{len(met4)} met4 straps north-south, {len(met5)} met5 straps east-west"
                    + (f", stripes on {others}" if others else ""))

        halo = float(settings["MACRO_HALO"])
        crossing = []
        fed = []
        for inst, box in boxes.items():
            zone = grow(box, halo - HALO_TOLERANCE)
            for layer, width, _, x1, y1, x2, y2 in met4:
                strap = (min(x1, x2) - width / 2, min(y1, y2), max(x1, x2) + width / 2, max(y1, y2))
                if overlaps(strap, zone):
                    crossing.append(inst)
                    break
            over = [w for w in met5 if min(w[3], w[5]) <= box[0] and max(w[3], w[5]) >= box[2]
                    and box[1] <= w[4] <= box[3]]
            joins = [v for v in layout["special_vias"].get(net, []) if v[0] == "met4"
                     and box[0] <= v[1] <= box[2] and box[1] <= v[2] <= box[3]]
            if not over or not joins:
                fed.append(inst)
        report.item(f"grid {net} at macros", not crossing and not fed,
                    "met4 stops at every halo, and met5 crosses every macro and lands on its met4 rails"
                    if not crossing and not fed
                    else f"met4 into {sorted(set(crossing))}, no met5 joined over {sorted(fed)}")

        supply_pins = [shape for shapes in layout["pins"].values() for shape in shapes if shape["net"] == net]
        layers = sorted({shape["layer"] for shape in supply_pins})
        report.item(f"supply pins {net}", bool(supply_pins) and layers == ["met5"],
                    f"{len(supply_pins)} pin shapes on {layers}")


class Netlist:
    def __init__(self, layout, macros):
        self.components = layout["components"]
        self.macros = macros
        self.pin_net = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.ports = defaultdict(set)
        for net, connections in layout["nets"].items():
            for comp, pin in connections:
                if comp == "PIN":
                    self.ports[net].add(pin)
                    continue
                self.pin_net[(comp, pin)] = net
                master = macros.get(self.components.get(comp, {}).get("master"))
                if master is None:
                    raise CheckError(f"net {net} reaches {comp}, which has no LEF macro")
                direction = master["pins"].get(pin, ("INPUT", "SIGNAL"))[0]
                if direction == "OUTPUT":
                    self.driver[net] = (comp, pin)
                else:
                    self.loads[net].append((comp, pin))

    def master(self, comp):
        return self.macros[self.components[comp]["master"]]

    def inputs(self, comp):
        master = self.master(comp)
        return [pin for pin, (direction, use) in master["pins"].items()
                if direction == "INPUT" and use == "SIGNAL" and (comp, pin) in self.pin_net]

    def is_flop(self, comp):
        return "SCD" in self.master(comp)["pins"]

    def clock_port(self, comp):
        pin = "CLK" if "CLK" in self.master(comp)["pins"] else "CLK_N"
        net = self.pin_net.get((comp, pin))
        for _ in range(BUFFER_DEPTH):
            if net is None:
                return None
            for port in self.ports.get(net, ()):
                return port
            driver = self.driver.get(net)
            if driver is None:
                return None
            source = driver[0]
            if "CLK" in self.master(source)["pins"] and not self.is_flop(source):
                net = self.pin_net.get((source, "CLK"))
                continue
            inputs = self.inputs(source)
            if len(inputs) != 1:
                return None
            net = self.pin_net[(source, inputs[0])]
        return None

    def scan_hop(self, net, port_out):
        """Scan inputs and the scan output port that a net reaches, through buffers."""
        flops = []
        reaches_out = False
        frontier = [net]
        for _ in range(BUFFER_DEPTH):
            following = []
            for current in frontier:
                if port_out in self.ports.get(current, ()):
                    reaches_out = True
                for comp, pin in self.loads.get(current, []):
                    if pin == "SCD":
                        flops.append(comp)
                    elif not self.is_flop(comp) and len(self.inputs(comp)) == 1:
                        outputs = [p for p, (direction, _) in self.master(comp)["pins"].items() if direction == "OUTPUT"]
                        following += [self.pin_net[(comp, p)] for p in outputs if (comp, p) in self.pin_net]
            frontier = following
            if not frontier:
                break
        return flops, reaches_out

    def data_source(self, comp):
        net = self.pin_net.get((comp, "D"))
        for _ in range(BUFFER_DEPTH):
            if net is None:
                return "none"
            if self.ports.get(net):
                return "port"
            driver = self.driver.get(net)
            if driver is None:
                return "none"
            source = driver[0]
            if self.is_flop(source):
                return source
            if "conb" in self.components[source]["master"]:
                return "tie"
            inputs = self.inputs(source)
            if len(inputs) != 1:
                return "logic"
            net = self.pin_net[(source, inputs[0])]
        return "logic"


def check_scan(layout, settings, macros, report):
    netlist = Netlist(layout, macros)
    flops = [comp for comp in layout["components"] if comp in netlist.components
             and netlist.components[comp]["master"] in macros and netlist.is_flop(comp)]
    plain = [comp for comp, value in layout["components"].items()
             if re.search(r"__e?df[a-z]+_\d+$", value["master"])]
    report.item("scan flops", bool(flops) and not plain,
                f"{len(flops)} scan flops, {len(plain)} flops without scan" + (f" (such as {plain[0]})" if plain else ""))

    domain = {comp: netlist.clock_port(comp) for comp in flops}
    unknown = [comp for comp, port in domain.items() if port is None]
    if unknown:
        raise CheckError(f"no clock port found for {len(unknown)} flops, such as {unknown[0]}")

    first_stages = set()
    for comp in flops:
        source = netlist.data_source(comp)
        if source in domain and domain[source] == domain[comp]:
            continue
        if source not in domain and source not in ("port", "tie"):
            continue
        q_net = netlist.pin_net.get((comp, "Q"))
        loads = [load for load in netlist.loads.get(q_net, []) if load[1] != "SCD"]
        if len(loads) == 1 and loads[0][1] == "D" and domain.get(loads[0][0]) == domain[comp]:
            first_stages.add(comp)

    fields = settings["SCAN_CHAINS"].split()
    if len(fields) % 2:
        raise CheckError(f"SCAN_CHAINS is no list of clock and count: {settings['SCAN_CHAINS']}")
    expected = []
    for clock, count in zip(fields[0::2], fields[1::2]):
        expected += [clock] * int(count)
    seen = set()
    problems = []
    summary = []
    for index, clock in enumerate(expected):
        port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
        net = next((net for net, ports in netlist.ports.items() if port_in in ports), None)
        members = []
        ended = False
        while net is not None:
            flops_next, reaches_out = netlist.scan_hop(net, port_out)
            if len(flops_next) == 1:
                comp = flops_next[0]
                if comp in seen:
                    problems.append(f"chain {index} meets {comp} a second time")
                    break
                seen.add(comp)
                members.append(comp)
                net = netlist.pin_net.get((comp, "Q"))
            elif reaches_out and not flops_next:
                ended = True
                break
            else:
                problems.append(f"chain {index} forks or breaks after {members[-1] if members else port_in}")
                break
        if not ended:
            problems.append(f"chain {index} does not reach {port_out}")
        clocks = {domain[comp] for comp in members}
        if clocks != {clock}:
            problems.append(f"chain {index} is clocked by {sorted(c for c in clocks if c)} instead of {clock}")
        if members and members[-1] in first_stages:
            problems.append(f"chain {index} ends on synchronizer first stage {members[-1]}")
        summary.append(f"{index}:{clock}:{len(members)}")
    unchained = [comp for comp in flops if comp not in seen]
    if unchained:
        problems.append(f"{len(unchained)} scan flops in no chain, such as {unchained[0]}")
    report.item("scan chains", not problems,
                f"{len(expected)} chains ({' '.join(summary)}), {len(first_stages)} synchronizer first stages, none last"
                if not problems else "; ".join(problems[:10]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist that sized the floorplan")
    parser.add_argument("--config", required=True, help="flow settings (flow/BLOCK/config.mk)")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    args = parser.parse_args()

    report = Report()
    try:
        for path in [args.def_file, args.netlist, args.config] + args.lef:
            if not Path(path).is_file():
                raise CheckError(f"missing file {path}")
        settings = read_config(args.config)
        needed = ["DIE_ASPECT", "CORE_UTILIZATION", "MACRO_MASTER", "MACRO_HALO", "MACRO_ROW_GAP", "PIN_HOR_LAYER",
                  "PIN_VER_LAYER", "POWER_NET", "GROUND_NET", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
                  "SCAN_CHAINS"]
        absent = [name for name in needed if name not in settings]
        if absent:
            raise CheckError(f"settings missing from {args.config}: {', '.join(absent)}")
        macros = read_lef(args.lef)
        layout = read_def(args.def_file)
        cells = read_netlist_cells(args.netlist)
        if not cells:
            raise CheckError(f"no cells read from {args.netlist}")

        core = check_outline(layout, settings, macros, cells, report)
        boxes = check_macros(layout, settings, macros, core, report)
        check_keepouts(layout, settings, macros, boxes, report)
        check_pins(layout, settings, boxes, report)
        check_layers(layout, settings, macros, boxes, report)
        check_scan(layout, settings, macros, report)
    except (CheckError, OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        print(f"ERROR: the check could not run: {error!r}")
        return 2

    print(f"{report.failures} failed" if report.failures else "floorplan check passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
