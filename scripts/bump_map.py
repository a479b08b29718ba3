#!/usr/bin/env python3
import argparse
import csv
import sys

PITCH = 40.0          # bump pitch in both directions
PAD = 16.0            # pad width
FEED_ALONG = (-6.0, 0.0, 6.0)
# M9 straps: VSS on a bump's centre and every 5 um, VDD 2.5 um west of it and every 5 um. Over the
# partition VSS repeats every 20 um, and VDD_MAC lies 6 um east of it.
OFFSETS = {"VDD": -2.5, "VSS": 0.0, "VDD_MAC": 6.0}
MESH_PITCH = {"VDD": 5.0, "VSS": 5.0, "VDD_MAC": 20.0}
PARTITION_PITCH = 20.0


def main():
    parser = argparse.ArgumentParser(
        description="Writes the top's bump map for a die outline and the partition's box, and prints "
                    "the sign-off feed points on the M9 straps under the bumps.")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), required=True)
    parser.add_argument("--partition", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height = args.die
    x1, y1, x2, y2 = args.partition
    columns = int((width - PAD) // PITCH) + 1
    rows = int((height - PAD) // PITCH) + 1
    first_x = round((width - (columns - 1) * PITCH) / 2.0, 3)
    first_y = round((height - (rows - 1) * PITCH) / 2.0, 3)

    # VDD and VSS alternate as on a chessboard, and over the partition (by the bump's centre) VDD_MAC
    # takes the place of VDD. A bump reaches its own net only on the M9 strap under it, so at least
    # half of that strap's length under the pad must lie on the grid that carries the net.
    bumps = []
    for row in range(rows):
        for column in range(columns):
            x = round(first_x + column * PITCH, 3)
            y = round(first_y + row * PITCH, 3)
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            if x1 < x < x2 and y1 < y < y2 and net == "VDD":
                net = "VDD_MAC"
            strap = x + OFFSETS[net]
            low, high = y - PAD / 2, y + PAD / 2
            over = max(0.0, min(high, y2) - max(low, y1)) if x1 < strap < x2 else 0.0
            own = {"VDD": PAD - over, "VDD_MAC": over, "VSS": PAD}[net]
            if own < PAD / 2:
                sys.exit(f"bump at ({x}, {y}) has {own:.1f} um of its {net} strap under it; move the partition or the array")
            bumps.append((f"B{chr(ord('A') + row)}{column + 1}", x, y, net))

    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["bump", "x_um", "y_um", "net"])
        writer.writerows(bumps)

    # Feed points sit on the bump's own strap, on the grid of its net only. Over the partition only
    # every fourth VSS track carries a strap.
    def on_grid(net, px, py):
        inside = x1 < px < x2 and y1 < py < y2
        if net == "VSS" and inside:
            offset = (px - first_x) % PARTITION_PITCH
            return min(offset, PARTITION_PITCH - offset) < 0.01
        return {"VDD": not inside, "VDD_MAC": inside, "VSS": True}[net]

    # Every strap of the bump's net that runs under its pad takes feed points.
    def straps_under(net, x):
        first = x + OFFSETS[net]
        while first - MESH_PITCH[net] > x - PAD / 2:
            first -= MESH_PITCH[net]
        straps = []
        while first < x + PAD / 2:
            straps.append(first)
            first += MESH_PITCH[net]
        return straps

    for net in ("VDD", "VDD_MAC", "VSS"):
        print(f"sources.{net} = [")
        for _, x, y, bump_net in bumps:
            if bump_net != net:
                continue
            points = [f'["M9", {strap:.3f}, {y + along:.3f}]' for strap in straps_under(net, x)
                      for along in FEED_ALONG if on_grid(net, strap, y + along)]
            if points:
                print("  " + ", ".join(points) + ",")
        print("]")
    counts = {net: sum(1 for b in bumps if b[3] == net) for net in ("VDD", "VDD_MAC", "VSS")}
    print(f"# {columns} x {rows} bumps: " + ", ".join(f"{n} {net}" for net, n in counts.items()), file=sys.stderr)


if __name__ == "__main__":
    main()
