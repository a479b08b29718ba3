#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

import gate_netlist as gate

CHECK = "check-scan-shift"
TOP_CHAINS = 4
MAC_CHAINS = 4


def trace(levels, port_bit):
    """Walk one chain back from a top scan_out bit to its scan_in port, through both levels."""
    design = levels.top
    bit = port_bit
    flops = []
    inversions = 0
    clamps = []
    mac_instance = levels.top.by_name["u_mac"]
    for _ in range(200000):
        bit = design.source(bit)
        driver = design.driver.get(bit)
        if driver is None:
            if design is levels.mac and bit in levels.modules["mac"].ports.get("scan_in", ("", []))[1]:
                index = levels.modules["mac"].ports["scan_in"][1].index(bit)
                design = levels.top
                bit = mac_instance.pins["scan_in"][index]
                continue
            return flops[::-1], inversions, clamps, bit
        inst, pin, index = driver
        level = "mac" if design is levels.mac else "top"
        if gate.FLOP.match(inst.cell) and "SI" in inst.pins:
            flops.append((level, inst))
            inversions += 1
            bit = inst.pins["SI"][0]
        elif gate.BUFFERS.match(inst.cell):
            bit = inst.pins["A"][0]
        elif gate.INVERTERS.match(inst.cell):
            inversions += 1
            bit = inst.pins["A"][0]
        elif inst.cell.startswith("AND2") and inst.name.endswith("u_clamp"):
            clamps.append(inst.name)
            bit = inst.pins["A"][0]
        elif inst.cell == "kabru_mac":
            design = levels.mac
            bit = levels.modules["mac"].ports[pin][1][index]
        else:
            gate.fail(CHECK, f"chain from {port_bit} meets {inst.cell} {inst.name} pin {pin}")
    gate.fail(CHECK, f"chain from {port_bit} does not end")


def read_chains(path):
    chains = {}
    if not Path(path).is_file():
        gate.fail(CHECK, f"chain list {path} not found")
    for line in Path(path).read_text().splitlines():
        if line.strip():
            chain, name = line.split(None, 1)
            chains.setdefault(int(chain), []).append(name.strip().replace("\\", ""))
    return chains


