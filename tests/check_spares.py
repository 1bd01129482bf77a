#!/usr/bin/env python3
# Spare cell check of a layout

import argparse
import itertools
import math
import re
import sys
from collections import Counter, defaultdict

# The plan's spare targets (doc/plan.rst, Spare cells)
SHARE_RANGE = (0.8, 1.5)
REACH_UM = 25.0
MIX = {
    "inverter": r"^INV",
    "nand or nor": r"^N(AND|OR)\d",
    "and or or": r"^(AND|OR)\d",
    "and-or or or-and": r"^(AO|OA|AOI|OAI)\d",
    "flop": r"^(SDFH|DFFH)",
}
# Cells of an island in the order in which the sowing step takes them (flow/common/spares.tcl)
ORDER = ["NAND2x1", "NOR2x1", "INVx1", "SDFHx1", "AO22x1", "AND2x2", "OR2x2", "AOI21x1", "OAI21x1", "INVx1",
         "NAND2x1", "SDFHx1", "AO22x1", "NOR2x1", "XNOR2x1", "BUFx2", "NAND3x1", "AOI22x1", "NOR3x1", "OAI22x1", "SDFHx1"]
TIE_LOADS = 12
SCAN_PINS = {"CLK", "SE", "SI"}
SPARE = re.compile(r"^spare_i(\d+)_(.+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# Logic of the spare kinds, for the inputs that a used spare keeps tied; a flop's QN follows D
FUNCTIONS = {
    "INVx1": lambda p: not p["A"],
    "BUFx2": lambda p: p["A"],
    "NAND2x1": lambda p: not (p["A"] and p["B"]),
    "NOR2x1": lambda p: not (p["A"] or p["B"]),
    "AND2x2": lambda p: p["A"] and p["B"],
    "OR2x2": lambda p: p["A"] or p["B"],
    "XNOR2x1": lambda p: p["A"] == p["B"],
    "NAND3x1": lambda p: not (p["A"] and p["B"] and p["C"]),
    "NOR3x1": lambda p: not (p["A"] or p["B"] or p["C"]),
    "AO22x1": lambda p: (p["A1"] and p["A2"]) or (p["B1"] and p["B2"]),
    "AOI22x1": lambda p: not ((p["A1"] and p["A2"]) or (p["B1"] and p["B2"])),
    "AOI21x1": lambda p: not ((p["A1"] and p["A2"]) or p["B"]),
    "OAI21x1": lambda p: not ((p["A1"] or p["A2"]) and p["B"]),
    "OAI22x1": lambda p: not ((p["A1"] or p["A2"]) and (p["B1"] or p["B2"])),
    "SDFHx1": lambda p: not p["D"],
}


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            kind = re.search(r"^\s*CLASS ([A-Z ]+?) ;", body, re.M)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")
            if not size or not kind:
                raise ValueError(f"{path}: macro {name} has no size or class")
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))), "class": kind.group(1), "pins": pins}
    return masters


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = {}
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"^- (\S+) (\S+)(?:.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+))?", entry, re.S)
        if not match:
            raise ValueError(f"{path}: unparsed component: {entry[:80]}")
        name, master, x, y, orient = match.groups()
        if x is None:
            raise ValueError(f"{path}: component {name} is not placed")
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no NETS section")
    nets = {}
    pins_of = defaultdict(dict)
    for entry in re.split(r";\s*\n(?=\s*-)", section.group(2)):
        entry = entry.strip()
        if not entry:
            continue
        head = re.match(r"^- (\S+)", entry)
        if not head:
            raise ValueError(f"{path}: unparsed net: {entry[:80]}")
        name = head.group(1).replace("\\", "")
        connections = []
        body = entry.split("+", 1)[0]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", body):
            instance = instance.replace("\\", "")
            connections.append((instance, pin))
            if instance != "PIN":
                pins_of[instance][pin] = name
        nets[name] = connections
    return components, nets, pins_of


