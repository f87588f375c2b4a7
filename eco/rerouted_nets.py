"""Nets whose routing differs between a start DEF and its ECO's DEF, split into those that the change
connects and the rest, each of the rest with its distance to the nearest wire of the change."""
import argparse
import collections
import re
import sys


def read_nets(path):
    with open(path) as stream:
        text = stream.read()
    start = text.find("\nNETS ")
    end = text.find("END NETS")
    if start < 0 or end < 0:
        sys.exit(f"{path}: no NETS section")
    nets = {}
    for record in text[start:end].split(";")[1:]:
        record = record.strip()
        if not record.startswith("- "):
            continue
        name = record.split()[1]
        head, _, routing = record.partition("+ ROUTED")
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", routing)]
        # the same wires may be written in another order
        segments = frozenset(" ".join(part.split()) for part in routing.split(" NEW "))
        nets[name] = (pins, segments, points)
    if not nets:
        sys.exit(f"{path}: no nets read")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="the start database's DEF")
    parser.add_argument("eco", help="the ECO's DEF")
    parser.add_argument("--prefix", default="eco_", help="name prefix of the ECO's cells")
    parser.add_argument("--units", type=int, default=1000, help="DEF units a micron")
    args = parser.parse_args()
    start, eco = read_nets(args.start), read_nets(args.eco)

    # new nets, nets on a new cell's pin and nets whose pins changed
    touched = {name for name, (pins, _, _) in eco.items()
               if name not in start or pins != start[name][0]
               or any(inst.startswith(args.prefix) for inst, _ in pins)}
    removed = sorted(start.keys() - eco.keys())
    changed = {name for name in start.keys() & eco.keys() if start[name][1] != eco[name][1]}
    beyond = sorted(changed - touched)

    grid = 2 * args.units
    bins = collections.defaultdict(list)
    for name in touched:
        for x, y in eco[name][2]:
            bins[(x // grid, y // grid)].append((x, y))

    def nearest(points):
        best = None
        for x, y in points:
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for px, py in bins.get((x // grid + dx, y // grid + dy), ()):
                        distance = max(abs(px - x), abs(py - y))
                        best = distance if best is None else min(best, distance)
        return best

    print(f"nets connected by the change {len(touched)}")
    print(f"nets rerouted beyond the change {len(beyond)}")
    print(f"nets removed {len(removed)}")
    for name in removed:
        print(f"removed {name}")
    for name in beyond:
        distance = nearest(start[name][2] + eco[name][2])
        where = "more than 2 um" if distance is None else f"{distance / args.units:.3f} um"
        kind = "clock" if name.startswith("clknet_") or name.endswith("gated_clk") else "signal"
        print(f"beyond {name} {kind}, nearest wire of the change {where}")


if __name__ == "__main__":
    main()
