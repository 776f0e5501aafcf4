#!/usr/bin/env python3
"""Targets of batara_lct that the sign-off command does not measure."""

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
PLATFORM = FLOW_HOME / "platforms" / "ihp-sg13g2"
TECH_LEF = PLATFORM / "lef" / "sg13g2_tech.lef"
SRAM_LIB = PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"

UTILIZATION_TOLERANCE = 0.01
AREA_TOLERANCE = 0.001
PIN_TOLERANCE_UM = 0.005
CLOCKS = ("clk", "s_axi_aclk")
CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C"),
}

# Workload figures against the specification's throughput and grant latency
WORDS_PER_CYCLE = 2.0
GRANT_TO_TX_CYCLES = 7

FLOORPLAN_DOC = ROOT / "doc" / "floorplan.rst"
SRAM_COUNT = 8


class Fail(Exception):
    pass


def openroad(script, env, timeout=1800):
    """Run a Tcl script in its own session from the checkout; it must write the file env['TARGETS_OUT']."""
    with tempfile.TemporaryDirectory() as folder:
        tcl = Path(folder) / "session.tcl"
        out = Path(folder) / "out.txt"
        tcl.write_text(script)
        env = dict(os.environ, TARGETS_OUT=str(out), **env)
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "3", "-exit", str(tcl)],
                                    cwd=ROOT, env=env, capture_output=True, text=True, timeout=timeout)
        except FileNotFoundError:
            raise Fail("openroad is not installed")
        except subprocess.TimeoutExpired:
            raise Fail("openroad timed out after %d s" % timeout)
        if result.returncode != 0 or not out.exists():
            raise Fail("openroad stopped (exit %d)\n%s" % (result.returncode, (result.stdout + result.stderr)[-2000:]))
        return out.read_text()


def existing(path, what):
    if path is None or not Path(path).is_file():
        raise Fail("no %s at %s" % (what, path))
    return Path(path).resolve()


def load_json(path, what):
    try:
        return json.loads(existing(path, what).read_text())
    except json.JSONDecodeError as error:
        raise Fail("%s %s is not JSON: %s" % (what, path, error))


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Fail("unparsed value %r in %s" % (text, where))


# Layout facts
FACTS_TCL = r"""
read_db $::env(TARGETS_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um { value } { return [expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}] }
set out [open $::env(TARGETS_OUT) w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $out "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $out "inst [$master getType] [$inst getPlacementStatus] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getName]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$bterm getName]"
    }
  }
  set net [$bterm getNet]
  if {[$bterm getSigType] ni {POWER GROUND} && $net != "NULL"} {
    foreach iterm [$net getITerms] {
      puts $out "load [$bterm getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
    }
  }
}
set metal5 [$tech findLayer Metal5]
set grid [$block findTrackGrid $metal5]
set every [odb::dbIntProperty_find $block reserved_track_every]
set phase [odb::dbIntProperty_find $block reserved_track_phase]
if {$grid != "NULL" && $every != "NULL" && $phase != "NULL"} {
  lassign [$grid getGridPatternY 0] origin count step
  puts $out "tracks [um $origin] $count [um $step] [$every getValue] [$phase getValue] [um [$metal5 getWidth]]"
}
puts $out "end"
close $out
"""


def layout_facts(odb):
    text = openroad(FACTS_TCL, {"TARGETS_ODB": str(existing(odb, "database"))})
    facts = {"insts": [], "pins": {}, "loads": {}, "tracks": None}
    lines = text.splitlines()
    if not lines or lines[-1] != "end":
        raise Fail("the layout report of %s is cut short" % odb)
    for line in lines[:-1]:
        words = line.split()
        kind = words[0] if words else ""
        if kind in ("die", "core") and len(words) == 5:
            facts[kind] = [number(w, kind) for w in words[1:]]
        elif kind == "inst" and len(words) == 8:
            facts["insts"].append((words[1], words[2], [number(w, "inst") for w in words[3:7]], words[7]))
        elif kind == "pin" and len(words) == 7:
            facts["pins"].setdefault(words[6], []).append((words[1], [number(w, "pin") for w in words[2:6]]))
        elif kind == "load" and len(words) == 4:
            facts["loads"].setdefault(words[1], []).append((words[2], words[3]))
        elif kind == "tracks" and len(words) == 7:
            facts["tracks"] = [number(w, "tracks") for w in words[1:]]
        else:
            raise Fail("unparsed line in the layout report: %r" % line)
    for key in ("die", "core"):
        if key not in facts:
            raise Fail("the layout report has no %s" % key)
    return facts


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def union_area(boxes):
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    total = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= x0 and b[2] >= x1)
        covered, top = 0.0, None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        total += covered * (x1 - x0)
    return total


def check_utilization(args):
    plan = load_json(args.floorplan, "floorplan")
    try:
        planned = plan["utilization"]
        target, starting = planned["target"], planned["actual"]
        halo = plan["halo_um"]
        planned_core = planned["core_area_um2"]
        planned_macros = planned["macro_area_um2"]
    except KeyError as error:
        raise Fail("floorplan.json has no %s" % error)
    facts = layout_facts(args.odb)
    core = facts["core"]
    macros = [i for i in facts["insts"] if i[0] == "BLOCK"]
    cells = [i for i in facts["insts"] if i[0].startswith("CORE") and i[0] != "CORE_SPACER"]
    unplaced = [i for i in cells if i[1] in ("NONE", "UNPLACED")]
    if not macros or not cells:
        raise Fail("%d macros and %d standard cells in %s" % (len(macros), len(cells), args.odb))
    if unplaced:
        raise Fail("%d standard cells are not placed, such as %s" % (len(unplaced), unplaced[0][3]))

    core_area = area(core)
    macro_area = sum(area(m[2]) for m in macros)
    cell_area = sum(area(c[2]) for c in cells)
    keepouts = [[max(m[2][0] - halo, core[0]), max(m[2][1] - halo, core[1]),
                 min(m[2][2] + halo, core[2]), min(m[2][3] + halo, core[3])] for m in macros]
    free_area = core_area - union_area(keepouts)

    problems = []
    if abs(core_area - planned_core) > AREA_TOLERANCE * planned_core:
        problems.append("core of %.0f um2, the floorplan sized %.0f um2" % (core_area, planned_core))
    if abs(macro_area - planned_macros) > AREA_TOLERANCE * planned_macros:
        problems.append("macros of %.0f um2, the floorplan counted %.0f um2" % (macro_area, planned_macros))
    if planned.get("cell_area_assumed", True):
        problems.append("the floorplan was sized from an assumed cell area")
    if not target - UTILIZATION_TOLERANCE <= starting <= target:
        problems.append("starting utilization %.4f, target %.2f" % (starting, target))

    print("starting utilization %.2f%% (target %.0f%%), from floorplan.json" % (100 * starting, 100 * target))
    print("placed: standard cells %.0f um2, macros %.0f um2, core %.0f um2" % (cell_area, macro_area, core_area))
    print("placed utilization %.2f%% (cells and macros over the core)" % (100 * (cell_area + macro_area) / core_area))
    print("placed density %.2f%% (cells over the core less macros and %.0f um halos, %.0f um2)"
          % (100 * cell_area / free_area, halo, free_area))
    return problems


# Clock tree targets, from the table in the floorplan document
def rst_section(text, title, path):
    lines = text.splitlines()
    for i in range(len(lines) - 1):
        if lines[i].strip() == title and re.fullmatch(r"-{3,}", lines[i + 1].strip()):
            body = []
            for j in range(i + 2, len(lines)):
                if j + 1 < len(lines) and lines[j].strip() and re.fullmatch(r"[-=~^]{3,}", lines[j + 1].strip()):
                    break
                body.append(lines[j])
            return body
    raise Fail("%s has no section %r" % (path, title))


def list_table(lines, path):
    rows = []
    for line in lines:
        if line.strip() and not line[0].isspace():
            break
        if re.match(r"\s*\* - ", line):
            rows.append([line.split("* - ", 1)[1].strip()])
        elif re.match(r"\s+- ", line) and rows:
            rows[-1].append(line.split("- ", 1)[1].strip())
        elif rows and line.strip():
            rows[-1][-1] += " " + line.strip()
    if not rows or rows[0] != ["target", "limit"]:
        raise Fail("the clock tree table of %s has no header row 'target, limit'" % path)
    for row in rows[1:]:
        if len(row) != 2:
            raise Fail("unparsed row in the clock tree table of %s: %r" % (path, row))
    return rows[1:]


