#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and compare them with the flow's chain list."""

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.=:])
""", re.VERBOSE)

COMMENT = re.compile(r"/\*.*?\*/|(?<!\S)//[^\n]*", re.DOTALL)

SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")
BUFFER = re.compile(r"^(BUFx|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")
CLOCK_GATE = re.compile(r"^ICGx")

DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}


class Netlist:
    def __init__(self):
        self.cells = {}
        self.outputs = set()
        self.inputs = set()
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def expand(tokens, index, ranges):
    """Net keys of one expression, and the index after it."""
    keys = []
    kind, text = tokens[index]
    if text == "{":
        index += 1
        while tokens[index][1] != "}":
            part, index = expand(tokens, index, ranges)
            keys.extend(part)
            if tokens[index][1] == ",":
                index += 1
        return keys, index + 1
    if kind == "number":
        return ["'const"], index + 1
    index += 1
    name = unescape(text)
    if index < len(tokens) and tokens[index][1] == "[":
        high = int(tokens[index + 1][1])
        if tokens[index + 2][1] == ":":
            low = int(tokens[index + 3][1])
            index += 5
        else:
            low = high
            index += 3
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
    return [name], index


def read_netlist(path, top=None):
    with open(path) as handle:
        text = COMMENT.sub("", handle.read())
    tokens = [(match.lastgroup, match.group(match.lastgroup)) for match in TOKEN.finditer(text)]

    netlist = Netlist()
    ranges = {}
    index = 0
    count = len(tokens)
    in_top = False
    while index < count:
        kind, word = tokens[index]

        # Module boundaries
        if word == "module":
            name = unescape(tokens[index + 1][1])
            in_top = top is None or name == top
            if in_top and top is None:
                top = name
            while tokens[index][1] != ";":
                index += 1
            index += 1
            continue
        if word == "endmodule":
            if in_top:
                break
            index += 1
            continue
        if not in_top:
            index += 1
            continue

        # Declarations
        if word in DECLARATIONS:
            index += 1
            bus = None
            if tokens[index][1] == "[":
                bus = (int(tokens[index + 1][1]), int(tokens[index + 3][1]))
                index += 5
            while tokens[index][1] != ";":
                if tokens[index][1] != ",":
                    name = unescape(tokens[index][1])
                    if bus:
                        ranges[name] = bus
                    step = -1 if bus and bus[0] >= bus[1] else 1
                    bits = [f"{name}[{bit}]" for bit in range(bus[0], bus[1] + step, step)] if bus else [name]
                    if word == "output":
                        netlist.outputs.update(bits)
                    elif word == "input":
                        netlist.inputs.update(bits)
                index += 1
            index += 1
            continue

        # Continuous assignments join nets
        if word == "assign":
            left, index = expand(tokens, index + 1, ranges)
            index += 1
            right, index = expand(tokens, index, ranges)
            for target, source in zip(left, right):
                if source == "'const":
                    netlist.join(target, f"'const:{target}")
                else:
                    netlist.join(target, source)
            index += 1
            continue

        # Instances
        if kind in ("name", "escaped"):
            master = word
            index += 1
            name = unescape(tokens[index][1])
            index += 2
            pins = {}
            while tokens[index][1] != ")":
                if tokens[index][1] == ",":
                    index += 1
                    continue
                if tokens[index][1] != ".":
                    raise SystemExit(f"{path}: {name} has ordered connections, which are not read")
                pin = unescape(tokens[index + 1][1])
                index += 3
                if tokens[index][1] == ")":
                    keys = []
                else:
                    keys, index = expand(tokens, index, ranges)
                pins[pin] = keys
                index += 1
            netlist.cells[name] = (master, pins)
            index += 2
            continue

        raise SystemExit(f"{path}: cannot read the text at '{word}'")

    return top, netlist


def single(pins, pin):
    keys = pins.get(pin) or []
    return keys[0] if len(keys) == 1 else None


def build_loads(netlist):
    loads = {}
    for name, (master, pins) in netlist.cells.items():
        for pin, keys in pins.items():
            for key in keys:
                loads.setdefault(netlist.find(key), []).append((name, pin))
    return loads


def build_clock_drivers(netlist):
    """Input net of every buffer, inverter and clock gate, by its output net."""
    drivers = {}
    for name, (master, pins) in netlist.cells.items():
        if BUFFER.match(master) or INVERTER.match(master):
            source, output = single(pins, "A"), single(pins, "Y")
        elif CLOCK_GATE.match(master):
            source, output = single(pins, "CLK"), single(pins, "GCLK")
        else:
            continue
        if source and output:
            drivers[netlist.find(output)] = netlist.find(source)
    return drivers


def clock_root(netlist, drivers, inputs, cell):
    """Input port behind the clock pin of a cell, or None."""
    net = single(netlist.cells[cell][1], "CLK")
    net = netlist.find(net) if net else None
    for _ in range(64):
        if net is None or net in inputs:
            return inputs.get(net)
        net = drivers.get(net)
    return None


def scan_sinks(netlist, loads, ports, start):
    """Scan inputs reached from a net through buffers and inverters."""
    sinks = []
    stack = [(start, 0, 0)]
    seen = set()
    while stack:
        net, buffers, inverters = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            sinks.append(("port", ports[net], buffers, inverters))
        for name, pin in loads.get(net, []):
            master, pins = netlist.cells[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                sinks.append(("flop", name, buffers, inverters))
            elif LATCH.match(master) and pin == "D":
                sinks.append(("latch", name, buffers, inverters))
            elif pin == "A" and BUFFER.match(master):
                output = single(pins, "Y")
                if output:
                    stack.append((netlist.find(output), buffers + 1, inverters))
            elif pin == "A" and INVERTER.match(master):
                output = single(pins, "Y")
                if output:
                    stack.append((netlist.find(output), buffers, inverters + 1))
    return sinks


def trace(netlist, loads, ports, chain):
    result = {"flops": [], "lockups": [], "buffers": 0, "inverters": 0, "inverting": 0, "error": None}
    net = netlist.find(f"scan_in[{chain}]")
    visited = set()
    while True:
        sinks = scan_sinks(netlist, loads, ports, net)
        last = result["flops"][-1] if result["flops"] else f"scan_in[{chain}]"
        if not sinks:
            result["error"] = f"cut after {last}: its output reaches no scan input"
            return result
        if len(sinks) > 1:
            names = ", ".join(str(sink[1]) for sink in sinks[:4])
            result["error"] = f"fans out after {last} to {len(sinks)} scan inputs ({names})"
            return result
        kind, target, buffers, inverters = sinks[0]
        result["buffers"] += buffers
        result["inverters"] += inverters
        result["inverting"] += inverters
        if kind == "port":
            if target != chain:
                result["error"] = f"ends on scan_out[{target}]"
            return result
        if target in visited:
            result["error"] = f"loops back to {target}"
            return result
        visited.add(target)
        master, pins = netlist.cells[target]
        if kind == "latch":
            result["lockups"].append((len(result["flops"]), target))
            output = single(pins, "Q")
        else:
            result["flops"].append(target)
            output = single(pins, "QN")
            if output:
                result["inverting"] += 1
            else:
                output = single(pins, "Q")
        if output is None:
            result["error"] = f"{target} drives nothing"
            return result
        net = netlist.find(output)


def read_chain_list(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = re.findall(r"\{([^}]*)\}|(\S+)", line)
            words = [braced or bare for braced, bare in fields]
            if words:
                chains[int(words[0])] = [word.replace("\\", "") for word in words[1:]]
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--list", help="chain list written by the flow")
    parser.add_argument("--spec", help="length and parity of every chain, for the shift testbench")
    parser.add_argument("--traced", help="traced chains in the flow's list format")
    arguments = parser.parse_args()

    top, netlist = read_netlist(arguments.netlist, arguments.top)
    loads = build_loads(netlist)
    ports = {}
    for chain in range(arguments.chains):
        port = f"scan_out[{chain}]"
        if port not in netlist.outputs:
            raise SystemExit(f"{arguments.netlist}: {top} has no output {port}")
        ports[netlist.find(port)] = chain
    listed = read_chain_list(arguments.list) if arguments.list else {}
    drivers = build_clock_drivers(netlist)
    inputs = {netlist.find(port): port for port in netlist.inputs}

    scan_flops = {name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master)}
    print(f"{top}: {len(netlist.cells)} instances, {len(scan_flops)} scan flops")
    print()
    print(f"{'chain':>5} {'traced':>7} {'listed':>7} {'lockups':>7} {'buffers':>7} "
          f"{'inverters':>9} {'parity':>6}  result")

    failed_chains = 0
    chained = set()
    spec = []
    traced = []
    for chain in range(arguments.chains):
        result = trace(netlist, loads, ports, chain)
        flops = result["flops"]
        chained.update(flops)
        traced.append(flops)
        expected = listed.get(chain)
        problems = []
        if result["error"]:
            problems.append(result["error"])

        # A chain passes from one clock to another only through a lockup latch
        # clocked like the flop before it
        latches = dict(result["lockups"])
        for position in range(1, len(flops)):
            before = clock_root(netlist, drivers, inputs, flops[position - 1])
            after = clock_root(netlist, drivers, inputs, flops[position])
            latch = latches.get(position)
            if before != after and latch is None:
                problems.append(f"passes from {before} to {after} at flop {position} without a lockup latch")
            elif latch is not None and clock_root(netlist, drivers, inputs, latch) != before:
                problems.append(f"lockup {latch} is not clocked from {before}")

        if arguments.list:
            if expected is None:
                problems.append("missing from the list")
            elif flops != expected:
                if len(flops) != len(expected):
                    problems.append(f"{len(flops)} flops traced against {len(expected)} listed")
                position = next((i for i, (a, b) in enumerate(zip(flops, expected)) if a != b), None)
                if position is not None:
                    problems.append(f"order differs from flop {position} ({flops[position]} traced, "
                                    f"{expected[position]} listed)")

        # The testbench takes the listed length where there is one, so that a
        # chain shortened in the netlist fails in simulation too. Flops beyond
        # the traced ones count as inverting.
        length = len(expected) if expected is not None else len(flops)
        parity = (result["inverting"] + max(length - len(flops), 0)) % 2
        spec.append((chain, length, parity))

        failed_chains += bool(problems)
        status = "ok" if not problems else "FAIL " + "; ".join(problems)
        print(f"{chain:>5} {len(flops):>7} {len(expected) if expected is not None else '-':>7} "
              f"{len(result['lockups']):>7} {result['buffers']:>7} {result['inverters']:>9} "
              f"{parity:>6}  {status}")
        for position, latch in result["lockups"]:
            clocks = [clock_root(netlist, drivers, inputs, cell)
                      for cell in (flops[position - 1], latch, flops[position])]
            print(f"{'':>5} lockup {latch} before flop {position}, clocks {' -> '.join(map(str, clocks))}")

    # Every scan flop belongs to a chain
    outside = sorted(scan_flops - chained)
    print()
    print(f"scan flops on a traced chain: {len(chained)} of {len(scan_flops)}")
    if outside:
        print(f"FAIL {len(outside)} scan flops on no traced chain, first {outside[0]}")

    if arguments.spec:
        with open(arguments.spec, "w") as handle:
            handle.write(f"// generated by scripts/scan_chains.py from {arguments.netlist}\n")
            handle.write("// per chain: parity of the inversions, then the length in flops\n")
            for chain, length, parity in spec:
                handle.write(f"{parity:x}_{length:04x} // chain {chain}\n")

    if arguments.traced:
        with open(arguments.traced, "w") as handle:
            handle.write(f"# generated by scripts/scan_chains.py from {arguments.netlist}\n")
            for chain, flops in enumerate(traced):
                handle.write(f"{chain} " + " ".join("{" + name + "}" for name in flops) + "\n")

    print(f"scan trace: {arguments.chains - failed_chains} of {arguments.chains} chains ok")
    if failed_chains or outside:
        print("SCAN TRACE FAILED")
        return 1
    print("SCAN TRACE PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
