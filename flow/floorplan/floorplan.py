#!/usr/bin/env python3
"""Floorplan of batara_lct from the synthesized netlist's cell data."""

import argparse
import csv
import json
import math
import sys
from pathlib import Path

# Sizing
UTILIZATION = 0.52
ASPECT = 1.6
HALO = 20.0
BACK_TO_BACK_GAP = 20.0

# Macros stand one halo off the core's west and east edges, so that each
# channel has an exit at both ends. Flush with the edges, every net between
# channel B and the datapath band left through the channel's inner mouth,
# where global routing overflowed (runs 07 to 09).
EDGE_GAP = HALO

# Channel contents
# Tree, hold and repair buffers come on top of what synthesis gives.
CHANNEL_DENSITY = 0.60
BUFFER_GROWTH = 1.20

# Share of a channel's horizontal tracks that its macros' nets may take. The
# rest goes to repair buffers, the clock and nets of other units that cross
# it.
ROUTE_SHARE = 0.60

PAD_SITES = 2
PAD_MIN_SIGNAL_PINS = 6
RESERVED_EVERY = 4

# Macro rows from the north edge: west wrapper, east wrapper, orientation
ROWS = [
    ("u_tx_stats_ram", "u_rx_stats_ram", "R0"),
    ("u_desc_ram", "u_log_info_ram", "MX"),
    ("u_inject_ram", "u_log_data_ram", "R0"),
    ("u_record_ram0", "u_record_ram1", "R0"),
]
CHANNEL_A_WRAPPERS = ROWS[0][:2] + ROWS[1][:2]
CHANNEL_B_WRAPPERS = ROWS[2][:2]
COLUMN_UNITS = ["u_axil_port", "u_ctrl_regs", "u_time_base", "u_tx_stats", "u_rx_stats"]
DATAPATH_UNITS = ["u_tx", "u_rx"]

# Pins
SOUTH_SPREAD = 0.80
NORTH_SPREAD = 0.90
SIDE_PIN_PITCH_TRACKS = 24
VERTICAL_PIN_LAYER = "Metal4"
HORIZONTAL_PIN_LAYER = "Metal3"


def snap_down(value, origin, step):
    return origin + math.floor((value - origin) / step + 1e-9) * step


def snap_up(value, origin, step):
    return origin + math.ceil((value - origin) / step - 1e-9) * step


def bits(name, width):
    return ["%s[%d]" % (name, i) for i in range(width)]


def stream_order(prefix):
    # Handshake first, then each symbol: eight data bits and their K flag
    order = ["%s_valid" % prefix, "%s_ready" % prefix]
    for word in range(2):
        for byte in range(4):
            base = 36 * word
            order += ["%s_data[%d]" % (prefix, base + 8 * byte + i) for i in range(8)]
            order.append("%s_data[%d]" % (prefix, base + 32 + byte))
    return order


def north_order():
    write = bits("s_axi_awaddr", 14) + ["s_axi_awvalid", "s_axi_awready"]
    write += bits("s_axi_wdata", 32) + bits("s_axi_wstrb", 4) + ["s_axi_wvalid", "s_axi_wready"]
    write += bits("s_axi_bresp", 2) + ["s_axi_bvalid", "s_axi_bready"]
    centre = ["s_axi_aclk", "s_axi_aresetn", "clk", "rst_n", "mismatch_trig"]
    read = bits("s_axi_araddr", 14) + ["s_axi_arvalid", "s_axi_arready"]
    read += bits("s_axi_rdata", 32) + bits("s_axi_rresp", 2) + ["s_axi_rvalid", "s_axi_rready"]
    return write + centre + read


def group_area(data, group, scan=True, padding=True):
    """Cell area of one group after scan replacement and padding."""
    masters = data["masters"]
    site_width = data["site"][0]
    area = 0.0
    for name, count in data["groups"].get(group, {}).items():
        master = masters[name]
        if master["class"] != "CORE":
            continue
        final = master
        twin = scan_twin(name, masters)
        if scan and twin:
            final = masters[twin]
        area += count * final["area"]
        if padding and final["signal_pins"] >= PAD_MIN_SIGNAL_PINS:
            area += count * PAD_SITES * site_width * final["height"]
    return area


