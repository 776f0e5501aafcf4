#!/usr/bin/env python3
"""Wire resistance and capacitance per layer for the global router's estimate,
fitted from a routed database's global routes and its extraction.

The flow's repair at global route times the design with
estimate_parasitics -global_routing, which lays each layer's RC on the
global router's segments. The platform's values are an average over other
designs (Metal5 at 0.086 fF/um, where this block's extraction gives about
0.2 at the slow corner), so on long nets the estimate is optimistic and the
routed base misses where the flow read closure. This script measures each
net's global-route length on each layer (one estimate a layer, with unit
capacitance on that layer alone), fits per-layer capacitance and resistance
to sign-off's extraction of the same database at each corner (the SPEF files
carry the corner's capacitance scale), and writes set_layer_rc lines by
corner for the global-route stage.
"""

import argparse
import os
import re
import shlex
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from wire_rc_fit import Fail, fit, openroad, plain, quality_text, read_spef  # noqa: E402

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
LIBERTY = PLATFORM / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
ALL_METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FIT_METALS = ["Metal2", "Metal3", "Metal4", "Metal5"]

# One estimate with unit capacitance (1 pF/um) on one layer and next to
# none elsewhere: each net's capacitance in the SPEF is then its global-route
# length on that layer, in um.
LENGTH_TCL = r"""
read_db $::env(FIT_ODB)
read_liberty $::env(FIT_LIBERTY)
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      read_liberty $::env(FIT_SRAM_LIB)/[$master getName]_slow_1p08V_125C.lib
    }
  }
}
if {![grt::have_routes]} {
  error "grt_rc_fit: $::env(FIT_ODB) holds no global routes"
}
foreach layer {%(metals)s} {
  set c 1e-12
  if {$layer eq $::env(FIT_LAYER)} {
    set c 1.0
  }
  set_layer_rc -layer $layer -resistance 1e-12 -capacitance $c
}
set_wire_rc -signal -resistance 1e-12 -capacitance 1e-12
set_wire_rc -clock -resistance 1e-12 -capacitance 1e-12
estimate_parasitics -global_routing -spef_file $::env(FIT_OUT)
""" % {"metals": " ".join(ALL_METALS)}


def platform_resistance():
    """Each layer's resistance (kohm/um) from the platform's setRC.tcl."""
    values = {}
    for line in (PLATFORM / "setRC.tcl").read_text().splitlines():
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    missing = [m for m in FIT_METALS if m not in values]
    if missing:
        raise Fail("no resistance for %s in %s" % (", ".join(missing), PLATFORM / "setRC.tcl"))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="routed database that keeps its global routes (5_route.odb)")
    parser.add_argument("--spef", required=True, action="append",
                        help="CORNER=FILE, sign-off's scaled extraction of that database at the corner")
    parser.add_argument("--run", required=True, help="name of the run that made the database")
    parser.add_argument("--work", help="folder for the length tables (default: a temporary one)")
    parser.add_argument("--out", help="Tcl file of set_layer_rc lines by corner")
    args = parser.parse_args()
    command = "python3 scripts/grt_rc_fit.py " + " ".join(shlex.quote(word) for word in sys.argv[1:])

    work = Path(args.work) if args.work else Path(tempfile.mkdtemp(prefix="grt_rc_"))
    work.mkdir(parents=True, exist_ok=True)
    lengths = {}
    for layer in ALL_METALS:
        spef = work / ("grt_%s.spef" % layer)
        if not spef.exists():
            script = work / "grt_length.tcl"
            script.write_text(LENGTH_TCL)
            env = dict(os.environ, FIT_ODB=str(args.odb), FIT_LIBERTY=str(LIBERTY),
                       FIT_SRAM_LIB=str(PDK / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"),
                       FIT_LAYER=layer, FIT_OUT=str(spef) + ".part")
            openroad([str(script)], env)
            os.replace(str(spef) + ".part", spef)
        estimate, _ = read_spef(spef)
        if not estimate:
            raise Fail("%s holds no nets" % spef)
        for name, net in estimate.items():
            lengths.setdefault(name, dict.fromkeys(ALL_METALS, 0.0))[layer] = net["c"]

    # A unit estimate leaves a trace of 1e-12 pF/um on the other layers, and
    # Metal1 carries no global route here: check both, so that a wrong
    # reading cannot pass as lengths.
    metal1 = sum(row["Metal1"] for row in lengths.values())
    total = sum(sum(row[m] for m in FIT_METALS) for row in lengths.values())
    if total <= 0:
        raise Fail("no global-route length read from the unit estimates")
    if metal1 > 1e-3 * total:
        raise Fail("global routes on Metal1 (%.0f um of %.0f um): the fit leaves Metal1 out" % (metal1, total))

    results = {}
    report = ["global-route length %.0f um over %d nets (%s)" % (total, len(lengths), ", ".join(
        "%s %.1f%%" % (m, 100 * sum(row[m] for row in lengths.values()) / total) for m in FIT_METALS))]
    for item in args.spef:
        corner, path = item.split("=", 1)
        extracted, scale = read_spef(path)
        rows = []
        for name, row in lengths.items():
            routed = sum(row[m] for m in FIT_METALS)
            if routed <= 0 or name not in extracted or name.startswith("clknet_"):
                continue
            rows.append(dict(row, c=extracted[name]["c"], r=extracted[name]["r"], one=1.0))
        missing = [name for name, row in lengths.items()
                   if sum(row[m] for m in FIT_METALS) > 0 and name not in extracted]
        if missing:
            raise Fail("%s lacks %d nets that have global routes (%s)" % (path, len(missing), ", ".join(missing[:5])))
        layer_c, c_quality = fit(rows, FIT_METALS, "c")
        layer_r, r_quality = fit(rows, FIT_METALS + ["one"], "r")
        if any(layer_c[m] <= 0 for m in FIT_METALS) or any(layer_r[m] <= 0 for m in FIT_METALS):
            raise Fail("corner %s: a fitted value is not positive: C %s, R %s" % (corner, layer_c, layer_r))
        report.append("corner %s (C_UNIT %g), %d signal nets" % (corner, scale, len(rows)))
        report.append("  C per layer (fF/um): %s" % ", ".join("%s %.4f" % (m, 1e3 * layer_c[m]) for m in FIT_METALS))
        report.append("    %s" % quality_text(c_quality))
        report.append("  R per layer (ohm/um): %s, per net %.1f ohm" % (
            ", ".join("%s %.4f" % (m, layer_r[m]) for m in FIT_METALS), layer_r["one"]))
        report.append("    %s" % quality_text(r_quality))
        results[corner] = (layer_c, layer_r)
    print("\n".join(report))

    if not args.out:
        return
    resistance = platform_resistance()
    lines = [
        "# Generated by %s from run %s (%s); do not edit" % (command, args.run, args.odb),
        "",
        "# Global-route estimate by corner, signal nets: capacitance (pF/um)",
        "# fitted to the scaled extraction. Resistance (kohm/um) stays the",
        "# platform's, since the fit of each net's summed resistors is loose (R2",
        "# under 0.8) and that sum is not what a path's delay sees; set_layer_rc",
        "# takes both, and a value left out would be zero.",
    ]
    for corner, (layer_c, layer_r) in results.items():
        for m in FIT_METALS:
            lines.append("set_layer_rc -corner %s -layer %s -resistance %.5E -capacitance %.5E" % (
                corner, m, resistance[m], layer_c[m]))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("wrote %s" % args.out)


if __name__ == "__main__":
    try:
        main()
    except Fail as error:
        print("grt_rc_fit: %s" % error, file=sys.stderr)
        sys.exit(1)
