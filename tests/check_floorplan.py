#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import math
import re
import sys

# chain counts from the design's parameters
def package_value(name, path="rtl/acq_pkg.sv"):
    values = {}
    for line in open(path):
        found = re.match(r"\s*localparam int (\w+) = (.+);", line)
        if found:
            values[found.group(1)] = found.group(2)
    return int(eval(values[name], {}, {key: package_value(key, path) for key in re.findall(r"[A-Z_]+", values[name])}))


# targets of each level
TARGETS = {
    "acq_accum": {
        "utilization": 54.0,
        "utilization_tolerance": 2.0,
        "aspect": 5.0,
        "aspect_tolerance": 0.05,
        "top_layer": "M5",
        "scan_chains": package_value("ACCUM_SCAN_CHAINS"),
    },
    "acq_top": {
        "aspect": 4.0,
        "aspect_tolerance": 0.02,
        "top_layer": "M7",
        "scan_chains": package_value("TOP_SCAN_CHAINS"),
    },
}
MAX_CHAIN_FLOPS = 400
MAX_CHANNEL_UM = 10.0
MAX_SLVT_PERCENT = 28.0
BANK_MACRO = "fakeregfile_64x64"
SPINE_MACROS = {"fakeregfile_64x64": 3, "fakeregfile_32x46": 1}
PARTITIONS = {
    "u_accum_nw": "N",
    "u_accum_ne": "N",
    "u_accum_sw": "FS",
    "u_accum_se": "FS",
}
WEST_PINS = ["sample_*", "ring_*", "clk", "ring_clk", "rst_n", "ring_rst_n", "scan_in*", "scan_en"]
EAST_PINS = ["report_*", "scan_out*"]

# The far edge of a bank may sit at most this far from the die edge, which leaves room for the
# margin between core and die and one row.
FAR_EDGE_UM = 3.0
EDGE_TOLERANCE_UM = 0.5
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ANTENNACELL")
SCAN_FLOP = re.compile(r"^SDF")