def scan_twin(name, masters):
    prefix, _, cell = name.partition("_")
    twin = "%s_s%s" % (prefix, cell)
    if cell.startswith("df") and twin in masters:
        return twin
    return None


def plan(data, cell_area):
    site_width, row_height = data["site"]
    masters = data["masters"]
    layers = data["layers"]

    # Cell areas of the synthesized netlist
    macros = {m["wrapper"]: m for m in data["macros"]}
    macro_area = sum(m["width"] * m["height"] for m in data["macros"])
    netlist_area = sum(group_area(data, g, scan=False, padding=False) for g in data["groups"])
    scan_delta = sum(group_area(data, g, padding=False) for g in data["groups"]) - netlist_area
    std_area = cell_area if cell_area else netlist_area
    placed_area = std_area + scan_delta + macro_area

    # Die and core at the target utilization and aspect ratio
    margin_x = snap_up(data["core_margin"], 0.0, site_width)
    margin_y = snap_up(data["core_margin"], 0.0, row_height)
    core_target = placed_area / UTILIZATION
    k = 2 * ASPECT * margin_y - 2 * margin_x
    core_h = (-k + math.sqrt(k * k + 4 * ASPECT * core_target)) / (2 * ASPECT)
    core_h = snap_up(core_h, 0.0, row_height)
    core_w = snap_up(ASPECT * (core_h + 2 * margin_y) - 2 * margin_x, 0.0, site_width)
    die = [0.0, 0.0, round(core_w + 2 * margin_x, 3), round(core_h + 2 * margin_y, 3)]
    core = [round(margin_x, 3), round(margin_y, 3), round(margin_x + core_w, 3), round(margin_y + core_h, 3)]
    utilization = placed_area / (core_w * core_h)

    # Column between the widest west and east macros
    widest = max(macros[w]["width"] for row in ROWS for w in row[:2])
    column_x = [core[0] + EDGE_GAP + widest + HALO, core[2] - EDGE_GAP - widest - HALO]
    channel_length = core_w - (column_x[1] - column_x[0])

    # Channel heights from their contents and from their nets to the column
    horizontal = [l for l in layers.values() if l["direction"] == "HORIZONTAL" and l["signal"]]
    track_density = 0.0
    for layer in horizontal:
        share = (RESERVED_EVERY - 1) / RESERVED_EVERY if layer["name"] == "Metal5" else 1.0
        track_density += share / layer["pitch"]
    tie_area = masters[data["tie_cell"]]["area"]
    channels = {}
    for name, wrappers in (("A", CHANNEL_A_WRAPPERS), ("B", CHANNEL_B_WRAPPERS)):
        contents = 0.0
        for wrapper in wrappers:
            contents += group_area(data, wrapper) * BUFFER_GROWTH
            contents += data["wrappers"][wrapper]["tied_pins"] * tie_area
        cell_height = 2 * HALO + contents / (CHANNEL_DENSITY * channel_length)
        side_nets = [data["wrappers"][w]["boundary_nets"] for w in wrappers[0::2]]
        side_nets = max(sum(side_nets), sum(data["wrappers"][w]["boundary_nets"] for w in wrappers[1::2]))
        route_height = side_nets / (ROUTE_SHARE * track_density)
        channels[name] = {
            "contents_um2": round(contents),
            "cell_height_um": round(cell_height, 1),
            "nets_per_side": side_nets,
            "route_height_um": round(route_height, 1),
            "height_um": math.ceil(max(cell_height, route_height)),
        }

    # Macro rows from the north edge
    placements = []
    top = core[3]
    gaps = [channels["A"]["height_um"], BACK_TO_BACK_GAP, channels["B"]["height_um"]]
    row_bottoms = []
    for index, (west, east, orient) in enumerate(ROWS):
        height = max(macros[west]["height"], macros[east]["height"])
        bottom = snap_down(top - height, core[1], row_height)
        row_bottoms.append(bottom)
        west_x = snap_up(core[0] + EDGE_GAP, core[0], site_width)
        east_x = snap_down(core[2] - EDGE_GAP - macros[east]["width"], core[0], site_width)
        placements.append((west, orient, west_x, bottom))
        placements.append((east, orient, east_x, bottom))
        if index < len(gaps):
            top = bottom - gaps[index]
    datapath_top = row_bottoms[-1] - HALO
    if datapath_top - core[1] < 10 * row_height:
        sys.exit("floorplan: no room below the macro rows (datapath top at %.1f um)" % datapath_top)

    # Placeable parts of the channels, where their density is measured
    row_tops = [b + max(macros[w]["height"], macros[e]["height"]) for b, (w, e, _) in zip(row_bottoms, ROWS)]
    channel_boxes = {
        "A": [core[0], row_tops[1] + HALO, core[2], row_bottoms[0] - HALO],
        "B": [core[0], row_tops[3] + HALO, core[2], row_bottoms[2] - HALO],
    }
    for name, box in channel_boxes.items():
        channels[name]["gap_um"] = round(box[3] - box[1] + 2 * HALO, 2)
        channels[name]["box"] = [round(v, 3) for v in box]

    # Densities of the column and the datapath band
    column_area = (column_x[1] - column_x[0]) * (core[3] - row_bottoms[-1])
    column_cells = sum(group_area(data, g) for g in COLUMN_UNITS) * BUFFER_GROWTH
    datapath_area = core_w * (datapath_top - core[1])
    datapath_cells = sum(group_area(data, g) for g in DATAPATH_UNITS + [ROWS[3][0], ROWS[3][1]])
    datapath_cells *= BUFFER_GROWTH

    # Pins
    x_pitch = layers[VERTICAL_PIN_LAYER]["pitch"]
    y_pitch = layers[HORIZONTAL_PIN_LAYER]["pitch"]
    ports = {p["name"]: p["direction"] for p in data["ports"]}
    pins = []

    def place_row(order, edge, centre, span, y, first=0):
        pitch = max(x_pitch, math.floor(span / (len(order) - 1) / x_pitch) * x_pitch)
        start = snap_down(centre - pitch * (len(order) - 1) / 2, 0.0, x_pitch)
        for index, name in enumerate(order):
            pins.append((edge, first + index, name, VERTICAL_PIN_LAYER, round(start + index * pitch, 3), y))
        return pitch

    def place_column(order, edge, centre, x):
        pitch = SIDE_PIN_PITCH_TRACKS * y_pitch
        start = snap_down(centre - pitch * (len(order) - 1) / 2, 0.0, y_pitch)
        for index, name in enumerate(order):
            pins.append((edge, index, name, HORIZONTAL_PIN_LAYER, x, round(start + index * pitch, 3)))
        return pitch

    middle = (core[0] + core[2]) / 2
    half = (core[2] - core[0]) / 2
    tx_order = stream_order("tx")
    rx_order = stream_order("rx")
    south_pitch = place_row(tx_order, "south", core[0] + half / 2, SOUTH_SPREAD * half, die[1])
    place_row(rx_order, "south", middle + half / 2, SOUTH_SPREAD * half, die[1], len(tx_order))
    north_pitch = place_row(north_order(), "north", sum(column_x) / 2,
                            NORTH_SPREAD * (column_x[1] - column_x[0]), die[3])
    side_centre = (core[1] + datapath_top) / 2
    west_order = ["test_mode", "scan_en"] + bits("scan_in", 4) + bits("scan_out", 4)
    east_order = ["scan_in[%d]" % i for i in range(4, 8)] + ["scan_out[%d]" % i for i in range(4, 8)]
    side_pitch = place_column(west_order, "west", side_centre, die[0])
    place_column(east_order, "east", side_centre, die[2])

    # Every port exactly once
    placed = [p[2] for p in pins]
    missing = sorted(set(ports) - set(placed))
    unknown = sorted(set(placed) - set(ports))
    if missing or unknown or len(placed) != len(set(placed)):
        sys.exit("floorplan: pin list does not match the ports (missing %s, unknown %s)" % (missing, unknown))

    return {
        "design": data["design"],
        "die": die,
        "core": core,
        "halo_um": HALO,
        "utilization": {
            "target": UTILIZATION,
            "actual": round(utilization, 4),
            "netlist_cell_area_um2": round(netlist_area),
            "cell_area_um2": round(std_area),
            "cell_area_assumed": bool(cell_area),
            "scan_delta_um2": round(scan_delta),
            "macro_area_um2": round(macro_area),
            "core_area_um2": round(core_w * core_h),
        },
        "macros": [
            {"wrapper": w, "instance": macros[w]["name"], "master": macros[w]["master"],
             "orient": o, "x": round(x, 3), "y": round(y, 3),
             "width": macros[w]["width"], "height": macros[w]["height"]}
            for w, o, x, y in placements
        ],
        "channels": channels,
        "column": {
            "x": [round(v, 3) for v in column_x],
            "width_um": round(column_x[1] - column_x[0], 2),
            "density": round(column_cells / column_area, 3),
        },
        "datapath": {
            "top_um": round(datapath_top, 3),
            "density": round(datapath_cells / datapath_area, 3),
        },
        "pins": [
            {"edge": e, "index": i, "name": n, "direction": ports[n], "layer": l, "x": x, "y": y}
            for e, i, n, l, x, y in pins
        ],
        "pin_pitch_um": {"south": south_pitch, "north": north_pitch, "sides": round(side_pitch, 3)},
        "reserved_every": RESERVED_EVERY,
    }


