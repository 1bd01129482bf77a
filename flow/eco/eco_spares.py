#!/usr/bin/env python3
# Metal-only ECO on spare cells

import argparse
import gzip
import json
import math
import os
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_i(\d+)_(.+)$")
TIE = re.compile(r"^TIE(LO|HI)")
TIE_LOADS = 12
TOP_METAL = {}  # highest metal of each net's wires in the start layout


def log(text):
    print(f"eco_spares: {text}", flush=True)


# Liberty of the spare masters


def liberty_cells(text):
    """Start and end offsets of each cell group of a Liberty file."""
    cells = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M):
        depth, index = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            if not brace:
                raise ValueError(f"cell {match.group(1)} has no end")
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        cells[match.group(1)] = (match.start(), index)
    return cells


def write_liberty(args):
    components, nets = read_def(args.def_path)
    lef = read_lef_pins(args.lef)
    islands = free_spares(components, nets, lef)
    wanted = {master for spares in islands.values() for master in spares.values()
              if not re.match(args.sequential, master)}
    log(f"free spare masters of {args.def_path}: {' '.join(sorted(wanted))}")
    # The mapper wants a buffer among its cells, even where the patch needs none, so the view also
    # holds those named here. The assignment refuses a mapped cell that no free spare gives.
    if args.add:
        log(f"added for the mapper: {' '.join(args.add)}")
        wanted |= set(args.add)
    found = set()
    written = []
    for path in args.liberty:
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        cells = liberty_cells(text)
        names = sorted(wanted & set(cells))
        if not names:
            continue
        first = min(start for start, _ in cells.values())
        body = "".join(text[cells[name][0]:cells[name][1]] + "\n" for name in names)
        output = f"{args.output}/{len(written):02d}_spares.lib"
        with open(output, "w") as handle:
            handle.write(f"/* spare masters from {path}, written by flow/eco/eco_spares.py */\n")
            handle.write(text[:first] + body + "}\n")
        written.append(output)
        found |= set(names)
    if wanted - found:
        sys.exit(f"eco_spares: no Liberty view of {sorted(wanted - found)}")
    print(" ".join(written))


# The patch as a module


def liberty_functions(paths, masters):
    """Output functions of the named cells: master -> {pin: function}."""
    functions = {}
    for path in paths:
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        for name, (start, end) in liberty_cells(text).items():
            if name not in masters or name in functions:
                continue
            body = text[start:end]
            functions[name] = {pin: function for pin, function in
                               re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output\s*;[^{}]*?"
                                          r"\bfunction\s*:\s*\"([^\"]+)\"", body, re.S)}
            if not functions[name]:
                raise ValueError(f"{path}: cell {name} has no output function")
    if masters - set(functions):
        raise ValueError(f"no Liberty function of {sorted(masters - set(functions))}")
    return functions


def read_patch(path):
    patch = {"cells": [], "nets": [], "pins": [], "points": [], "late": [], "copies": {}}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        kind = fields[0]
        if kind == "cell" and len(fields) == 3:
            patch["cells"].append((fields[1], fields[2]))
        elif kind == "net" and len(fields) == 2:
            patch["nets"].append(fields[1])
        elif kind == "pin" and len(fields) == 4:
            patch["pins"].append(tuple(fields[1:]))
        elif kind == "point" and len(fields) == 4:
            patch["points"].append(tuple(fields[1:]))
        elif kind == "late" and len(fields) == 2:
            patch["late"].append(fields[1])
        elif kind == "copies" and len(fields) > 2:
            patch["copies"][fields[1]] = fields[2:]
        else:
            raise ValueError(f"{path}: unread line: {line.strip()}")
    return patch