class Result:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, figure, ok):
        verdict = "PASS" if ok else "FAIL"
        print(f"{verdict}  {name:<22} {figure}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# LEF reading

def read_lefs(paths):
    masters = {}
    for path in paths:
        print(f"reading LEF {path}", flush=True)
        with open(path) as handle:
            lines = handle.read().split("\n")
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if len(words) >= 2 and words[0] == "MACRO":
                index = read_macro(lines, index, words[1], masters)
            index += 1
    return masters


def read_macro(lines, index, name, masters):
    master = {"class": "", "width": 0.0, "height": 0.0, "pins": {}}
    pin = None
    layer = None
    index += 1
    while index < len(lines):
        words = lines[index].replace(";", " ;").split()
        if not words:
            index += 1
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == name:
            break
        if pin is None:
            if words[0] == "CLASS":
                master["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                master["width"] = float(words[1])
                master["height"] = float(words[3])
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "rects": []}
            elif words[0] == "OBS":
                pin = {"name": None, "rects": []}
        else:
            if words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                master["pins"][pin["name"]] = pin
                pin = None
            elif words[0] == "END" and pin["name"] is None and len(words) == 1:
                pin = None
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin["name"] is not None:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pin["rects"].append((layer, x0, y0, x1, y1))
        index += 1
    masters[name] = master
    return index


# DEF reading

def def_statements(text, section):
    match = re.search(r"^\s*%s\b[^;]*;(.*?)^\s*END %s\b" % (section, section), text, re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [statement.strip() for statement in body.split(";") if statement.strip().startswith("-")]


def read_def(path):
    print(f"reading DEF {path}", flush=True)
    with open(path) as handle:
        text = handle.read()
    design = {"path": path}
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    scale = float(units.group(1)) if units else 1000.0
    design["name"] = re.search(r"^\s*DESIGN (\S+)", text, re.M).group(1)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    # rows
    rows = []
    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        rows.append({
            "site": site,
            "x": int(x) / scale,
            "y": int(y) / scale,
            "count_x": int(count_x),
            "count_y": int(count_y),
            "step_x": int(step_x) / scale,
            "step_y": int(step_y) / scale,
        })
    design["rows"] = rows

    # components
    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        component = {"master": words[2], "status": None, "x": 0.0, "y": 0.0, "orient": "N", "halo": None}
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if placed:
            component["status"] = placed.group(1)
            component["x"] = int(placed.group(2)) / scale
            component["y"] = int(placed.group(3)) / scale
            component["orient"] = placed.group(4)
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", statement)
        if halo:
            component["halo"] = tuple(int(value) / scale for value in halo.groups())
        components[unescape(words[1])] = component
    design["components"] = components

    # pins
    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": []}
        for key in ("NET", "DIRECTION", "USE"):
            found = re.search(r"\+\s*%s\s+(\S+)" % key, statement)
            if found:
                pin[key.lower()] = found.group(1)
        # each PORT has its shapes and one placement
        for port in re.split(r"\+\s*PORT\b", statement)[1:] or [statement]:
            placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if not placed:
                continue
            origin = (int(placed.group(2)) / scale, int(placed.group(3)) / scale)
            orient = placed.group(4)
            for layer, x0, y0, x1, y1 in re.findall(r"LAYER\s+(\S+)[^(]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                corners = [transform_point(int(x) / scale, int(y) / scale, orient) for x, y in ((x0, y0), (x1, y1))]
                xs = [origin[0] + corner[0] for corner in corners]
                ys = [origin[1] + corner[1] for corner in corners]
                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        pins[words[1]] = pin
    design["pins"] = pins

    # placement blockages
    blockages = []
    for statement in def_statements(text, "BLOCKAGES"):
        if not re.match(r"-\s*PLACEMENT\b", statement):
            continue
        for x0, y0, x1, y1 in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            values = [int(value) / scale for value in (x0, y0, x1, y1)]
            blockages.append((min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3])))
    design["blockages"] = blockages

    # nets: connections and routed layers
    nets = {}
    routed_layers = set()
    for statement in def_statements(text, "NETS"):
        head = statement.split("+", 1)
        words = head[0].split()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
        nets[unescape(words[1])] = [(unescape(instance), pin) for instance, pin in connections]
        if len(head) > 1:
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+(\S+)", head[1]):
                routed_layers.add(layer)
    design["nets"] = nets
    design["routed_layers"] = routed_layers
    return design


def unescape(name):
    return name.replace("\\", "")


def transform_point(x, y, orient):
    table = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    return table[orient]


def transform_side(side, orient):
    vectors = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}
    x, y = transform_point(*vectors[side], orient)
    for name, vector in vectors.items():
        if vector == (x, y):
            return name
    raise ValueError(side)


def placed_size(master, orient):
    if orient in ("N", "S", "FN", "FS"):
        return master["width"], master["height"]
    return master["height"], master["width"]


def component_box(component, masters):
    width, height = placed_size(masters[component["master"]], component["orient"])
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(master):
    """Return the side of a macro (in its own frame) that holds its signal pins."""
    sides = set()
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, x0, y0, x1, y1 in pin["rects"]:
            if x0 <= 1e-6:
                sides.add("west")
            elif x1 >= master["width"] - 1e-6:
                sides.add("east")
            elif y0 <= 1e-6:
                sides.add("south")
            elif y1 >= master["height"] - 1e-6:
                sides.add("north")
    return sides


def row_height(rows):
    heights = sorted({row["y"] for row in rows})
    if len(heights) < 2:
        raise ValueError("the DEF needs at least two rows to give the row height")
    return min(b - a for a, b in zip(heights, heights[1:]))


def layer_number(layer):
    match = re.match(r"^M(\d+)$", layer)
    return int(match.group(1)) if match else None


