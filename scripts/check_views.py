#!/usr/bin/env python3
"""Hold the hand-off views to the final netlist and layout, and to each other."""

import argparse
import re
import sys

failures = []


def fail(message):
    failures.append(message)
    print(f"VIEWS CHECK FAILED: {message}")


def netlist_ports(path, top):
    """Bit names and directions of the top module's ports."""
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith(f"module {top} "):
                inside = True
                continue
            if not inside:
                continue
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    high, low = int(high), int(low)
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif ports and re.match(r"^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()", line):
                break
    return ports


def die_size(def_path):
    with open(def_path) as layout:
        for line in layout:
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = map(int, match.groups())
            units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                dbu = int(units.group(1))
            if line.startswith("COMPONENTS"):
                break
    return (x1 - x0) / dbu, (y1 - y0) / dbu


def read_lef(path, top):
    """Size, pins (direction, use, layers, shape count) and obstruction layers of one macro."""
    size = None
    pins = {}
    obstructions = set()
    section = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                section = "macro" if words[1] == top else None
            if section is None:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "layers": set(), "shapes": 0}
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
                section = "macro"
            elif words[0] == "END" and section == "obs" and len(words) == 1:
                section = "macro"
            elif section == "pin" and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif section == "pin" and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER" and section == "pin":
                layer = words[1]
                pins[pin]["layers"].add(layer)
            elif words[0] == "RECT" and section == "pin":
                pins[pin]["shapes"] += 1
            elif words[0] == "LAYER" and section == "obs":
                obstructions.add(words[1])
    return size, pins, obstructions


def liberty_blocks(text, keyword):
    """(name, body) of each top-level group KEYWORD("name") { ... } in text."""
    blocks = []
    pattern = re.compile(rf'\b{keyword}\s*\(\s*"?([^")]+)"?\s*\)\s*\{{')
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return blocks
        depth = 1
        index = match.end()
        while depth:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        blocks.append((match.group(1), text[match.end():index - 1]))
        position = index


def first_value(body, timing_type, table="cell_rise"):
    """First table entry of the timing group of this type, or None."""
    for group in re.split(r"\btiming\s*\(\s*\)\s*\{", body)[1:]:
        if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", group):
            match = re.search(rf'{table}\s*\([^)]*\)\s*\{{\s*values\s*\(\s*"([-0-9.eE]+)', group)
            if match:
                return float(match.group(1))
    return None