def escaped(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else f"\\{name} "


def write_module(args):
    patch = read_patch(args.patch)
    new_nets = set(patch["nets"])
    inputs = sorted({net for _, _, net in patch["pins"] if net not in new_nets})
    outputs = sorted({net for _, _, net in patch["points"]})
    if not outputs:
        raise ValueError("the patch moves no point")
    ports = {"inputs": {f"in_{index}": net for index, net in enumerate(inputs)},
             "outputs": {f"out_{index}": net for index, net in enumerate(outputs)}}
    local = {net: port for port, net in ports["inputs"].items()}
    pins_of = defaultdict(list)
    for cell, pin, net in patch["pins"]:
        pins_of[cell].append((pin, net))
    lines = ["module eco_patch (" + ", ".join(list(ports["inputs"]) + list(ports["outputs"])) + ");"]
    lines += [f"  input {port};" for port in ports["inputs"]]
    lines += [f"  output {port};" for port in ports["outputs"]]
    lines += [f"  wire {escaped(net)};" for net in patch["nets"]]
    functions = liberty_functions(args.liberty, {master for _, master in patch["cells"]})
    for cell, master in patch["cells"]:
        connections = dict(pins_of[cell])
        # A cell that joins a late start net stays as it is, so that the late path takes one gate
        if set(connections.values()) & set(patch["late"]):
            pins = ", ".join(f".{pin}({escaped(local.get(net, net))})" for pin, net in pins_of[cell])
            lines.append(f"  {master} {escaped(cell)} ({pins});")
            continue
        for pin, function in functions[master].items():
            if pin not in connections:
                continue
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: escaped(local.get(connections[match.group(1)],
                                connections[match.group(1)])), function)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            lines.append(f"  assign {escaped(connections[pin])} = {expression};  // {cell} {master}")
    for port, net in ports["outputs"].items():
        lines.append(f"  assign {port} = {escaped(local.get(net, net))};")
    lines.append("endmodule")
    open(args.output, "w").write("\n".join(lines) + "\n")
    json.dump(ports, open(args.ports, "w"), indent=1)

    # Time the mapping: a start net that runs on into a point arrives late, so that the mapping
    # keeps its path through the patch short. The other inputs come from registers.
    late = [port for port, net in ports["inputs"].items() if net in patch["late"]]
    with open(args.sdc, "w") as handle:
        handle.write(f"# constraints of {args.output}, written by flow/eco/eco_spares.py\n")
        handle.write(f"create_clock -name patch -period {args.period}\n")
        handle.write("set_input_delay 0 -clock patch [all_inputs]\n")
        for port in late:
            handle.write(f"set_input_delay {args.period - args.late_path} -clock patch [get_ports {port}]\n")
        handle.write("set_output_delay 0 -clock patch [all_outputs]\n")
    log(f"patch module of {len(patch['cells'])} cells, {len(inputs)} inputs and {len(outputs)} outputs in {args.output}")


# The start layout


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            name, body = match.groups()
            directions = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                directions[pin] = direction.group(1) if direction else "INPUT"
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            pins[name] = (directions, (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0))
    return pins


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(2), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", rest)
        if not place:
            raise ValueError(f"{path}: component {name} is not placed")
        components[name.replace("\\", "")] = (master, int(place.group(1)) / units, int(place.group(2)) / units)
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    nets = {}
    body = section.group(2)
    starts = [(match.start(), match) for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]*\))*)", body, re.M)]
    for index, (start, match) in enumerate(starts):
        name = match.group(1).replace("\\", "")
        nets[name] = [tuple(item.replace("\\", "").split()) for item in re.findall(r"\( ([^)]*) \)", match.group(2))]
        end = starts[index + 1][0] if index + 1 < len(starts) else len(body)
        metals = [int(number) for number in re.findall(r"(?:ROUTED|NEW) M(\d+)", body[match.end():end])]
        TOP_METAL[name] = max(metals, default=0)
    if len(nets) != int(section.group(1)):
        raise ValueError(f"{path}: {len(nets)} nets read, {section.group(1)} declared")
    return components, nets


def connectivity(nets, components, lef):
    pins_of_net = {net: [pin for pin in pins if pin[0] != "PIN"] for net, pins in nets.items()}
    net_of_pin = {}
    driver = {}
    for net, pins in pins_of_net.items():
        for pin in pins:
            net_of_pin[pin] = net
            if lef.get(components[pin[0]][0], ({}, None))[0].get(pin[1]) == "OUTPUT":
                driver[net] = pin
    return pins_of_net, net_of_pin, driver