def chain_loads(loads, components, masters, pins_of, nets, depth=0):
    # Follow the buffers and inverters that repair put on a scan chain net to the pins they drive
    found = []
    for instance, pin in loads:
        master = components.get(instance, ("",))[0]
        if depth < 8 and re.match(r"^(BUF|INV)", master) and not SPARE.match(instance):
            outputs = [other for other, (direction, _) in masters[master]["pins"].items() if direction == "OUTPUT"]
            net = pins_of.get(instance, {}).get(outputs[0]) if outputs else None
            if net is not None:
                onward = [(other, other_pin) for other, other_pin in nets[net] if other != instance]
                found += chain_loads(onward, components, masters, pins_of, nets, depth + 1)
                continue
        found.append((instance, pin))
    return found


def clock_port(net, components, masters, pins_of, nets, sources, depth=0):
    # Follow a clock net back through the tree's buffers, inverters and clock gates to its port
    if net is None or depth > 40:
        return None
    if net in sources:
        return sources[net]
    found = None
    for instance, pin in nets[net]:
        if instance == "PIN":
            found = pin
            break
        master = masters[components[instance][0]]
        if master["pins"].get(pin, ("", ""))[0] == "OUTPUT":
            for input_pin in ("A", "CLK"):
                if input_pin in master["pins"] and input_pin in pins_of.get(instance, {}):
                    found = clock_port(pins_of[instance][input_pin], components, masters, pins_of, nets, sources, depth + 1)
                    break
            break
    sources[net] = found
    return found


def centre(component, masters):
    master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def read_facts(path):
    spares = {}
    ties = {}
    ended = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "facts":
            continue
        kind = fields[0]
        if kind == "spare" and len(fields) == 8:
            name, master, status, x, y, orient, dont_touch = fields[1:]
            spares[name] = {"master": master, "status": status, "place": (float(x), float(y), orient),
                            "dont_touch": dont_touch == "1", "inputs": {}, "outputs": {}}
        elif kind == "input" and len(fields) == 6 and fields[1] in spares:
            name, pin, net, tie, dont_touch = fields[1:]
            spares[name]["inputs"][pin] = {"net": None if net == "-" else net, "tie": tie, "dont_touch": dont_touch == "1"}
        elif kind == "output" and len(fields) >= 5 and fields[1] in spares:
            name, pin, net, dont_touch = fields[1:5]
            loads = [tuple(load.split("/", 1)) if load.startswith("PIN/") else tuple(load.rsplit("/", 1)) for load in fields[5:]]
            spares[name]["outputs"][pin] = {"net": None if net == "-" else net, "dont_touch": dont_touch == "1", "loads": loads}
        elif kind == "tie" and len(fields) == 11:
            name, master, status, x, y, orient, dont_touch, net, net_dont_touch, loads = fields[1:]
            ties[name] = {"master": master, "status": status, "place": (float(x), float(y), orient), "dont_touch": dont_touch == "1",
                          "net": None if net == "-" else net, "net_dont_touch": net_dont_touch == "1", "loads": int(loads)}
        elif kind == "end" and len(fields) == 3:
            ended = (int(fields[1]), int(fields[2]))
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if ended is None:
        raise ValueError(f"{path}: no end line, the facts are cut short")
    if ended != (len(spares), len(ties)):
        raise ValueError(f"{path}: {len(spares)} spares and {len(ties)} ties read, {ended[0]} and {ended[1]} declared")
    return spares, ties


