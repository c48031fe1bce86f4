#!/usr/bin/env python3
# Scan chain description
import argparse
import os
import re
import sys

DOMAINS = ("clk_flx", "clk_odu")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
REGISTER = re.compile(r"^(SDF|DFF)")
CLOCK_GATE = re.compile(r"^ICG")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)", re.S)


class Failure(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:].rstrip() if text.startswith("\\") else text


def read_lefs(paths):
    """Direction of every pin of every cell, from the cell and macro LEFs."""
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


def bit_connections(master, name, body, directions):
    """(pin, net) of one instance, with a concatenation on a bus pin spread over its bits."""
    for pin, net in CONNECTION.findall(body):
        if not net.startswith("{"):
            if net and "'" not in net:
                yield pin, net_name(net)
            continue
        pattern = re.compile(re.escape(pin) + r"\[(\d+)\]$")
        bits = sorted((int(match.group(1)) for match in map(pattern.match, directions[master]) if match), reverse=True)
        parts = [part.strip() for part in net.strip("{}").split(",")]
        if len(parts) != len(bits):
            raise Failure(f"{name}: {len(parts)} nets on the {len(bits)} bits of {pin}")
        for bit, part in zip(bits, parts):
            if "'" not in part:
                yield f"{pin}[{bit}]", net_name(part)


def read_netlist(path, directions):
    """Ports, cells, the driver of every net and the loads on it."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    ports = {}
    cells = {}
    drivers = {}
    loads = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]

        # Ports, bit by bit
        if keyword in ("input", "output"):
            match = re.match(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if not match:
                raise Failure(f"cannot read '{statement[:80]}'")
            direction, high, low, names = match.groups()
            indices = [None] if high is None else range(min(int(high), int(low)), max(int(high), int(low)) + 1)
            for name in (net_name(name) for name in names.split(",")):
                bits = [name if index is None else f"{name}[{index}]" for index in indices]
                for bit in bits:
                    ports[bit] = direction
                    if direction == "input":
                        drivers[bit] = ("port", bit)
            continue
        if keyword in ("module", "wire", "endmodule") or keyword.startswith("endmodule"):
            continue

        # Assignments act as buffers
        if keyword == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                raise Failure(f"cannot read '{statement[:80]}'")
            target, source = (net_name(side) for side in match.groups())
            name = f"assign {target}"
            cells[name] = ("assign", {"A": source, "Y": target})
            drivers[target] = (name, "Y")
            loads.setdefault(source, []).append((name, "A"))
            continue

        # Cell instances
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise Failure(f"cannot read '{statement[:80]}'")
        master, name, body = match.groups()
        name = net_name(name)
        if master not in directions:
            raise Failure(f"no LEF gives the pins of {master} ({name})")
        pins = {}
        for pin, net in bit_connections(master, name, body, directions):
            pins[pin] = net
            direction = directions[master].get(pin)
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            elif direction == "INPUT":
                loads.setdefault(net, []).append((name, pin))
            else:
                raise Failure(f"{master} has no input or output pin {pin} ({name})")
        cells[name] = (master, pins)
    return ports, cells, drivers, loads


def clock_ports(net, cells, drivers, seen, depth=0):
    """Input ports behind a clock net, through buffers, gates and the OCC multiplexers."""
    if net in seen:
        return seen[net]
    seen[net] = set()
    found = set()
    driver = drivers.get(net)
    if driver and driver[0] == "port":
        found.add(driver[1])
    elif driver and depth < 64:
        master, pins = cells[driver[0]]
        if not REGISTER.match(master):
            inputs = ["CLK"] if CLOCK_GATE.match(master) else [pin for pin in pins if pin != driver[1]]
            for pin in inputs:
                if pin in pins:
                    found |= clock_ports(pins[pin], cells, drivers, seen, depth + 1)
    seen[net] = found
    return found


def next_stage(net, ports, cells, loads):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
    ends = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        net, inversions = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if ports.get(net) == "output" and net.startswith("scan_out["):
            ends.append(("port", net, inversions))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if pin == "A" and "Y" in pins and (master == "assign" or BUFFER.match(master)):
                pending.append((pins["Y"], inversions))
            elif pin == "A" and "Y" in pins and INVERTER.match(master):
                pending.append((pins["Y"], inversions + 1))
            elif pin == "SI" and SCAN_FLOP.match(master):
                ends.append(("flop", name, inversions))
    return ends


def trace_chain(index, ports, cells, loads, limit):
    """Flops from scan_in to scan_out, the inversions on the link into each, and those on the last link."""
    net = f"scan_in[{index}]"
    carried = 0
    flops = []
    links = []
    while True:
        ends = next_stage(net, ports, cells, loads)
        where = f"after {flops[-1]}" if flops else f"at scan_in[{index}]"
        if len(ends) != 1:
            found = ", ".join(end[1] for end in ends) or "no scan input or scan output"
            raise Failure(f"is broken {where}: it reaches {found}")
        kind, name, inversions = ends[0]
        inversions += carried
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise Failure(f"ends at {name}")
            return flops, links, inversions
        if name in flops or len(flops) > limit:
            raise Failure(f"loops at {name}")
        master, pins = cells[name]
        output = "QN" if "QN" in pins else "Q"
        if output not in pins:
            raise Failure(f"stops at {name}, whose scan output is open")
        flops.append(name)
        links.append(inversions)
        carried = 1 if output == "QN" else 0
        net = pins[output]


def read_stitch_list(path):
    """Domain and flops of each chain as the stitch stage listed them."""
    chains = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] != "chain" or len(words) < 4 or len(words) != 4 + int(words[3]):
            raise Failure(f"cannot read the stitch list line '{line[:60].strip()}'")
        chains[int(words[1])] = (words[2], [word.replace("\\", "") for word in words[4:]])
    return chains


def read_trace_table(path):
    """Length and scan_out parity of each chain from the shift tracer's table."""
    table = {}
    for line in open(path):
        words = line.split()
        if len(words) != 3:
            raise Failure(f"cannot read the trace table line '{line.strip()}'")
        table[int(words[0])] = (int(words[1]), int(words[2]))
    return table