def die_side(shape, die):
    layer, x0, y0, x1, y1 = shape
    if abs(y0 - die[1]) <= EDGE_TOLERANCE_UM:
        return "south"
    if abs(y1 - die[3]) <= EDGE_TOLERANCE_UM:
        return "north"
    if abs(x0 - die[0]) <= EDGE_TOLERANCE_UM:
        return "west"
    if abs(x1 - die[2]) <= EDGE_TOLERANCE_UM:
        return "east"
    return "inside"


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def matches(pin, patterns):
    name = base_name(pin)
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


# checks

def check_utilization(result, level, floorplan, masters):
    if floorplan is None:
        result.report("utilization", "no floorplan DEF given, so the starting utilization can't be measured", False)
        return
    rows = floorplan["rows"]
    site_height = row_height(rows)
    core_x0 = min(row["x"] for row in rows)
    core_x1 = max(row["x"] + row["count_x"] * row["step_x"] for row in rows)
    core_y0 = min(row["y"] for row in rows)
    core_y1 = max(row["y"] for row in rows) + site_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    cell_area = 0.0
    macro_area = 0.0
    scan_area = 0.0
    missing = set()
    for component in floorplan["components"].values():
        master = masters.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        if master["class"].startswith(PHYSICAL_CLASSES):
            continue
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        else:
            cell_area += area

        # area that the scan flops add over their plain twins, shown for the record
        twin = masters.get(re.sub(r"^SDFH(x\d)", r"DFFHQN\1", component["master"]))
        if SCAN_FLOP.match(component["master"]) and twin:
            scan_area += area - twin["width"] * twin["height"]
    if missing:
        result.report("utilization", f"no LEF for {len(missing)} masters, such as {sorted(missing)[0]}", False)
        return
    target = TARGETS[level]
    utilization = 100.0 * (cell_area + macro_area) / core_area
    ok = abs(utilization - target["utilization"]) <= target["utilization_tolerance"]
    plain = 100.0 * (cell_area - scan_area + macro_area) / core_area
    result.report("utilization", f"{utilization:.1f}% at floorplan, {plain:.1f}% without the scan flops' extra area "
                  f"(cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_x1 - core_x0:.2f} x "
                  f"{core_y1 - core_y0:.2f} um, target {target['utilization']:.0f}% +- {target['utilization_tolerance']:.0f})", ok)


def check_aspect(result, level, design):
    x0, y0, x1, y1 = design["die"]
    width = x1 - x0
    height = y1 - y0
    aspect = width / height
    target = TARGETS[level]["aspect"]
    tolerance = TARGETS[level]["aspect_tolerance"]
    ok = abs(aspect / target - 1.0) <= tolerance
    result.report("die aspect", f"{aspect:.2f}:1 ({width:.2f} x {height:.2f} um; target {target:.0f}:1 "
                  f"+- {100 * tolerance:.0f}%)", ok)


