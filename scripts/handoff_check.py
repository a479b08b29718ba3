#!/usr/bin/env python3
# Run as: $PYTHON_EXE scripts/handoff_check.py [options], with a Python that has KLayout's module.
import argparse
import csv
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
# The partition's grid leaves as M7 pins, which the top's M8 straps join, and the top's supply
# pins are its M9 straps under the bumps.
LEVELS = {
    "kabru_mte": {"modes": ("func", "func_macoff", "scan_shift"), "die": (210.006, 272.16),
                  "supplies": ("VDD", "VSS", "VDD_MAC"), "supply_layers": ("M8", "M9")},
    "kabru_mac": {"modes": ("func", "scan_shift"), "die": (114.804, 90.18),
                  "supplies": ("VDD_MAC", "VSS"), "supply_layers": ("M7",)},
}
HERE = Path(__file__).resolve().parent
TECH_LEF = "platforms/asap7/lef/asap7_tech_1x_201209.lef"
LAYER_NAMES = "platforms/asap7/KLayout/asap7.lyp"
# An SDC that reads on its own sources nothing, asks no variable and names no file.
OUTSIDE = re.compile(r"^\s*(source|include|read_sdc)\b|::env|\$::|(^|[\s\"{])/(opt|work|var|tmp|home)/", re.M)


def expected_files(level):
    names = [f"{level}.{kind}" for kind in ("gds", "lef", "v", "spef", "upf")]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{mode}.sdc" for mode in LEVELS[level]["modes"]]
    names += [f"{level}_pins.csv", f"{level}_scan_chains.txt"]
    if level == "kabru_mte":
        names += ["kabru_mte_bumps.csv", "kabru_mte_bumps.txt"]
    return names


def run(command, log, env=None):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env)
    text = Path(log).read_text(errors="replace")
    return result.returncode, text


def last_line(text, words):
    lines = [line for line in text.splitlines() if line.split(" ", 1)[0] in words]
    return lines[-1] if lines else ""


# TIMING
def timing(args, level, mode, corner):
    log = args.out / f"timing_{level}_{mode}_{corner}.log"
    env = dict(os.environ, KABRU_HANDOFF=str(args.handoff), KABRU_LEVEL=level, KABRU_MODE=mode, KABRU_CORNER=corner,
               KABRU_SCRATCH=str(args.out / f"libraries_{level}_{mode}_{corner}"))
    status, text = run(["sta", "-no_init", "-no_splash", "-exit", str(HERE / "handoff_timing.tcl")], log, env)
    line = last_line(text, ("RESULT", "ERROR"))
    if status != 0 or not line.startswith("RESULT"):
        return None, f"{level} {mode} {corner}: {line or f'sta ended with status {status}, no result'} (see {log})"
    words = line.split()[4:]
    return dict(zip(words[0::2], words[1::2])), None


def judge_timing(level, mode, corner, figures):
    problems = []
    for key, text in (("sdc_messages", "messages while reading the SDC"), ("unconstrained", "unconstrained endpoints"),
                      ("unclocked", "register pins without a clock"), ("setup_warnings", "check_setup warnings"),
                      ("unannotated", "loaded nets without parasitics")):
        if figures.get(key) != "0":
            problems.append(f"{level} {mode} {corner}: {figures.get(key, 'no count of')} {text}")
    return problems


# TIMING MODELS
def models(args, level):
    log = args.out / f"model_{level}.log"
    env = dict(os.environ, KABRU_HANDOFF=str(args.handoff), KABRU_LEVEL=level)
    status, text = run(["sta", "-no_init", "-no_splash", "-exit", str(HERE / "handoff_model.tcl")], log, env)
    line = last_line(text, ("RESULT", "ERROR"))
    if status != 0 or not line.startswith("RESULT"):
        return None, [f"{level} timing models: {line or f'sta ended with status {status}'} (see {log})"]
    pins = {corner: set() for corner in CORNERS}
    for words in (line.split() for line in text.splitlines() if line.startswith("PIN ")):
        pins[words[1]].add(words[2])
    lines = [line for line in text.splitlines() if line.startswith("MODEL ")]
    return (lines, pins), []