def free_spares(components, nets, lef):
    """Spares whose inputs are all on tie cells and whose outputs are open, by island."""
    _, net_of_pin, driver = connectivity(nets, components, lef)
    islands = defaultdict(dict)
    for name, (master, _, _) in components.items():
        match = SPARE.match(name)
        if not match or TIE.match(master):
            continue
        directions = lef[master][0]
        tied = all((name, pin) in net_of_pin and net_of_pin[(name, pin)] in driver
                   and TIE.match(components[driver[net_of_pin[(name, pin)]][0]][0])
                   for pin, direction in directions.items() if direction == "INPUT")
        open_outputs = all((name, pin) not in net_of_pin for pin, direction in directions.items() if direction == "OUTPUT")
        if tied and open_outputs:
            islands[match.group(1)][name] = master
    return islands


# The mapped patch


def read_mapped(path):
    text = re.sub(r"//.*", "", open(path).read())
    module = re.search(r"\bmodule\s+eco_patch\b(.*?)\bendmodule", text, re.S)
    if not module:
        raise ValueError(f"{path}: no module eco_patch")
    body = module.group(1)
    alias = {}
    for left, right in re.findall(r"\bassign\s+(\\\S+ |\S+)\s*=\s*(\\\S+ |\S+)\s*;", body):
        alias[left.strip().lstrip("\\")] = right.strip().lstrip("\\")
    cells = []
    for master, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((\s*\..*?)\)\s*;", body, re.M | re.S):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+ |[^)\s]*)\s*\)", connections)}
        cells.append((name.strip().lstrip("\\"), master, pins))
    return cells, alias


def resolve(net, alias):
    seen = 0
    while net in alias:
        net = alias[net]
        seen += 1
        if seen > 100:
            raise ValueError(f"assign loop at {net}")
    return net