def clock_targets(path):
    text = existing(path, "floorplan document").read_text()
    lines = rst_section(text, "Clock trees", path)
    table = [i for i, line in enumerate(lines) if line.strip() == ".. list-table::"]
    if len(table) != 1:
        raise Fail("the Clock trees section of %s holds %d tables, expected one" % (path, len(table)))
    targets = {}
    for target, limit in list_table(lines[table[0] + 1:], path):
        clocks = re.findall(r"``(\w+)``", target)
        single = re.fullmatch(r"(?:within )?(\d+(?:\.\d+)?) ns", limit)
        span = re.fullmatch(r"(\d+(?:\.\d+)?) to (\d+(?:\.\d+)?) ns", limit)
        if target.startswith("mean insertion delay of") and single and clocks:
            key, value = "insertion", (float(single.group(1)), clocks)
        elif target.startswith("skew of") and single and clocks:
            key, value = "skew", (float(single.group(1)), clocks)
        elif target.startswith("mean ``s_axi_aclk`` arrival less mean ``clk`` arrival") and single:
            corners = re.findall(r"\b(slow|fast|typ)\b", target) or ["slow"]
            key, value = "offset", (float(single.group(1)), corners)
        elif target.startswith("SRAM clock pins ahead of the mean ``clk`` arrival") and span:
            key, value = "sram_lead", (float(span.group(1)), float(span.group(2)))
        else:
            raise Fail("unparsed row in the clock tree table of %s: %r, %r" % (path, target, limit))
        if key in targets:
            raise Fail("the clock tree table of %s gives %s twice" % (path, key))
        targets[key] = value
    for key in ("insertion", "skew", "offset", "sram_lead"):
        if key not in targets:
            raise Fail("the clock tree table of %s has no %s row" % (path, key))
    return targets


# Clock arrivals at one corner
CLOCK_TCL = r"""
read_db $::env(TARGETS_ODB)
foreach lib $::env(TARGETS_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(TARGETS_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out [open $::env(TARGETS_OUT) w]

# Parasitics
# A routed database is extracted with the platform's rules, and a placed one
# is estimated from placement.
source $::env(TARGETS_RC)
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] != "NULL"} {
    set routed 1
    break
  }
}
if {$::env(TARGETS_SPEF) != ""} {
  read_spef $::env(TARGETS_SPEF)
  puts $out "parasitics $::env(TARGETS_SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(TARGETS_RULES)
  set spef [file rootname $::env(TARGETS_OUT)].spef
  write_spef $spef
  read_spef $spef
  puts $out "parasitics extracted"
} else {
  estimate_parasitics -placement
  puts $out "parasitics estimated"
}

# Arrivals without on-chip variation
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $type
  set_timing_derate -late 1.0 $type
}

# Register clock pins
# Clock gates drive a clock of their own and are no sinks of the tree.
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set gate 0
    foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
      if {[llength [get_property $output clocks]] > 0} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    puts $out "register $name [get_property $pin arrival_max_rise] [get_full_name $pin]"
  }
}

# SRAM clock pins
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set terminal [[$iterm getMTerm] getName]
    if {[lsearch {A_CLK B_CLK} $terminal] < 0} {
      continue
    }
    set pin [get_pins [$inst getName]/$terminal]
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
    puts $out "macro [join [concat - [lsort $clocks]] ,] [get_property $pin arrival_max_rise] [get_full_name $pin]"
  }
}
puts $out "end"
close $out
"""


def arrival(text, pin):
    value = number(text, "the clock report at %s" % pin)
    if value != value or abs(value) == float("inf"):
        raise Fail("no clock arrives at %s" % pin)
    return value


# Each corner reads its own scaled copy of the extraction, as sign-off does
def corner_spef(spef, corner):
    if "%s" not in spef:
        raise Fail("--spef %s names no corner; give it as a pattern with %%s" % spef)
    return spef % corner


def clock_sinks(args, corner):
    cell_lib, sram_suffix = CORNERS[corner]
    design = load_json(ROOT / "design.json", "design")
    libs = [PLATFORM / "lib" / cell_lib] + [SRAM_LIB / ("%s_%s.lib" % (m, sram_suffix)) for m in design.get("macros", [])]
    env = {
        "TARGETS_ODB": str(existing(args.odb, "database")),
        "TARGETS_LIBS": " ".join(str(existing(lib, "timing library")) for lib in libs),
        "TARGETS_SDC": str(existing(args.sdc, "constraints")),
        "TARGETS_RC": str(existing(PLATFORM / "setRC.tcl", "wire RC settings")),
        "TARGETS_RULES": str(existing(PLATFORM / "rcx_patterns.rules", "extraction rules")),
        "TARGETS_SPEF": str(existing(corner_spef(args.spef, corner), "parasitics")) if args.spef else "",
    }
    lines = openroad(CLOCK_TCL, env).splitlines()
    if not lines or lines[-1] != "end":
        raise Fail("the clock report at the %s corner is cut short" % corner)
    parasitics = None
    registers = {}
    macros = []
    for line in lines[:-1]:
        words = line.split()
        if len(words) == 2 and words[0] == "parasitics":
            parasitics = words[1]
        elif len(words) == 4 and words[0] == "register":
            registers.setdefault(words[1], []).append((arrival(words[2], words[3]), words[3]))
        elif len(words) == 4 and words[0] == "macro":
            macros.append((words[1].split(",")[1:], arrival(words[2], words[3]), words[3]))
        else:
            raise Fail("unparsed line in the clock report: %r" % line)
    if parasitics is None:
        raise Fail("the clock report at the %s corner names no parasitics" % corner)
    return parasitics, registers, macros


def check_clocks(args):
    targets = clock_targets(args.doc)
    max_insertion, insertion_clocks = targets["insertion"]
    max_skew, skew_clocks = targets["skew"]
    max_offset, offset_corners = targets["offset"]
    low, high = targets["sram_lead"]
    clocks = sorted(set(insertion_clocks) | set(skew_clocks), key=lambda c: c != "clk")
    print("targets from %s: mean insertion %.2f ns, skew %.2f ns, s_axi_aclk less clk within %.2f ns, SRAM lead %.1f to %.1f ns"
          % (args.doc, max_insertion, max_skew, max_offset, low, high))

    # Each corner in a session of its own
    problems = []
    means = {}
    macros = {}
    print("%-6s %-11s %9s %8s %8s %8s %8s  %s" % ("corner", "clock", "registers", "min", "mean", "max", "skew", "latest register"))
    for corner in ("slow", "fast"):
        parasitics, registers, macros[corner] = clock_sinks(args, corner)
        for clock in clocks:
            if not registers.get(clock):
                raise Fail("%s corner: no register is clocked by %s" % (corner, clock))
            latencies = [value for value, _ in registers[clock]]
            early, late = min(latencies), max(registers[clock])
            mean = sum(latencies) / len(latencies)
            skew = late[0] - early
            means[corner, clock] = mean
            print("%-6s %-11s %9d %8.3f %8.3f %8.3f %8.3f  %s" % (
                corner, clock, len(latencies), early, mean, late[0], skew, late[1]))
            if early <= 0.0:
                problems.append("%s %s: a register is clocked at %.3f ns, so no tree is built" % (corner, clock, early))
            if corner == "slow" and clock in insertion_clocks and mean > max_insertion:
                problems.append("%s %s: mean insertion delay %.3f ns, limit %.2f ns" % (corner, clock, mean, max_insertion))
            if corner == "slow" and clock in skew_clocks and skew > max_skew:
                problems.append("%s %s: skew %.3f ns, limit %.2f ns" % (corner, clock, skew, max_skew))
        offset = means[corner, "s_axi_aclk"] - means[corner, "clk"]
        print("%-6s mean s_axi_aclk less mean clk %+.3f ns, parasitics %s" % (corner, offset, parasitics))
        if corner in offset_corners and abs(offset) > max_offset:
            problems.append("%s: mean s_axi_aclk arrival %+.3f ns from the mean clk arrival, limit %.2f ns"
                            % (corner, offset, max_offset))

    # SRAM clock pins, judged at the slow corner
    print("%-6s %-40s %8s %8s" % ("corner", "SRAM clock pin", "arrival", "lead"))
    for corner in ("slow", "fast"):
        if not macros[corner]:
            raise Fail("%s corner: no SRAM clock pin (A_CLK, B_CLK) found" % corner)
        for clocks_at_pin, value, pin in macros[corner]:
            lead = means[corner, "clk"] - value
            print("%-6s %-40s %8.3f %8.3f" % (corner, pin, value, lead))
            if corner != "slow":
                continue
            if clocks_at_pin != ["clk"]:
                problems.append("%s is clocked by %s, not by clk alone" % (pin, ", ".join(clocks_at_pin) or "no clock"))
            elif not low <= lead <= high:
                problems.append("%s is %.3f ns ahead of the mean clk arrival, target %.1f to %.1f ns" % (pin, lead, low, high))
    instances = {pin.rsplit("/", 1)[0] for _, _, pin in macros["slow"]}
    if len(instances) != SRAM_COUNT:
        problems.append("SRAM clock pins on %d instances, %d expected" % (len(instances), SRAM_COUNT))
    return problems