# The clock tree path of each model, rise and fall, for the report.
def clock_tree_paths(path):
    text = Path(path).read_text(errors="replace")
    found = {}
    for side, body in re.findall(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;(.*?)\n\s*}\s*\n\s*}", text, re.S):
        found[side] = re.findall(r'values\("([-0-9.]+)"\)', body)
    return found


# ABSTRACTS
def abstract(args, level):
    info = LEVELS[level]
    log = args.out / f"lef_{level}.log"
    names = args.out / f"lef_{level}_pins.txt"
    command = ["openroad", "-no_init", "-exit", "-python", str(HERE / "handoff_lef.py"),
               "--tech-lef", os.path.join(os.environ["FLOW_HOME"], TECH_LEF), "--lef", str(args.handoff / level / f"{level}.lef"),
               "--level", level, "--die", *map(str, info["die"]), "--signal-layers", *SIGNAL_LAYERS,
               "--supply-layers", *info["supply_layers"], "--supplies", *info["supplies"], "--names", str(names)]
    if level == "kabru_mte":
        command += ["--bumps", str(args.handoff / level / "kabru_mte_bumps.csv")]
    status, text = run(command, log)
    lines = [line for line in text.splitlines() if line.startswith("LEF ")]
    problems = [line.split(" ", 2)[2] for line in text.splitlines() if line.startswith("FAIL handoff-check ")]
    if status != 0 and not problems:
        problems.append(f"{level}.lef: openroad ended with status {status} (see {log})")
    pins = dict(line.split(" ", 1) for line in names.read_text().splitlines() if line) if names.is_file() else {}
    return lines, pins, problems


# The pin order names every pin of the abstract on the same layer.
def pin_order(path, lef_pins):
    with open(path) as handle:
        rows = {row["pin"]: row["layer"] for row in csv.DictReader(handle)}
    problems = []
    if set(rows) != set(lef_pins):
        problems.append(f"{path.name} and the abstract differ in {len(set(rows) ^ set(lef_pins))} pins")
    moved = [name for name in rows if name in lef_pins and rows[name] not in lef_pins[name].split()]
    if moved:
        problems.append(f"{path.name} gives {len(moved)} pins another layer than the abstract, such as {moved[0]}")
    return problems


# GDS
def layer_names():
    names = {}
    path = os.path.join(os.environ["FLOW_HOME"], LAYER_NAMES)
    for number, datatype, label in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+([^<]+)</name>", Path(path).read_text()):
        names[(int(number), int(datatype))] = label.strip()
    return names


