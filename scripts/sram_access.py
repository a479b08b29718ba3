#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FULL_RATE_MW = 3.0     # an SRAM accessed every cycle (the specification, Power grid and IR drop)

# Bound into both fakeram models of the bench. An access is an edge of the macro's clock with
# ce_in high, counted inside the window that the workload run marks.
COUNTER = """module kabru_sram_access #(parameter string MASTER = "") (input logic clk, input logic ce_in);
  real from_ns = 0.0;
  real to_ns = 0.0;
  int unsigned accesses = 0;
  initial begin
    void'($value$plusargs("access_from_ns=%f", from_ns));
    void'($value$plusargs("access_to_ns=%f", to_ns));
  end
  always @(posedge clk)
    if (ce_in && $realtime > from_ns && $realtime <= to_ns)
      accesses++;
  final $display("ACCESS %m %s %0d", MASTER, accesses);
endmodule
bind fakeram7_64x256 kabru_sram_access #(.MASTER("fakeram7_64x256")) u_access (.clk(clk), .ce_in(ce_in));
bind fakeram7_64x28 kabru_sram_access #(.MASTER("fakeram7_64x28")) u_access (.clk(clk), .ce_in(ce_in));
"""


def run(command, log):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "BENCH FAIL" in result.stdout:
        sys.exit(f"FAIL sram-access: {' '.join(command[:2])} failed, see {log}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="Access rate of every SRAM in the bench's workload run.")
    parser.add_argument("--out", type=Path, default=ROOT / "build/sram_access")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "access.sv").write_text(COUNTER)

    # BENCH
    design = json.loads((ROOT / "design.json").read_text())
    period_ns = design["clocks"][0]["period_ns"]
    models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb/fakeram").glob("*.sv")) \
        + sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb/cells").glob("*.sv"))
    sources = models + design["files"] + design["bench"]["files"] + [str(args.out / "access.sv")]
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--x-assign", "unique", "--x-initial", "unique", "--top-module", design["bench"]["top"],
         "--Mdir", str(args.out / "obj"), "-o", "bench", "-j", str(args.jobs), "-Itb", "-Irtl"] + sources,
        args.out / "build.log")

    # WORKLOAD WINDOW
    bench = [str(args.out / "obj/bench"), "+verilator+seed+1", "+test=workload", f"+period_ns={period_ns}"]
    marks = dict(re.findall(r"FIGURE (workload_(?:start|end)_ns) ([\d.]+)", run(bench, args.out / "marks.log")))
    start, end = float(marks["workload_start_ns"]), float(marks["workload_end_ns"])
    cycles = round((end - start) / period_ns)

    # ACCESSES
    output = run(bench + [f"+access_from_ns={start}", f"+access_to_ns={end}"], args.out / "access.log")
    rates = {}
    for path, master, accesses in re.findall(r"ACCESS (\S+)\.u_access (\S+) (\d+)", output):
        rates[path.split(".dut.", 1)[1]] = (master, int(accesses), int(accesses) / cycles)
    if len(rates) != 14:
        sys.exit(f"FAIL sram-access: {len(rates)} SRAMs counted, 14 expected")

    lines = [f"# workload window {start} to {end} ns, {cycles} cycles of {period_ns} ns",
             "instance\tmaster\taccesses\trate"]
    lines += [f"{name}\t{master}\t{accesses}\t{rate:.4f}" for name, (master, accesses, rate) in sorted(rates.items())]
    for master in sorted({master for master, _, _ in rates.values()}):
        highest = max(rate for each, _, rate in rates.values() if each == master)
        lines.append(f"# macro_mw.{master} = {FULL_RATE_MW * highest:.3f}")
    (args.out / "access.tsv").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
