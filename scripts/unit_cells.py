#!/usr/bin/env python3
"""Synthesize the design with its hierarchy kept and print the cells of each unit."""
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

LIB_DIR = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
LIBS = ["asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
        "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz"]
SEQ_LIB = "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
BLACK_BOXES = ["fakeram7_64x256", "fakeram7_64x28", "ICGx2_ASAP7_75t_R", "AND2x2_ASAP7_75t_R"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the level")
    parser.add_argument("work", help="folder for the yosys script and log")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for lib in LIBS + [SEQ_LIB]:
        if not (LIB_DIR / lib).exists():
            sys.exit(f"unit_cells: missing {LIB_DIR / lib}")

    # SYNTHESIS WITH HIERARCHY
    liberty = " ".join(f"-liberty {LIB_DIR / lib}" for lib in LIBS)
    cell_libs = [LIB_DIR / lib for lib in LIBS] + [LIB_DIR / "fakeram7_64x256.lib", LIB_DIR / "fakeram7_64x28.lib"]
    cell_libs += [LIB_DIR / "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz", LIB_DIR / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"]
    script = [f"read_liberty -lib {lib}" for lib in cell_libs] + [
        f"read_slang {' '.join(design['files'])} --top {design['top']}",
        f"hierarchy -top {design['top']}",
        "synth -top " + design["top"],
        f"dfflibmap -liberty {LIB_DIR / SEQ_LIB}",
        f"abc {liberty} -D 1111",
        "opt_clean",
        "tee -o " + str(work / "stat.txt") + " stat",
    ]
    (work / "units.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), "-s", str(work / "units.ys")])
    if result.returncode != 0:
        sys.exit("unit_cells: yosys failed, see " + str(work / "yosys.log"))

    # CELLS PER MODULE
    cells = {}
    module = None
    for line in (work / "stat.txt").read_text().splitlines():
        header = re.match(r"^=== (\S+) ===", line)
        if header:
            module = header.group(1).lstrip("\\")
            continue
        count = re.match(r"^\s+(\d+)\s+cells$", line) or re.match(r"^\s+Number of cells:\s+(\d+)", line)
        if count and module and module not in cells:
            cells[module] = int(count.group(1))
    if not cells:
        sys.exit("unit_cells: no cell counts found in " + str(work / "stat.txt"))
    for name, count in sorted(cells.items()):
        if name not in BLACK_BOXES:
            print(f"{name} {count}")


if __name__ == "__main__":
    main()