def facts_disagree(facts, fact_ties, components, nets, pins_of, spares, tie_cells):
    # Compare the database's spares and ties with the DEF, so that both come from one layout
    faults = []
    for label, known, listed in (("spares", facts, spares), ("tie cells", fact_ties, tie_cells)):
        missing = sorted(set(listed) - set(known))
        extra = sorted(set(known) - set(listed))
        if missing:
            faults.append(f"{len(missing)} {label} of the DEF not in the database, such as {missing[0]}")
        if extra:
            faults.append(f"{len(extra)} {label} of the database not in the DEF, such as {extra[0]}")
    for name, fact in itertools.chain(facts.items(), fact_ties.items()):
        if name not in components:
            continue
        master, x, y, orient = components[name]
        fx, fy, forient = fact["place"]
        if master != fact["master"] or abs(x - fx) > 0.001 or abs(y - fy) > 0.001 or orient != forient:
            faults.append(f"{name} is {fact['master']} at ({fx}, {fy}) {forient} in the database, {master} at ({x}, {y}) {orient} in the DEF")
        connected = pins_of.get(name, {})
        if "inputs" not in fact and set(connected.values()) != ({fact["net"]} if fact["net"] else set()):
            faults.append(f"tie cell {name} drives {fact['net']} in the database, {', '.join(sorted(connected.values()))} in the DEF")
        pins = dict(fact.get("inputs", {}), **fact.get("outputs", {}))
        for pin, pin_fact in pins.items():
            if connected.get(pin) != pin_fact["net"]:
                faults.append(f"{name}/{pin} on {pin_fact['net']} in the database, on {connected.get(pin)} in the DEF")
            elif "loads" in pin_fact and pin_fact["net"] is not None:
                loads = sorted(load for load in nets[pin_fact["net"]] if load != (name, pin))
                if loads != sorted(pin_fact["loads"]):
                    faults.append(f"{name}/{pin} drives {len(pin_fact['loads'])} pins in the database, {len(loads)} in the DEF")
    return faults


def follows(function, fixed, free, floating=()):
    # Return the first free input that the output does not follow while the fixed ones hold their levels
    for pin in free:
        others = [other for other in list(free) + list(floating) if other != pin]
        if not any(function(dict(fixed, **dict(zip(others, values)), **{pin: False}))
                   != function(dict(fixed, **dict(zip(others, values)), **{pin: True}))
                   for values in itertools.product((False, True), repeat=len(others))):
            return pin
    return None