def check_partition_macros(result, design, masters):
    banks = sorted(((name, component) for name, component in design["components"].items()
                    if component["master"] == BANK_MACRO), key=lambda item: item[1]["x"])
    others = [name for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class", "").startswith("BLOCK") and component["master"] != BANK_MACRO]
    result.report("macro count", f"{len(banks)} x {BANK_MACRO}, {len(others)} other blocks (target 8 and 0)",
                  len(banks) == 8 and not others)
    if len(banks) != 8:
        result.report("macro orientation", "not checked, the bank count is wrong", False)
        return
    own_side = pin_side(masters[BANK_MACRO])
    if len(own_side) != 1:
        result.report("macro orientation", f"{BANK_MACRO} has pins on {sorted(own_side)}, not on one edge", False)
        return
    own_side = own_side.pop()
    faults = []
    for pair in range(4):
        (left_name, left), (right_name, right) = banks[2 * pair], banks[2 * pair + 1]
        left_side = transform_side(own_side, left["orient"])
        right_side = transform_side(own_side, right["orient"])
        if (left_side, right_side) != ("east", "west"):
            faults.append(f"pair {pair}: {left_name} {left['orient']} pins {left_side}, {right_name} {right['orient']} pins {right_side}")
    orients = " ".join(component["orient"] for name, component in banks)
    result.report("macro orientation", f"4 facing pairs wanted, {4 - len(faults)} found ({orients})"
                  + (f"; {faults[0]}" if faults else ""), not faults)

    # The far edge is the north one, since the partition's spine edge is south in R0.
    die_top = design["die"][3]
    gaps = [die_top - component_box(component, masters)[3] for name, component in banks]
    result.report("macro far edge", f"banks {min(gaps):.2f} to {max(gaps):.2f} um from the north die edge "
                  f"(at most {FAR_EDGE_UM:.1f})", max(gaps) <= FAR_EDGE_UM and min(gaps) >= 0)


def check_top_macros(result, design, masters):
    die = design["die"]
    spine = [(name, component) for name, component in design["components"].items() if component["master"] in SPINE_MACROS]
    counts = {master: sum(1 for name, component in spine if component["master"] == master) for master in SPINE_MACROS}
    wanted = ", ".join(f"{count} x {master}" for master, count in SPINE_MACROS.items())
    found = ", ".join(f"{count} x {master}" for master, count in counts.items())
    result.report("macro count", f"{found} (target {wanted})", counts == SPINE_MACROS)

    # partition instances and their orientation
    faults = []
    for name, orient in PARTITIONS.items():
        component = design["components"].get(name)
        if component is None:
            faults.append(f"{name} missing")
        elif component["orient"] != orient:
            faults.append(f"{name} is {component['orient']}, not {orient}")
    result.report("partition orientation", "nw, ne N and sw, se FS" + (f"; {'; '.join(faults)}" if faults else ""), not faults)
    if any(name not in design["components"] or design["components"][name]["master"] not in masters for name in PARTITIONS):
        result.report("partition channel", "not measured, a partition or its LEF is missing", False)
        result.report("macro orientation", "not checked, a partition or its LEF is missing", False)
        return
    boxes = {name: component_box(design["components"][name], masters) for name in PARTITIONS}
    channels = [boxes["u_accum_ne"][0] - boxes["u_accum_nw"][2], boxes["u_accum_se"][0] - boxes["u_accum_sw"][2]]
    result.report("partition channel", f"north {channels[0]:.2f} um, south {channels[1]:.2f} um (at most {MAX_CHANNEL_UM:.0f})",
                  all(0 <= channel <= MAX_CHANNEL_UM for channel in channels))

    # Spine macros stand upright at the west end of the spine in facing pairs, pin edges toward each other.
    spine_low = max(boxes["u_accum_sw"][3], boxes["u_accum_se"][3])
    spine_high = min(boxes["u_accum_nw"][1], boxes["u_accum_ne"][1])
    west_limit = die[0] + 0.3 * (die[2] - die[0])
    faults = []
    placed = []
    for name, component in spine:
        box = component_box(component, masters)
        sides = {transform_side(side, component["orient"]) for side in pin_side(masters[component["master"]])}
        placed.append((name, box, sides))
        if component["orient"] not in ("N", "FN", "S", "FS"):
            faults.append(f"{name} is {component['orient']}, not upright")
        if box[2] > west_limit:
            faults.append(f"{name} ends at x {box[2]:.1f} um, east of the west 30%")
        if box[1] < spine_low - 0.01 or box[3] > spine_high + 0.01:
            faults.append(f"{name} leaves the spine ({box[1]:.1f} to {box[3]:.1f} um)")
    # pair them from west to east, the western one of a pair with its pins east
    row = sorted((box[0], name, sides) for name, box, sides in placed)
    if len(row) % 2:
        faults.append(f"{row[-1][1]} has no partner beside it")
    for (x_left, left, left_sides), (x_right, right, right_sides) in zip(row[0::2], row[1::2]):
        if left_sides != {"east"} or right_sides != {"west"}:
            faults.append(f"{left} and {right} do not face each other (pins {sorted(left_sides)} and {sorted(right_sides)})")
    orients = " ".join(component["orient"] for name, component in spine)
    result.report("macro orientation", f"spine macros upright at the west end in facing pairs ({orients})"
                  + (f"; {faults[0]}" if faults else ""), bool(spine) and not faults)


def check_keepouts(result, design, masters, macro_names, minimum):
    rows = design["rows"]
    site_height = row_height(rows)
    segments = []
    for row in rows:
        segments.extend(cut_row(row["x"], row["x"] + row["count_x"] * row["step_x"], row["y"], row["y"] + site_height, design["blockages"]))
    worst = None
    for name in macro_names:
        component = design["components"][name]
        box = component_box(component, masters)
        clearance = math.inf
        for x0, y0, x1, y1 in segments:
            gap_x = max(0.0, x0 - box[2], box[0] - x1)
            gap_y = max(0.0, y0 - box[3], box[1] - y1)
            clearance = min(clearance, max(gap_x, gap_y))
        if component["halo"]:
            clearance = max(clearance, min(component["halo"]))
        if worst is None or clearance < worst[1]:
            worst = (name, clearance)
    if worst is None:
        result.report("macro keep-out", "no macros found", False)
        return
    blockages = len(design["blockages"])
    halos = sum(1 for name in macro_names if design["components"][name]["halo"])
    result.report("macro keep-out", f"nearest row {worst[1]:.2f} um from {worst[0]} (at least {minimum:.2f}; "
                  f"{blockages} placement blockages, {halos} halos)", worst[1] >= minimum)


def cut_row(x0, x1, y0, y1, blockages):
    pieces = [(x0, x1)]
    for bx0, by0, bx1, by1 in blockages:
        if by0 > y0 + 1e-6 or by1 < y1 - 1e-6:
            continue
        cut = []
        for start, end in pieces:
            if bx1 <= start or bx0 >= end:
                cut.append((start, end))
                continue
            if bx0 > start:
                cut.append((start, bx0))
            if bx1 < end:
                cut.append((bx1, end))
        pieces = cut
    return [(start, y0, end, y1) for start, end in pieces if end - start > 1e-6]


def check_thresholds(result, design, masters):
    """The share of SLVT cells among the standard cells, taps, fill, decap and spares aside."""
    counts = {}
    spares = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"], {})
        if master.get("class") != "CORE":
            continue
        flavour = component["master"].rsplit("_", 1)[-1]
        tally = spares if name.startswith("spare_") else counts
        tally[flavour] = tally.get(flavour, 0) + 1
    total = sum(counts.values())
    share = 100.0 * counts.get("SL", 0) / total if total else 0.0
    result.report("threshold share", f"{counts.get('SL', 0)} SLVT of {total} standard cells, {share:.1f}% (at most {MAX_SLVT_PERCENT:.0f}%); "
                  f"spares apart: {sum(spares.values())} cells, {spares.get('SL', 0)} of them SLVT",
                  total > 0 and share <= MAX_SLVT_PERCENT)


def report_spare_area(design, masters):
    """The share of the core that the design's cells and the spares take in the layout, for the record."""
    rows = design.get("rows") or []
    if not rows:
        return
    site_height = row_height(rows)
    core_area = ((max(row["x"] + row["count_x"] * row["step_x"] for row in rows) - min(row["x"] for row in rows))
                 * (max(row["y"] for row in rows) + site_height - min(row["y"] for row in rows)))
    areas = {"design": 0.0, "spare": 0.0, "macro": 0.0}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"].startswith(PHYSICAL_CLASSES):
            continue
        kind = "macro" if master["class"].startswith("BLOCK") else "spare" if name.startswith("spare_") else "design"
        areas[kind] += master["width"] * master["height"]
    print(f"NOTE  {'layout utilization':<22} design cells {100.0 * areas['design'] / core_area:.1f}%, spares "
          f"{100.0 * areas['spare'] / core_area:.2f}%, macros {100.0 * areas['macro'] / core_area:.1f}% of the core", flush=True)


def check_pin_sides(result, level, design):
    die = design["die"]
    faults = []
    counted = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        counted += 1
        sides = {die_side(shape, die) for shape in pin["shapes"]}
        if level == "acq_accum":
            wanted = "south"
        elif matches(name, EAST_PINS):
            wanted = "east"
        elif matches(name, WEST_PINS):
            wanted = "west"
        else:
            wanted = "west or east"
        if not sides or (sides != {wanted} and not (wanted == "west or east" and sides <= {"west", "east"})):
            faults.append(f"{name} on {'/'.join(sorted(sides)) or 'no shape'}, wanted {wanted}")
    target = "every pin on the south (spine) edge" if level == "acq_accum" else "inputs west, reports and scan_out east, none north or south"
    result.report("pin sides", f"{counted - len(faults)} of {counted} pins placed as wanted ({target})"
                  + (f"; {faults[0]}" + (f" and {len(faults) - 1} more" if len(faults) > 1 else "") if faults else ""),
                  counted > 0 and not faults)


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 5 or not words[3].isdigit():
                raise ValueError(f"{path}:{number}: expected 'name scan_in scan_out flops clock', got '{line}'")
            chains.append({"name": words[0], "scan_in": words[1], "scan_out": words[2], "flops": int(words[3]), "clock": words[4]})
    return chains


def check_scan(result, level, design, masters, chains_path, block_chains=None):
    try:
        chains = read_chains(chains_path)
    except (OSError, ValueError) as error:
        result.report("scan chains", f"chain file unreadable: {error}", False)
        return
    wanted = TARGETS[level]["scan_chains"]
    ports_in = sorted(name for name in design["pins"] if base_name(name) == "scan_in")
    result.report("scan chain count", f"{len(chains)} chains in the file, {len(ports_in)} scan_in pins (target {wanted})",
                  len(chains) == wanted == len(ports_in))
    longest = max((chain["flops"] for chain in chains), default=0)
    result.report("scan chain length", f"longest {longest} flops (at most {MAX_CHAIN_FLOPS})", bool(chains) and longest <= MAX_CHAIN_FLOPS)
    mixed = [chain["name"] for chain in chains if "," in chain["clock"]]
    clocks = sorted({chain["clock"] for chain in chains})
    result.report("scan chain clocks", f"{len(chains) - len(mixed)} of {len(chains)} chains in one clock domain ({', '.join(clocks)})",
                  bool(chains) and not mixed)

    # chain ends, on the spine edge for a partition and on their own edges at the top
    die = design["die"]
    faults = []
    for chain in chains:
        for key, side in (("scan_in", "south" if level == "acq_accum" else "west"), ("scan_out", "south" if level == "acq_accum" else "east")):
            pin = design["pins"].get(chain[key])
            if pin is None:
                faults.append(f"{chain['name']}: no pin {chain[key]}")
                continue
            sides = {die_side(shape, die) for shape in pin["shapes"]}
            if sides != {side}:
                faults.append(f"{chain['name']}: {chain[key]} on {'/'.join(sorted(sides)) or 'no shape'}")
    edge = "the spine edge" if level == "acq_accum" else "west in, east out"
    result.report("scan chain ends", f"{len(chains) - len({fault.split(':')[0] for fault in faults})} of {len(chains)} chains begin and end on {edge}"
                  + (f"; {faults[0]}" if faults else ""), bool(chains) and not faults)

    # the file against the scan flops and nets of the layout
    if level == "acq_accum":
        flops = sum(1 for component in design["components"].values() if SCAN_FLOP.match(component["master"]))
        listed = sum(chain["flops"] for chain in chains)
        result.report("scan flops listed", f"{listed} in the chain file, {flops} scan flops in the layout", listed == flops and flops > 0)
    if design["nets"]:
        traced = trace_chains(design, masters, chains, block_chains)
        faults = [f"{chain['name']}: {message}" for chain, message in zip(chains, traced) if message]
        result.report("scan chain nets", f"{len(chains) - len(faults)} of {len(chains)} chains traced through the nets as listed"
                      + (f"; {faults[0]}" if faults else ""), bool(chains) and not faults)


def trace_chains(design, masters, chains, block_chains=None):
    """Follow each chain from its scan_in net through SI and QN or Q pins, and each flop's clock to its port.
    A chain that enters a hardened block's scan_in pin leaves at the same bit of its scan_out and counts
    the block's own chain from block_chains."""
    block_chains = block_chains or {}
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    def next_stop(net, end, depth):
        # a chain's own pin or the next flop's SI on this net, else through a buffer or inverter
        connections = design["nets"].get(net, [])
        if ("PIN", end) in connections:
            return "end", None
        for instance, pin in connections:
            master = design["components"].get(instance, {}).get("master", "")
            if pin == "SI" and SCAN_FLOP.match(master):
                return "flop", instance
            if master in block_chains and base_name(pin) == "scan_in":
                return "block", (instance, pin)
        if depth == 0:
            return None, None
        for instance, pin in connections:
            master = design["components"].get(instance, {}).get("master", "")
            if pin == "A" and re.match(r"^(BUF|INV|HB|CKINV|CKBUF)", master) and (instance, "Y") in pin_net:
                found = next_stop(pin_net[(instance, "Y")], end, depth - 1)
                if found[0]:
                    return found
        return None, None

    drivers = {}
    for (instance, pin), net in pin_net.items():
        master = masters.get(design["components"].get(instance, {}).get("master", ""))
        if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
            drivers[net] = instance
    clock_of = {}

    def clock_port(net):
        # walk back from a clock pin through buffers, inverters and clock gates to a port
        path = []
        while net not in clock_of:
            path.append(net)
            ports = [pin for instance, pin in design["nets"].get(net, []) if instance == "PIN"]
            instance = drivers.get(net)
            if ports or instance is None or len(path) > 64:
                clock_of[net] = ports[0] if ports else "none"
                break
            inputs = [pin for pin in ("CLK", "A") if (instance, pin) in pin_net]
            if not inputs:
                clock_of[net] = "none"
                break
            net = pin_net[(instance, inputs[0])]
        for step in path:
            clock_of[step] = clock_of[net]
        return clock_of[net]

    messages = []
    for chain in chains:
        net = pin_net.get(("PIN", chain["scan_in"]))
        count = 0
        message = None
        seen = set()
        clocks = set()
        while message is None:
            if net is None:
                message = f"broken after {count} flops"
                break
            kind, instance = next_stop(net, chain["scan_out"], 64)
            if kind == "end":
                break
            if kind == "block":
                block, pin = instance
                inner = block_chains[design["components"][block]["master"]].get(pin)
                if inner is None or (block, pin) in seen:
                    message = f"no chain of {block} at {pin}"
                    break
                seen.add((block, pin))
                count += inner["flops"]
                clocks.add(inner["clock"])
                net = pin_net.get((block, pin.replace("scan_in", "scan_out")))
                continue
            if kind is None or instance in seen:
                message = f"ends after {count} flops on net {net}"
                break
            seen.add(instance)
            count += 1
            clocks.add(clock_port(pin_net.get((instance, "CLK"))))
            master = masters.get(design["components"][instance]["master"], {"pins": {}})
            net = next((pin_net[(instance, output)] for output in ("QN", "Q") if output in master["pins"] and (instance, output) in pin_net), None)
        if message is None and count != chain["flops"]:
            message = f"{count} flops traced, {chain['flops']} listed"
        if message is None and sorted(clocks) != sorted(chain["clock"].split(",")):
            message = f"clocks {', '.join(sorted(clocks))} traced, {chain['clock']} listed"
        messages.append(message)
    return messages


def read_settings_layers(paths):
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        found = re.search(r"set_routing_layers\s+.*-signal\s+\$?(\S+)", text)
        value = found.group(1) if found else None
        if value is None or value.startswith("routing_layers"):
            found = re.search(r"^\s*set\s+routing_layers\s+(\S+)", text, re.M)
            value = found.group(1) if found else None
        if value:
            return value, path
    return None, None


def check_layers(result, level, design, settings):
    limit = layer_number(TARGETS[level]["top_layer"])
    pin_layers = {shape[0] for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND") for shape in pin["shapes"]}
    if design["routed_layers"]:
        layers = {layer for layer in design["routed_layers"] if layer_number(layer) is not None}
        source = "routed wiring"
    else:
        value, path = read_settings_layers(settings)
        if value is None:
            result.report("routing layers", "no routed wiring in the DEF and no routing layers in the settings", False)
            return
        ends = [layer_number(layer) for layer in value.split("-")]
        layers = {f"M{number}" for number in range(min(ends), max(ends) + 1)}
        source = f"settings {path}"
    layers |= {layer for layer in pin_layers if layer_number(layer) is not None}
    highest = max(layer_number(layer) for layer in layers)
    result.report("routing layers", f"signals on {', '.join(sorted(layers, key=layer_number))} from {source} and pins "
                  f"(top {TARGETS[level]['top_layer']})", highest <= limit)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--floorplan-def", help="DEF written at floorplan, for the starting utilization")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell, macro and partition LEF")
    parser.add_argument("--chains", help="scan chain file of the level")
    parser.add_argument("--block-chains", action="append", default=[], metavar="MASTER=FILE",
                        help="scan chain file of a hardened block, to trace top chains through it")
    parser.add_argument("--settings", action="append", default=[], help="flow settings that set the routing layers")
    parser.add_argument("--keepout", type=float, default=1.0, help="least distance in um from a macro to a row")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        design = read_def(args.def_path)
        floorplan = read_def(args.floorplan_def) if args.floorplan_def else None
    except (OSError, AttributeError) as error:
        print(f"FAIL  inputs                 cannot read the layout: {error}")
        print("floorplan check: 0 passed, 1 failed")
        return 1
    missing = sorted({component["master"] for component in design["components"].values() if component["master"] not in masters})
    print(f"{design['name']}: {len(design['components'])} components, {len(design['pins'])} pins, {len(design['rows'])} rows", flush=True)

    result = Result()
    if design["name"] != args.level:
        result.report("design name", f"DEF holds {design['name']}, not {args.level}", False)
    if missing:
        result.report("masters", f"{len(missing)} masters have no LEF, such as {missing[0]}", False)
        print(f"floorplan check: {result.passed} passed, {result.failed} failed")
        return 1

    if args.level == "acq_accum":
        check_utilization(result, args.level, floorplan, masters)
    report_spare_area(design, masters)
    check_aspect(result, args.level, design)
    if args.level == "acq_accum":
        check_partition_macros(result, design, masters)
        macro_names = [name for name, component in design["components"].items() if component["master"] == BANK_MACRO]
    else:
        check_top_macros(result, design, masters)
        macro_names = [name for name, component in design["components"].items() if component["master"] in SPINE_MACROS]
    check_keepouts(result, design, masters, macro_names, args.keepout)
    check_pin_sides(result, args.level, design)
    check_thresholds(result, design, masters)
    if args.chains:
        block_chains = {}
        for entry in args.block_chains:
            master, path = entry.split("=", 1)
            block_chains[master] = {chain["scan_in"]: chain for chain in read_chains(path)}
        check_scan(result, args.level, design, masters, args.chains, block_chains)
    else:
        result.report("scan chains", "no chain file given", False)
    check_layers(result, args.level, design, args.settings)

    print(f"floorplan check: {result.passed} passed, {result.failed} failed")
    return 0 if result.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
