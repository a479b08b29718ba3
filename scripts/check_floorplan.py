#!/usr/bin/env python3
# Run as: openroad -no_init -exit -python scripts/check_floorplan.py [options]
import argparse
import csv
import re
import sys
from pathlib import Path

import odb

UTILIZATION_TARGET = 53.0
UTILIZATION_TOLERANCE = 1.0      # points either way, at the floorplan before repair
PAIR_CHANNEL_MIN = 12.0          # between the pin edges of a metadata pair
EDGE_GAP_MIN = 14.0              # a macro closer to the core edge must be flush with it
FLUSH = 0.27                     # one row: closer than this counts as flush
SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_ONLY_LAYERS = ("M8", "M9")
SIDES = {"west": ("sc_",), "east": ("mc_",), "south": ("cfg_", "pwr_", "scan_", "rst_n", "rst_cfg_n")}
SYNCHRONIZERS = ("u_clk_reset_sync", "u_cfg_reset_sync", "u_ack_sync")
TOP_CHAINS = 4

failures = []


def report(check, ok, text):
    print(f"{'PASS' if ok else 'FAIL'} {check}: {text}")
    if not ok:
        failures.append(check)


def load(odb_path, def_path, lefs):
    db = odb.dbDatabase.create()
    if odb_path:
        odb.read_db(db, str(odb_path))
    else:
        for lef in lefs:
            odb.read_lef(db, str(lef))
        odb.read_def(db.getTech(), str(def_path))
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*)", line)
        if found:
            settings[found[1]] = found[2].strip()
    return settings


def std_cell_area(block, skip_physical=True):
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if skip_physical and (master.getType() != "CORE" or master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))):
            continue
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return area


def load_either(path, lefs):
    if Path(path).suffix == ".def":
        return load(None, path, lefs)
    return load(path, None, [])


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