def write_tcl(result, path):
    lines = ["# Generated by flow/floorplan/floorplan.py"]
    lines.append("set floorplan_die {%s}" % " ".join("%.3f" % v for v in result["die"]))
    lines.append("set floorplan_core {%s}" % " ".join("%.3f" % v for v in result["core"]))
    lines.append("set floorplan_halo %.3f" % result["halo_um"])
    lines.append("set floorplan_macros {")
    for m in result["macros"]:
        lines.append("  {%s %s %s %.3f %.3f}" % (m["wrapper"], m["master"], m["orient"], m["x"], m["y"]))
    lines.append("}")
    lines.append("set floorplan_pins {")
    for p in result["pins"]:
        lines.append("  {%s %s %s %.3f %.3f}" % (p["name"], p["edge"], p["layer"], p["x"], p["y"]))
    lines.append("}")
    path.write_text("\n".join(lines) + "\n")


def write_pin_order(result, path):
    with path.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "index", "pin", "direction", "layer", "x_um", "y_um"])
        for p in result["pins"]:
            writer.writerow([p["edge"], p["index"], p["name"], p["direction"], p["layer"],
                             "%.3f" % p["x"], "%.3f" % p["y"]])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="cell data written by flow/scripts/floorplan.tcl")
    parser.add_argument("--out", required=True, help="folder for floorplan.json, floorplan.tcl and pin_order.csv")
    parser.add_argument("--cell-area", type=float, help="standard-cell area in um2 before scan, in place of the netlist's")
    args = parser.parse_args()

    data = json.loads(Path(args.cells).read_text())
    result = plan(data, args.cell_area)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(result, indent=1) + "\n")
    write_tcl(result, out / "floorplan.tcl")
    write_pin_order(result, out / "pin_order.csv")

    u = result["utilization"]
    print("floorplan: die %.2f x %.2f um, core %.2f x %.2f um" % (
        result["die"][2], result["die"][3],
        result["core"][2] - result["core"][0], result["core"][3] - result["core"][1]))
    print("floorplan: cells %d + scan %d + macros %d um2 = %.1f%% of the core" % (
        u["cell_area_um2"], u["scan_delta_um2"], u["macro_area_um2"], 100 * u["actual"]))
    for name, c in sorted(result["channels"].items()):
        print("floorplan: channel %s %d um (cells %.1f um, %d nets a side %.1f um)" % (
            name, c["gap_um"], c["cell_height_um"], c["nets_per_side"], c["route_height_um"]))
    print("floorplan: column %.1f um wide at density %.2f, datapath density %.2f" % (
        result["column"]["width_um"], result["column"]["density"], result["datapath"]["density"]))


if __name__ == "__main__":
    main()
