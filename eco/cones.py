#!/usr/bin/env python3
# ============================================================================
# cones.py
# Changed cones of the patched netlist, as an ECO plan
# ============================================================================

import argparse
import re
import sys
from collections import Counter

# Changed endpoints: register or clock gate name pattern, pin, and names
# left out. Snapshot bit 0 is snapshot_valid, whose next value is unchanged.
TARGETS = [
    ("u_ring.u_counters.g_counter[*].count_q[*]_reg", "D", []),
    ("u_ring.snapshot_q[*]_reg", "D", ["u_ring.snapshot_q[0]_reg"]),
    ("u_ring.u_counters.g_counter[*].u_count_gate.u_icg", "ENA", []),
]
TARGET_COUNT = 224 + 224 + 7


def fail(message):
    print(f"cones: FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty pin directions
# ----------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as channel:
            for line in channel:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if match:
                    cell = {"pins": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin is not None:
                    cell["pins"][pin] = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line) \
                        or re.match(r"\s*clock_gating_integrated_cell\s*:", line) \
                        or re.match(r"\s*memory\s*\(", line):
                    cell["sequential"] = True
    if not cells:
        fail("no cells in the Liberty files")
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = set()  # input ports
    instances = {}
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("output", "inout"):
            continue
        if head == "input":
            match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\S+)$", statement)
            if not match:
                fail(f"unparsed port line: {statement[:80]}")
            name = plain(match.group(4))
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
            continue
        if head in ("wire", "reg"):
            continue
        if head == "assign":
            fail(f"assign statements are not handled: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"unparsed statement: {statement[:80]}")
        pins = {pin: plain(net) for pin, net in pin_pattern.findall(match.group(3)) if net}
        instances[plain(match.group(2))] = (match.group(1), pins)
    return ports, instances


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    ports, instances = read_netlist(arguments.netlist)

    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in library:
            fail(f"{name}: cell {master} is in no Liberty file")
        for pin, net in pins.items():
            direction = library[master]["pins"].get(pin)
            if direction is None:
                fail(f"{name}: {master} has no pin {pin}")
            if direction == "output":
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)

    targets = []
    for pattern, pin, left_out in TARGETS:
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        found = sorted(name for name in instances if expression.match(name) and name not in left_out)
        if not found:
            fail(f"no instance matches {pattern}")
        for name in found:
            if pin not in instances[name][1]:
                fail(f"{name} has no connection on {pin}")
            targets.append((name, pin))
    if len(targets) != TARGET_COUNT:
        fail(f"{len(targets)} target pins, {TARGET_COUNT} expected")

    cone = {}
    starts = {}
    pending = [instances[name][1][pin] for name, pin in targets]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            starts[net] = ("port", net, "")
            continue
        if net not in drivers:
            fail(f"net {net} in a cone has no driver")
        name, pin = drivers[net]
        master, pins = instances[name]
        if library[master]["sequential"]:
            starts[net] = ("inst", name, pin)
            continue
        cone[name] = (master, pins)
        for input_pin, input_net in pins.items():
            if library[master]["pins"][input_pin] == "input":
                pending.append(input_net)

    # Nets of the copied cells: start nets map to the frozen block by their
    # driver, the rest are new. Outputs that nothing in the cone or the
    # targets reads are left open.
    used = {net for _, pins in cone.values() for pin, net in pins.items()}
    target_nets = {instances[name][1][pin] for name, pin in targets}
    loads = Counter()
    for master, pins in cone.values():
        for pin, net in pins.items():
            if library[master]["pins"][pin] == "input":
                loads[net] += 1
    for net in target_nets:
        loads[net] += 1

    with open(arguments.plan, "w") as channel:
        channel.write("# Generated by eco/cones.py from %s\n" % arguments.netlist)
        channel.write("set eco_plan(targets) {\n")
        for name, pin in targets:
            channel.write("    {%s %s %s}\n" % (tcl(name), pin, tcl(instances[name][1][pin])))
        channel.write("}\n")
        channel.write("set eco_plan(starts) {\n")
        for net, (kind, name, pin) in sorted(starts.items()):
            channel.write("    {%s %s %s %s}\n" % (tcl(net), kind, tcl(name), pin or "{}"))
        channel.write("}\n")
        channel.write("set eco_plan(cells) {\n")
        for name, (master, pins) in sorted(cone.items()):
            connections = []
            for pin, net in sorted(pins.items()):
                output = library[master]["pins"][pin] == "output"
                if output and loads[net] == 0:
                    continue
                connections.append("%s %s" % (pin, tcl(net)))
            channel.write("    {%s %s {%s}}\n" % (tcl(name), master, " ".join(connections)))
        channel.write("}\n")

    masters = Counter(master for master, _ in cone.values())
    kinds = Counter(kind for kind, _, _ in starts.values())
    with open(arguments.report, "w") as channel:
        channel.write(f"targets      {len(targets)}\n")
        channel.write(f"cone cells   {len(cone)}\n")
        channel.write(f"start nets   {len(starts)} ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))})\n")
        for master, count in masters.most_common():
            channel.write(f"  {master:32s} {count}\n")
        for net, (kind, name, pin) in sorted(starts.items()):
            channel.write(f"start {kind:4s} {name} {pin}\n")
    print(f"cones: {len(targets)} targets, {len(cone)} cells, {len(starts)} start nets")


def tcl(name):
    return "{" + name + "}"


if __name__ == "__main__":
    main()
