#!/usr/bin/env python3
"""Print a digest of everything one flow stage reads.

The digest covers the stage's flow variables (from the flow's vars.sh, sorted
into stages by the flow's variables.yaml), the contents of every file in the
checkout that those variables name, the extra files given on the command
line, and the digests or results of the stages before. make reruns a stage
only when this digest changes.
"""

import argparse
import hashlib
import os
import re
import shlex
import sys

import yaml

# Flow stages that each make stage covers
STAGES = {
    "synth": {"synth"},
    "floorplan": {"floorplan"},
    "place": {"place"},
    "cts": {"cts"},
    "route": {"grt", "route"},
    "final": {"final"},
    "eco": {"grt", "route", "final"},
    "clock": {"grt", "route", "final"},
    "closing": {"grt", "route", "final"},
}

# Steps named by the PRE_ and POST_ hooks
HOOK_STAGES = {
    "SYNTH": "synth",
    "FLOORPLAN": "floorplan",
    "MACRO_PLACE": "floorplan",
    "TAPCELL": "floorplan",
    "PDN": "floorplan",
    "GLOBAL_PLACE_SKIP_IO": "place",
    "IO_PLACEMENT": "place",
    "GLOBAL_PLACE": "place",
    "RESIZE": "place",
    "DETAIL_PLACE": "place",
    "CTS": "cts",
    "GLOBAL_ROUTE": "grt",
    "DETAIL_ROUTE": "route",
    "FILLCELL": "route",
    "DENSITY_FILL": "final",
    "FINAL_REPORT": "final",
}

# Flow variables that variables.yaml leaves without a stage
OTHER_STAGES = {
    "YOSYS_DEPENDENCIES": "synth",
    "SYNTH_SCRIPT": "synth",
    "SDC_FILE_CLOCK_PERIOD": "synth",
    "SLEW_MARGIN": "place",
    "CAP_MARGIN": "place",
    "OR_SEED": "route",
    "CDL_FILE": "final",
    "GDS_FINAL_FILE": "final",
    "GDS_MERGED_FILE": "final",
    "GDSOAS_FILES": "final",
    "ADDITIONAL_GDSOAS": "final",
    "WRAPPED_GDSOAS": "final",
    "SEAL_GDSOAS": "final",
    "STREAM_SYSTEM": "final",
    "STREAM_SYSTEM_EXT": "final",
}

# Variables that follow the results folder or the command line, not the
# inputs. The configuration file itself is covered by its variables.
IGNORED = {"RESULTS_ODB", "RESULTS_DEF", "RESULTS_GDS", "RESULTS_OAS", "RESULTS_V", "DESIGN_CONFIG", "CONFIG"}


def read_vars(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            words = shlex.split(line, comments=True)
            if len(words) != 2 or words[0] != "export" or "=" not in words[1]:
                continue
            name, value = words[1].split("=", 1)
            values[name] = value
    if not values:
        sys.exit(f"stage_digest: no variables in {path}")
    return values


def stages_of(name, table):
    hook = re.fullmatch(r"(?:PRE|POST)_(\w+)_TCL", name)
    if hook and hook.group(1) in HOOK_STAGES:
        return {HOOK_STAGES[hook.group(1)]}
    if name in OTHER_STAGES:
        return {OTHER_STAGES[name]}
    stages = table.get(name, {}).get("stages")
    if not stages or "All stages" in stages:
        return None
    return set(stages)


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, choices=sorted(STAGES))
    parser.add_argument("--vars", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--explain", action="store_true", help="list what the digest covers")
    args = parser.parse_args()

    root = os.path.realpath(args.root) + os.sep

    # The checkout's own path is left out, so that two checkouts of one
    # commit give equal digests
    prefixes = sorted({os.path.abspath(args.root), os.path.realpath(args.root)}, key=len, reverse=True)

    def relative(text):
        for prefix in prefixes:
            text = re.sub(re.escape(prefix) + r"(?=/|\s|$)", "$ROOT", text)
        return text
    table = yaml.safe_load(open(os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")))
    values = read_vars(args.vars)
    lines = []

    # Variables and the checkout's files that they name
    for name in sorted(values):
        stages = stages_of(name, table)
        if name in IGNORED or not name.isidentifier():
            continue
        if stages is not None and not stages & STAGES[args.stage]:
            continue
        lines.append(f"var {name}={relative(values[name])}")
        for word in values[name].split():
            path = os.path.realpath(word)
            if os.path.isfile(path) and path.startswith(root):
                lines.append(f"file {relative(word)} {file_digest(path)}")

    # Scripts that the hooks source, and earlier results
    for word in args.files:
        if not os.path.isfile(word):
            sys.exit(f"stage_digest: {word} does not exist")
        lines.append(f"file {relative(os.path.abspath(word))} {file_digest(word)}")

    if args.explain:
        print("\n".join(lines))
    else:
        print(hashlib.sha256("\n".join(lines).encode()).hexdigest())


if __name__ == "__main__":
    main()