def write_stil(path, netlist, chains):
    """STIL scan structures, one block for each capture domain."""
    alternating = all(chain["links"][0] % 2 == 0 and all(link % 2 for link in chain["links"][1:])
                      and chain["parity"] == len(chain["flops"]) % 2 for chain in chains)
    flops = sum(len(chain["flops"]) for chain in chains)
    lines = [
        "STIL 1.0;",
        "",
        f"// Scan chains of imp_mapper, written by scripts/chain_description.py from {os.path.basename(netlist)}.",
        f"// {len(chains)} chains hold {flops} flops. Each ScanStructures block holds the chains of one capture",
        "// clock, and every chain shifts on clk_scan through its OCC with scan_en and test_mode high.",
        "// ScanCells run from scan_in to scan_out. A ! before a cell marks an odd number of inversions on the",
        "// link into it, so the parity of a cell relative to scan_in is the count of ! up to it, mod 2.",
        "// ScanInversion gives the parity at scan_out.",
    ]
    if alternating:
        lines += [
            "// Every link inverts, at the QN output of the flop that drives it, except the one from scan_in to",
            "// the first cell. The parity of a cell is therefore its place in the chain mod 2, counted from 0 at",
            "// scan_in, and ScanInversion is ScanLength mod 2.",
        ]
    lines += ["", "Signals {"]
    for chain in chains:
        lines.append(f'  "{chain["in"]}" In;')
    for chain in chains:
        lines.append(f'  "{chain["out"]}" Out;')
    lines += ['  "scan_en" In;', '  "test_mode" In;', '  "clk_scan" In;', "}"]
    for domain in DOMAINS:
        lines += ["", f'ScanStructures "{domain}" {{']
        for chain in (chain for chain in chains if chain["domain"] == domain):
            lines += [
                f'  ScanChain "chain_{chain["index"]}" {{',
                f'    ScanLength {len(chain["flops"])};',
                f'    ScanIn "{chain["in"]}";',
                f'    ScanOut "{chain["out"]}";',
                f'    ScanInversion {chain["parity"]};',
                '    ScanMasterClock "clk_scan";',
                "    ScanCells",
            ]
            for flop, link in zip(chain["flops"], chain["links"]):
                mark = "! " if link % 2 else ""
                lines.append(f'      {mark}"{flop}"')
            lines[-1] += ";"
            lines.append("  }")
        lines.append("}")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stitch", help="the stitch stage's chain list, compared when given")
    parser.add_argument("--trace", help="the shift tracer's table, compared when given")
    args = parser.parse_args()

    print(f"chain-description: reading {args.netlist}")
    try:
        ports, cells, drivers, loads = read_netlist(args.netlist, read_lefs(args.lef))
    except (OSError, Failure) as error:
        print(f"chain-description: FAIL, {error}")
        return 1
    scan_flops = {name for name, (master, pins) in cells.items() if SCAN_FLOP.match(master)}
    width = len([port for port in ports if port.startswith("scan_in[")])
    print(f"chain-description: {len(cells)} cells, {len(scan_flops)} scan flops, {width} scan inputs")
    if not width or not scan_flops:
        print("chain-description: FAIL, no scan inputs or no scan flops")
        return 1

    # Trace each chain and find the clock of each flop
    problems = []
    broken = False
    chains = []
    owner = {}
    seen = {}
    for index in range(width):
        try:
            flops, links, last = trace_chain(index, ports, cells, loads, len(scan_flops))
        except Failure as error:
            problems.append(f"chain {index} {error}")
            print(f"chain {index:2d}: FAIL, {error}")
            broken = True
            continue
        for flop in flops:
            if flop in owner:
                problems.append(f"{flop} is on chains {owner[flop]} and {index}")
            owner[flop] = index
        found = {}
        for flop in flops:
            clock = clock_ports(cells[flop][1].get("CLK", ""), cells, drivers, seen) & set(DOMAINS)
            key = " and ".join(sorted(clock)) if clock else "no functional clock"
            found.setdefault(key, []).append(flop)
        if len(found) != 1 or next(iter(found)) not in DOMAINS:
            problems.append(f"chain {index} mixes {' and '.join(sorted(found))}")
            print(f"chain {index:2d}: FAIL, {len(flops)} flops, mixes {', '.join(f'{key} ({len(names)})' for key, names in sorted(found.items()))}")
            continue
        parity = (sum(links) + last) % 2
        domain = next(iter(found))
        chains.append({"index": index, "domain": domain, "in": f"scan_in[{index}]", "out": f"scan_out[{index}]",
                       "flops": flops, "links": links, "parity": parity})
        print(f"chain {index:2d}: {domain}, {len(flops)} flops, parity {parity} at scan_out[{index}]")
    loose = scan_flops - set(owner)
    if loose and not broken:
        problems.append(f"{len(loose)} scan flops are on no chain, for example {sorted(loose)[0]}")

    # Compare with the stitch list and the shift tracer
    try:
        if args.stitch:
            listed = read_stitch_list(args.stitch)
            print(f"chain-description: comparing with {len(listed)} chains of {args.stitch}")
            if len(listed) != width:
                problems.append(f"the stitch list has {len(listed)} chains, the netlist {width}")
            for chain in chains:
                domain, flops = listed.get(chain["index"], (None, []))
                if (domain, len(flops)) != (chain["domain"], len(chain["flops"])):
                    problems.append(f"chain {chain['index']} is {chain['domain']} with {len(chain['flops'])} flops,"
                                    f" the stitch list has {domain} with {len(flops)}")
                elif flops != chain["flops"]:
                    at = next(place for place, (a, b) in enumerate(zip(flops, chain["flops"])) if a != b)
                    problems.append(f"chain {chain['index']} differs from the stitch list at flop {at}")
        if args.trace:
            table = read_trace_table(args.trace)
            print(f"chain-description: comparing with {len(table)} chains of {args.trace}")
            if len(table) != width:
                problems.append(f"the tracer's table has {len(table)} chains, the netlist {width}")
            for chain in chains:
                if table.get(chain["index"]) != (len(chain["flops"]), chain["parity"]):
                    problems.append(f"chain {chain['index']} has {len(chain['flops'])} flops and parity {chain['parity']},"
                                    f" the tracer's table {table.get(chain['index'])}")
    except (OSError, ValueError, Failure) as error:
        problems.append(f"cannot compare: {error}")

    flops = sum(len(chain["flops"]) for chain in chains)
    print(f"chain-description: {len(chains)} of {width} chains described, {flops} of {len(scan_flops)} scan flops")
    for problem in problems[:20]:
        print(f"chain-description: {problem}")
    if problems:
        print("chain-description: FAIL, nothing written")
        return 1
    write_stil(args.out, args.netlist, chains)
    print(f"chain-description: wrote {args.out}")
    print("chain-description: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