class Result:
    def __init__(self):
        self.failed = 0

    def report(self, name, text, ok):
        print(f"spares: {'pass' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser(description="Checks a layout's spare cells against the plan.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--facts", help="spare facts of the layout's database (tests/spare_facts.tcl), to check dont_touch and used spares")
    args = parser.parse_args()

    print(f"spares: reading {args.def_path}" + (f" and {args.facts}" if args.facts else ""))
    try:
        masters = read_lefs(args.lef)
        components, nets, pins_of = read_def(args.def_path)
        facts, fact_ties = read_facts(args.facts) if args.facts else (None, None)
    except (OSError, ValueError, AttributeError) as error:
        print(f"spares: FAIL, {error}")
        return 1
    unknown = sorted({component[0] for component in components.values() if component[0] not in masters})
    if unknown:
        print(f"spares: FAIL, no LEF for {len(unknown)} masters, such as {unknown[0]}")
        return 1

    result = Result()

    # Sort the cells into design cells, spares and their ties
    islands = defaultdict(list)
    ties = defaultdict(list)
    design = []
    for name, component in components.items():
        master = masters[component[0]]
        if not master["class"].startswith("CORE") or PHYSICAL.match(component[0]):
            continue
        match = SPARE.match(name)
        if not match:
            design.append(name)
        elif match.group(2).startswith("tie"):
            ties[match.group(1)].append(name)
        else:
            islands[match.group(1)].append(name)
    spares = [name for cells in islands.values() for name in cells]
    print(f"spares: {len(design)} design cells, {len(spares)} spares in {len(islands)} islands, {sum(map(len, ties.values()))} tie cells")
    if not spares:
        result.report("count", "no spare cells", False)
        return 1

    tie_cells = [name for cells in ties.values() for name in cells]

    # Output loads of a spare beyond the scan chain
    def functional_loads(name, pin):
        net = pins_of.get(name, {}).get(pin)
        if net is None:
            return []
        loads = [(instance, other) for instance, other in nets[net] if (instance, other) != (name, pin)]
        if re.match(MIX["flop"], components[name][0]):
            loads = [load for load in chain_loads(loads, components, masters, pins_of, nets)
                     if not (load[1] == "SI" or (load[0] == "PIN" and load[1].startswith("scan_out"))
                             or (load[0] != "PIN" and load[0].endswith("_driver")))]
        return loads

    # Sort the spares into used and free by the database's facts
    used = []
    if facts is not None:
        disagree = facts_disagree(facts, fact_ties, components, nets, pins_of, spares, tie_cells)
        result.report("facts", f"the database's {len(facts)} spares and {len(fact_ties)} tie cells agree with the DEF" if not disagree
                      else f"{len(disagree)} differences from the DEF, such as {disagree[0]}", not disagree)
        if disagree:
            print(f"spares: {args.level} FAIL, the database and the DEF are not of one layout")
            return 1
        for name in spares:
            inputs = {pin: fact for pin, fact in facts[name]["inputs"].items()
                      if not (re.match(MIX["flop"], components[name][0]) and pin in SCAN_PINS)}
            on_design = [pin for pin, fact in inputs.items() if fact["net"] is not None and fact["tie"] == "no"]
            if on_design or any(functional_loads(name, pin) for pin in facts[name]["outputs"]):
                used.append(name)
    free = [name for name in spares if name not in used]
    free_islands = defaultdict(list)
    for island, cells in islands.items():
        free_islands[island] = [name for name in cells if name not in used]

    # Count against the level's cells
    share = 100.0 * len(spares) / len(design)
    result.report("count", f"{len(spares)} spares, {share:.2f}% of {len(design)} cells (target {SHARE_RANGE[0]} to {SHARE_RANGE[1]}%)"
                  + (f", {len(free)} free and {len(used)} used" if facts is not None else ""),
                  SHARE_RANGE[0] <= share <= SHARE_RANGE[1])

    # Mix of every island
    short = []
    for island, cells in sorted(islands.items()):
        kinds = [components[name][0].split("_ASAP7")[0] for name in cells]
        for group, pattern in MIX.items():
            if not any(re.match(pattern, kind) for kind in kinds):
                short.append(f"spare_i{island} has no {group}")
    result.report("mix", f"every island holds {', '.join(MIX)}" if not short else f"{len(short)} gaps, {short[0]}", not short)
    uneven = []
    for island, cells in sorted(islands.items()):
        kinds = Counter(components[name][0].split("_ASAP7")[0] for name in cells)
        wanted = Counter(ORDER[index % len(ORDER)] for index in range(len(cells)))
        if kinds != wanted:
            uneven.append(f"spare_i{island} holds {dict(kinds - wanted)} over and {dict(wanted - kinds)} short of the order")
    result.report("order", f"every island holds the first cells of the sowing order" if not uneven else f"{len(uneven)} islands differ, {uneven[0]}",
                  not uneven)
    mix = Counter(components[name][0].split("_ASAP7")[0] for name in spares)
    print("spares: mix " + ", ".join(f"{count} {kind}" for kind, count in sorted(mix.items())))

    # Thresholds
    slvt = [name for name in spares + tie_cells if components[name][0].endswith("_SL")]
    result.report("threshold", f"{len(slvt)} spares in SLVT" + (f", such as {slvt[0]}" if slvt else ""), not slvt)

    # Inputs tied, outputs unloaded
    tie_nets = set()
    for cells in ties.values():
        for name in cells:
            for pin, net in pins_of.get(name, {}).items():
                if masters[components[name][0]]["pins"].get(pin, ("", ""))[0] == "OUTPUT":
                    tie_nets.add(net)
    floating = []
    untied = []
    loaded = []
    flop_faults = []
    for name in spares:
        master = masters[components[name][0]]
        connected = pins_of.get(name, {})
        is_used = name in used
        is_flop = re.match(MIX["flop"], components[name][0])
        for pin, (direction, use) in master["pins"].items():
            if use in ("POWER", "GROUND"):
                continue
            net = connected.get(pin)
            if direction == "INPUT":
                if net is None:
                    floating.append(f"{name}/{pin}")
                elif is_flop and pin in SCAN_PINS:
                    drivers = [(instance, other) for instance, other in nets[net] if (instance, other) != (name, pin)]
                    if not drivers:
                        flop_faults.append(f"{name}/{pin} on net {net} with nothing else")
                elif net not in tie_nets and not is_used:
                    untied.append(f"{name}/{pin} on {net}")
            elif direction == "OUTPUT" and net is not None and not is_used:
                loads = functional_loads(name, pin)
                if loads:
                    loaded.append(f"{name}/{pin} drives {loads[0][0]}/{loads[0][1]}")
    result.report("inputs", f"{len(floating)} spare inputs floating" + (f", such as {floating[0]}" if floating else ""), not floating)
    result.report("ties", f"{len(untied)} {'free ' if facts is not None else ''}spare inputs not on a tie cell" + (f", such as {untied[0]}" if untied else ""), not untied)
    result.report("outputs", f"{len(loaded)} {'free ' if facts is not None else ''}spare outputs loaded beyond the scan chain" + (f", such as {loaded[0]}" if loaded else ""), not loaded)
    result.report("flops", f"{len(flop_faults)} spare flops with a clock, scan enable or scan input unconnected"
                  + (f", such as {flop_faults[0]}" if flop_faults else ""), not flop_faults)
    tie_loads = [instance for net in tie_nets for instance, _ in nets[net] if instance != "PIN" and not SPARE.match(instance)]
    result.report("tie loads", f"{len(tie_loads)} design cells on the spares' tie cells", not tie_loads)
    crowded = [net for net in tie_nets if len(nets[net]) - 1 > TIE_LOADS]
    result.report("tie fanout", f"{len(crowded)} tie nets with more than {TIE_LOADS} inputs" + (f", such as {crowded[0]}" if crowded else ""),
                  not crowded)

    # dont_touch of free spares and ties, and the state of used spares
    if facts is not None:
        unkept = []
        for name in free:
            is_flop = re.match(MIX["flop"], components[name][0])
            if facts[name]["dont_touch"] == bool(is_flop):
                unkept.append(f"{name} {'carries' if is_flop else 'lost its'} dont_touch")
            for pin, fact in sorted(facts[name]["inputs"].items()):
                if fact["tie"] != "no" and not fact["dont_touch"]:
                    unkept.append(f"{name}/{pin} on tie net {fact['net']} without dont_touch")
        result.report("dont_touch", f"{len(unkept)} faults, such as {unkept[0]}" if unkept
                      else f"{len(free)} free spares, gates with dont_touch, flops without, every tie net with dont_touch", not unkept)
        loose = [f"{name} {'without dont_touch' if not fact['dont_touch'] else 'on net ' + str(fact['net']) + ' without dont_touch'}"
                 for name, fact in sorted(fact_ties.items()) if not (fact["dont_touch"] and fact["net_dont_touch"])]
        over = [f"{name} drives {fact['loads']}" for name, fact in sorted(fact_ties.items()) if fact["loads"] > TIE_LOADS]
        result.report("tie dont_touch", f"{len(loose)} tie cells or their nets without dont_touch, {len(over)} over {TIE_LOADS} loads"
                      + (f", such as {(loose + over)[0]}" if loose + over else ""), not loose and not over)

        half = []
        for name in used:
            kind = components[name][0].split("_ASAP7")[0]
            is_flop = re.match(MIX["flop"], components[name][0])
            inputs = {pin: fact for pin, fact in facts[name]["inputs"].items() if not (is_flop and pin in SCAN_PINS)}
            tied = {pin: fact["tie"] == "high" for pin, fact in inputs.items() if fact["tie"] != "no"}
            on_design = sorted(pin for pin, fact in inputs.items() if fact["net"] is not None and fact["tie"] == "no")
            outputs = {pin: len(functional_loads(name, pin)) for pin in facts[name]["outputs"]}
            print(f"spares: used {name} {kind}, " + ", ".join(
                f"{pin} on {fact['net']}" if pin in on_design else f"{pin} tied {fact['tie']}" for pin, fact in sorted(inputs.items()))
                + ", " + ", ".join(f"{pin} drives {count} pins" for pin, count in sorted(outputs.items())))
            if facts[name]["dont_touch"]:
                half.append(f"{name} keeps its dont_touch")
            if kind not in FUNCTIONS:
                half.append(f"{name} is a {kind}, whose logic the check does not know")
                continue
            if on_design:
                floating = [pin for pin, fact in inputs.items() if fact["net"] is None]
                dead = follows(FUNCTIONS[kind], tied, on_design, floating)
                if dead:
                    half.append(f"{name}/{dead} is on a design net, but the tied inputs "
                                + ", ".join(f"{pin} {'high' if level else 'low'}" for pin, level in sorted(tied.items()))
                                + " leave the output without it")
        result.report("used", f"{len(used)} used, {len(free)} free" + (f", {len(half)} faults, such as {half[0]}" if half
                      else ", every used spare without dont_touch and following each of its design inputs"), not half)

    # Spare flops within reach of the registers of their clock
    sources = {}
    spare_flops = defaultdict(list)
    registers = defaultdict(list)
    untraced = []
    for name, component in components.items():
        if not re.match(MIX["flop"], component[0]):
            continue
        clock = clock_port(pins_of.get(name, {}).get("CLK"), components, masters, pins_of, nets, sources)
        if clock is None:
            untraced.append(name)
            continue
        if SPARE.match(name) and name in used:
            continue
        (spare_flops if SPARE.match(name) else registers)[clock].append((centre(component, masters), name))
    farthest_flop = {}
    for clock, points in registers.items():
        if not spare_flops.get(clock):
            farthest_flop[clock] = (math.inf, points[0][1])
            continue
        farthest_flop[clock] = max((min(math.hypot(x - sx, y - sy) for (sx, sy), _ in spare_flops[clock]), name)
                                   for (x, y), name in points)
    result.report("flop clocks", f"{len(untraced)} flops whose clock reaches no port" + (f", such as {untraced[0]}" if untraced else "")
                  + "; spare flops " + ", ".join(f"{len(spare_flops.get(clock, []))} on {clock}" for clock in sorted(registers)),
                  not untraced and bool(registers))
    result.report("flop reach", f"greatest distance from a register to the nearest {'free ' if facts is not None else ''}spare flop of its clock: "
                  + ", ".join(f"{clock} {distance:.1f} um ({name})" for clock, (distance, name) in sorted(farthest_flop.items()))
                  + f" (at most {REACH_UM:.0f} um)", bool(farthest_flop) and max(farthest_flop.values())[0] <= REACH_UM)

    # Reach from every design cell to the nearest island centre
    centres = {}
    for island, cells in free_islands.items():
        if not cells:
            continue
        points = [centre(components[name], masters) for name in cells]
        centres[island] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    worst = (0.0, "", "")
    if not centres:
        result.report("reach", "no island keeps a free spare", False)
        print(f"spares: {args.level} FAIL, {result.failed} checks failed")
        return 1
    for name in design:
        x, y = centre(components[name], masters)
        island, distance = min(((island, math.hypot(x - ix, y - iy)) for island, (ix, iy) in centres.items()), key=lambda pair: pair[1])
        if distance > worst[0]:
            worst = (distance, name, island)
    spread = max(math.hypot(px - centres[island][0], py - centres[island][1])
                 for island, cells in free_islands.items() if cells for px, py in (centre(components[name], masters) for name in cells))
    result.report("reach", f"greatest distance from a cell to its nearest island{' of free spares' if facts is not None else ''} {worst[0]:.1f} um ({worst[1]} to spare_i{worst[2]}), "
                  f"at most {REACH_UM:.0f} um; islands spread up to {spread:.1f} um from their centres", worst[0] <= REACH_UM)
    for island in sorted(centres):
        x, y = centres[island]
        print(f"spares: island spare_i{island} at ({x:.1f}, {y:.1f}) um, {len(islands[island])} cells, {len(ties[island])} ties"
              + (f", {len(free_islands[island])} free" if facts is not None else ""))

    print(f"spares: {args.level} {'FAIL' if result.failed else 'pass'}, {result.failed} checks failed")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
