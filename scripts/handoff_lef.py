#!/usr/bin/env python3
# Run as: openroad -no_init -exit -python scripts/handoff_lef.py [options]
import argparse
import csv
import sys
from collections import Counter

import odb

PAD = 16.0              # bump pad width


def main():
    parser = argparse.ArgumentParser(description="Reads a level's abstract and checks its outline, pin layers and supply pins.")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), required=True)
    parser.add_argument("--signal-layers", nargs="+", required=True)
    parser.add_argument("--supply-layers", nargs="+", required=True)
    parser.add_argument("--supplies", nargs="+", required=True)
    parser.add_argument("--bumps", help="bump map whose pads must land on supply pins of their net")
    parser.add_argument("--names", required=True, help="file for the signal pins and their layers")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_lef(db, args.tech_lef)
    library = odb.read_lef(db, args.lef)
    master = library.findMaster(args.level) if library else None
    if master is None:
        print(f"FAIL handoff-check {args.lef} holds no macro {args.level}")
        return 1
    units = db.getTech().getDbUnitsPerMicron()
    failures = []

    # OUTLINE
    width, height = master.getWidth() / units, master.getHeight() / units
    print(f"LEF {args.level} macro {master.getName()} class {master.getType()} size {width:.3f} x {height:.3f} um")
    if abs(width - args.die[0]) > 0.0005 or abs(height - args.die[1]) > 0.0005:
        failures.append(f"size {width:.3f} x {height:.3f} um, not the die {args.die[0]:.3f} x {args.die[1]:.3f} um")

    # PINS
    signals = []
    layers = Counter()
    supply_shapes = {}
    for term in master.getMTerms():
        name = term.getName()
        boxes = [box for pin in term.getMPins() for box in pin.getGeometry()]
        on = sorted({box.getTechLayer().getName() for box in boxes if box.getTechLayer()})
        kind = term.getSigType()
        if kind in ("POWER", "GROUND"):
            supply_shapes[name] = [(box.getTechLayer().getName(), box.xMin() / units, box.yMin() / units,
                                    box.xMax() / units, box.yMax() / units) for box in boxes]
            print(f"LEF {args.level} supply {name} {kind} {len(boxes)} shapes on {' '.join(on)}")
            wrong = [layer for layer in on if layer not in args.supply_layers]
            if wrong or not on:
                failures.append(f"supply pin {name} on {' '.join(on) or 'no layer'}, not on {' '.join(args.supply_layers)}")
            continue
        signals.append(f"{name} {' '.join(on)}")
        for layer in on:
            layers[layer] += 1
        wrong = [layer for layer in on if layer not in args.signal_layers]
        if wrong or not on:
            failures.append(f"signal pin {name} on {' '.join(on) or 'no layer'}")
    print(f"LEF {args.level} {len(signals)} signal pins: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    for name in args.supplies:
        if name not in supply_shapes:
            failures.append(f"no supply pin {name}")
    extra = sorted(set(supply_shapes) - set(args.supplies))
    if extra:
        failures.append(f"supply pins {' '.join(extra)} not expected")

    # BUMPS
    # A bump lands on its net where a pin shape of that net on the top layer lies under its pad.
    if args.bumps:
        top = args.supply_layers[-1]
        landed = 0
        with open(args.bumps) as handle:
            bumps = list(csv.DictReader(handle))
        for bump in bumps:
            x, y = float(bump["x_um"]), float(bump["y_um"])
            under = [shape for shape in supply_shapes.get(bump["net"], []) if shape[0] == top
                     and shape[1] < x + PAD / 2 and shape[3] > x - PAD / 2 and shape[2] < y + PAD / 2 and shape[4] > y - PAD / 2]
            if under:
                landed += 1
            else:
                failures.append(f"bump {bump['bump']} ({x}, {y}) finds no {bump['net']} pin on {top} under its pad")
        print(f"LEF {args.level} {landed} of {len(bumps)} bumps land on {top} pins of their own net")

    with open(args.names, "w") as out:
        out.write("\n".join(sorted(signals)) + "\n")
    for failure in failures:
        print(f"FAIL handoff-check {args.level}.lef {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