# UTILIZATION
def check_utilization(block, partition, pending):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    srams = [inst for inst in macros(block) if inst.getMaster().getName().startswith("fakeram")]
    sram_area = sum(microns(block, i.getMaster().getWidth()) * microns(block, i.getMaster().getHeight()) for i in srams)
    boxes = [inst for inst in macros(block) if not inst.getMaster().getName().startswith("fakeram")]
    box_area = sum(microns(block, i.getMaster().getWidth()) * microns(block, i.getMaster().getHeight()) for i in boxes)
    top_cells = std_cell_area(block)
    lane_cells = std_cell_area(partition)
    plan = 100.0 * (top_cells + lane_cells + sram_area) / core_area
    tools = 100.0 * (top_cells + sram_area + box_area) / core_area
    print(f"     core {core_area:.0f} um2, cells top {top_cells:.0f} + kabru_mac {lane_cells:.0f} um2, "
          f"SRAM {sram_area:.0f} um2, kabru_mac box {box_area:.0f} um2")
    figures = (f"{plan:.1f}% by the plan's count (target {UTILIZATION_TARGET:g} +/- {UTILIZATION_TOLERANCE:g}), "
               f"{tools:.1f}% as the tools count it with kabru_mac as a box")
    if abs(plan - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE:
        report("utilization", True, figures)
        return

    # A miss passes only while the pending row opens with this figure.
    listed = [text for key, text in pending
              if key == "utilization" and re.match(rf"{plan:.1f}%", text)]
    if listed:
        print(f"LISTED utilization: {figures}; the pending row gives the figure")
    else:
        report("utilization", False, f"{figures}; no pending row utilization with {plan:.1f}%")


def read_pending(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, text = line.partition(" ")
            rows.append((key, text.strip()))
    return rows


# MACROS
def check_macros(block, settings, bumps):
    core = box_um(block, block.getCoreArea())
    found = {inst.getName(): inst for inst in macros(block)}
    data = {}
    for name, inst in found.items():
        hit = re.search(r"u_meta_data_(\d)_(\d)", name)
        if hit:
            data[int(hit[1]), int(hit[2])] = inst
    partition = [inst for inst in found.values() if inst.getMaster().getName() == "kabru_mac"]
    count = sum(1 for inst in found.values() if inst.getMaster().getName().startswith("fakeram"))
    report("macros/count", len(data) == 8 and count == 14 and len(partition) == 1,
           f"{len(data)} metadata data macros, {count} SRAMs, {len(partition)} kabru_mac")

    unplaced = [n for n, i in found.items() if not i.getPlacementStatus() in ("FIRM", "LOCKED", "PLACED")]
    report("macros/placed", not unplaced, ", ".join(unplaced) or "every macro placed and fixed")

    grid = block.getDataBase().getTech().getManufacturingGrid()
    off_grid = [n for n, i in found.items() if any(v % grid for v in i.getLocation())]
    report("macros/grid", not off_grid, ", ".join(off_grid) or "every macro on the manufacturing grid")

    wrong = [f"{i.getName()} {i.getOrient()}" for i in data.values() if i.getOrient() not in ("R0", "MY")]
    report("macros/orientation", not wrong, "; ".join(wrong) or "metadata data macros are R0 or MY only")

    channels, facing = [], []
    for way in range(4):
        if (way, 0) not in data or (way, 1) not in data:
            continue
        left, right = sorted((data[way, 0], data[way, 1]), key=lambda i: i.getBBox().xMin())
        pins_face = left.getOrient() == "MY" and right.getOrient() == "R0"
        facing += [] if pins_face else [f"way {way}"]
        gap = microns(block, right.getBBox().xMin() - left.getBBox().xMax())
        channels.append((way, gap))
    report("macros/pairs", not facing and channels and all(g >= PAIR_CHANNEL_MIN for _, g in channels),
           ", ".join(f"way {w} channel {g:.2f} um" for w, g in channels)
           + (f"; pins not facing in {', '.join(facing)}" if facing else ""))

    overlaps = []
    boxes = [(n, box_um(block, i.getBBox())) for n, i in found.items()]
    for k, (a, ba) in enumerate(boxes):
        for b, bb in boxes[k + 1:]:
            if ba[0] < bb[2] and bb[0] < ba[2] and ba[1] < bb[3] and bb[1] < ba[3]:
                overlaps.append(f"{a} and {b}")
        if ba[0] < core[0] or ba[1] < core[1] or ba[2] > core[2] or ba[3] > core[3]:
            overlaps.append(f"{a} outside the core")
    report("macros/overlap", not overlaps, "; ".join(overlaps[:5]) or "no macro overlaps another or leaves the core")

    slivers = []
    for name, (x1, y1, x2, y2) in boxes:
        for side, gap in (("west", x1 - core[0]), ("south", y1 - core[1]), ("east", core[2] - x2), ("north", core[3] - y2)):
            if FLUSH <= gap < EDGE_GAP_MIN:
                slivers.append(f"{name} {gap:.2f} um from the {side} edge")
    report("macros/edges", not slivers, "; ".join(slivers[:5]) or f"every macro flush with the core edge or {EDGE_GAP_MIN:g} um clear")

    if partition and bumps:
        x1, y1, x2, y2 = box_um(block, partition[0].getBBox())
        wrong = []
        for bump in bumps:
            over = x1 < bump["x"] < x2 and y1 < bump["y"] < y2
            allowed = ("VDD_MAC", "VSS") if over else ("VDD", "VSS")
            if bump["net"] not in allowed:
                wrong.append(f"{bump['name']} {bump['net']}")
        report("bumps", not wrong, "; ".join(wrong) or f"{len(bumps)} bumps, VDD_MAC only over kabru_mac")


# KEEP-OUTS
# Rows hold the keep-outs for legalization, so they are checked at every stage. Cells are
# checked only once legalized, since global placement may still overlap a keep-out.
def check_keepouts(block, settings, legalized):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    keepouts = [(inst.getName(), box_um(block, inst.getBBox())) for inst in macros(block)]
    margin = 1e-3

    def inside(box):
        x1, y1, x2, y2 = box
        for name, (mx1, my1, mx2, my2) in keepouts:
            if (x1 < mx2 + halo_x - margin and mx1 - halo_x + margin < x2 and
                    y1 < my2 + halo_y - margin and my1 - halo_y + margin < y2):
                return name
        return None

    found = []
    for row in block.getRows():
        name = inside(box_um(block, row.getBBox()))
        if name:
            found.append(f"row {row.getName()} in the keep-out of {name}")
    if legalized:
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            name = inside(box_um(block, inst.getBBox()))
            if name:
                found.append(f"{inst.getName()} in the keep-out of {name}")
    what = "row or cell" if legalized else "row (cells are not legalized yet)"
    report("keepouts", not found and halo_x > 0 and halo_y > 0,
           "; ".join(found[:5]) or f"no {what} within {halo_x:g} x {halo_y:g} um of a macro")


# PINS
def check_pins(block):
    die = box_um(block, block.getDieArea())
    wrong, unplaced = [], []
    for term in block.getBTerms():
        name = term.getName()
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        pins = list(term.getBPins())
        if not pins:
            unplaced.append(name)
            continue
        x1, y1, x2, y2 = box_um(block, pins[0].getBBox())
        side = ("west" if x1 <= die[0] + 1e-3 else "east" if x2 >= die[2] - 1e-3 else
                "south" if y1 <= die[1] + 1e-3 else "north" if y2 >= die[3] - 1e-3 else "inside")
        wanted = [s for s, prefixes in SIDES.items() if name.startswith(prefixes)]
        if wanted and side not in wanted:
            wrong.append(f"{name} on the {side} side, not {wanted[0]}")
        layers = {box.getTechLayer().getName() for pin in pins for box in pin.getBoxes()}
        if layers - set(SIGNAL_LAYERS):
            wrong.append(f"{name} on {', '.join(sorted(layers))}")
    report("pins", not wrong and not unplaced, "; ".join((wrong + [f'{n} unplaced' for n in unplaced])[:6])
           or "sc_ west, mc_ east, configuration, power, test and resets south, all on M2 to M7")


# LAYERS
def check_layers(block, settings, limits):
    lowest, highest = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report("layers/flow", (lowest, highest) == (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]) and limits == SIGNAL_LAYERS[-1],
           f"flow routes signals on {lowest} to {highest}, sign-off's top layer {limits}")
    signal_wires, supply_nets = [], set()
    for net in block.getNets():
        special = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = (box.getTechLayer() or box.getTechVia() and box.getTechVia().getTopLayer())
                name = layer.getName() if layer else ""
                if name in SUPPLY_ONLY_LAYERS and not special:
                    signal_wires.append(net.getName())
                if name in SUPPLY_ONLY_LAYERS and special:
                    supply_nets.add(net.getName())
        wire = net.getWire()
        if wire and not special:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while (step := decoder.next()) != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer and layer.getName() not in SIGNAL_LAYERS and layer.getType() == "ROUTING" and layer.getName() != "M1":
                    signal_wires.append(net.getName())
                    break
    report("layers/supply", not signal_wires and {"VDD", "VDD_MAC", "VSS"} <= supply_nets,
           ", ".join(sorted(set(signal_wires))[:5]) or f"M8 and M9 carry {', '.join(sorted(supply_nets))} only")


# SCAN CHAINS
def source_of(net):
    """The net that drives this one through buffers, if any."""
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith(("BUF", "HB")):
            return net
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return net


def same_signal(one, other):
    one, other = source_of(one), source_of(other)
    return one is not None and other is not None and one.getId() == other.getId()


def check_chains(block, chains_file):
    chains = {}
    for line in Path(chains_file).read_text().splitlines():
        if line.strip():
            chain, name = line.split()[:2]
            chains.setdefault(int(chain), []).append(name)
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().findMTerm("SI")}
    listed = [name for names in chains.values() for name in names]
    problems = []
    if len(chains) != TOP_CHAINS:
        problems.append(f"{len(chains)} chains, not {TOP_CHAINS}")
    if sorted(listed) != sorted(scan_flops):
        problems.append(f"{len(listed)} flops listed, {len(scan_flops)} scan flops placed")
    synchronizers = [n for n in listed if any(s in n for s in SYNCHRONIZERS)]
    if synchronizers:
        problems.append(f"synchronizer stages in a chain: {', '.join(synchronizers[:3])}")
    for inst in block.getInsts():
        if any(s in inst.getName() for s in SYNCHRONIZERS) and inst.getMaster().isSequential() and inst.getMaster().findMTerm("SI"):
            problems.append(f"{inst.getName()} is a scan flop")
    partition = [inst for inst in macros(block) if inst.getMaster().getName() == "kabru_mac"]
    for chain, names in sorted(chains.items()):
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        for name in names:
            inst = block.findInst(name)
            if inst is None or not same_signal(inst.findITerm("SI").getNet(), net):
                problems.append(f"chain {chain} breaks before {name}")
                break
            net = inst.findITerm("QN").getNet()
        else:
            if not same_signal(block.findBTerm(f"scan_out[{chain}]").getNet(), net):
                problems.append(f"chain {chain} does not end on scan_out[{chain}]")
    # The VDD_MAC chains run inside kabru_mac, from its scan_in to its scan_out.
    if partition:
        for bit in range(4):
            term = partition[0].findITerm(f"scan_in[{bit}]")
            port = block.findBTerm(f"scan_in[{bit + TOP_CHAINS}]")
            if term is None or port is None or not same_signal(term.getNet(), port.getNet()):
                problems.append(f"scan_in[{bit + TOP_CHAINS}] does not reach kabru_mac scan_in[{bit}]")
    report("chains", not problems, "; ".join(problems[:5]) or
           f"{len(chains)} VDD chains of {', '.join(str(len(n)) for _, n in sorted(chains.items()))} flops, "
           "synchronizers out, four VDD_MAC chains into kabru_mac")