def gds(handoff):
    import klayout.db as db
    names = layer_names()
    lines, problems = [], []
    merged = None
    for level, info in LEVELS.items():
        path = handoff / level / f"{level}.gds"
        layout = db.Layout()
        layout.read(str(path))
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [level]:
            problems.append(f"{level}.gds has top cells {' '.join(tops) or 'none'}, not {level}")
            continue
        box = layout.top_cell().dbbox()
        layers = sorted((layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes())
        metals = [names.get(layer, f"{layer[0]}/{layer[1]}").split()[0] for layer in layers if layer[1] == 0]
        lines.append(f"GDS {level} top cell {level}, {layout.cells()} cells, {len(layers)} layers (drawn: "
                     f"{' '.join(dict.fromkeys(metals))}), box ({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}) um")
        width, height = info["die"]
        if abs(box.left) > 0.0005 or abs(box.bottom) > 0.0005 or abs(box.width() - width) > 0.0005 or abs(box.height() - height) > 0.0005:
            problems.append(f"{level}.gds box {box.width():.3f} x {box.height():.3f} um at ({box.left:g}, {box.bottom:g}), not the die {width} x {height} um")
        if level == "kabru_mte":
            partition = layout.cell("kabru_mac")
            shapes = sum(partition.shapes(index).size() for index in layout.layer_indexes()) if partition else 0
            if partition is None or shapes == 0:
                problems.append("kabru_mte.gds holds no kabru_mac layout")
            else:
                part = partition.dbbox()
                merged = shapes
                lines.append(f"GDS kabru_mte holds kabru_mac {part.width():.3f} x {part.height():.3f} um with {shapes} shapes "
                             f"and {partition.child_instances()} instances")
        else:
            own = sum(layout.top_cell().shapes(index).size() for index in layout.layer_indexes())
            if merged is not None and own != merged:
                problems.append(f"the kabru_mac layout in kabru_mte.gds has {merged} shapes, kabru_mac.gds {own}")
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description="Reads every hand-off view once with a tool that uses it.")
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.handoff = args.handoff.resolve()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    if "FLOW_HOME" not in os.environ:
        print("FAIL handoff-check FLOW_HOME is not set")
        return 1

    # FILES
    missing = [f"{level}/{name}" for level in LEVELS for name in expected_files(level)
               if not (args.handoff / level / name).is_file() or (args.handoff / level / name).stat().st_size == 0]
    if not (args.handoff / "README.rst").is_file():
        missing.append("README.rst")
    if missing:
        print(f"FAIL handoff-check missing in {args.handoff}: {' '.join(missing)}")
        return 1
    problems = []
    for level, info in LEVELS.items():
        for mode in info["modes"]:
            text = (args.handoff / level / f"{level}_{mode}.sdc").read_text()
            outside = OUTSIDE.search(text)
            if outside:
                problems.append(f"{level}_{mode}.sdc reaches outside the hand-off: '{outside.group(0).strip()}'")

    # SESSIONS
    sessions = [(level, mode, corner) for level, info in LEVELS.items() for mode in info["modes"] for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        timed = {session: pool.submit(timing, args, *session) for session in sessions}
        modelled = {level: pool.submit(models, args, level) for level in LEVELS}
        abstracts = {level: pool.submit(abstract, args, level) for level in LEVELS}
        try:
            drawn = gds(args.handoff)
        except Exception as error:
            drawn = ([], [f"the GDS can't be read with KLayout's module: {error}"])

    # REPORT
    print(f"hand-off views in {args.handoff}")
    signal_pins = {}
    for level in LEVELS:
        lines, lef_pins, lef_problems = abstracts[level].result()
        signal_pins[level] = lef_pins
        for line in lines:
            print(f"     {line}")
        problems += lef_problems
        if lef_pins:
            problems += pin_order(args.handoff / level / f"{level}_pins.csv", lef_pins)
        result, model_problems = modelled[level].result()
        problems += model_problems
        if result:
            model_lines, pins = result
            for line in model_lines:
                print(f"     {level} {line}")
            for corner in CORNERS:
                paths = clock_tree_paths(args.handoff / level / f"{level}_{corner}.lib")
                text = ", ".join(f"{side} {'/'.join(values)}" for side, values in sorted(paths.items())) or "none"
                print(f"     {level} {corner} clock tree path (rise/fall, ps): {text}")
                signals = pins[corner] - set(LEVELS[level]["supplies"])
                if lef_pins and signals != set(lef_pins):
                    differ = sorted(signals ^ set(lef_pins))
                    problems.append(f"{level}_{corner}.lib and {level}.lef differ in {len(differ)} pins, such as {' '.join(differ[:3])}")
    lines, gds_problems = drawn
    for line in lines:
        print(f"     {line}")
    problems += gds_problems

    print(f"     {'level':10} {'mode':12} {'corner':8} {'setup ps':>9} {'ends':>5} {'tns ps':>9} {'hold ps':>8} {'ends':>5} {'tns ps':>8} ports")
    for session in sessions:
        figures, error = timed[session].result()
        if error:
            problems.append(error)
            continue
        print(f"     {session[0]:10} {session[1]:12} {session[2]:8} {figures['setup']:>9} {figures['setup_endpoints']:>5} "
              f"{figures['setup_tns']:>9} {figures['hold']:>8} {figures['hold_endpoints']:>5} {figures['hold_tns']:>8} {figures['ports']}")
        problems += judge_timing(*session, figures)
        if signal_pins[session[0]] and figures["ports"] != str(len(signal_pins[session[0]])):
            problems.append(f"{session[0]}.v has {figures['ports']} ports and {session[0]}.lef {len(signal_pins[session[0]])} signal pins")

    summary = (f"{len(sessions)} sta sessions on netlist, SPEF and SDC of {len(LEVELS)} levels at {len(CORNERS)} corners, "
               f"{len(LEVELS)} abstracts with their pin orders, {len(LEVELS) * len(CORNERS)} timing models and {len(LEVELS)} GDS")
    for problem in problems:
        print(f"FAIL handoff-check {problem}")
    if problems:
        return 1
    print(f"PASS handoff-check {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
