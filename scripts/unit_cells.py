#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LIB_DIR = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
MAP_LIBS = ["asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
            "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz"]
SEQ_LIB = "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
BOX_LIBS = ["fakeram7_64x256.lib", "fakeram7_64x28.lib", "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
            "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"]


def synthesize(unit, files, work):
    # Each unit is synthesized on its own, so logic is not shared or removed across its ports.
    script = [f"read_liberty -lib {LIB_DIR / lib}" for lib in BOX_LIBS + [SEQ_LIB]]
    script += [
        f"read_slang {' '.join(files)} --top {unit}",
        f"synth -top {unit}",
        f"dfflibmap -liberty {LIB_DIR / SEQ_LIB}",
        "abc -D 1111 " + " ".join(f"-liberty {LIB_DIR / lib}" for lib in MAP_LIBS),
        "opt_clean",
        f"tee -o {work / (unit + '.stat')} stat",
    ]
    (work / f"{unit}.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / f"{unit}.log"), "-s", str(work / f"{unit}.ys")])
    if result.returncode != 0:
        return unit, None
    match = re.search(r"^\s+(\d+)\s+cells$", (work / f"{unit}.stat").read_text(), re.M)
    return unit, int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the level")
    parser.add_argument("work", help="folder for the yosys scripts and logs")
    parser.add_argument("units", nargs="+", help="modules to count")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    for lib in MAP_LIBS + BOX_LIBS + [SEQ_LIB]:
        if not (LIB_DIR / lib).exists():
            sys.exit(f"unit_cells: missing {LIB_DIR / lib}")
    files = json.loads(Path(args.design).read_text())["files"]
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    with ThreadPoolExecutor(args.jobs) as pool:
        counts = list(pool.map(lambda unit: synthesize(unit, files, work), args.units))
    failed = [unit for unit, count in counts if count is None]
    if failed:
        sys.exit("unit_cells: no cell count for " + ", ".join(failed) + f"; see the logs in {work}")
    for unit, count in counts:
        print(f"{unit} {count}")


if __name__ == "__main__":
    main()
