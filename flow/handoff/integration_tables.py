#!/usr/bin/env python3
# Integration tables from the hand-off
import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ("acq_top", "acq_accum")
CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
CLOCKS = ("clk", "ring_clk")


def um(value):
    return f"{value:.3f}"


def read_def(path):
    text = path.read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(v) / units for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    if not rows:
        raise ValueError(f"{path}: no rows")
    row_height = min(b[1] - a[1] for a, b in zip(sorted(rows, key=lambda r: r[1]), sorted(rows, key=lambda r: r[1])[1:]) if b[1] > a[1])
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + row_height)
    places = {name: (int(x) / units, int(y) / units, orient)
              for name, x, y, orient in re.findall(r"^\s*- (u_accum_\w+) acq_accum \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M)}
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no PINS section")
    pins = []
    for block in re.split(r"\n\s*- ", "\n" + section.group(2))[1:]:
        name = block.split()[0]
        use = re.search(r"\+ USE (\w+)", block).group(1)
        for port in block.split("+ PORT")[1:]:
            shapes = [(layer, [int(v) / units for v in coords])
                      for layer, *coords in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)]
            location = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not shapes or not location:
                raise ValueError(f"{path}: pin {name} without a shape or a place")
            if location.group(3) != "N":
                raise ValueError(f"{path}: pin {name} in orientation {location.group(3)}")
            x0, y0 = int(location.group(1)) / units, int(location.group(2)) / units
            for layer, (llx, lly, urx, ury) in shapes:
                pins.append({"name": name, "use": use, "layer": layer,
                             "box": (x0 + llx, y0 + lly, x0 + urx, y0 + ury)})
    if len({pin["name"] for pin in pins}) != int(section.group(1)):
        raise ValueError(f"{path}: {section.group(1)} pins declared, {len({pin['name'] for pin in pins})} read")
    return {"die": die, "core": core, "places": places, "pins": pins}


def edge_of(box, die):
    llx, lly, urx, ury = box
    if llx <= die[0]:
        return "west"
    if urx >= die[2]:
        return "east"
    if lly <= die[1]:
        return "south"
    if ury >= die[3]:
        return "north"
    raise ValueError(f"pin shape {box} off every edge")


def list_table(name, header, rows):
    lines = [f".. {name}-start", "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + ["", f".. {name}-end", ""]


def port_rows(layout):
    ports = {}
    for pin in layout["pins"]:
        if pin["use"] != "SIGNAL":
            continue
        port = re.sub(r"\[\d+\]$", "", pin["name"])
        ports.setdefault(port, []).append(pin)
    rows = []
    for port, pins in sorted(ports.items(), key=lambda item: min(centre(p) for p in item[1])):
        edges = sorted({edge_of(pin["box"], layout["die"]) for pin in pins})
        layers = sorted({pin["layer"] for pin in pins})
        places = sorted(centre(pin) for pin in pins)
        span = um(places[0]) if len(places) == 1 else f"{um(places[0])} to {um(places[-1])}"
        rows.append([f"``{port}``", str(len({pin['name'] for pin in pins})), " and ".join(edges),
                     " and ".join(layers), span])
    return rows


def along(layout):
    # take the coordinate along the pin's edge
    for pin in layout["pins"]:
        edge = edge_of(pin["box"], layout["die"]) if pin["use"] == "SIGNAL" else "west"
        pin["axis"] = "y" if edge in ("west", "east") else "x"


def centre(pin):
    llx, lly, urx, ury = pin["box"]
    return round((lly + ury) / 2 if pin["axis"] == "y" else (llx + urx) / 2, 3)


def supply_rows(level, layout):
    rows = []
    for net in ("VDD", "VSS"):
        shapes = [pin for pin in layout["pins"] if pin["name"] == net]
        if not shapes:
            raise ValueError(f"{level}: no {net} pin")
        layers = sorted({pin["layer"] for pin in shapes})
        widths = sorted({round(min(b[2] - b[0], b[3] - b[1]), 3) for b in (pin["box"] for pin in shapes)})
        low = min(pin["box"][1] for pin in shapes)
        high = max(pin["box"][3] for pin in shapes)
        rows.append([f"``{level}``", net, str(len(shapes)), " and ".join(layers),
                     " and ".join(um(width) for width in widths), f"{um(low)} to {um(high)}"])
    return rows


def read_feed_points(path):
    text = path.read_text()
    header = text.splitlines()[0].lstrip("# ").strip()
    counts = {}
    for net, body in re.findall(r"^sources\.(\w+) = \[(.*?)^\]", text, re.M | re.S):
        counts[net] = len(re.findall(r"\[\"\w+\", -?[\d.]+, -?[\d.]+\]", body))
    if set(counts) != {"VDD", "VSS"}:
        raise ValueError(f"{path}: feed points of {sorted(counts)}, expected VDD and VSS")
    first = re.search(r"^sources\.VDD = \[\s*\[\"(\w+)\", (-?[\d.]+), (-?[\d.]+)\]", text, re.M)
    return header, counts, first.groups()


def port_clock_rows(level, path):
    arrivals = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: unread line: {line}")
        arrivals.setdefault(fields[0], []).append((float(fields[2]), float(fields[3])))
    rows = []
    for clock in CLOCKS:
        if clock not in arrivals:
            raise ValueError(f"{path}: no port registers of {clock}")
        latest = [late for late, _ in arrivals[clock]]
        earliest = [early for _, early in arrivals[clock]]
        mean = sum(latest) / len(latest)
        rows.append([f"``{level}``, ``{clock}``", f"{len(latest):,}", f"{max(latest):.1f}", f"{mean:.1f}",
                     f"{max(abs(value - mean) for value in latest):.1f}", f"{min(earliest):.1f}",
                     f"{sum(earliest) / len(earliest):.1f}"])
    return rows


def read_clock_means(path):
    means = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5 or fields[0] != "clock_mean":
            raise ValueError(f"{path}:{number}: unread line: {line}")
        means[(fields[1], fields[2], fields[3])] = float(fields[4])
    return means


def power_row(path):
    report = json.loads(path.read_text())
    checks = report["checks"]
    for name in ("power", "ir"):
        if name not in checks:
            raise ValueError(f"{path}: {name} was not run")
        if checks[name]["status"] != "pass":
            raise ValueError(f"{path}: {name} is {checks[name]['status']}, not pass")

    # activity of the power run
    totals = [item["text"] for item in checks["power"]["items"] if item["name"] == "total"]
    run = re.search(r"on the run \+?test=([^,\s]+)\S*, mode (\w+), corner (\w+)", totals[0] if totals else "")
    if not run:
        raise ValueError(f"{path}: no test, mode and corner in the power check")
    activity = f"test ``{run.group(1)}`` in ``{run.group(2)}`` at {run.group(3)}"
    for note in checks["power"].get("notes", []):
        window = re.search(r"activity is counted from ([\d.]+) to ([\d.]+) ns", note)
        if window:
            activity += f", {float(window.group(1)):,.0f} to {float(window.group(2)):,.0f} ns"

    # drop and limit of each rail
    drops = {}
    limits = set()
    for item in checks["ir"]["items"]:
        rail = re.fullmatch(r"drop/(\w+)", item["name"])
        figures = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", item["text"])
        if rail and figures:
            drops[rail.group(1)] = f"{float(figures.group(1)):.2f}% ({figures.group(3)} mV)"
            limits.add(float(figures.group(2)))
    if set(drops) != {"VDD", "VSS"} or len(limits) != 1:
        raise ValueError(f"{path}: IR drops of {sorted(drops)} with limits {sorted(limits)}, expected VDD and VSS under one limit")
    return [f"``{report['top']}``", activity, f"{report['figures']['power_mw']:.1f}", drops["VDD"], drops["VSS"],
            f"{limits.pop():.2f}%", f"``{report['name']}``"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--run", required=True, help="run that made the layouts")
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--signoff-runs", nargs="*", default=[], help="sign-off runs of the power and IR table")
    args = parser.parse_args()
    handoff = args.handoff
    try:
        layouts = {level: read_def(handoff / level / f"{level}.def") for level in LEVELS}
        for layout in layouts.values():
            along(layout)
        header, feeds, first_feed = read_feed_points(handoff / "acq_top" / "acq_top_feed_points.toml")
        means = read_clock_means(handoff / "clock_means.txt")
        clock_rows = [row for level in LEVELS
                      for row in port_clock_rows(level, handoff / level / f"{level}_port_clocks.txt")]
        power_rows = [power_row(handoff / "signoff" / f"{run}.json") for run in args.signoff_runs]
    except (OSError, ValueError, AttributeError, KeyError) as error:
        print(f"integration tables: FAIL, {error}")
        return 1
    print(f"integration tables: read {', '.join(LEVELS)} from {handoff}")

    lines = [f".. Generated by flow/handoff/integration_tables.py from the hand-off of run {args.run}; make handoff checks it.", ""]
    lines.append(".. |layout_run| replace:: " + args.run)
    lines.append("")

    # outline
    outline_rows = []
    for level in LEVELS:
        die, core = layouts[level]["die"], layouts[level]["core"]
        width, height = die[2] - die[0], die[3] - die[1]
        edges = sorted({edge_of(pin["box"], die) for pin in layouts[level]["pins"] if pin["use"] == "SIGNAL"})
        outline_rows.append([f"``{level}``", f"{um(width)} x {um(height)}",
                             f"{um(core[2] - core[0])} x {um(core[3] - core[1])}",
                             f"{width / height:.2f}:1", " and ".join(edges)])
    lines += list_table("outline-table", ["level", "die (um)", "core (um)", "aspect", "signal pin edges"], outline_rows)

    # partition places
    place_rows = []
    order = ("u_accum_nw", "u_accum_ne", "u_accum_sw", "u_accum_se")
    orient = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
    for number, name in enumerate(order):
        if name not in layouts["acq_top"]["places"]:
            print(f"integration tables: FAIL, {name} is not placed in the top")
            return 1
        x, y, orientation = layouts["acq_top"]["places"][name]
        place_rows.append([f"``{name}``", str(number), f"({um(x)}, {um(y)})", orient.get(orientation, orientation)])
    lines += list_table("places-table", ["instance", "number in ``report_data``", "lower left corner (um)", "orientation"], place_rows)

    # pins of each level
    for level in LEVELS:
        axis = "y (um)" if level == "acq_top" else "x (um)"
        lines += list_table(f"pins-{level}-table", ["port", "width", "edge", "layer", axis], port_rows(layouts[level]))

    # supply pins and feed points
    lines += list_table("supply-table", ["level", "net", "straps", "layer", "width (um)", "y extent (um)"],
                        [row for level in LEVELS for row in supply_rows(level, layouts[level])])
    lines += list_table("feed-table", ["item", "value"], [
        ["bump plan", header],
        ["feed points on VDD", str(feeds["VDD"])],
        ["feed points on VSS", str(feeds["VSS"])],
        ["first VDD feed point", f"{first_feed[0]} at ({first_feed[1]}, {first_feed[2]}) um"]])

    # clock arrivals
    lines += list_table("port-clocks-table", ["level, clock", "port registers", "SS latest (ps)", "SS mean (ps)",
                         "SS skew from the mean (ps)", "FF earliest (ps)", "FF mean (ps)"], clock_rows)
    mean_rows = []
    for level in LEVELS:
        for clock in CLOCKS:
            try:
                mean_rows.append([f"``{level}``, ``{clock}``"] + [f"{means[(level, tag, clock)]:.1f}" for tag, _ in CORNERS])
            except KeyError as missing:
                print(f"integration tables: FAIL, no clock mean for {missing}")
                return 1
    lines += list_table("clock-means-table", ["level, clock", "SS (ps)", "TT (ps)", "FF (ps)"], mean_rows)

    # power and IR drop
    if power_rows:
        lines += list_table("power-table", ["level", "activity", "power (mW)", "drop VDD", "drop VSS", "limit", "sign-off run"],
                            power_rows)

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines).rstrip() + "\n")
    print(f"integration tables: wrote {args.output}, {len(lines)} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
