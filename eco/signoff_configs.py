#!/usr/bin/env python3
"""Write the release 1.1 sign-off configurations and design descriptions from those of release 1.0.

Each ECO configuration is its level's configuration with the release 1.1 design description,
the ECO's files and views, and a [frozen] table whose start is release 1.0's final layout. The
partition's except list is the start cells that the ECO stage removed or moved, as its
eco_changes.txt lists them; the goals are the ECO's own counts as derived in the release record
(runs/19_release_1_1.rst). The output says that it is generated, and by what.

    eco/signoff_configs.py --changes build/eco/acq_accum/eco_changes.txt --goals eco/goals.txt [--check]
"""

import argparse
import json
import re
import sys

# The release 1.1 sources are the copies that make eco-sources patches under build/eco/src.
ECO_SOURCES = "build/eco/src"
NEW_TESTS = ["+test=threshold_zero", "+test=saturated", "+test=threshold_one", "+test=threshold_restore"]
# The sign-off bench takes at most 12 runs, and each level has 12 in release 1.0: the release 1.1
# description keeps eight of them beside the four new tests, and these four run only in
# make eco-check (the regression of release 1.0's tests on release 1.1).
LEFT_TO_ECO_CHECK = {
    "acq_accum": ["+test=halfword", "+test=dwell_one", "+test=dwell_max", "+test=ring_reset"],
    # ready is kept in place of bist_traffic: it kills a mutant of the hit arbiter that no other
    # run of the twelve kills (runs/19_release_1_1.rst)
    "acq_top": ["+test=ring_reset", "+test=bist_traffic", "+test=bist_idle", "+test=underrun"],
}

LEVELS = {
    "acq_accum": {
        "design": ("designs/acq_accum.json", "designs/acq_accum_eco.json"),
        "files": {
            'synth = "build/acq_accum/synth/acq_accum.v"': 'synth = "build/eco/acq_accum/synth/acq_accum.v"',
            'def = "build/acq_accum/final.def"': 'def = "build/eco/acq_accum/final.def"',
            'gds = "build/acq_accum/final.gds"': 'gds = "build/eco/acq_accum/final.gds"',
        },
        "start": "build/acq_accum/final.def",
        "keep": ["placement", "pins", "outline"],
    },
    "acq_top": {
        "design": ("design.json", "designs/acq_top_eco.json"),
        "files": {
            'partition = "build/acq_accum/views"': 'partition = "build/eco/acq_accum/views"',
            'def = "build/acq_top/final.def"': 'def = "build/eco/acq_top/final.def"',
            'gds = "build/acq_top/final.gds"': 'gds = "build/eco/acq_top/final.gds"',
            'report = "build/signoff/acq_accum/report.json"': 'report = "build/signoff/acq_accum_eco/report.json"',
            'gds = "build/acq_accum/final.gds"': 'gds = "build/eco/acq_accum/final.gds"',
        },
        "start": "build/acq_top/final.def",
        "keep": ["netlist", "placement", "pins", "outline"],
    },
}


def read_changes(path):
    changes = {"removed_cell": [], "moved_cell": [], "resized_cell": []}
    counts = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"signoff_configs: unread line in {path}: {line.strip()}")
        key, value = fields
        if key in changes:
            changes[key].append(value)
        elif key in ("added", "removed", "moved", "resized", "rerouted"):
            counts[key] = int(value)
        else:
            sys.exit(f"signoff_configs: unread line in {path}: {line.strip()}")
    if len(changes["removed_cell"]) != counts.get("removed") or len(changes["moved_cell"]) != counts.get("moved"):
        sys.exit(f"signoff_configs: {path} does not list as many cells as it counts")
    return changes


def read_goals(path):
    """Goals by level: lines 'LEVEL FIGURE max|value NUMBER # derivation'."""
    goals = {}
    for line in open(path):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 4 or fields[2] not in ("max", "min", "value"):
            sys.exit(f"signoff_configs: unread goal line in {path}: {line.strip()}")
        goals.setdefault(fields[0], []).append((fields[1], fields[2], fields[3], line.split("#", 1)[1].strip() if "#" in line else ""))
    return goals


def toml_list(names, indent="  "):
    return "[\n" + "".join(f'{indent}"{name}",\n' for name in names) + "]"