def read_liberty(path, top):
    with open(path) as liberty:
        text = liberty.read()
    cells = dict(liberty_blocks(text, "cell"))
    if top not in cells:
        return None
    return dict(liberty_blocks(cells[top], "pin"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="packet_buffer")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF, for the die size")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, metavar="CORNER=FILE",
                        help="timing models, slowest corner first")
    parser.add_argument("--sdc", nargs="+", required=True, help="stand-alone SDC files")
    parser.add_argument("--model-sdc", required=True, help="SDC the timing models were written from")
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--signal-layers", default="M1 M2 M3 M4 M5 M6 M7")
    args = parser.parse_args()

    ports = netlist_ports(args.netlist, args.top)
    if not ports:
        fail(f"no ports of {args.top} in {args.netlist}")
    print(f"netlist: {len(ports)} ports")

    # Abstract
    width, height = die_size(args.layout)
    size, pins, obstructions = read_lef(args.lef, args.top)
    if size is None:
        fail(f"{args.lef} has no macro {args.top} with a size")
    elif abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
        fail(f"abstract is {size[0]} x {size[1]} um, the layout {width} x {height} um")
    missing = sorted(set(ports) - set(pins))
    if missing:
        fail(f"{len(missing)} ports have no pin in the abstract, such as {missing[0]}")
    extra = sorted(set(pins) - set(ports) - {"VDD", "VSS"})
    if extra:
        fail(f"{len(extra)} pins of the abstract are no port, such as {extra[0]}")
    for name in sorted(set(ports) & set(pins)):
        pin = pins[name]
        if not pin["shapes"] or not pin["layers"]:
            fail(f"pin {name} has no shape")
        if (pin["direction"] or "").lower() != ports[name]:
            fail(f"pin {name} is {pin['direction']} in the abstract and {ports[name]} in the netlist")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(supply)
        if pin is None:
            fail(f"abstract has no {supply} pin")
        elif pin["use"] != use or pin["layers"] != {args.supply_layer} or not pin["shapes"]:
            fail(f"{supply} is {pin['use']} on {sorted(pin['layers'])} with {pin['shapes']} shapes, "
                 f"not {use} on {args.supply_layer}")
        else:
            print(f"abstract: {supply} has {pin['shapes']} shapes on {args.supply_layer}")
    unblocked = [layer for layer in args.signal_layers.split() if layer not in obstructions]
    if unblocked:
        fail(f"abstract has no obstruction on {' '.join(unblocked)}")
    if size:
        print(f"abstract: {size[0]} x {size[1]} um, {len(pins)} pins, obstructions on {len(obstructions)} layers")

    # Timing models, slowest first
    previous = None
    for item in args.liberty:
        corner, path = item.split("=", 1)
        liberty_pins = read_liberty(path, args.top)
        if liberty_pins is None:
            fail(f"{path} has no cell {args.top}")
            continue
        missing = sorted(set(ports) - set(liberty_pins))
        if missing:
            fail(f"{corner} model lacks {len(missing)} ports, such as {missing[0]}")
        clock = liberty_pins.get("clk", "")
        insertion = first_value(clock, "max_clock_tree_path")
        early = first_value(clock, "min_clock_tree_path")
        if insertion is None or early is None:
            fail(f"{corner} model has no clock insertion on clk")
        outputs = [name for name, direction in ports.items() if direction == "output"]
        clock_to_output = [first_value(liberty_pins.get(name, ""), "rising_edge") for name in outputs]
        clock_to_output = [value for value in clock_to_output if value is not None]
        inputs = [name for name, direction in ports.items() if direction == "input"]
        checked = [name for name in inputs if first_value(liberty_pins.get(name, ""), "setup_rising",
                                                          "rise_constraint") is not None]
        if not clock_to_output:
            fail(f"{corner} model has no clock-to-output arc")
        if not checked:
            fail(f"{corner} model has no setup check at an input")
        if insertion is None or not clock_to_output:
            continue
        latest = max(clock_to_output)
        print(f"{corner} model: insertion {early:.1f} to {insertion:.1f} ps, "
              f"latest clock to output {latest:.1f} ps, {len(clock_to_output)} outputs and "
              f"{len(checked)} inputs timed")
        # A model written with a slower corner in the session repeats its delays
        if previous:
            slower, slower_insertion, slower_latest = previous
            if insertion >= 0.95 * slower_insertion or latest >= 0.95 * slower_latest:
                fail(f"{corner} model is not faster than {slower}: insertion {insertion:.1f} against "
                     f"{slower_insertion:.1f} ps, clock to output {latest:.1f} against {slower_latest:.1f} ps")
        previous = (corner, insertion, latest)

    # Constraints
    helper = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival::)")
    for path in args.sdc:
        with open(path) as sdc:
            lines = sdc.read().splitlines()
        sourced = [line for line in lines if re.match(r"\s*source\b", line)]
        if sourced:
            fail(f"{path} sources {sourced[0].split()[1]}")
        if any(helper.search(line) for line in lines if not line.lstrip().startswith("#")):
            fail(f"{path} calls the sign-off helpers")
        if not any(line.startswith("create_clock") for line in lines):
            fail(f"{path} creates no clock")
        print(f"{path}: {len(lines)} lines, no source")
    with open(args.model_sdc) as sdc:
        drivers = [line for line in sdc if re.match(r"\s*set_driving_cell\b", line)]
    if drivers:
        fail(f"{args.model_sdc}, which the timing models come from, has {len(drivers)} set_driving_cell lines")

    if failures:
        print(f"views check: {len(failures)} failures")
        return 1
    print("views check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