# Workload figures
# The bench prints them as FIGURE lines in the workload run, and the sign-off
# command records them in report.json under the same names with "bench_" in
# front.
def newest_bench_report():
    reports = []
    for path in glob.glob(str(ROOT / "build" / "signoff*" / "report.json")) + glob.glob(str(ROOT / "build" / "signoff" / "*" / "report.json")):
        try:
            if "bench" in json.loads(Path(path).read_text()).get("checks", {}):
                reports.append(Path(path))
        except json.JSONDecodeError:
            continue
    if not reports:
        raise Fail("no sign-off report with a bench run under build/signoff*")
    return max(reports, key=lambda p: p.stat().st_mtime)


def stale_inputs(report, path):
    """Inputs of the report that differ from this checkout, and sources it did not record."""
    recorded = report.get("inputs")
    if not isinstance(recorded, dict) or not recorded:
        return ["%s records no input files, so it cannot be matched to this checkout" % path]
    problems = []
    for name, digest in sorted(recorded.items()):
        source = ROOT / name
        if not source.is_file():
            problems.append("%s was run on %s, which this checkout does not have" % (path, name))
        elif hashlib.sha256(source.read_bytes()).hexdigest() != digest:
            problems.append("%s was run on another version of %s" % (path, name))
    design = load_json(ROOT / "design.json", "design")
    for name in design.get("files", []) + design.get("bench", {}).get("files", []):
        if name not in recorded:
            problems.append("%s does not record %s" % (path, name))
    return problems


def check_bench(args):
    path = Path(args.report) if args.report else newest_bench_report()
    report = load_json(path, "sign-off report")
    bench = report.get("checks", {}).get("bench")
    if bench is None:
        raise Fail("%s has no bench check" % path)
    figures = report.get("figures", {})

    def figure(name):
        if name not in figures:
            raise Fail("%s has no figure %s: the workload run printed no FIGURE %s line"
                       % (path, name, name[len("bench_"):]))
        value = figures[name]
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise Fail("%s in %s is %r, not a number" % (name, path, value))
        return float(value)

    problems = []
    if bench.get("status") != "pass":
        problems.append("the bench check is %s" % bench.get("status"))
    print("report %s (bench %s)" % (path, bench.get("status")))
    for direction in ("tx", "rx"):
        name = "bench_%s_words_per_cycle" % direction
        value = figure(name)
        print("%-28s %6.3f  target %.3f" % (name, value, WORDS_PER_CYCLE))
        if round(value, 3) != WORDS_PER_CYCLE:
            problems.append("%s is %.3f words per cycle, target %.3f" % (name, value, WORDS_PER_CYCLE))
    name = "bench_grant_to_tx_cycles"
    value = figure(name)
    print("%-28s %6.1f  at most %d" % (name, value, GRANT_TO_TX_CYCLES))
    if value > GRANT_TO_TX_CYCLES:
        problems.append("%s is %.1f cycles, target at most %d" % (name, value, GRANT_TO_TX_CYCLES))
    problems += stale_inputs(report, path)
    return problems


# Pin order
def pin_centre(shapes):
    layer, box = shapes[0]
    return layer, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def check_pins(args):
    plan = load_json(args.floorplan, "floorplan")
    planned = plan.get("pins")
    if not planned:
        raise Fail("floorplan.json lists no pins")
    facts = layout_facts(args.odb)
    die = facts["die"]
    problems = []
    by_edge = {}
    for pin in planned:
        try:
            by_edge.setdefault(pin["edge"], []).append(pin)
            name, layer, x, y = pin["name"], pin["layer"], pin["x"], pin["y"]
        except KeyError as error:
            raise Fail("a pin of floorplan.json has no %s" % error)
        shapes = facts["pins"].get(name)
        if not shapes:
            problems.append("%s is not placed" % name)
            continue
        found_layer, cx, cy = pin_centre(shapes)
        along = cx if pin["edge"] in ("south", "north") else cy
        planned_along = x if pin["edge"] in ("south", "north") else y
        edge_of = {"south": shapes[0][1][1] == die[1], "north": shapes[0][1][3] == die[3],
                   "west": shapes[0][1][0] == die[0], "east": shapes[0][1][2] == die[2]}
        if not edge_of[pin["edge"]]:
            problems.append("%s is not on the %s edge" % (name, pin["edge"]))
        if found_layer != layer:
            problems.append("%s is on %s, planned %s" % (name, found_layer, layer))
        if abs(along - planned_along) > PIN_TOLERANCE_UM:
            problems.append("%s at %.3f um along the %s edge, planned %.3f um" % (name, along, pin["edge"], planned_along))
        pin["found"] = along
    for edge, pins in sorted(by_edge.items()):
        ordered = [p["name"] for p in sorted(pins, key=lambda p: p["index"])]
        placed = [p["name"] for p in sorted((p for p in pins if "found" in p), key=lambda p: p["found"])]
        if placed != [n for n in ordered if n in placed]:
            first = next(a for a, b in zip(placed, [n for n in ordered if n in placed]) if a != b)
            problems.append("%s edge out of order from %s" % (edge, first))
        print("%-5s %3d pins planned, %3d placed" % (edge, len(ordered), len(placed)))
    supply = {"VDD", "VSS"}
    extra = sorted(set(facts["pins"]) - {p["name"] for p in planned} - supply)
    if extra:
        problems.append("%d ports without a planned place, such as %s" % (len(extra), extra[0]))
    if args.pin_order:
        problems += check_pin_order_file(args.pin_order, planned)
    return problems


def check_pin_order_file(path, planned):
    # Comment lines, such as the hand-off file's generator line, are skipped
    lines = [l for l in existing(path, "pin order").read_text().splitlines() if not l.startswith("#")]
    header = "edge,index,pin,direction,layer,x_um,y_um"
    if not lines or lines[0] != header:
        raise Fail("%s does not start with %s" % (path, header))
    rows = []
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) != 7:
            raise Fail("unparsed line in %s: %r" % (path, line))
        rows.append((fields[0], int(number(fields[1], path)), fields[2], fields[3], fields[4],
                     number(fields[5], path), number(fields[6], path)))
    wanted = [(p["edge"], p["index"], p["name"], p["direction"], p["layer"], p["x"], p["y"]) for p in planned]
    problems = []
    if len(rows) != len(wanted):
        problems.append("%s has %d pins, the floorplan %d" % (path, len(rows), len(wanted)))
    for row, pin in zip(rows, wanted):
        if row[:5] != pin[:5] or abs(row[5] - pin[5]) > 1e-3 or abs(row[6] - pin[6]) > 1e-3:
            problems.append("%s differs from the floorplan at %s" % (path, pin[2]))
            break
    return problems


# Hand-off pin order, written from the database
# Each signal pin gets its edge, its index along that edge (west to east on
# the south and north edges, south to north on the others), direction,
# layer and the point where its centre meets the edge. The streams on the
# south edge must follow the lane block's order, built from the word layout
# in the interface document: the handshake pins, then symbol by symbol,
# eight data bits and then their K flag.
INTERFACE_DOC = ROOT / "doc" / "interface.rst"
PIN_ORDER_HEADER = "edge,index,pin,direction,layer,x_um,y_um"
# The hand-off file's first line names its generator
PIN_ORDER_GENERATOR = "# batara_lct pin order, written by make handoff-pins from the signed-off database (scripts/targets.py pin-order)"
EDGES = ("south", "north", "west", "east")

PIN_TCL = r"""
read_db $::env(TARGETS_ODB)
set block [ord::get_db_block]
proc um { value } { return [expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}] }
set out [open $::env(TARGETS_OUT) w]
set die [$block getDieArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] != "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
}
puts $out "end"
close $out
"""