def config(level, changes, goals):
    spec = LEVELS[level]
    source = f"signoff/{level}.toml"
    text = open(source).read()
    old_design, new_design = spec["design"]
    text, count = re.subn(rf'^design = "{re.escape(old_design)}"$', f'design = "{new_design}"', text, flags=re.M)
    if count != 1:
        sys.exit(f"signoff_configs: {source} has no line design = \"{old_design}\"")
    for old, new in spec["files"].items():
        if text.count(old) != 1:
            sys.exit(f"signoff_configs: {source} has {text.count(old)} lines {old}, not one")
        text = text.replace(old, new)
    lines = text.split("\n")
    while lines and lines[0].startswith("#"):
        lines.pop(0)
    header = [
        f"# Release 1.1 {'partition' if level == 'acq_accum' else 'top'} sign-off: the functional ECO on release 1.0's final layout",
        f"# Generated by eco/signoff_configs.py from {source}"
        + (" and the ECO stage's build/eco/acq_accum/eco_changes.txt" if level == "acq_accum" else "")
        + ", with the goals of eco/goals.txt; make eco-signoff-configs writes it again.",
    ]
    body = "\n".join(lines).rstrip("\n")
    frozen = ["", "# The ECO starts from release 1.0's final layout and keeps what the list names.", "[frozen]",
              f'start = "{spec["start"]}"', "keep = [" + ", ".join(f'"{item}"' for item in spec["keep"]) + "]"]
    if level == "acq_accum":
        # fillers and decaps are no cells of the design for the check, so those that gave way
        # to the new cells need no entry
        excepted = sorted(name for name in set(changes["removed_cell"]) | set(changes["moved_cell"])
                          if not name.startswith(("FILLER_", "ECO_FILLER_")))
        if excepted:
            frozen.append(f"# {len(excepted)} start cells that the ECO removed as dead or moved once resized")
            frozen.append("except = " + toml_list(excepted))
            frozen.append('reason = "the cells listed are gates that the sweep removed as dead, or that the timing '
                          'repair resized and the legalizer then moved; every other start cell stays locked"')
        else:
            frozen.append('reason = "the ECO adds a register, its input gates, eight gates and their buffers, and '
                          'places them with every start cell locked; it removes and moves none"')
    else:
        frozen.append('reason = "the top keeps its own cells, places, pins and outline; only the partition inside changes"')
    parts = header + [body] + frozen
    if goals.get(level):
        parts.append("")
        parts.append("# The ECO's own targets, derived in runs/19_release_1_1.rst")
        for figure, kind, value, derivation in goals[level]:
            if derivation:
                parts.append(f"# {figure}: {derivation}")
            parts += ["[[goal]]", f'figure = "{figure}"', f"{kind} = {value}", ""]
    return "\n".join(parts).rstrip("\n") + "\n"


def design(level):
    """The release 1.1 design description: release 1.0's, with the patched copies of the sources,
    bench, model and cases, and the new tests."""
    old, new = LEVELS[level]["design"]
    data = json.load(open(old))

    def moved(path):
        return f"{ECO_SOURCES}/{path}"

    data["files"] = [moved(path) for path in data["files"]]
    data["bench"]["files"] = [moved(path) for path in data["bench"]["files"]]
    data["bench"]["data"] = [moved(path) for path in data["bench"]["data"]]
    kept = [run for run in data["bench"]["plusargs"] if run not in LEFT_TO_ECO_CHECK[level]]
    if len(kept) != len(data["bench"]["plusargs"]) - len(LEFT_TO_ECO_CHECK[level]):
        sys.exit(f"signoff_configs: {old} lacks a run of {LEFT_TO_ECO_CHECK[level]}")
    data["bench"]["plusargs"] = kept + NEW_TESTS
    if data["bench"]["data"] != []:
        # the bench runs from the project's root and reads its cases from the patched copy
        data["bench"]["plusargs"] = [f"{run} +cases={ECO_SOURCES}/tests/cases" for run in data["bench"]["plusargs"]]
    data["model"] = moved(data["model"])
    return new, json.dumps(data, indent=1) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--changes", required=True, help="the partition ECO stage's eco_changes.txt")
    parser.add_argument("--goals", required=True, help="eco/goals.txt")
    parser.add_argument("--out", default="signoff", help="folder of the written files; signoff writes the "
                        "configurations to signoff/ and the design descriptions to designs/")
    parser.add_argument("--check", action="store_true", help="compare with the committed files, write nothing")
    args = parser.parse_args()
    changes = read_changes(args.changes)
    goals = read_goals(args.goals)
    status = 0
    outputs = []
    for level in LEVELS:
        outputs.append((f"signoff/{level}_eco.toml", config(level, changes, goals)))
        outputs.append(design(level))
    for committed_path, text in outputs:
        path = committed_path if args.out == "signoff" else f"{args.out}/{committed_path.split('/')[-1]}"
        if args.check:
            try:
                committed = open(committed_path).read()
            except FileNotFoundError:
                committed = None
            if committed != text:
                print(f"signoff_configs: FAIL, {committed_path} differs from what the ECO gives "
                      "(make eco-signoff-configs writes it)")
                status = 1
            else:
                print(f"signoff_configs: pass, {committed_path} equals what the ECO gives")
        else:
            open(path, "w").write(text)
            print(f"signoff_configs: wrote {path}")
    sys.exit(status)


if __name__ == "__main__":
    main()
