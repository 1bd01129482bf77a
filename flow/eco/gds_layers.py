#!/usr/bin/env python3
# Layer-by-layer comparison of two GDS files

import argparse
import re
import sys

import klayout.db as db

def layer_names(path):
    """Names of the GDS layers from a KLayout layer properties file."""
    names = {}
    text = open(path).read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        match = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)", name)
        if match:
            layer, datatype, label, purpose = match.groups()
            names[(int(layer), int(datatype))] = label if purpose == "drawing" else f"{label}.{purpose}"
    return names


def regions(layout, store):
    top = layout.top_cell()
    result = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        result[(info.layer, info.datatype)] = db.Region(top.begin_shapes_rec(index), store)
    return result


def main():
    parser = argparse.ArgumentParser(description="Lists the layers on which two GDS files differ.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties of the kit")
    args = parser.parse_args()
    names = layer_names(args.layers)

    layouts = []
    for path in (args.base, args.changed):
        layout = db.Layout()
        layout.read(path)
        print(f"gds layers: read {path}, top cell {layout.top_cell().name}", flush=True)
        layouts.append(layout)
    if layouts[0].dbu != layouts[1].dbu:
        sys.exit("gds layers: the two files have different database units")
    store = db.DeepShapeStore()
    base, changed = regions(layouts[0], store), regions(layouts[1], store)

    lines = []
    differing = []
    for key in sorted(set(base) | set(changed)):
        empty = db.Region()
        first, second = base.get(key, empty), changed.get(key, empty)
        difference = first ^ second
        count = difference.count()
        area = difference.area() * layouts[0].dbu ** 2
        name = names.get(key, "")
        lines.append(f"{key[0]:3d}/{key[1]:<3d} {name:8s} {'differs' if count else 'same':8s} "
                     f"{count:8d} polygons {area:12.4f} um2")
        print(f"gds layers: {lines[-1]}", flush=True)
        if count:
            differing.append(name or f"{key[0]}/{key[1]}")
    with open(args.output, "w") as handle:
        handle.write(f"# {args.changed} against {args.base}, written by flow/eco/gds_layers.py\n")
        handle.write("\n".join(lines) + "\n")
        handle.write(f"changed layers: {' '.join(differing) if differing else 'none'}\n")
    print(f"gds layers: changed layers: {' '.join(differing) if differing else 'none'}")


if __name__ == "__main__":
    main()