def database_pin_order(odb):
    lines = openroad(PIN_TCL, {"TARGETS_ODB": str(existing(odb, "database"))}).splitlines()
    if not lines or lines[-1] != "end" or not lines[0].startswith("die "):
        raise Fail("the pin report of %s is cut short" % odb)
    die = [number(w, "die") for w in lines[0].split()[1:]]
    pins = {}
    for line in lines[1:-1]:
        words = line.split()
        if len(words) != 8 or words[0] != "pin":
            raise Fail("unparsed line in the pin report: %r" % line)
        if words[1] in pins:
            raise Fail("%s has more than one shape" % words[1])
        pins[words[1]] = (words[2], words[3], [number(w, "pin") for w in words[4:]])
    rows = []
    for name, (direction, layer, box) in pins.items():
        touching = [edge for edge, hit in zip(EDGES, (box[1] <= die[1], box[3] >= die[3], box[0] <= die[0], box[2] >= die[2])) if hit]
        if len(touching) != 1:
            raise Fail("%s touches %s of the die's edges" % (name, " and ".join(touching) or "none"))
        edge = touching[0]
        x = (box[0] + box[2]) / 2 if edge in ("south", "north") else die[0] if edge == "west" else die[2]
        y = (box[1] + box[3]) / 2 if edge in ("west", "east") else die[1] if edge == "south" else die[3]
        rows.append([edge, 0, name, direction, layer, x, y])
    rows.sort(key=lambda r: (EDGES.index(r[0]), r[5] if r[0] in ("south", "north") else r[6]))
    for edge in EDGES:
        for index, row in enumerate(r for r in rows if r[0] == edge):
            row[1] = index
    return rows


def pin_order_text(rows):
    return "\n".join([PIN_ORDER_GENERATOR, PIN_ORDER_HEADER] + ["%s,%d,%s,%s,%s,%.3f,%.3f" % tuple(r) for r in rows]) + "\n"