def main():
    parser = argparse.ArgumentParser(description="Holds the placed top and its flow settings to the floorplan and scan targets.")
    parser.add_argument("--odb", type=Path)
    parser.add_argument("--def", dest="def_file", type=Path)
    parser.add_argument("--lef", type=Path, action="append", default=[])
    parser.add_argument("--floorplan-odb", type=Path, help="the top before repair, for utilization (an odb, or a DEF with --lef)")
    parser.add_argument("--partition-odb", type=Path, help="kabru_mac before repair, for utilization (an odb, or a DEF with --lef)")
    parser.add_argument("--config", type=Path, required=True)
    parser.add_argument("--limits", type=Path, default=Path("signoff/kabru_mte.limits.toml"))
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--bumps", type=Path)
    parser.add_argument("--chains", type=Path)
    parser.add_argument("--checks", default="utilization,macros,keepouts,pins,layers,chains")
    parser.add_argument("--global-placement", action="store_true", help="the cells are placed but not legalized")
    args = parser.parse_args()
    checks = args.checks.split(",")

    needed = [args.config, args.limits, args.odb or args.def_file]
    needed += args.lef
    needed += [args.floorplan_odb or args.odb, args.partition_odb, args.pending] if "utilization" in checks else []
    needed += [args.bumps] if "macros" in checks else []
    needed += [args.chains] if "chains" in checks else []
    missing = [str(path) for path in needed if path is None or not Path(path).is_file()]
    if missing:
        print(f"FAIL inputs: missing {', '.join(missing)}")
        return 1

    settings = make_settings(args.config)
    limits = re.search(r'top_layer\s*=\s*"(\w+)"', args.limits.read_text())
    _, block = load(args.odb, args.def_file, args.lef)
    bumps = [{"name": r["bump"], "x": float(r["x_um"]), "y": float(r["y_um"]), "net": r["net"]}
             for r in csv.DictReader(open(args.bumps))] if args.bumps else []

    if "utilization" in checks:
        _, before = load_either(args.floorplan_odb or args.odb, args.lef)
        _, partition = load_either(args.partition_odb, args.lef)
        check_utilization(before, partition, read_pending(args.pending))
    if "macros" in checks:
        check_macros(block, settings, bumps)
    if "keepouts" in checks:
        check_keepouts(block, settings, not args.global_placement)
    if "pins" in checks:
        check_pins(block)
    if "layers" in checks:
        check_layers(block, settings, limits[1] if limits else None)
    if "chains" in checks:
        check_chains(block, args.chains)

    print(f"floorplan check: {'FAIL (' + ', '.join(failures) + ')' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
