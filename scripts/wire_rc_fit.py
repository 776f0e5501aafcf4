#!/usr/bin/env python3
"""Wire resistance and capacitance per layer, fitted from a routed database and its extraction."""

import argparse
import math
import os
import re
import shlex
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
LIBERTY = PLATFORM / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
FIT_METALS = ["Metal2", "Metal3", "Metal4", "Metal5"]
FIT_CUTS = ["Via1", "Via2", "Via3", "Via4"]


class Fail(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# Routed length per layer
# Runs inside openroad -python. Each path shape ends at its point, so a
# segment runs from the previous point of its path, and a via shape adds a
# cut without length.
def dump_wires(odb_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    with open(out_path, "w") as out:
        out.write("dbu\t%d\n" % block.getDbUnitsPerMicron())
        out.write("\t".join(["net", "type", "pins", "length"] + METALS + CUTS) + "\n")
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            lengths = dict.fromkeys(METALS, 0)
            cuts = dict.fromkeys(CUTS, 0)
            wire = net.getWire()
            total = 0
            if wire is not None:
                total = wire.getLength()
                paths = odb.dbWirePathItr()
                paths.begin(wire)
                path = odb.dbWirePath()
                shape = odb.dbWirePathShape()
                while paths.getNextPath(path):
                    previous = path.point
                    while paths.getNextShape(shape):
                        if shape.shape.isVia():
                            via = shape.shape.getTechVia() or shape.shape.getVia()
                            cuts[via.getBottomLayer().getUpperLayer().getName()] += 1
                        else:
                            lengths[shape.layer.getName()] += abs(shape.point.x() - previous.x()) + abs(shape.point.y() - previous.y())
                        previous = shape.point
            pins = len(net.getITerms()) + len(net.getBTerms())
            row = [plain(net.getName()), net.getSigType(), str(pins), str(total)]
            row += [str(lengths[name]) for name in METALS] + [str(cuts[name]) for name in CUTS]
            out.write("\t".join(row) + "\n")


def openroad(args, env=None):
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1"] + args
    result = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise Fail("openroad failed (%d):\n%s" % (result.returncode, result.stdout[-3000:]))
    return result.stdout


def read_wires(path):
    nets = {}
    with open(path) as table:
        dbu = int(table.readline().split()[1])
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                raise Fail("unparsed line in the wire table: %r" % line)
            row = dict(zip(header, words))
            nets[row["net"]] = {
                "clock": row["type"] == "CLOCK",
                "pins": int(row["pins"]),
                "length": int(row["length"]) / dbu,
                "layers": {name: int(row[name]) / dbu for name in METALS},
                "cuts": {name: int(row[name]) for name in CUTS},
            }
    return nets


# Steiner length of the placement estimate
# With one unit of capacitance per micron the estimate's net capacitance in
# pF is the length that estimate_parasitics -placement gives the net.
STEINER_TCL = r"""
read_db $::env(FIT_ODB)
read_liberty $::env(FIT_LIBERTY)
set_wire_rc -signal -resistance 1.0 -capacitance 1.0
set_wire_rc -clock -resistance 1.0 -capacitance 1.0
estimate_parasitics -placement -spef_file $::env(FIT_STEINER)
"""


def read_spef(path):
    nets = {}
    names = {}
    scale_c = scale_r = None
    in_map = False
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale_c = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale_r = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = plain(name.strip())
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                net = {"c": float(words[2]) * scale_c, "ground": 0.0, "r": 0.0}
                nets[plain(names.get(words[1], words[1]))] = net
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CONN"):
                section = None
            elif section == "cap":
                words = line.split()
                if len(words) == 3:
                    net["ground"] += float(words[2]) * scale_c
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    net["r"] += float(words[3]) * scale_r
    if scale_c is None or scale_r is None:
        raise Fail("%s has no C_UNIT or R_UNIT line" % path)
    return nets, scale_c


# Least squares through the origin, with the quality of the fit
def fit(rows, columns, target):
    import numpy

    matrix = numpy.array([[row[name] for name in columns] for row in rows], dtype=float)
    values = numpy.array([row[target] for row in rows], dtype=float)
    used = [i for i, name in enumerate(columns) if matrix[:, i].any()]
    solution = numpy.zeros(len(columns))
    if used:
        solution[used] = numpy.linalg.lstsq(matrix[:, used], values, rcond=None)[0]
    predicted = matrix @ solution
    residual = values - predicted
    total = ((values - values.mean()) ** 2).sum()
    relative = numpy.abs(residual[values > 0]) / values[values > 0]
    quality = {
        "nets": len(rows),
        "r2": 1 - (residual ** 2).sum() / total if total > 0 else float("nan"),
        "rms_pct": 100 * math.sqrt((residual ** 2).mean()) / values.mean(),
        "median_pct": 100 * float(numpy.median(relative)) if len(relative) else float("nan"),
        "sum_pct": 100 * (predicted.sum() / values.sum() - 1),
    }
    return dict(zip(columns, solution)), quality


def quality_text(quality):
    return "%d nets, R2 %.4f, rms %.1f%% of the mean, median |error| %.1f%%, sum %+.2f%%" % (
        quality["nets"], quality["r2"], quality["rms_pct"], quality["median_pct"], quality["sum_pct"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--spef", required=True, action="append", help="CORNER=FILE, an extraction of that database")
    parser.add_argument("--corner", default="slow", help="corner written to the Tcl file")
    parser.add_argument("--run", required=True, help="name of the run that made the database")
    parser.add_argument("--work", help="folder for the wire tables (default: a temporary one)")
    parser.add_argument("--out", help="Tcl file of set_layer_rc and set_wire_rc")
    args = parser.parse_args()
    command = "python3 scripts/wire_rc_fit.py " + " ".join(shlex.quote(word) for word in sys.argv[1:])

    work = Path(args.work) if args.work else Path(tempfile.mkdtemp(prefix="wire_rc_"))
    work.mkdir(parents=True, exist_ok=True)
    wires = work / "wires.tsv"
    steiner = work / "steiner.spef"
    if not wires.exists():
        env = dict(os.environ, FIT_DUMP_ODB=str(args.odb), FIT_DUMP_OUT=str(wires) + ".part")
        openroad(["-python", str(Path(__file__).resolve())], env)
        os.replace(str(wires) + ".part", wires)
    if not steiner.exists():
        script = work / "steiner.tcl"
        script.write_text(STEINER_TCL)
        env = dict(os.environ, FIT_ODB=str(args.odb), FIT_LIBERTY=str(LIBERTY), FIT_STEINER=str(steiner) + ".part")
        openroad([str(script)], env)
        os.replace(str(steiner) + ".part", steiner)

    nets = read_wires(wires)
    estimate, _ = read_spef(steiner)
    for name, net in nets.items():
        net["steiner"] = estimate[name]["c"] if name in estimate else 0.0

    # Nets of each class with wires and a load
    classes = {"signal": [], "clock": []}
    corners = {}
    for item in args.spef:
        corner, path = item.split("=", 1)
        extracted, scale = read_spef(path)
        missing = [name for name, net in nets.items() if net["length"] > 0 and name not in extracted]
        extra = [name for name in extracted if name not in nets]
        if missing or extra:
            raise Fail("%s does not match the database: %d routed nets missing, %d unknown nets (%s)" % (
                path, len(missing), len(extra), ", ".join((missing + extra)[:5])))
        rows = {"signal": [], "clock": []}
        for name, net in nets.items():
            if net["length"] <= 0 or net["pins"] < 2:
                continue
            row = dict(net["layers"], **net["cuts"])
            row.update(c=extracted[name]["c"], r=extracted[name]["r"], routed=sum(net["layers"].values()),
                       steiner=net["steiner"], pins=net["pins"], one=1.0)
            row["trunk"] = net["clock"] and name.startswith("clknet_") and "_leaf_" not in name
            rows["clock" if net["clock"] else "signal"].append(row)
        corners[corner] = (scale, rows)

    report = []
    results = {}
    for corner, (scale, rows) in corners.items():
        report.append("corner %s (C_UNIT %g)" % (corner, scale))
        for kind, members in rows.items():
            if not members:
                raise Fail("no routed %s nets" % kind)
            length = {name: sum(row[name] for row in members) for name in METALS}
            routed = sum(length.values())
            share = ", ".join("%s %.1f%%" % (name, 100 * length[name] / routed) for name in METALS if length[name])
            steiner = sum(row["steiner"] for row in members)
            report.append("  %s: %d nets, routed %.0f um (%s), routed/Steiner %.3f" % (
                kind, len(members), routed, share, routed / steiner if steiner else float("nan")))
            if kind == "clock":
                trunks = [row for row in members if row["trunk"]]
                trunk_length = {name: sum(row[name] for row in trunks) for name in METALS}
                report.append("    of which tree nets above the leaves: %d nets, routed %.0f um (%s)" % (
                    len(trunks), sum(trunk_length.values()), ", ".join(
                        "%s %.0f um" % (name, trunk_length[name]) for name in METALS if trunk_length[name])))
            layer_c, layer_c_quality = fit(members, FIT_METALS, "c")
            layer_c_pin, layer_c_pin_quality = fit(members, FIT_METALS + ["pins"], "c")
            layer_r, layer_r_quality = fit(members, FIT_METALS + FIT_CUTS, "r")
            via_r, via_r_quality = fit([dict(row, cuts=sum(row[name] for name in FIT_CUTS)) for row in members],
                                       FIT_METALS + ["cuts"], "r")
            routed_c, routed_c_quality = fit(members, ["routed"], "c")
            routed_r, routed_r_quality = fit(members, ["routed"], "r")
            steiner_c, steiner_c_quality = fit(members, ["steiner"], "c")
            steiner_r, steiner_r_quality = fit(members, ["steiner"], "r")
            steiner_r_pin, steiner_r_pin_quality = fit(members, ["steiner", "pins"], "r")
            report.append("    C per layer (fF/um): %s" % ", ".join(
                "%s %.4f" % (name, 1e3 * layer_c[name]) for name in FIT_METALS))
            report.append("      %s" % quality_text(layer_c_quality))
            report.append("    C per layer with a term per pin (fF/um, fF): %s, pin %.4f" % (", ".join(
                "%s %.4f" % (name, 1e3 * layer_c_pin[name]) for name in FIT_METALS), 1e3 * layer_c_pin["pins"]))
            report.append("      %s" % quality_text(layer_c_pin_quality))
            report.append("    R per layer and via (ohm/um, ohm): %s" % ", ".join(
                "%s %.4f" % (name, layer_r[name]) for name in FIT_METALS + FIT_CUTS))
            report.append("      %s" % quality_text(layer_r_quality))
            report.append("    R per layer, one via value (ohm/um, ohm): %s, via %.3f" % (", ".join(
                "%s %.4f" % (name, via_r[name]) for name in FIT_METALS), via_r["cuts"]))
            report.append("      %s" % quality_text(via_r_quality))
            report.append("    per um routed: C %.4f fF/um (%s)" % (1e3 * routed_c["routed"], quality_text(routed_c_quality)))
            report.append("    per um routed: R %.4f ohm/um (%s)" % (routed_r["routed"], quality_text(routed_r_quality)))
            report.append("    per um of Steiner estimate: C %.4f fF/um (%s)" % (1e3 * steiner_c["steiner"], quality_text(steiner_c_quality)))
            report.append("    per um of Steiner estimate: R %.4f ohm/um (%s)" % (steiner_r["steiner"], quality_text(steiner_r_quality)))
            report.append("    per um of Steiner estimate with a term per pin: R %.4f ohm/um, pin %.2f ohm (%s)" % (
                steiner_r_pin["steiner"], steiner_r_pin["pins"], quality_text(steiner_r_pin_quality)))
            results[corner, kind] = {"layer_c": layer_c, "layer_r": layer_r, "via_r": via_r,
                                     "steiner_c": steiner_c["steiner"], "steiner_r": steiner_r["steiner"],
                                     "steiner_r_pin": steiner_r_pin}
    print("\n".join(report))

    if not args.out:
        return
    if (args.corner, "signal") not in results:
        raise Fail("no extraction given for the %s corner" % args.corner)
    signal = results[args.corner, "signal"]
    clock = results[args.corner, "clock"]

    # Per-layer values come from signal nets, which use every layer. Vias
    # take the one value fitted over all cuts, because the router's stacks
    # tie the counts of the single cut layers together.
    lines = [
        "# Generated by %s from run %s (%s, %s); do not edit" % (command, args.run, args.odb, dict(
            item.split("=", 1) for item in args.spef)[args.corner]),
        "",
        "# Layers, %s corner, from signal nets" % args.corner,
    ]
    for name in FIT_METALS:
        lines.append("set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" % (
            name, 1e-3 * signal["via_r"][name], signal["layer_c"][name]))
    lines.append("")
    lines.append("# Vias")
    for name in FIT_CUTS:
        lines.append("set_layer_rc -via %s -resistance %.5E" % (name, 1e-3 * signal["via_r"]["cuts"]))
    lines += [
        "",
        "# Placement estimate",
        "# Per micron of the estimate's Steiner length, so the router's detours and",
        "# the vias along the route are included. The via stacks at the pins",
        "# (about 36 ohm a pin) are left out, because the estimate has no term for",
        "# them and they add almost no delay.",
        "set_wire_rc -signal -resistance %.5E -capacitance %.5E" % (
            1e-3 * signal["steiner_r_pin"]["steiner"], signal["steiner_c"]),
        "set_wire_rc -clock -resistance %.5E -capacitance %.5E" % (
            1e-3 * clock["steiner_r_pin"]["steiner"], clock["steiner_c"]),
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("wrote %s" % args.out)


if __name__ == "__main__":
    if os.environ.get("FIT_DUMP_ODB"):
        dump_wires(os.environ["FIT_DUMP_ODB"], os.environ["FIT_DUMP_OUT"])
    else:
        try:
            main()
        except Fail as error:
            sys.exit("wire_rc_fit: %s" % error)