def lane_block_order(path):
    """South-edge order of both streams from the word layout of the interface document."""
    text = " ".join(rst_section(existing(path, "interface document").read_text(), "Words and beats", path))
    text = re.sub(r"\s+", " ", text)
    word = re.search(r"A word is (\d+) bits: (\d+) data bits and four K flags, one per byte\.", text)
    beat = re.search(r"Bits (\d+):(\d+) of a beat are the first word \(word 0\) and bits (\d+):(\d+) the second \(word 1\)\.", text)
    byte = re.search(r"bits (\d+):(\d+) are data bytes 0 to 3 \(byte 0 in bits (\d+):(\d+)\) and bits (\d+):(\d+) are the K flags of bytes 0 to 3\.", text)
    if not word or not beat or not byte:
        raise Fail("the Words and beats section of %s does not give the word, beat and byte layout in the form this check reads" % path)
    width, data = int(word.group(1)), int(word.group(2))
    bases = [int(beat.group(2)), int(beat.group(4))]
    if (int(beat.group(1)) - bases[0] + 1, int(beat.group(3)) - bases[1] + 1) != (width, width) or \
            (int(byte.group(1)), int(byte.group(2)), int(byte.group(3)), int(byte.group(4))) != (data - 1, 0, 7, 0) or \
            (int(byte.group(5)), int(byte.group(6))) != (width - 1, data):
        raise Fail("the word layout of %s does not add up: %s, %s" % (path, beat.group(0), byte.group(0)))
    order = []
    for prefix in ("tx", "rx"):
        order += ["%s_valid" % prefix, "%s_ready" % prefix]
        for base in bases:
            for symbol in range(data // 8):
                order += ["%s_data[%d]" % (prefix, base + 8 * symbol + bit) for bit in range(8)]
                order.append("%s_data[%d]" % (prefix, base + data + symbol))
    return order


def check_pin_order(args):
    rows = database_pin_order(args.odb)
    text = pin_order_text(rows)
    problems = []
    if args.write:
        Path(args.write).write_text(text)
        print("wrote %s" % args.write)
    if args.pin_order:
        given = existing(args.pin_order, "pin order").read_text().splitlines()
        if given[:2] != [PIN_ORDER_GENERATOR, PIN_ORDER_HEADER]:
            raise Fail("%s does not start with the lines %r and %r" % (args.pin_order, PIN_ORDER_GENERATOR, PIN_ORDER_HEADER))
        written = text.splitlines()
        if given != written:
            first = next((g for g, w in zip(given, written) if g != w), None)
            problems.append("%s differs from the database%s" % (
                args.pin_order, " at %r" % first if first else ", %d lines against %d" % (len(given), len(written))))

    # The streams in the lane block's order
    south = [r[2] for r in rows if r[0] == "south"]
    wanted = lane_block_order(args.doc)
    if south != wanted:
        first = next((i for i, (a, b) in enumerate(zip(south, wanted)) if a != b), min(len(south), len(wanted)))
        problems.append("south edge out of the lane block's order at index %d: %s, %s expects %s" % (
            first, south[first] if first < len(south) else "no pin", args.doc, wanted[first] if first < len(wanted) else "no pin"))

    # The floorplan's places
    plan = load_json(args.floorplan, "floorplan")
    if not plan.get("pins"):
        raise Fail("floorplan.json lists no pins")
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "batara_lct.pins.csv"
        path.write_text(text)
        problems += [p.replace(str(path), "the database's pin order") for p in check_pin_order_file(path, plan["pins"])]
    for edge in EDGES:
        print("%-5s %3d pins, %s to %s" % (edge, sum(1 for r in rows if r[0] == edge),
                                          next((r[2] for r in rows if r[0] == edge), "-"),
                                          next((r[2] for r in reversed(rows) if r[0] == edge), "-")))
    print("south edge against %s: %d pins in the lane block's order" % (args.doc, len(wanted)))
    return problems


# Abstract
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYERS = ("TopVia2", "TopMetal2")


def routing_layer(name):
    """Pitch, width and spacing table of a routing layer in the technology LEF."""
    text = existing(TECH_LEF, "technology LEF").read_text()
    layer = re.search(r"^LAYER %s\b(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not layer:
        raise Fail("no layer %s in %s" % (name, TECH_LEF))
    pitch = re.search(r"^\s*PITCH\s+(\S+)\s*;", layer.group(1), re.M)
    width = re.search(r"^\s*WIDTH\s+(\S+)\s*;", layer.group(1), re.M)
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", layer.group(1))
    if not pitch or not width or not table:
        raise Fail("no pitch, width or spacing table for %s in %s" % (name, TECH_LEF))
    words = table.group(1).split()
    first = words.index("WIDTH")
    lengths = [number(w, "spacing table") for w in words[:first]]
    rows = []
    for chunk in " ".join(words[first:]).split("WIDTH")[1:]:
        values = [number(w, "spacing table") for w in chunk.split()]
        if len(values) != len(lengths) + 1:
            raise Fail("unparsed %s spacing row %r" % (name, chunk))
        rows.append((values[0], values[1:]))
    return {"pitch": number(pitch.group(1), name), "width": number(width.group(1), name), "table": (lengths, rows)}


def spacing(table, width, length):
    lengths, rows = table
    row = [r for w, r in rows if width >= w][-1]
    return [s for l, s in zip(lengths, row) if length >= l][-1]


def lef_macro(path):
    """SIZE, pins and obstructions of the one MACRO in an abstract."""
    text = existing(path, "abstract").read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M)
    if not macro:
        raise Fail("%s holds no MACRO" % path)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(2), re.M)
    if not size:
        raise Fail("%s has no SIZE" % path)
    if not re.search(r"^\s*OBS\b", macro.group(2), re.M):
        raise Fail("%s has no OBS section" % path)
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    for line in macro.group(2).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            pin = {"direction": None, "use": None, "shapes": [], "antenna": {}}
            pins[words[1]] = pin
            layer = None
        elif words[0] == "OBS":
            pin = None
            layer = None
        elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in pins:
            pin = None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin is not None:
            if len(words) != 4 or words[2] != "LAYER" or words[0] in pin["antenna"]:
                raise Fail("unparsed antenna line in %s: %r" % (path, line))
            pin["antenna"][words[0]] = (number(words[1], path), words[3])
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "POLYGON":
            raise Fail("%s has a polygon on %s, which this check does not read" % (path, layer))
        elif words[0] == "RECT":
            if len(words) != 5 or layer is None:
                raise Fail("unparsed line in %s: %r" % (path, line))
            box = [number(w, path) for w in words[1:]]
            if pin is not None:
                pin["shapes"].append((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
    return (number(size.group(1), path), number(size.group(2), path)), pins, obstructions


def uncovered(die, boxes):
    """Parts of the die that no box covers, as (x0, y0, x1, y1)."""
    xs = sorted({die[0], die[2]} | {min(max(b[0], die[0]), die[2]) for b in boxes}
                | {min(max(b[2], die[0]), die[2]) for b in boxes})
    holes = []
    for x0, x1 in zip(xs, xs[1:]):
        if x1 - x0 < 1e-6:
            continue
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= x0 + 1e-6 and b[2] >= x1 - 1e-6)
        top = die[1]
        for y0, y1 in spans + [(die[3], die[3])]:
            if y0 > top + 1e-6:
                holes.append((x0, top, x1, min(y0, die[3])))
            top = max(top, y1)
    return holes


def grown(box, margin, die):
    return [max(box[0] - margin, die[0]), max(box[1] - margin, die[1]),
            min(box[2] + margin, die[2]), min(box[3] + margin, die[3])]


def overlaps(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def cell_antennas(paths):
    """Gate and diffusion areas of each cell pin in the cells' LEF files."""
    cells = {}
    for path in paths:
        macro = pin = None
        for line in existing(path, "cell LEF").read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro, pin = words[1], None
                cells[macro] = {}
            elif words[0] == "PIN" and len(words) == 2 and macro is not None:
                pin = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro = pin = None
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin is not None:
                areas = cells[macro].setdefault(pin, {})
                areas[words[0]] = areas.get(words[0], 0.0) + number(words[1], path)
    return cells


def check_abstract(args):
    facts = layout_facts(args.odb)
    if facts["tracks"] is None:
        raise Fail("%s has no reserved Metal5 tracks set up" % args.odb)
    origin, count, step, every, phase, wire = facts["tracks"]
    tracks = [origin + i * step for i in range(int(count))]
    reserved = tracks[int(phase)::int(every)]
    die = facts["die"]
    if die[0] != 0 or die[1] != 0:
        raise Fail("the die of %s does not start at 0 0, so the abstract's coordinates cannot be compared" % args.odb)
    layers = {name: routing_layer(name) for name in SIGNAL_LAYERS}
    (width, height), pins, obstructions = lef_macro(args.lef)
    problems = []
    if abs(width - die[2]) > 1e-3 or abs(height - die[3]) > 1e-3:
        problems.append("SIZE %.3f BY %.3f, the die is %.3f by %.3f um" % (width, height, die[2], die[3]))

    # Signal pins where the database has them
    supply = {"VDD": "POWER", "VSS": "GROUND"}
    signals = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    wanted = {name for name in facts["pins"] if name not in supply}
    misplaced = []
    for names, what in ((sorted(wanted - set(signals)), "database pins are not in the abstract"),
                        (sorted(set(signals) - wanted), "signal pins of the abstract are not in the database")):
        if names:
            problems.append("%d %s, such as %s" % (len(names), what, names[0]))
    for name in sorted(wanted & set(signals)):
        shapes = sorted((layer, [round(v, 3) for v in box]) for layer, box in signals[name]["shapes"])
        placed = sorted((layer, [round(v, 3) for v in box]) for layer, box in facts["pins"][name])
        if not shapes or any(layer not in SIGNAL_LAYERS for layer, _ in shapes):
            misplaced.append("%s on %s" % (name, ", ".join(sorted({l for l, _ in shapes})) or "no layer"))
        elif shapes != placed:
            misplaced.append("%s on %s, the database has it on %s" % (name, shapes[0][0], placed[0][0] if placed else "none"))
    if misplaced:
        problems.append("%d signal pins are not on their own layer and place, such as %s" % (len(misplaced), misplaced[0]))

    # Antenna areas of each signal pin, the sums over the cell pins on its net
    cells = cell_antennas(args.cell_lefs)
    wrong = []
    for name in sorted(wanted & set(signals)):
        expected = {}
        for master, terminal in facts["loads"].get(name, []):
            if master not in cells:
                raise Fail("%s, on the net of %s, is in none of the cell LEF files" % (master, name))
            for kind, value in cells[master].get(terminal, {}).items():
                expected[kind] = expected.get(kind, 0.0) + value
        given = signals[name]["antenna"]
        layer = signals[name]["shapes"][0][0] if signals[name]["shapes"] else None
        for kind in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            want = expected.get(kind, 0.0)
            have, on = given.get(kind, (0.0, layer))
            if abs(have - want) > 5e-4 or on != layer:
                wrong.append("%s %s %.4f on %s, the cells on its net give %.4f on %s" % (name, kind, have, on, want, layer))
    print("antenna areas: %d signal pins with a gate area, %d with a diffusion area, %d disagree with the cells on their nets"
          % (sum("ANTENNAGATEAREA" in p["antenna"] for p in signals.values()),
             sum("ANTENNADIFFAREA" in p["antenna"] for p in signals.values()), len(wrong)))
    if wrong:
        problems.append("%d antenna areas of signal pins disagree with the cells on their nets, such as %s" % (len(wrong), wrong[0]))

    # Supply pins on TopMetal1 alone
    for name, use in sorted(supply.items()):
        pin = pins.get(name)
        if pin is None or pin["use"] != use:
            problems.append("%s is not a pin with USE %s" % (name, use))
            continue
        layers_used = sorted({layer for layer, _ in pin["shapes"]})
        if layers_used != [SUPPLY_LAYER]:
            problems.append("%s has shapes on %s, not on %s alone" % (name, ", ".join(layers_used) or "no layer", SUPPLY_LAYER))
        placed = sorted([round(v, 3) for v in box] for layer, box in facts["pins"].get(name, []) if layer == SUPPLY_LAYER)
        shapes = sorted([round(v, 3) for v in box] for layer, box in pin["shapes"] if layer == SUPPLY_LAYER)
        if placed and shapes != placed:
            problems.append("%s has %d %s shapes, the database %d in other places" % (name, len(shapes), SUPPLY_LAYER, len(placed)))

    # TopMetal1 closed except over the supply pins, which the chip's vias
    # from TopMetal2 land on
    supply_boxes = [box for name in supply for layer, box in pins.get(name, {"shapes": []})["shapes"] if layer == SUPPLY_LAYER]
    top_obstruction = obstructions.get(SUPPLY_LAYER, [])
    covered = [box for box in supply_boxes if any(overlaps(box, b) for b in top_obstruction)]
    if covered:
        problems.append("%s: %d supply pin shapes lie under an obstruction, such as %.3f %.3f %.3f %.3f"
                        % ((SUPPLY_LAYER, len(covered)) + tuple(covered[0])))
    holes = uncovered(die, top_obstruction + supply_boxes)
    if holes:
        problems.append("%s: %d openings away from every supply pin, the first %.3f %.3f %.3f %.3f"
                        % ((SUPPLY_LAYER, len(holes)) + tuple(holes[0])))

    # Nothing of ours on the chip's layers
    for layer in CHIP_LAYERS:
        found = len(obstructions.get(layer, [])) + sum(1 for p in pins.values() for l, _ in p["shapes"] if l == layer)
        if found:
            problems.append("%d shapes on %s, which belongs to the chip" % (found, layer))

    # Signal layers closed except at each pin
    # A pin keeps the layer's spacing clear of obstructions, and an opening
    # may reach one pitch beyond its pin. Metal5 is judged with its tracks.
    for name in SIGNAL_LAYERS:
        rule = layers[name]
        boxes = obstructions.get(name, [])
        pin_boxes = [box for p in signals.values() for layer, box in p["shapes"] if layer == name]
        blocked = [box for box in pin_boxes if any(overlaps(grown(box, spacing(rule["table"], 0, 0), die), b) for b in boxes)]
        if blocked:
            problems.append("%s: %d pins lie under an obstruction or within %.2f um of one, such as %.3f %.3f %.3f %.3f"
                            % ((name, len(blocked), spacing(rule["table"], 0, 0)) + tuple(blocked[0])))
        if name == "Metal5":
            continue
        holes = uncovered(die, boxes + [grown(box, rule["pitch"], die) for box in pin_boxes])
        if holes:
            problems.append("%s: %d openings away from every pin, the first %.3f %.3f %.3f %.3f"
                            % ((name, len(holes)) + tuple(holes[0])))

    # Metal5 shapes against the reserved tracks
    table = layers["Metal5"]["table"]
    metal5 = obstructions.get("Metal5", []) + [box for p in pins.values() for layer, box in p["shapes"] if layer == "Metal5"]
    closed = []
    for x0, y0, x1, y1 in metal5:
        keep = wire / 2 + spacing(table, min(x1 - x0, y1 - y0), x1 - x0)
        for y in reserved:
            if y0 - keep < y - 1e-6 and y + 1e-6 < y1 + keep:
                closed.append("%.3f %.3f %.3f %.3f lies within %.2f um of the reserved track at y = %.2f"
                              % (x0, y0, x1, y1, keep, y))
                break
    if not metal5:
        problems.append("the abstract has no Metal5 shape, so Metal5 is left open everywhere")
    if closed:
        problems.append("%d Metal5 shapes close a reserved track: %s" % (len(closed), closed[0]))

    # Every Metal5 opening is a reserved track or a pin's
    holes = uncovered(die, metal5 + [grown(box, layers["Metal5"]["pitch"], die)
                                     for p in signals.values() for layer, box in p["shapes"] if layer == "Metal5"])
    stray = []
    spans = {}
    for x0, y0, x1, y1 in holes:
        inside = [y for y in tracks if y0 < y < y1]
        if not inside or any(y not in reserved for y in inside):
            stray.append((x0, y0, x1, y1, [y for y in inside if y not in reserved]))
        for y in inside:
            spans.setdefault(y, []).append((x0, x1))
    if stray:
        x0, y0, x1, y1, others = stray[0]
        what = "the track at y = %.2f, which is not reserved" % others[0] if others else "no track"
        problems.append("%d Metal5 openings are not reserved tracks, the first %.3f %.3f %.3f %.3f holding %s"
                        % (len(stray), x0, y0, x1, y1, what))

    # and each reserved track is open from edge to edge
    open_tracks = 0
    for y in reserved:
        reach = die[0]
        for x0, x1 in sorted(spans.get(y, [])):
            if x0 <= reach + 1e-6:
                reach = max(reach, x1)
        open_tracks += reach >= die[2] - 1e-6
    if open_tracks != len(reserved):
        problems.append("%d of %d reserved tracks are open from edge to edge" % (open_tracks, len(reserved)))
    print("%s: %d signal pins, %d Metal5 shapes against %d reserved tracks (y = %.2f + %.2f n um), %d open edge to edge"
          % (args.lef, len(signals), len(metal5), len(reserved), reserved[0], step * every, open_tracks))
    for name in SIGNAL_LAYERS + (SUPPLY_LAYER,) + CHIP_LAYERS:
        print("  %-10s %4d obstruction rectangles, %4d pin shapes" % (
            name, len(obstructions.get(name, [])), sum(1 for p in pins.values() for l, _ in p["shapes"] if l == name)))
    return problems


# Hand-off views
LIBERTY_CORNERS = {"slow": (1.08, 125.0), "fast": (1.32, -40.0), "typ": (1.20, 25.0)}
SDC_PERIODS = {"func": 7.2727, "shift": 40.0}


def lef_ports(path):
    text = existing(path, "abstract").read_text()
    ports = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s", text, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+) ;", body)
        use = re.search(r"USE (\w+) ;", body)
        if not direction or not use:
            raise Fail("pin %s of %s has no DIRECTION or USE" % (name, path))
        if use.group(1) == "SIGNAL":
            ports[name] = direction.group(1).lower()
    return ports


def liberty_ports(path, corner):
    text = existing(path, "timing model").read_text()
    voltage = re.search(r"^\s*nom_voltage\s*:\s*(\S+)\s*;", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*(\S+)\s*;", text, re.M)
    if not voltage or not temperature:
        raise Fail("%s has no nom_voltage or nom_temperature" % path)
    problems = []
    wanted = LIBERTY_CORNERS[corner]
    found = (number(voltage.group(1), path), number(temperature.group(1), path))
    if found != wanted:
        problems.append("%s is characterised at %.2f V and %.0f C, the %s corner is %.2f V and %.0f C"
                        % (path, found[0], found[1], corner, wanted[0], wanted[1]))
    if not re.search(r'^\s*cell\s*\(\s*"?batara_lct"?\s*\)', text, re.M):
        raise Fail("%s has no cell batara_lct" % path)
    ports = {}
    for name, direction in re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text):
        ports[name] = direction
    for name in ("VDD", "VSS"):
        ports.pop(name, None)
    timed = len(re.findall(r"timing_type\s*:\s*(?:setup_rising|rising_edge)\s*;", text))
    if timed == 0:
        problems.append("%s has no setup or clock-to-output arc" % path)
    return ports, problems


def netlist_ports(path):
    text = existing(path, "netlist").read_text()
    start = text.find("module batara_lct")
    if start < 0:
        raise Fail("%s holds no module batara_lct" % path)
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;",
                                                 text[start:text.index("endmodule", start)], re.M):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports["%s[%d]" % (name, bit)] = direction
        else:
            ports[name] = direction
    return ports