def pattern_bits(chain, length):
    """A marker, then runs whose lengths never repeat in a row, so that a chain one flop off mismatches."""
    bits = [0, 0, 1, 1] * 4 + [0, 1] * 8
    runs = [3, 5, 7, 11, 13, 17, 19, 23, 29, 31, 37, 41, 43, 47, 53, 59, 61, 67, 71, 73]
    value = chain & 1
    index = chain
    while len(bits) < length:
        bits += [value] * runs[index % len(runs)]
        value ^= 1
        index += 1
    return bits[:length]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--mac-netlist", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--mac-chains", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--case", help="netlist edits for the self-test")
    parser.add_argument("--macros", choices=sorted(gate.MACRO_SEMANTICS), default="kit",
                        help="read data of the SRAM models: the kit's semantics or holding")
    args = parser.parse_args()

    levels = gate.Levels(args.build, args.top_netlist, args.mac_netlist, args.kit, CHECK)
    chains = {chain: trace(levels, f"scan_out[{chain}]") for chain in range(TOP_CHAINS + MAC_CHAINS)}

    # A case may name a flop by its chain and position, as chain:CHAIN:INDEX.
    if args.case:
        def selector(level, target):
            match = re.fullmatch(r"chain:(\d+):(\d+)", target)
            if not match:
                return levels.glob(level, target)
            found_level, found = chains[int(match.group(1))][0][int(match.group(2))]
            return [found] if found_level == level else []

        levels.edit(args.case, selector)
        chains = {chain: trace(levels, f"scan_out[{chain}]") for chain in range(TOP_CHAINS + MAC_CHAINS)}

    # CHAINS AGAINST THE LISTS
    listed = read_chains(args.top_chains)
    mac_listed = read_chains(args.mac_chains)
    for chain in range(MAC_CHAINS):
        listed[TOP_CHAINS + chain] = mac_listed.get(chain, [])
    lengths = {}
    inversions = {}
    for chain, (flops, inverted, clamps, start) in chains.items():
        if start != f"scan_in[{chain}]":
            gate.fail(CHECK, f"chain {chain} starts at {start}, not scan_in[{chain}]")
        if chain >= TOP_CHAINS and len(clamps) != 1:
            gate.fail(CHECK, f"chain {chain} passes {len(clamps)} clamps, one expected")
        levels_seen = {level for level, _ in flops}
        expected_level = "top" if chain < TOP_CHAINS else "mac"
        if levels_seen != {expected_level}:
            gate.fail(CHECK, f"chain {chain} holds flops of {sorted(levels_seen)}, only {expected_level} expected")
        names = [inst.name for _, inst in flops]
        if len(names) != len(listed.get(chain, [])):
            gate.fail(CHECK, f"chain {chain} has {len(names)} flops in the netlist and "
                             f"{len(listed.get(chain, []))} in the chain list")
        if names != listed[chain]:
            first = next(i for i, (a, b) in enumerate(zip(names, listed[chain])) if a != b)
            gate.fail(CHECK, f"chain {chain} differs from the chain list at position {first} "
                             f"({names[first]} against {listed[chain][first]})")
        lengths[chain] = len(names)
        inversions[chain] = inverted
    sequencer = {chain: sum(1 for _, inst in flops
                            if inst.name.startswith("u_power_seq.") and "u_ack_sync" not in inst.name)
                 for chain, (flops, _, _, _) in chains.items()}
    if sum(sequencer.values()) == 0:
        gate.fail(CHECK, "no power sequencer register lies on a chain")

    # PATTERN
    # Runs keep the shift activity low, since Icarus time grows with the number of toggling flops.
    longest = max(lengths.values())
    cycles = longest + 400
    patterns = {chain: pattern_bits(chain, cycles) for chain in chains}
    build = Path(args.build)
    with open(build / "scan_pattern.mem", "w") as handle:
        for t in range(cycles):
            handle.write("".join(str(patterns[chain][t]) for chain in reversed(range(8))) + "\n")
    levels.write_probes()

    lines, compile_seconds, run_seconds = gate.compile_and_run(
        build, "kabru_gate_tb", levels.sources(args.bench), [build],
        ["+test=scan", f"+shift_cycles={cycles}"] + gate.MACRO_SEMANTICS[args.macros], "scan_shift",
        CHECK)

    # COMPARISON
    errors = [line for line in lines if line.startswith("ERROR")]
    if not any(line.startswith("GATE DONE") for line in lines):
        gate.fail(CHECK, f"the bench did not finish, see {build / 'scan_shift.log'}")
    if errors:
        gate.fail(CHECK, f"{len(errors)} bench errors, first: {errors[0][6:]}")
    observed = {}
    for line in lines:
        if line.startswith("SO "):
            _, t, bits = line.split()
            observed[int(t)] = bits
    if len(observed) != cycles:
        gate.fail(CHECK, f"{len(observed)} shift cycles seen, {cycles} expected")
    results = []
    for chain in sorted(chains):
        length = lengths[chain]
        parity = inversions[chain] % 2
        out = [observed[t][7 - chain] for t in range(cycles)]
        wrong = [t for t in range(length, cycles) if out[t] != str(patterns[chain][t - length] ^ parity)]
        if wrong:
            best = None
            for delay in range(0, cycles - 200):
                for flip in (0, 1):
                    if all(out[t] == str(patterns[chain][t - delay] ^ flip) for t in range(delay, cycles)):
                        best = (delay, flip)
                        break
                if best:
                    break
            seen = f"pattern seen after {best[0]} cycles" + (" inverted" if best[1] else "") if best else \
                "pattern never seen"
            gate.fail(CHECK, f"chain {chain} scan_out differs in {len(wrong)} of {cycles - length} cycles from "
                             f"cycle {wrong[0]} (length {length}, {parity and 'inverting' or 'non-inverting'}); {seen}")
        results.append(f"{chain}:{length}{'i' if parity else ''}")
    print(f"PASS {CHECK} with {gate.macro_words(args.macros)}, chains {' '.join(results)} shifted {cycles} cycles at 10 ns; "
          f"sequencer flops on chains {sum(sequencer.values())} "
          f"({', '.join(f'chain {c}: {n}' for c, n in sequencer.items() if n)}); "
          f"pwr_mac_req and {len(levels.clamp_names)} clamp enables held open; "
          f"simulation {run_seconds:.0f} s")


if __name__ == "__main__":
    main()
