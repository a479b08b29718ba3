#!/usr/bin/env python3
"""Fits each routing layer's wire capacitance per micron to a routed, extracted database.

Reads the routed lengths that wire_rc_fit.tcl writes and the SPEF of the same wires, and fits
each net's total capacitance (ground and coupling, without pin capacitance) to its length on each
layer, over the nets longer than 20 um, by least squares. Prints the fit beside the value of the
estimate that the flow uses, and the mean resistance and capacitance per micron of the nets
longer than 50 um, vias included. Generator of the figures in flow/kabru_mte/wire_rc.tcl.

usage: wire_rc_fit.py WIRES SPEF
"""
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
UNITS = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    """Total capacitance in fF and summed resistance in ohm of each net, by its name without escapes."""
    names, cap, res = {}, {}, {}
    c_unit = r_unit = None
    net = section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                c_unit = float(line.split()[1]) * UNITS[line.split()[2]]
            elif line.startswith("*R_UNIT"):
                r_unit = float(line.split()[1]) * UNITS[line.split()[2]]
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace("\\", "")
                cap[net] = float(fields[2]) * c_unit
                res[net] = 0.0
                section = None
            elif net is None:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
            elif line.startswith("*"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"wire_rc_fit: unparsed resistor line in {net}: {line.strip()}")
                res[net] += float(fields[3]) * r_unit
    if c_unit is None or r_unit is None:
        sys.exit(f"wire_rc_fit: {path} names no capacitance or resistance unit")
    return cap, res


def read_wires(path):
    wires = {}
    with open(path) as table:
        for line in table:
            name, _, lengths, _ = line.rstrip("\n").split("\t")
            fields = lengths.split()
            wires[name.replace("\\", "")] = {fields[i]: int(fields[i + 1]) / 1000.0 for i in range(0, len(fields), 2)}
    return wires


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    wires = read_wires(sys.argv[1])
    cap, res = read_spef(sys.argv[2])
    rows, values = [], []
    length = total_cap = total_res = 0.0
    for name, lengths in wires.items():
        if name not in cap:
            sys.exit(f"wire_rc_fit: net {name} is routed but not in the SPEF")
        total = sum(lengths.values())
        if total > 20:
            rows.append([lengths.get(layer, 0.0) for layer in LAYERS])
            values.append(cap[name])
        if total > 50:
            length += total
            total_cap += cap[name]
            total_res += res[name]
    if len(rows) < 100 or length == 0:
        sys.exit("wire_rc_fit: too few routed nets to fit")
    fit = numpy.linalg.lstsq(numpy.array(rows), numpy.array(values), rcond=None)[0]
    print(f"nets fitted: {len(rows)} longer than 20 um")
    for layer, value in zip(LAYERS, fit):
        print(f"{layer} capacitance {value:.3f} fF/um")
    print(f"nets longer than 50 um: {total_res / length:.1f} ohm/um, {total_cap / length:.3f} fF/um")


if __name__ == "__main__":
    main()