def check_views(args):
    folder = Path(args.dir)
    plan = load_json(args.floorplan, "floorplan")
    planned = {p["name"]: p["direction"].lower() for p in plan.get("pins", [])}
    if not planned:
        raise Fail("floorplan.json lists no pins")
    problems = []
    views = {"floorplan.json": planned, "batara_lct.lef": lef_ports(folder / "batara_lct.lef"),
             "batara_lct.v": netlist_ports(folder / "batara_lct.v")}
    # The late and the early model of each corner
    for corner in sorted(LIBERTY_CORNERS):
        for name in ("batara_lct_%s.lib" % corner, "batara_lct_%s_early.lib" % corner):
            views[name], found = liberty_ports(folder / name, corner)
            problems += found

    # Ports and directions
    for name, ports in views.items():
        missing = sorted(set(planned) - set(ports))
        extra = sorted(set(ports) - set(planned))
        turned = sorted(p for p in set(planned) & set(ports) if ports[p] != planned[p])
        for what, names in (("lacks", missing), ("has unplanned", extra), ("turns round", turned)):
            if names:
                problems.append("%s %s %d ports, such as %s" % (name, what, len(names), names[0]))
        print("%-24s %3d signal ports" % (name, len(ports)))

    # Constraints stand alone
    for mode, period in sorted(SDC_PERIODS.items()):
        path = folder / ("batara_lct.%s.sdc" % mode)
        text = existing(path, "constraints").read_text()
        if re.search(r"^\s*source\s", text, re.M):
            problems.append("%s sources a file" % path)
        clock = re.search(r"^create_clock -name clk -period (\S+) ", text, re.M)
        if not clock:
            problems.append("%s creates no clock clk" % path)
        elif abs(number(clock.group(1), path) - period) > 1e-4:
            problems.append("%s gives clk a period of %s ns, the %s mode %.4f ns" % (path, clock.group(1), mode, period))
        print("%-24s clk %s ns" % (path.name, clock.group(1) if clock else "none"))
    return problems


# Timing models against the block's own timing
# Each corner is timed in its own session, with that corner's Liberty and the
# SPEF copy that sign-off reads, from the hand-off constraints as the model
# writer reads them. write_timing_model sets port delays, loads and derates
# aside, so the session does the same, launches every input at the capturing
# clock's edge and puts the SDC's 10 fF on every output.
MODEL_LIBS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C"),
    "typ": ("sg13g2_stdcell_typ_1p20V_25C.lib", "typ_1p20V_25C"),
}
SPEF_SCALE = {"slow": "1.12", "fast": "0.88", "typ": "1"}
MODEL_LOAD_PF = 0.010
MODEL_TOLERANCE_NS = 0.005
MODEL_TOLERANCE = 0.01

