#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHECK = "check-verdict-bound"
ROOT = Path(__file__).resolve().parent.parent
CHECKER = "tb/bound/kabru_tb_verdict.sv"
CELLS = "tb/cells"
BOUND = 6
# The run whose acknowledge faults must pulse the abort as a held MAC verdict leaves the reorder stage.
ABORT_RUN = "test=power"


def fail(text):
    print(f"FAIL {CHECK} {text}")
    sys.exit(1)


def sources(build, case):
    """The folder that holds rtl/ and tb/: the checkout, or a patched copy of both."""
    if not case:
        return ROOT
    copy = build / "source"
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(ROOT / folder, copy / folder)
    with open(case) as text:
        done = subprocess.run(["patch", "--quiet", "-p1", "-d", str(copy)], stdin=text, capture_output=True, text=True)
    if done.returncode:
        fail(f"{case} does not apply: {(done.stdout + done.stderr).strip()}")
    return copy


def build_bench(build, tree, design, jobs, macros):
    bench = design["bench"]
    models = [str(path) for folder in (CELLS, macros) for path in sorted((tree / folder).glob("*.sv"))]
    files = [str(tree / name) for name in design["files"] + bench["files"] + [CHECKER]]
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "-j", str(jobs),
               "--top-module", bench["top"], "-o", "bench", "--Mdir", str(build / "obj"),
               f"-I{tree / 'rtl'}", f"-I{tree / 'tb'}", *models, *files]
    log = build / "build.log"
    with open(log, "w") as out:
        done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT)
    if done.returncode:
        first = next((line for line in log.read_text().splitlines() if line.startswith("%Error")), "see the log")
        fail(f"the bench does not build: {first}; see {log}")
    return build / "obj" / "bench"


def run_one(program, build, plusargs, period):
    name = ",".join(word.lstrip("+") for word in plusargs.split())
    log = build / f"run.{name}.log"
    command = [str(program), "+verilator+seed+1", "+verilator+error+limit+20", *plusargs.split(),
               f"+period_ns={period}"]
    try:
        with open(log, "w") as out:
            done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT, timeout=600)
        code = done.returncode
    except subprocess.TimeoutExpired:
        code = None
    return name, log, code


def judge(name, log, code):
    """(text, figures) of one run, with no figures unless it passed."""
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("VERDICT ")]
    trouble = [line for line in lines if "%Error" in line or line.startswith("MISMATCH")]
    if code is None:
        return f"{name}: no verdict after 600 s, see {log}", None
    if trouble:
        return f"{name}: {re.sub(r'.*Assertion failed in [^:]*: ', '', trouble[0]).strip()}", None
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines or code != 0:
        return f"{name}: the bench did not pass (exit {code}), see {log}", None
    if len(verdicts) != 1:
        return f"{name}: the bound checker printed no summary, see {log}", None
    # VERDICT TEST hits N worst N misses N errors N passed N aborted N edges E:N ...
    words = verdicts[0].split()
    end = words.index("edges")
    figures = dict(zip(words[2:end:2], map(int, words[3:end:2])))
    if figures["errors"] or figures["worst"] > BOUND:
        return f"{name}: {verdicts[0]}", None
    if name == ABORT_RUN and figures["aborted"] == 0:
        return f"{name}: no abort pulse came as a held MAC verdict left the reorder stage", None
    histogram = " ".join(words[end + 1:])
    return (f"{name}: BENCH PASS, {figures['hits']} verdicts on hits, worst {figures['worst']} edges "
            f"(edges:count {histogram}), {figures['passed']} of them ahead of an older miss, "
            f"{figures['misses']} after a miss left out, {figures['aborted']} abort pulses at a held MAC "
            f"verdict's exit from the reorder stage"), figures


def main():
    global CHECK
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--case", help="a patch of rtl/ or tb/, applied to a copy")
    parser.add_argument("--run", action="append", help="the plusargs of one run of design.json (default: all)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--macros", default="tb/fakeram", help="the folder of SRAM macro models")
    parser.add_argument("--check", default="check-verdict-bound", help="the name that the verdict lines give")
    args = parser.parse_args()
    CHECK = args.check

    design = json.loads((ROOT / "design.json").read_text())
    runs = design["bench"]["plusargs"]
    if args.run:
        runs = [plusargs for plusargs in runs if plusargs in args.run]
        if len(runs) != len(args.run):
            fail(f"design.json has no run {' or '.join(sorted(set(args.run) - set(runs)))}")
    period = design["clocks"][0]["period_ns"]

    build = Path(args.build).resolve()
    shutil.rmtree(build / "obj", ignore_errors=True)
    build.mkdir(parents=True, exist_ok=True)
    program = build_bench(build, sources(build, args.case), design, args.jobs, args.macros)

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        outcomes = list(pool.map(lambda plusargs: run_one(program, build, plusargs, period), runs))
    judged = [judge(*outcome) for outcome in outcomes]
    for text, figures in judged:
        print(text if figures else f"failed {text}")
    passed = [figures for _, figures in judged if figures]
    if len(passed) < len(judged):
        fail(f"{len(judged) - len(passed)} of {len(judged)} runs failed")
    hits = sum(figures["hits"] for figures in passed)
    worst = max(figures["worst"] for figures in passed)
    aborted = sum(figures["aborted"] for figures in passed)
    print(f"PASS {CHECK} {len(passed)} runs on the RTL with the models of {args.macros}, {hits} verdicts on metadata "
          f"hits, worst {worst} edges after the last beat against {BOUND}, {aborted} abort pulses at a held MAC verdict's exit")


if __name__ == "__main__":
    main()
