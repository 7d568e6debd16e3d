#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py : trace scan chains through a stitched netlist
# ==============================================================================

import argparse
import csv
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
PASS_CELL = re.compile(r"__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERT_CELL = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"__(sdlclkp|dlclkp)_\d+$")
FIRST_STAGE = re.compile(r"first_stage")
SPARE_FLOP = re.compile(r"spare_\d+_flop$")

# Chains 0..7 shift on clk and chain 8 on pclk.
EXPECTED_CLOCKS = ["clk"] * 8 + ["pclk"]


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------
def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"FAIL module {top} not found in {path}")
    body = match.group(1)

    cells = {}
    loads = defaultdict(list)
    drivers = {}
    inputs = set()
    outputs = set()
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output"):
            ranged = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            names = [clean(n) for n in ranged.group(5).split(",")]
            for name in names:
                if ranged.group(2):
                    high, low = int(ranged.group(3)), int(ranged.group(4))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (inputs if head == "input" else outputs).update(bits)
            continue
        if head in ("wire", "module", "inout", "reg", "supply0", "supply1"):
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases[clean(left)] = clean(right)
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            continue
        master, name, pins = instance.group(1), clean(instance.group(2)), instance.group(3)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins):
            net = clean(net)
            if not net or net.startswith("{"):
                continue
            connections[pin] = net
        cells[name] = (master, connections)

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    for name, (master, connections) in cells.items():
        for pin, net in list(connections.items()):
            net = resolve(net)
            connections[pin] = net
            if pin in OUTPUT_PINS or pin.startswith("dout"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    # An output port joined to an internal net by an assign is a load of it.
    port_loads = defaultdict(list)
    for left, right in aliases.items():
        if left in outputs:
            port_loads[resolve(right)].append(left)
    for port in outputs:
        port_loads[port].append(port)
    return cells, loads, drivers, inputs, port_loads


# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------
def clock_root(cells, drivers, inputs, net):
    for _ in range(64):
        if net in inputs:
            return net
        if net not in drivers:
            return None
        name, _pin = drivers[net]
        master, connections = cells[name]
        if CLOCK_GATE.search(master):
            net = connections.get("CLK")
        elif PASS_CELL.search(master) or INVERT_CELL.search(master):
            net = connections.get("A")
        else:
            return None
    return None


def next_link(cells, loads, port_loads, net):
    """Scan loads reached from a net through buffers and inverters."""
    found = []
    frontier = [(net, 0)]
    visited = set()
    while frontier:
        current, parity = frontier.pop()
        if current in visited:
            continue
        visited.add(current)
        for port in port_loads.get(current, []):
            found.append(("port", port, parity))
        for name, pin in loads.get(current, []):
            master, connections = cells[name]
            if pin == "SCD":
                found.append(("flop", name, parity))
            elif pin == "A" and PASS_CELL.search(master) and "X" in connections:
                frontier.append((connections["X"], parity))
            elif pin == "A" and INVERT_CELL.search(master) and "Y" in connections:
                frontier.append((connections["Y"], parity ^ 1))
            elif pin == "A" and re.search(r"__and2_\d+$", master) and "X" in connections:
                # the scan_en gate at the chain end, with the port's buffers after it
                frontier.append((connections["X"], parity))
    return found


def trace(cells, loads, drivers, inputs, port_loads, index):
    start = f"scan_in[{index}]"
    chain = []
    parities = []
    errors = []
    parity = 0
    net = start
    seen = set()
    while True:
        links = next_link(cells, loads, port_loads, net)
        flops = [link for link in links if link[0] == "flop"]
        ends = [link for link in links if link[0] == "port" and link[1] == f"scan_out[{index}]"]
        if len(flops) > 1:
            errors.append(f"fork after {chain[-1] if chain else start}: "
                          + ", ".join(link[1] for link in flops[:4]))
            break
        if flops:
            name = flops[0][1]
            if name in seen:
                errors.append(f"loop at {name}")
                break
            seen.add(name)
            chain.append(name)
            parity ^= flops[0][2]
            parities.append(parity)
            net = cells[name][1].get("Q")
            if net is None:
                errors.append(f"{name} has no Q connection")
                break
            continue
        if ends:
            parity ^= ends[0][2]
            break
        errors.append(f"chain breaks after {chain[-1] if chain else start}")
        break
    return chain, parities, parity, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="vru")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--csv", help="chain report")
    parser.add_argument("--plusargs", help="plusargs file for the shift testbench")
    parser.add_argument("--order", help="every chained flop in shift order")
    args = parser.parse_args()

    cells, loads, drivers, inputs, port_loads = read_netlist(args.netlist, args.top)
    scan_flops = {name for name, (master, conns) in cells.items()
                  if "SCD" in conns and "SCE" in conns and not CLOCK_GATE.search(master)}

    failures = []
    rows = []
    order = []
    stitched = set()
    for index in range(args.chains):
        chain, parities, parity, errors = trace(cells, loads, drivers, inputs, port_loads, index)
        clocks = {clock_root(cells, drivers, inputs, cells[name][1].get("CLK")) for name in chain}
        clock = clocks.pop() if len(clocks) == 1 else "mixed"
        expected = EXPECTED_CLOCKS[index] if index < len(EXPECTED_CLOCKS) else None
        if clock != expected:
            errors.append(f"clocked from {clock}, expected {expected}")
        if parity:
            errors.append("odd number of inversions between scan_in and scan_out")
        if chain and FIRST_STAGE.search(chain[-1]):
            errors.append(f"ends on a synchronizer first stage ({chain[-1]})")
        if not chain:
            errors.append("holds no flop")
        stitched.update(chain)
        order.extend({"chain": index, "clock": clock, "position": position, "flop": name, "inverted": inverted}
                     for position, (name, inverted) in enumerate(zip(chain, parities), start=1))
        rows.append({"chain": index, "clock": clock, "length": len(chain),
                     "first": chain[0] if chain else "", "last": chain[-1] if chain else ""})
        status = "ok" if not errors else "FAIL " + "; ".join(errors)
        print(f"chain {index}  {clock:5s}  {len(chain):5d} flops  {status}")
        failures.extend(f"chain {index}: {error}" for error in errors)

    # A spare flop stays off the chains only while its output drives nothing.
    # Once a respin uses it, it must be stitched like any other flop.
    def unused_spare(name):
        if not SPARE_FLOP.match(name):
            return False
        connections = cells[name][1]
        return not any(loads.get(connections[pin]) or port_loads.get(connections[pin])
                       for pin in ("Q", "Q_N") if pin in connections)

    unstitched = scan_flops - stitched
    spares = sorted(name for name in unstitched if unused_spare(name))
    loose = sorted(name for name in unstitched if not unused_spare(name))
    used = [name for name in loose if SPARE_FLOP.match(name)]
    for name in used[:10]:
        failures.append(f"used spare flop on no chain: {name}")
    for name in [name for name in loose if name not in used][:10]:
        failures.append(f"scan flop on no chain: {name}")
    print(f"{len(stitched)} flops on {args.chains} chains, {len(loose)} scan flops on no chain "
          f"({len(used)} of them used spares), {len(spares)} unused spare flops")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=["chain", "clock", "length", "first", "last"])
            writer.writeheader()
            writer.writerows(rows)
    # Position 1 takes scan_in; inverted is the parity from scan_in to the flop
    if args.order:
        with open(args.order, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=["chain", "clock", "position", "flop", "inverted"])
            writer.writeheader()
            writer.writerows(order)
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write(" ".join(f"+chain_length_{row['chain']}={row['length']}" for row in rows) + "\n")

    if failures:
        for failure in failures:
            print("FAIL", failure)
        sys.exit(1)
    print("PASS scan chains traced")


if __name__ == "__main__":
    main()