def assign(args):
    ports = json.load(open(args.ports))
    patch = read_patch(args.patch)
    cells, alias = read_mapped(args.mapped)
    lef = read_lef_pins(args.lef)
    components, nets = read_def(args.def_path)
    log(f"{len(components)} cells and {len(nets)} nets in {args.def_path}, {len(cells)} cells in {args.mapped}")
    for name, master, pins in cells:
        if master not in lef:
            raise ValueError(f"mapped cell {name} is a {master}, which no LEF gives")
        for net in pins.values():
            if net.startswith(("1'b", "1'h")):
                raise ValueError(f"mapped cell {name} has a constant input, which the spares can't take")

    # nets of the mapped patch in the start's names
    inputs = ports["inputs"]
    outputs = ports["outputs"]

    def start_net(net):
        net = resolve(net, alias)
        if net in inputs:
            return inputs[net]
        if net in outputs:
            return None
        return f"eco_{re.sub(r'[^A-Za-z0-9_]', '_', net)}"

    drivers = {}
    for name, master, pins in cells:
        for pin, net in pins.items():
            if lef[master][0].get(pin) == "OUTPUT":
                drivers[resolve(net, alias)] = (name, pin)
    for port in outputs:
        if resolve(port, alias) not in drivers:
            raise ValueError(f"output {port} of the mapped patch has no driving cell")
    output_net = {}
    for port, net in outputs.items():
        name, pin = drivers[resolve(port, alias)]
        output_net[(name, pin)] = f"eco_{net.replace('.', '_').replace('$', '_').replace('[', '_').replace(']', '_')}"

    # start connectivity
    pins_of_net = {net: [pin for pin in pins if pin[0] != "PIN"] for net, pins in nets.items()}
    net_of_pin = {}
    for net, pins in pins_of_net.items():
        for pin in pins:
            net_of_pin[pin] = net

    def driver_of(net):
        for instance, pin in pins_of_net.get(net, []):
            master = components[instance][0]
            if lef.get(master, ({}, None))[0].get(pin) == "OUTPUT":
                return instance, pin
        return None

    def centre(instance):
        master, x, y = components[instance]
        width, height = lef[master][1]
        return x + width / 2, y + height / 2

    def nearest_copy(net, place):
        """The net or the buffered copy of it whose wires stay on the ECO's layers and whose driver is
        nearest a place. A net that is routed again loses its wires on every layer, so a copy routed
        higher would add masks."""
        choices = [candidate for candidate in [net] + patch["copies"].get(net, []) if driver_of(candidate)]
        if not choices:
            return net
        return min(choices, key=lambda candidate: (TOP_METAL.get(candidate, 0) > args.top_metal,
                                                   round(math.dist(centre(driver_of(candidate)[0]), place), 1),
                                                   len(pins_of_net[candidate]), candidate))

    # the cone's pins: the drivers of the patch's start nets, each by its copy nearest the moved
    # points, and the moved points
    point_places = [centre(instance) for instance, _, _ in patch["points"]]
    point_centre = (sum(x for x, _ in point_places) / len(point_places), sum(y for _, y in point_places) / len(point_places))
    places = list(point_places)
    for net in inputs.values():
        driver = driver_of(nearest_copy(net, point_centre))
        if driver:
            places.append(centre(driver[0]))
    cone_x = sum(x for x, _ in places) / len(places)
    cone_y = sum(y for _, y in places) / len(places)
    log(f"cone centre ({cone_x:.1f}, {cone_y:.1f}) um from {len(places)} pins")

    # free spares by island
    islands = free_spares(components, nets, lef)
    ties = {name: SPARE.match(name).group(1) for name, (master, _, _) in components.items()
            if SPARE.match(name) and TIE.match(master)}

    def island_centre(island):
        points = [centre(name) for name in islands[island]]
        return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)

    def distance(point):
        return math.hypot(point[0] - cone_x, point[1] - cone_y)

    # A patch with a late path takes its island nearest the middle of that path (the late nets'
    # drivers and the points), since the path's slack is what the wires spend; else nearest the
    # cone's centre.
    late_drivers = [centre(driver_of(net)[0]) for net in patch["late"] if driver_of(net)]
    if late_drivers:
        places = late_drivers + point_places
        cone_x = sum(x for x, _ in places) / len(places)
        cone_y = sum(y for _, y in places) / len(places)
        log(f"late path centre ({cone_x:.1f}, {cone_y:.1f}) um, which the islands are taken by")
    order = sorted(islands, key=lambda island: distance(island_centre(island)))
    needed = defaultdict(int)
    for _, master, _ in cells:
        needed[master] += 1
    chosen = None
    for island in order:
        held = defaultdict(int)
        for master in islands[island].values():
            held[master] += 1
        if all(held[master] >= count for master, count in needed.items()):
            chosen = island
            break
    # Where the nearest island lacks a type in the numbers that the mapping needs, name the type
    # for the mapper to leave out, so that the next mapping may fit that island
    if not chosen and args.forbid is not None:
        forbidden = set(open(args.forbid).read().split()) if os.path.exists(args.forbid) else set()
        nearest = order[0]
        held = defaultdict(int)
        for master in islands[nearest].values():
            held[master] += 1
        short = sorted(master for master, count in needed.items() if count > held[master] and master not in forbidden)
        if short:
            with open(args.forbid, "a") as handle:
                handle.write(short[0] + "\n")
            log(f"island {nearest}, the nearest, lacks {short[0]}: map again without it")
            sys.exit(3)

    # A cell on a late path takes its spare nearest the middle of that path (the late net's driver
    # and the point), the others nearest the cone's centre, where no island holds the whole patch.
    late_ports = {port for port, net in inputs.items() if net in patch["late"]}
    point_places = [centre(instance) for instance, _, _ in patch["points"]]
    anchors = {}
    for name, _, pins in cells:
        late = [inputs[resolve(net, alias)] for net in pins.values() if resolve(net, alias) in late_ports]
        if late and not chosen:
            places = [centre(driver_of(net)[0]) for net in late if driver_of(net)] + point_places
            anchors[name] = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
    taken = {}
    free = {island: dict(spares) for island, spares in islands.items()}
    for name, master, _ in sorted(cells, key=lambda cell: cell[0] not in anchors):
        anchor = anchors.get(name, (cone_x, cone_y))
        candidates = sorted((math.dist(centre(spare), anchor), spare) for island in ([chosen] if chosen else order)
                            for spare, spare_master in free[island].items() if spare_master == master)
        if not candidates:
            raise ValueError(f"no free spare {master} is left for {name}")
        spare = candidates[0][1]
        taken[name] = spare
        del free[SPARE.match(spare).group(1)][spare]
    log("island " + (f"{chosen}, {distance(island_centre(chosen)):.1f} um from the cone's centre, holds the whole patch"
                     if chosen else "none holds the whole patch; each cell takes the nearest"))

    # the edit
    edit = [f"# generated by flow/eco/eco_spares.py from {args.mapped} and {args.def_path}"]
    plan = {"cone_centre_um": [round(cone_x, 2), round(cone_y, 2)], "spares": [], "points": [], "ties": [],
            "dropped_nets": [], "dead_cells": []}
    new_nets = set()
    for name, master, pins in cells:
        spare = taken[name]
        island = SPARE.match(spare).group(1)
        x, y = centre(spare)
        edit.append(f"use {spare} {master}")
        plan["spares"].append({"spare": spare, "island": int(island), "master": master, "patch_cell": name,
                               "place_um": [round(x, 2), round(y, 2)], "from_cone_um": round(distance((x, y)), 1),
                               "pins": {}})
        for pin, net in pins.items():
            direction = lef[master][0].get(pin)
            if direction == "OUTPUT":
                target = output_net.get((name, pin)) or start_net(net)
                new_nets.add(target)
            else:
                target = start_net(net)
                if target is None:
                    target = output_net[drivers[resolve(net, alias)]]
                if target.startswith("eco_"):
                    new_nets.add(target)
                elif target in patch["copies"]:
                    target = nearest_copy(target, (x, y))
            plan["spares"][-1]["pins"][pin] = target
            edit.append(f"connect {spare} {pin} {target}")
    for net in sorted(new_nets):
        edit.insert(1, f"net {net}")

    # move the points; a start gate left without loads is dead, and so in turn are its fan-in gates
    removed = defaultdict(set)
    for instance, pin, net in patch["points"]:
        old = net_of_pin.get((instance, pin))
        port = next(port for port, port_net in outputs.items() if port_net == net)
        target = output_net[drivers[resolve(port, alias)]]
        edit.append(f"point {instance} {pin} {target}")
        plan["points"].append({"instance": instance, "pin": pin, "from": old, "to": target})
        if old:
            removed[old].add((instance, pin))
    joined = {target for spare in plan["spares"] for target in spare["pins"].values()}
    dead = []
    queue = list(removed)
    while queue:
        net = queue.pop()
        loads = [pin for pin in pins_of_net.get(net, []) if pin not in removed[net] and pin != driver_of(net)]
        if loads or net in joined:
            continue
        driver = driver_of(net)
        if not driver or driver[0] in dead or SPARE.match(driver[0]):
            continue
        instance = driver[0]
        master = components[instance][0]
        directions = lef[master][0]
        if any(pin[0] == instance and directions.get(pin[1]) == "OUTPUT" and net_of_pin[pin] != net
               and [load for load in pins_of_net[net_of_pin[pin]] if load != pin] for pin in net_of_pin if pin[0] == instance):
            continue
        if master.startswith(("SDF", "DFF", "ICG")) or "fakeregfile" in master or master == "acq_accum":
            continue
        dead.append(instance)
        for pin, direction in directions.items():
            if direction == "INPUT" and (instance, pin) in net_of_pin:
                input_net = net_of_pin[(instance, pin)]
                removed[input_net].add((instance, pin))
                queue.append(input_net)
    plan["dead_cells"] = [{"cell": name, "master": components[name][0]} for name in dead]

    # tie the dead gates' inputs to the nearest tie cell with room
    tie_loads = {}
    for tie in ties:
        net = net_of_pin.get((tie, "L")) or net_of_pin.get((tie, "H"))
        freed = {(spare, pin) for spare in taken.values() for pin in lef[components[spare][0]][0]}
        tie_loads[tie] = (net, len([pin for pin in pins_of_net.get(net, []) if pin[0] != tie and pin not in freed]))
    for instance in dead:
        master = components[instance][0]
        for pin, direction in sorted(lef[master][0].items()):
            if direction != "INPUT" or (instance, pin) not in net_of_pin:
                continue
            here = centre(instance)
            room = [tie for tie, (net, count) in tie_loads.items() if net and count < TIE_LOADS]
            if not room:
                raise ValueError("no tie cell has room for the dead gates' inputs")
            tie = min(room, key=lambda name: (math.dist(centre(name), here), name))
            if math.dist(centre(tie), here) > args.tie_reach:
                raise ValueError(f"the nearest tie cell with room for {instance}/{pin} is "
                                 f"{math.dist(centre(tie), here):.1f} um away, over {args.tie_reach} um")
            net, count = tie_loads[tie]
            tie_loads[tie] = (net, count + 1)
            edit.append(f"tie {instance} {pin} {net}")
            plan["ties"].append({"cell": instance, "pin": pin, "from": net_of_pin[(instance, pin)], "to": net,
                                 "tie": tie, "distance_um": round(math.dist(centre(tie), here), 1)})
        for pin, direction in sorted(lef[master][0].items()):
            if direction == "OUTPUT" and (instance, pin) in net_of_pin:
                net = net_of_pin[(instance, pin)]
                if all(load == (instance, pin) or load in removed[net] for load in pins_of_net[net]):
                    edit.append(f"drop {net}")
                    plan["dropped_nets"].append(net)

    open(args.edit, "w").write("\n".join(edit) + "\n")
    json.dump(plan, open(args.plan, "w"), indent=1)
    for spare in plan["spares"]:
        log(f"take {spare['spare']} ({spare['master']}, island {spare['island']}, {spare['from_cone_um']} um from the cone) "
            f"for {spare['patch_cell']}")
    for point in plan["points"]:
        log(f"move {point['instance']}/{point['pin']} from {point['from']} to {point['to']}")
    for cell in plan["dead_cells"]:
        log(f"leave {cell['cell']} ({cell['master']}) in place, its inputs tied")
    for tie in plan["ties"]:
        log(f"tie {tie['cell']}/{tie['pin']} to {tie['to']} ({tie['distance_um']} um), off {tie['from']}")
    for net in plan["dropped_nets"]:
        log(f"drop net {net}, which no load reads")
    log(f"edit in {args.edit}, plan in {args.plan}")


