#!/usr/bin/env python3
import argparse
from pathlib import Path

import gate_netlist as gate

CHECK = "check-reset-x"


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
    parser.add_argument("--scan-out-free", action="store_true", help="scan_out may be unknown while scan_en is 0")
    args = parser.parse_args()

    levels = gate.Levels(args.build, args.top_netlist, args.mac_netlist, args.kit, CHECK)
    if args.case:
        levels.edit(args.case)
    levels.write_probes()

    build = Path(args.build)
    lines, _, run_seconds = gate.compile_and_run(build, "kabru_gate_tb", levels.sources(args.bench), [build],
                                                 ["+test=reset"] + gate.MACRO_SEMANTICS[args.macros], "reset_x", CHECK)
    if not any(line.startswith("GATE DONE") for line in lines):
        gate.fail(CHECK, f"the bench did not finish, see {build / 'reset_x.log'}")

    # XOUT CYCLE SEQUENCE PORT VALUE SCAN_EN, once for each port and sequence
    unknown = [line.split()[1:] for line in lines if line.startswith("XOUT")]
    if args.scan_out_free:
        unknown = [entry for entry in unknown if not (entry[2].startswith("scan_out") and entry[4] == "0")]
    if unknown:
        ports = sorted({entry[2] for entry in unknown})
        first = unknown[0]
        gate.fail(CHECK, f"{len(ports)} control outputs unknown after reset ({' '.join(ports[:8])}); "
                         f"first {first[2]} = {first[3]} at cycle {first[0]} after {first[1]}")

    # XPAY CYCLE SEQUENCE INDEX VALUE, for payload bits unknown while their valid is high
    names = gate.output_names()
    payload = [line.split()[1:] for line in lines if line.startswith("XPAY")]
    if payload:
        bits = sorted({names[int(entry[2])] for entry in payload})
        first = payload[0]
        gate.fail(CHECK, f"payload unknown while its valid is high ({' '.join(bits[:8])}); "
                         f"first {names[int(first[2])]} = {first[3]} at cycle {first[0]} in {first[1]}")

    errors = [line[6:] for line in lines if line.startswith("ERROR")]
    if errors:
        gate.fail(CHECK, f"{len(errors)} bench errors, first: {errors[0]}")
    sequences = [line.split()[2] for line in lines if line.startswith("PHASE") and "checked" in line]
    if len(sequences) != 4:
        gate.fail(CHECK, f"{len(sequences)} of 4 reset sequences checked")
    transfers = [line for line in lines if line.startswith("PHASE") and line.endswith(" done")]
    if len(transfers) != 8:
        gate.fail(CHECK, f"{len(transfers)} of 8 system-cache transfers after the resets done")

    # PAYLOAD sc_rsp N mc_req N cfg_b N cfg_r N, cycles with each valid high
    counts = next((line.split()[1:] for line in lines if line.startswith("PAYLOAD")), None)
    if counts is None:
        gate.fail(CHECK, "the bench reported no payload counts")
    beats = dict(zip(counts[0::2], map(int, counts[1::2])))
    idle = [channel for channel, count in beats.items() if count == 0]
    if idle:
        gate.fail(CHECK, f"valid never high on {' '.join(idle)}, so its payload was never checked")

    checked = sum(int(line.split()[4]) for line in lines if line.startswith("PHASE") and "checked" in line)
    control, scan, payload_bits = gate.output_counts()
    count = control if args.scan_out_free else control + scan
    valid_cycles = " ".join(f"{channel}:{cycles}" for channel, cycles in beats.items())
    print(f"PASS {CHECK} with {gate.macro_words(args.macros)}, {count} control output bits known in {checked} cycles after {len(sequences)} reset "
          f"sequences ({', '.join(sequences)}), from every flop, latch and SRAM output unknown; "
          f"{payload_bits} payload bits known while valid in {valid_cycles} cycles; simulation {run_seconds:.0f} s")


if __name__ == "__main__":
    main()