MODEL_TCL = r"""
read_db $::env(TARGETS_ODB)
foreach lib $::env(TARGETS_LIBS) {
  read_liberty $lib
}

# Constraints without port delays and the clock ports' driving cells
set handle [open $::env(TARGETS_SDC)]
set lines [split [read $handle] \n]
close $handle
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{(clk|s_axi_aclk)\}\]$} $line]} {
    incr dropped
    continue
  }
  if {[regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  lappend kept $line
}
if {$dropped != 2} {
  error "$dropped driving-cell lines for clk and s_axi_aclk in $::env(TARGETS_SDC), expected two"
}
set sdc [file rootname $::env(TARGETS_OUT)].sdc
set handle [open $sdc w]
puts $handle [join $kept \n]
close $handle
read_sdc $sdc
read_spef $::env(TARGETS_SPEF)
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $type
  set_timing_derate -late 1.0 $type
}
set_load $::env(TARGETS_LOAD) [all_outputs]

set out [open $::env(TARGETS_OUT) w]
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $sources} {
    lappend inputs $port
  }
}
proc ns {seconds} { format %.5f [expr {$seconds * 1e9}] }
proc source {clock} { get_full_name [lindex [get_property $clock sources] 0] }
proc edge {clock_edge} { return "[source [$clock_edge clock]] [expr {[$clock_edge transition] == "^" ? "rising" : "falling"}]" }

# Setup and hold of each input, the worst over its endpoints
# Inputs are launched by the capturing clock, one clock at a time, so that
# the launch is at time 0 as in the model.
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    foreach transition {rise fall} {
      foreach {delay check} {max setup min hold} {
        array unset worst
        foreach end [sta::find_timing_paths -${transition}_from $port -path_delay $delay \
                       -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
          set clock_edge [$end target_clk_edge]
          if {[$end is_unconstrained] || $clock_edge == "NULL" || [$clock_edge clock] != $clock} {
            continue
          }
          set arrival [$end data_arrival_time]
          set latency [$end target_clk_delay]
          if {$check == "setup"} {
            set value [expr {$arrival - $latency + [$end margin]}]
          } else {
            set value [expr {$latency - $arrival + [$end margin]}]
          }
          set key [edge $clock_edge]
          if {![info exists worst($key)] || $value > $worst($key)} {
            set worst($key) $value
          }
        }
        foreach key [lsort [array names worst]] {
          puts $out "$check [get_full_name $port] $key $transition [ns $worst($key)]"
        }
      }
    }
  }
}

# Clock to each output, launched by one clock at a time
foreach clock [all_clocks] {
  set_output_delay 0 -clock $clock [all_outputs]
  foreach delay {max min} {
    if {[llength [sta::find_timing_paths -fall_from $clock -to [all_outputs] -path_delay $delay -group_path_count 1]] > 0} {
      puts $out "falling [source $clock]"
    }
    foreach transition {rise fall} {
      foreach end [sta::find_timing_paths -rise_from $clock -${transition}_to [all_outputs] -path_delay $delay \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} {
          continue
        }
        puts $out "output_$delay [get_full_name [$end pin]] [source $clock] rising $transition [ns [$end data_arrival_time]]"
      }
    }
  }
}

# Clock insertion delay over the register and macro clock pins
# Pin arrivals count from the clock's first edge, so the falling edge's
# time in the waveform is taken off its arrivals.
foreach clock [all_clocks] {
  foreach transition {rise fall} edge_time [$clock waveform] {
    set early {}
    set late {}
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
      lappend early [expr {[get_property $pin arrival_min_$transition] - $edge_time * 1e9}]
      lappend late [expr {[get_property $pin arrival_max_$transition] - $edge_time * 1e9}]
    }
    if {[llength $early] > 0} {
      puts $out "tree_min [source $clock] $transition [format %.5f [tcl::mathfunc::min {*}$early]]"
      puts $out "tree_max [source $clock] $transition [format %.5f [tcl::mathfunc::max {*}$late]]"
    }
  }
}
puts $out "end"
close $out
"""

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Fail("unparsed text in %s at offset %d: %r" % (path, position, text[position:position + 40]))
        token = match.group(0)
        position = match.end()
        if not token.isspace() and not token.startswith("/*") and token != "\\\n":
            tokens.append(token)
    return tokens


def liberty_group(tokens, start, path):
    """Statements from tokens[start] to the closing brace, as (attributes, groups, next index)."""
    attributes = []
    groups = []
    i = start
    while i < len(tokens) and tokens[i] != "}":
        name = tokens[i]
        if i + 1 >= len(tokens):
            raise Fail("%s is cut short after %r" % (path, name))
        if tokens[i + 1] == ":":
            end = tokens.index(";", i + 2) if ";" in tokens[i + 2:i + 40] else -1
            if end < 0:
                raise Fail("unparsed attribute %r in %s" % (name, path))
            attributes.append((name, [t.strip('"') for t in tokens[i + 2:end]]))
            i = end + 1
        elif tokens[i + 1] == "(":
            close = i + 2
            while close < len(tokens) and tokens[close] != ")":
                close += 1
            if close >= len(tokens) - 1:
                raise Fail("%s is cut short in %r" % (path, name))
            args = [t.strip('"') for t in tokens[i + 2:close] if t != ","]
            if tokens[close + 1] == "{":
                inner_attributes, inner_groups, after = liberty_group(tokens, close + 2, path)
                if after >= len(tokens):
                    raise Fail("%s is cut short: group %s(%s) is not closed" % (path, name, ",".join(args)))
                groups.append({"type": name, "args": args, "attributes": inner_attributes, "groups": inner_groups})
                i = after + 1
            elif tokens[close + 1] == ";":
                attributes.append((name, args))
                i = close + 2
            else:
                raise Fail("unparsed statement %r in %s" % (name, path))
        else:
            raise Fail("unparsed statement %r in %s" % (name, path))
    return attributes, groups, i


def liberty_library(path):
    tokens = liberty_tokens(existing(path, "timing model").read_text(), path)
    attributes, groups, after = liberty_group(tokens, 0, path)
    if attributes or len(groups) != 1 or groups[0]["type"] != "library" or after != len(tokens):
        raise Fail("%s does not hold exactly one library group" % path)
    return groups[0]


def attribute(group, name, path, default=None):
    values = [args for key, args in group["attributes"] if key == name]
    if not values:
        if default is not None:
            return default
        raise Fail("%s %s(%s) has no %s" % (path, group["type"], ",".join(group["args"]), name))
    return values[0]


def table(group, path):
    values = [number(v, path) for v in ",".join(attribute(group, "values", path)).split(",")]
    index = [number(v, path) for v in ",".join(attribute(group, "index_1", path, [""])).split(",") if v.strip()]
    if len(values) != max(1, len(index)):
        raise Fail("a %s table of %s has %d values for %d indices" % (group["type"], path, len(values), len(index)))
    return index, values


def lookup(index, values, x):
    if not index:
        return values[0]
    i = max(1, min(len(index) - 1, sum(1 for v in index if v < x)))
    x0, x1, y0, y1 = index[i - 1], index[i], values[i - 1], values[i]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def model_arcs(path):
    """Library name and arcs of a timing model: (check, pin, clock, edge, transition) to ns."""
    library = liberty_library(path)
    if attribute(library, "time_unit", path) != ["1ns"]:
        raise Fail("%s has time_unit %s, not 1ns" % (path, attribute(library, "time_unit", path)))
    if attribute(library, "capacitive_load_unit", path) != ["1", "pF"]:
        raise Fail("%s has capacitive_load_unit %s, not 1 pF" % (path, attribute(library, "capacitive_load_unit", path)))
    cells = [g for g in library["groups"] if g["type"] == "cell" and g["args"] == ["batara_lct"]]
    if len(cells) != 1:
        raise Fail("%s has no cell batara_lct" % path)
    pins = [g for g in cells[0]["groups"] if g["type"] == "pin"]
    for bus in (g for g in cells[0]["groups"] if g["type"] == "bus"):
        pins += [g for g in bus["groups"] if g["type"] == "pin"]
    if not pins:
        raise Fail("%s has no pins" % path)
    arcs = {}
    checks = {"setup_rising": ("setup", "rising"), "setup_falling": ("setup", "falling"),
              "hold_rising": ("hold", "rising"), "hold_falling": ("hold", "falling"),
              "rising_edge": ("output", "rising"), "falling_edge": ("output", "falling")}
    for pin in pins:
        name = pin["args"][0]
        for timing in (g for g in pin["groups"] if g["type"] == "timing"):
            kind = attribute(timing, "timing_type", path)[0]
            tables = {g["type"]: g for g in timing["groups"]}
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for transition in ("rise", "fall"):
                    if "cell_" + transition not in tables:
                        raise Fail("%s: the %s arc of %s has no cell_%s table" % (path, kind, name, transition))
                    index, values = table(tables["cell_" + transition], path)
                    arcs["tree_" + kind[:3], name, name, "", transition] = values[0]
            elif kind in checks:
                check, edge = checks[kind]
                clock = attribute(timing, "related_pin", path)[0]
                for transition in ("rise", "fall"):
                    group = tables.get(("cell_%s" if check == "output" else "%s_constraint") % transition)
                    if group is None:
                        continue
                    index, values = table(group, path)
                    if check == "output":
                        load = MODEL_LOAD_PF + number(attribute(pin, "capacitance", path)[0], path)
                        arcs["output", name, clock, edge, transition] = lookup(index, values, load)
                    else:
                        arcs[check, name, clock, edge, transition] = values[0]
            else:
                raise Fail("%s: pin %s has a %s arc, which this check does not compare" % (path, name, kind))
    return library["args"][0] if library["args"] else "", arcs


def spef_scaled(nominal, corner_spef, corner):
    """The corner's SPEF is the nominal one with sign-off's capacitance scale in its header."""
    wanted = "*C_UNIT %s PF" % SPEF_SCALE[corner]
    with open(existing(nominal, "parasitics")) as base, open(existing(corner_spef, "parasitics")) as copy:
        for number_, (line, other) in enumerate(zip(base, copy), 1):
            if line.startswith("*C_UNIT"):
                if other.strip() != wanted:
                    raise Fail("%s has %r, sign-off's %s corner reads %r" % (corner_spef, other.strip(), corner, wanted))
            elif line != other and not line.startswith("*DATE"):
                raise Fail("%s differs from %s at line %d" % (corner_spef, nominal, number_))
        if base.readline() or copy.readline():
            raise Fail("%s and %s differ in length" % (corner_spef, nominal))