def main():
    parser = argparse.ArgumentParser(description="Metal-only ECO on spare cells")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("liberty", help="write Liberty views that hold only the spare masters")
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--def", dest="def_path", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--sequential", default=r"^(SDF|DFF)", help="masters left out of the mapping")
    command.add_argument("--add", nargs="*", default=[], help="masters that the view holds beside the spares'")
    command.add_argument("--output", required=True)
    command = commands.add_parser("module", help="write the patch of eco_cones.py as a module")
    command.add_argument("--patch", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--ports", required=True)
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--sdc", required=True, help="write the mapping's constraints here")
    command.add_argument("--period", type=float, default=1000.0, help="ps")
    command.add_argument("--late-path", type=float, default=60.0,
                         help="ps left for the path of a late input through the patch")
    command = commands.add_parser("assign", help="take spares for the mapped patch and write the edit")
    command.add_argument("--mapped", required=True)
    command.add_argument("--ports", required=True)
    command.add_argument("--patch", required=True)
    command.add_argument("--def", dest="def_path", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--edit", required=True)
    command.add_argument("--plan", required=True)
    command.add_argument("--top-metal", type=int, default=4, help="highest metal that the ECO routes on")
    command.add_argument("--tie-reach", type=float, default=25.0, help="um from a tied gate to its tie cell")
    command.add_argument("--forbid", help="where no island holds the mapping, add a type to this list and exit 3")
    args = parser.parse_args()
    {"liberty": write_liberty, "module": write_module, "assign": assign}[args.command](args)


if __name__ == "__main__":
    main()
