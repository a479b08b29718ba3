#!/usr/bin/env python3
import argparse
from pathlib import Path

import gate_netlist as gate

CHECK = "check-power-cycle"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--mac-netlist", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--case", help="netlist edits for the self-test")
    parser.add_argument("--macros", choices=sorted(gate.MACRO_SEMANTICS), default="kit",
                        help="read data of the SRAM models: the kit's semantics or holding")
    parser.add_argument("--scan-out-free", action="store_true",
                        help="scan_out, and its clamps while open, may be unknown while scan_en is 0")
    args = parser.parse_args()

    levels = gate.Levels(args.build, args.top_netlist, args.mac_netlist, args.kit, CHECK)
    if args.case:
        levels.edit(args.case)
    levels.write_probes(always_on=True, supply=True, fill=True)

    build = Path(args.build)
    lines, _, run_seconds = gate.compile_and_run(build, "kabru_gate_tb", levels.sources(args.bench), [build],
                                                 ["+test=power"] + gate.MACRO_SEMANTICS[args.macros], "power_cycle",
                                                 CHECK)
    if not any(line.startswith("GATE DONE") for line in lines):
        gate.fail(CHECK, f"the bench did not finish, see {build / 'power_cycle.log'}")

    # XLEAK CYCLE PHASE CLAMPS SCAN_EN KIND INDEX; payload bits appear only while their valid is high
    names = {"flop": levels.always_on_names, "clamp": levels.clamp_names, "output": gate.output_names()}
    leaks = []
    for line in lines:
        if not line.startswith("XLEAK"):
            continue
        _, cycle, phase, clamps, scan_en, kind, index = line.split()
        name = names[kind][int(index)]
        if args.scan_out_free and scan_en == "0" and (name.startswith("scan_out[")
                                                      or clamps == "open" and "scan_out_clamp" in name):
            continue
        leaks.append((int(cycle), phase, kind, name))
    if leaks:
        phases = sorted({leak[1] for leak in leaks})
        first = leaks[0]
        examples = ", ".join(leak[3] for leak in leaks if leak[0] == first[0])
        gate.fail(CHECK, f"X in always-on logic in {', '.join(phases)}: first at cycle {first[0]} "
                         f"({first[1]}), {sum(1 for leak in leaks if leak[0] == first[0])} bits: {examples[:300]}")
    errors = [line[6:] for line in lines if line.startswith("ERROR")]
    if errors:
        gate.fail(CHECK, f"{len(errors)} bench errors, first: {errors[0]}")

    phases = {line.split()[2]: int(line.split()[1]) for line in lines if line.startswith("PHASE")}
    for needed in ("supply_off", "supply_on", "power_state_5", "power_state_0", "mac_read_after_power_cycle"):
        if needed not in phases:
            gate.fail(CHECK, f"the bench never reached {needed}")

    # PAYLOAD sc_rsp N mc_req N cfg_b N cfg_r N, cycles with each valid high
    counts = next((line.split()[1:] for line in lines if line.startswith("PAYLOAD")), None)
    if counts is None:
        gate.fail(CHECK, "the bench reported no payload counts")
    beats = dict(zip(counts[0::2], map(int, counts[1::2])))
    idle = [channel for channel, count in beats.items() if count == 0]
    if idle:
        gate.fail(CHECK, f"valid never high on {' '.join(idle)}, so its payload was never checked")

    end = next(line for line in lines if line.startswith("PHASE") and " end " in line).split()
    control, scan, payload_bits = gate.output_counts()
    scan_text = "scan_out free while scan_en is 0" if args.scan_out_free else f"{scan} scan_out bits"
    print(f"PASS {CHECK} with {gate.macro_words(args.macros)}, no X in {len(levels.always_on_names)} always-on "
          f"flop and SRAM output bits (SRAM bits in the cycle after a read), "
          f"{len(levels.clamp_names)} clamps and {control} control output bits ({scan_text}) from cycle "
          f"{phases['monitor']} to {end[1]}, nor in {payload_bits} payload bits while valid in "
          f"{' '.join(f'{channel}:{count}' for channel, count in beats.items())} cycles; lanes off twice and on twice; "
          f"MAC write and read OKAY before, refused while off, MAC read OKAY after the power cycle; "
          f"{end[4]} memory reads, {end[6]} writes; simulation {run_seconds:.0f} s")

if __name__ == "__main__":
    main()