def block_arcs(args, corner):
    cell_lib, sram_suffix = MODEL_LIBS[corner]
    design = load_json(ROOT / "design.json", "design")
    libs = [PLATFORM / "lib" / cell_lib] + [SRAM_LIB / ("%s_%s.lib" % (m, sram_suffix)) for m in design.get("macros", [])]
    folder = Path(args.dir)
    env = {
        "TARGETS_ODB": str(existing(args.odb, "database")),
        "TARGETS_LIBS": " ".join(str(existing(lib, "timing library")) for lib in libs),
        "TARGETS_SDC": str(existing(folder / "batara_lct.func.sdc", "hand-off constraints")),
        "TARGETS_SPEF": str(existing(folder / ("batara_lct_%s.spef" % corner), "parasitics")),
        "TARGETS_LOAD": "%.4f" % MODEL_LOAD_PF,
    }
    lines = openroad(MODEL_TCL, env, timeout=3600).splitlines()
    if not lines or lines[-1] != "end":
        raise Fail("the timing report at the %s corner is cut short" % corner)
    arcs = {}
    earliest = {}
    for line in lines[:-1]:
        words = line.split()
        if len(words) == 6 and words[0] in ("setup", "hold"):
            arcs[words[0], words[1], words[2], words[3], words[4]] = number(words[5], "the timing report")
        elif len(words) == 6 and words[0] == "output_max":
            arcs["output", words[1], words[2], words[3], words[4]] = number(words[5], "the timing report")
        elif len(words) == 6 and words[0] == "output_min":
            earliest["output", words[1], words[2], words[3], words[4]] = number(words[5], "the timing report")
        elif len(words) == 4 and words[0] in ("tree_min", "tree_max"):
            arcs[words[0], words[1], words[1], "", words[2]] = number(words[3], "the timing report")
        elif len(words) == 2 and words[0] == "falling":
            raise Fail("%s corner: outputs are launched on a falling edge of %s, which this check does not time" % (corner, words[1]))
        else:
            raise Fail("unparsed line in the timing report: %r" % line)
    if not any(k[0] == "setup" for k in arcs) or not any(k[0] == "output" for k in arcs):
        raise Fail("%s corner: the timing report has no setup or no clock-to-output figure" % corner)
    return arcs, earliest


def describe(key):
    check, pin, clock, edge, transition = key
    if check.startswith("tree_"):
        return "%s insertion %s (%s)" % ({"tree_min": "min", "tree_max": "max"}[check], pin, transition)
    if check == "output":
        return "%s to %s (%s)" % (clock, pin, transition)
    return "%s of %s to %s %s (%s)" % (check, pin, clock, edge, transition)


def compare_arcs(model, block, label):
    """Arcs that differ beyond the tolerance or are missing, and the worst difference."""
    missed = []
    worst = (0.0, None)
    for key in sorted(set(model) | set(block)):
        if key not in model:
            missed.append("%s: %s is %.4f ns in the block and missing from the model" % (label, describe(key), block[key]))
            continue
        if key not in block:
            missed.append("%s: %s is %.4f ns in the model and not timed in the block" % (label, describe(key), model[key]))
            continue
        error = model[key] - block[key]
        if abs(error) > max(MODEL_TOLERANCE_NS, MODEL_TOLERANCE * abs(block[key])):
            missed.append("%s: %s is %.4f ns in the model, %.4f ns in the block" % (label, describe(key), model[key], block[key]))
        if abs(error) > abs(worst[0]):
            worst = (error, key)
    return missed, worst


def check_models(args):
    folder = Path(args.dir)
    models = Path(args.models) if args.models else folder
    problems = []
    print("tolerance %.0f ps or %.0f%%, outputs at %.3f pF plus the pin's own capacitance"
          % (1000 * MODEL_TOLERANCE_NS, 100 * MODEL_TOLERANCE, MODEL_LOAD_PF))
    for corner in args.corners:
        spef_scaled(folder / "batara_lct.spef", folder / ("batara_lct_%s.spef" % corner), corner)
        block, earliest = block_arcs(args, corner)

        # Each corner has a late model, for setup, and an early one, for
        # hold. They differ only in the clock-to-output arcs, which in the
        # early model give the earliest arrival.
        early_block = dict(block)
        early_block.update(earliest)
        for name, timing in (("batara_lct_%s" % corner, block), ("batara_lct_%s_early" % corner, early_block)):
            path = models / ("%s.lib" % name)
            library, model = model_arcs(path)
            if library != name:
                problems.append("%s holds library %s, not %s" % (path, library, name))
            missed, worst = compare_arcs(model, timing, name.replace("batara_lct_", "").replace("_", " "))
            counts = {}
            for key in model:
                counts[key[0]] = counts.get(key[0], 0) + 1
            print("%s: %d arcs (%s), %d differ or are missing, worst %+.2f ps at %s"
                  % (name, len(model), ", ".join("%s %d" % item for item in sorted(counts.items())), len(missed),
                     1000 * worst[0], describe(worst[1]) if worst[1] else "no arc"))
            problems += missed[:5] + (["%s: %d arcs in all differ or are missing" % (name, len(missed))] if len(missed) > 5 else [])

        spread = sorted(((block[key] - earliest[key], key) for key in earliest if key in block), reverse=True)
        if spread:
            print("%s: earliest clock to output up to %.3f ns before the latest, at %s"
                  % (corner, spread[0][0], describe(spread[0][1])))
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    checks = parser.add_subparsers(dest="check", required=True)

    p = checks.add_parser("utilization", help="starting and placed utilization")
    p.add_argument("--odb", required=True)
    p.add_argument("--floorplan", required=True, help="floorplan.json of the same run")
    p.set_defaults(run=check_utilization)

    p = checks.add_parser("clocks", help="clock tree targets at the slow and fast corners")
    p.add_argument("--odb", required=True, help="database from the clock tree on")
    p.add_argument("--sdc", default=str(ROOT / "flow" / "constraints" / "func.sdc"), help="functional constraints")
    p.add_argument("--spef", help="parasitics of each corner, with %%s for the corner name "
                   "(default: extracted when routed, else estimated from placement)")
    p.add_argument("--doc", default=str(FLOORPLAN_DOC), help="document with the clock tree table")
    p.set_defaults(run=check_clocks)

    p = checks.add_parser("bench", help="throughput and grant latency of the workload")
    p.add_argument("--report", help="sign-off report.json (default: the newest with a bench run)")
    p.set_defaults(run=check_bench)

    p = checks.add_parser("pins", help="pin places and order against the floorplan")
    p.add_argument("--odb", required=True)
    p.add_argument("--floorplan", required=True)
    p.add_argument("--pin-order", help="hand-off pin order file to compare as well")
    p.set_defaults(run=check_pins)

    p = checks.add_parser("pin-order", help="pin order written from the database, in the lane block's order")
    p.add_argument("--odb", required=True)
    p.add_argument("--floorplan", required=True, help="floorplan.json of the same run")
    p.add_argument("--write", help="write the pin order file here")
    p.add_argument("--pin-order", help="pin order file to hold to the database")
    p.add_argument("--doc", default=str(INTERFACE_DOC), help="interface document with the word layout")
    p.set_defaults(run=check_pin_order)

    p = checks.add_parser("abstract", help="reserved Metal5 tracks open in the LEF abstract")
    p.add_argument("--lef", required=True)
    p.add_argument("--odb", required=True, help="database the abstract was written from")
    p.add_argument("--cell-lefs", required=True, nargs="+", help="LEF files of the cells and macros in the database")
    p.set_defaults(run=check_abstract)

    p = checks.add_parser("views", help="ports, corners and modes of the hand-off views agree")
    p.add_argument("--dir", required=True, help="hand-off folder")
    p.add_argument("--floorplan", required=True)
    p.set_defaults(run=check_views)

    p = checks.add_parser("models", help="timing models against the block's own timing at each corner")
    p.add_argument("--odb", required=True, help="database the models were written from")
    p.add_argument("--dir", required=True, help="hand-off folder with the constraints and the SPEF of each corner")
    p.add_argument("--models", help="folder of the models (default: the hand-off folder)")
    p.add_argument("--corners", nargs="+", choices=sorted(MODEL_LIBS), default=["slow", "fast", "typ"])
    p.set_defaults(run=check_models)

    args = parser.parse_args()
    try:
        problems = args.run(args)
    except Fail as error:
        print("FAIL %s: %s" % (args.check, error))
        sys.exit(1)
    for problem in problems:
        print("  " + problem)
    print("%s %s" % ("FAIL" if problems else "PASS", args.check))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
