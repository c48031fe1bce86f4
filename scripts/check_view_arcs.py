#!/usr/bin/env python3
# Liberty view arc check
import argparse
import re
import sys

FUNCTIONAL_PORTS = [
    ("flx0_* and flx1_*", r"flx[01]_", "clk_flx"),
    ("req_*", r"req_", "clk_odu"),
    ("out_*", r"out_", "clk_odu"),
]
EXPECTED = {
    "func": FUNCTIONAL_PORTS,
    "capture": FUNCTIONAL_PORTS,
    "shift": [
        ("scan_en", r"scan_en$", "clk_scan"),
        ("scan_in", r"scan_in\[\d+\]$", "clk_scan"),
        ("scan_out", r"scan_out\[\d+\]$", "clk_scan"),
    ],
}
PIN = re.compile(r'\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
TIMING = re.compile(r"\s*timing\s*\(\s*\)\s*\{")
ATTRIBUTE = re.compile(r'\s*(direction|related_pin|timing_type)\s*:\s*"?([^";]+?)"?\s*;')


def read_liberty(path):
    """Direction and (related pin, timing type) arcs of every pin of the view's cell."""
    pins = {}
    depth = 0
    pin = None
    pin_depth = None
    timing = None
    timing_depth = None
    for line in open(path):
        opened = depth
        if pin is None and PIN.match(line):
            pin = PIN.match(line).group(1)
            pins[pin] = {"direction": None, "arcs": set()}
            pin_depth = opened
        elif pin is not None and timing is None and TIMING.match(line):
            timing = {}
            timing_depth = opened
        elif pin is not None:
            match = ATTRIBUTE.match(line)
            if match and match.group(1) == "direction" and timing is None:
                pins[pin]["direction"] = match.group(2)
            elif match and timing is not None:
                timing[match.group(1)] = match.group(2)
        depth += line.count("{") - line.count("}")
        if timing is not None and depth <= timing_depth:
            pins[pin]["arcs"].add((timing.get("related_pin"), timing.get("timing_type")))
            timing = None
        if pin is not None and depth <= pin_depth:
            pin = None
    if depth != 0:
        raise ValueError(f"unbalanced braces, depth {depth} at the end")
    return pins


def read_netlist_nets(path):
    """Every net that a cell pin or an assignment names."""
    text = open(path).read()
    nets = set()
    for net in re.findall(r"\.\w+\s*\(\s*([^()]*?)\s*\)", text):
        nets.add(net.lstrip("\\").strip())
    for statement in re.findall(r"\bassign\s+([^;]+);", text):
        nets.update(word.lstrip("\\") for word in re.findall(r"\\?[\w\[\]$.]+", statement))
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True, choices=sorted(EXPECTED))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("liberty")
    args = parser.parse_args()

    print(f"check-view-arcs: {args.mode} view {args.liberty}")
    try:
        pins = read_liberty(args.liberty)
        nets = read_netlist_nets(args.netlist)
    except (OSError, ValueError) as error:
        print(f"check-view-arcs: FAIL, cannot read the inputs: {error}")
        return 1
    if not pins or not nets:
        print(f"check-view-arcs: FAIL, {len(pins)} pins in the view and {len(nets)} nets in the netlist")
        return 1
    print(f"check-view-arcs: {len(pins)} pins in the view, {len(nets)} nets in the netlist")

    problems = []
    for label, pattern, clock in EXPECTED[args.mode]:
        group = sorted(name for name in pins if re.match(pattern, name))
        unread = [name for name in group if pins[name]["direction"] == "input" and name not in nets]
        checked = [name for name in group if name not in unread]
        if not checked:
            problems.append(f"{label} has no port in the view that the netlist reads")
            continue

        # Inputs need setup and hold to the clock, outputs a clock-to-output arc
        for name in checked:
            arcs = pins[name]["arcs"]
            types = {kind for related, kind in arcs if related == clock}
            if pins[name]["direction"] == "input":
                for check in ("setup", "hold"):
                    if not types & {f"{check}_rising", f"{check}_falling"}:
                        problems.append(f"{name} has no {check} arc to {clock}")
            elif pins[name]["direction"] == "output":
                if not types & {"rising_edge", "falling_edge"}:
                    problems.append(f"{name} has no clock-to-output arc from {clock}")
            else:
                problems.append(f"{name} has no direction")
        note = f", {len(unread)} unread by any cell ({' '.join(unread)})" if unread else ""
        print(f"check-view-arcs: {label} against {clock}: {len(checked)} checked{note}")

    for problem in problems[:20]:
        print(f"check-view-arcs: {problem}")
    if len(problems) > 20:
        print(f"check-view-arcs: and {len(problems) - 20} more")
    print("check-view-arcs: " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
