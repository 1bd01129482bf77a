#!/usr/bin/env python3
# Sign-off reports for the hand-off
import argparse
import hashlib
import json
import shutil
import tomllib
import sys
from pathlib import Path


def digest(path):
    hasher = hashlib.sha256()
    with path.open("rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def config_def(path):
    """The layout DEF that a sign-off configuration names, through its includes."""
    config = tomllib.loads(path.read_text())
    if "def" in config.get("files", {}):
        return config["files"]["def"]
    for included in ([config["include"]] if isinstance(config.get("include"), str) else config.get("include", [])):
        found = config_def(Path(included))
        if found:
            return found
    return None


def gather(signoff, handoff, run):
    source = signoff / run / "report.json"
    if not source.is_file():
        raise ValueError(f"no report {source}; signoff run signoff/{run}.toml writes it")
    report = json.loads(source.read_text())
    if report.get("name") != run:
        raise ValueError(f"{source} is the report of {report.get('name')}, not of {run}")
    level = report["top"]
    layout = handoff / level / f"{level}.def"
    if not layout.is_file():
        raise ValueError(f"{run} signs off {level}, which the hand-off lacks ({layout})")

    # check that the run read the hand-off's layout, which is the DEF of its configuration's files;
    # an ECO's run also reads the start layout of its frozen table
    signed_path = config_def(Path("signoff") / f"{run}.toml")
    signed = [value for path, value in report["inputs"].items() if path == signed_path]
    if len(signed) != 1:
        raise ValueError(f"{source} names {len(signed)} inputs {signed_path}, where one was expected")
    if signed[0] != digest(layout):
        raise ValueError(f"{run} signed off another layout of {level} than {layout}")

    target = handoff / "signoff" / f"{run}.json"
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)
    return f"{run} ({report['verdict']}) read {level}.def of the hand-off, copied to {target}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, type=Path, help="folder of the sign-off runs")
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--runs", required=True, nargs="+")
    args = parser.parse_args()
    for run in args.runs:
        try:
            print(f"signoff reports: {gather(args.signoff, args.handoff, run)}")
        except (OSError, ValueError, KeyError) as error:
            print(f"signoff reports: FAIL, {error}")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
