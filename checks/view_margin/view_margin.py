#!/usr/bin/env python3
"""The tile's timing views against its netlist, by port group and corner."""

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CORNERS = ["slow", "typical", "fast"]

GROUPS = [
    ("cbus", re.compile(r"cbus_")),
    ("vt", re.compile(r"vt_")),
    ("cfg", re.compile(r"cfg_")),
    ("tjet", re.compile(r"tjet_")),
    ("stat", re.compile(r"stat_")),
    ("rst_n, tile_id", re.compile(r"(rst_n|tile_id)\b")),
    ("scan", re.compile(r"scan_(in|out)\b")),
]
# held by case analysis in func
HELD = re.compile(r"(scan_en|test_mode)$")
# func times no setup on the chains (specification, section Scan)
HOLD_ONLY = {"scan"}


def group_of(port):
    for name, pattern in GROUPS:
        if pattern.match(port):
            return name
    return None


def write_wrapper(netlist, path):
    header = False
    declarations = []
    with open(netlist) as stream:
        for line in stream:
            if not header:
                header = line.startswith("module vjet_tile ")
                continue
            match = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", line)
            if match:
                declarations.append(match.groups())
            elif declarations and line.strip():
                break
    if not declarations:
        sys.exit(f"view margin FAIL: no vjet_tile ports in {netlist}")
    names = [name for _, _, name in declarations]
    lines = [f"module vjet_tile_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in declarations]
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines += [f"  vjet_tile u_tile (\n{connections});", "endmodule"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def run_session(args, corner, side, wrapper):
    folder = os.path.join(args.out, corner)
    table = os.path.join(folder, f"{side}.tsv")
    log = os.path.join(folder, f"{side}.log")
    os.makedirs(folder, exist_ok=True)
    if os.path.exists(table):
        os.remove(table)
    env = dict(os.environ,
               MARGIN_TILE_BUILD=os.path.abspath(args.tile_build),
               MARGIN_VIEW=os.path.abspath(args.view_pattern.format(corner=corner)),
               MARGIN_CORNER=corner, MARGIN_SIDE=side, MARGIN_TABLE=os.path.abspath(table),
               MARGIN_SDC=os.path.abspath(args.sdc), MARGIN_WRAPPER=os.path.abspath(wrapper),
               MARGIN_INPUT_TRANSITIONS=" ".join(args.input_transitions),
               MARGIN_CLOCK_TRANSITIONS=" ".join(args.clock_transitions))
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    command = shlex.split(args.sta) + [os.path.join(HERE, "view_margin.tcl")]
    with open(log, "w") as stream:
        status = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                timeout=args.timeout).returncode
    if status != 0 or not os.path.exists(table):
        sys.exit(f"view margin FAIL: {side} session at {corner} stopped with status {status} (log {log})")

    rows = {}
    with open(table) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            key = (row["derate"], float(row["clock_transition"]), float(row["input_transition"]),
                   row["port"], row["edge"], row["check"])
            rows[key] = (row["direction"], None if row["slack"] == "none" else float(row["slack"]))
    if not rows:
        sys.exit(f"view margin FAIL: {side} session at {corner} wrote no slack (log {log})")
    return rows


# The difference is the netlist's slack less the view's, so it is negative where the view reads better.
def differences(view, netlist):
    found = {}
    one_sided = set()
    for key, (direction, slack) in netlist.items():
        derate, clock, transition, port, edge, check = key
        group = group_of(port)
        if group is None or HELD.match(port) or (group in HOLD_ONLY and check == "setup"):
            continue
        if key not in view:
            sys.exit(f"view margin FAIL: the view's session gave no slack for {port}")
        other = view[key][1]
        if slack is None and other is None:
            continue
        if slack is None or other is None:
            one_sided.add((port, check, "netlist" if other is None else "view"))
            continue
        found[key] = (group, direction, slack - other)
    return found, one_sided


def summarize(corner, view, netlist, found, args):
    clock_base = float(args.clock_transitions[0])
    transitions = [float(value) for value in args.input_transitions]
    own = transitions[0]

    by_transition = {}
    worst = {}
    for (derate, clock, transition, port, edge, check), (group, direction, difference) in found.items():
        if derate != "full" or clock != clock_base:
            continue
        key = (group, direction, check)
        cell = by_transition.setdefault(key, {})
        cell[transition] = min(cell.get(transition, difference), difference)
        if key not in worst or difference < worst[key][0]:
            worst[key] = (difference, transition, port, edge)

    # parts of the worst difference, at that port and edge
    summary = []
    for key, (difference, transition, port, edge) in worst.items():
        group, direction, check = key

        def slack(rows, derate, clock=clock_base, input_transition=own):
            return rows[(derate, clock, input_transition, port, edge, check)][1]

        parts = {
            "model": slack(netlist, "none") - slack(view, "none"),
            "clock derate": slack(netlist, "clock") - slack(netlist, "none"),
            "data derate": slack(netlist, "data") - slack(netlist, "none"),
            "top derate": slack(view, "none") - slack(view, "full"),
            "transition": difference - (slack(netlist, "full") - slack(view, "full")),
        }
        both = slack(netlist, "full") - slack(netlist, "clock") - slack(netlist, "data") + slack(netlist, "none")
        clock_shift = {}
        for clock in args.clock_transitions[1:]:
            other = found.get(("full", float(clock), transition, port, edge, check))
            if other:
                clock_shift[clock] = other[2] - difference
        summary.append(dict(corner=corner, group=group, direction=direction, check=check,
                            by_transition=by_transition[key], worst=difference, transition=transition,
                            port=f"{port} {edge}", parts=parts, both=both, clock_shift=clock_shift))
    order = [name for name, _ in GROUPS]
    summary.sort(key=lambda row: (order.index(row["group"]), row["direction"] == "output", row["check"] != "setup"))
    return summary


def table_lines(rows, args):
    transitions = [float(value) for value in args.input_transitions]
    clocks = args.clock_transitions[1:]
    header = ["corner", "group", "dir", "check"] + [f"in {value:g} ps" for value in transitions] + \
             ["worst port", "model", "clock derate", "data derate", "top derate", "transition", "together"] + \
             [f"clock {value} ps" for value in clocks]
    lines = ["\t".join(header)]
    for row in rows:
        values = [row["corner"], row["group"], row["direction"][:3], row["check"]]
        values += [f"{row['by_transition'][value]:+.1f}" if value in row["by_transition"] else "-"
                   for value in transitions]
        values.append(f"{row['port']} at {row['transition']:g} ps")
        values += [f"{row['parts'][name]:+.1f}" for name in
                   ("model", "clock derate", "data derate", "top derate", "transition")]
        values.append(f"{row['both']:+.1f}")
        values += [f"{row['clock_shift'][value]:+.1f}" if value in row["clock_shift"] else "-" for value in clocks]
        lines.append("\t".join(values))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-build", required=True, help="folder with final.v and vjet_tile_CORNER.spef")
    parser.add_argument("--views", dest="view_pattern", help="the views, default TILE_BUILD/vjet_tile_{corner}.lib")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/vjet_tile_func.sdc"))
    # the first of each list is the view's own, an input without a driver
    parser.add_argument("--input-transitions", nargs="+", default=["0", "20", "50", "100"])
    parser.add_argument("--clock-transitions", nargs="+", default=["0", "30", "60"])
    parser.add_argument("--sta", default="sta -no_init -no_splash -threads 4 -exit")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if not args.view_pattern:
        args.view_pattern = os.path.join(args.tile_build, "vjet_tile_{corner}.lib")

    needed = [os.path.join(args.tile_build, "final.v"), args.sdc]
    for corner in args.corners:
        needed += [os.path.join(args.tile_build, f"vjet_tile_{corner}.spef"), args.view_pattern.format(corner=corner)]
    for path in needed:
        if not os.path.exists(path):
            sys.exit(f"view margin FAIL: cannot read {path}")
    os.makedirs(args.out, exist_ok=True)
    wrapper = os.path.join(args.out, "vjet_tile_wrapper.v")
    write_wrapper(os.path.join(args.tile_build, "final.v"), wrapper)

    rows = []
    one_sided = set()
    with open(os.path.join(args.out, "ports.tsv"), "w") as stream:
        stream.write("corner\tgroup\tport\tdirection\tedge\tcheck\tderate\tclock_transition\tinput_transition\tdifference\n")
        for corner in args.corners:
            view = run_session(args, corner, "view", wrapper)
            netlist = run_session(args, corner, "netlist", wrapper)
            found, missing = differences(view, netlist)
            one_sided |= {(corner,) + item for item in missing}
            summary = summarize(corner, view, netlist, found, args)
            absent = {name for name, _ in GROUPS} - {row["group"] for row in summary}
            if absent:
                sys.exit(f"view margin FAIL: no port of {', '.join(sorted(absent))} timed at {corner}")
            rows += summary
            for key, (group, direction, difference) in sorted(found.items()):
                derate, clock, transition, port, edge, check = key
                stream.write(f"{corner}\t{group}\t{port}\t{direction}\t{edge}\t{check}\t{derate}\t{clock:g}\t"
                             f"{transition:g}\t{difference:.2f}\n")

    lines = table_lines(rows, args)
    with open(os.path.join(args.out, "summary.tsv"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    for corner, port, check, side in sorted(one_sided):
        print(f"view margin: {port} {check} at {corner} is timed by the {side} only")
    if one_sided:
        print(f"view margin FAIL: {len(one_sided)} port checks timed on one side only")
        sys.exit(1)


if __name__ == "__main__":
    main()
