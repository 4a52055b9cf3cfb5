#!/usr/bin/env python3
"""Fan-in cones of two final netlists, compared cell for cell

Usage: compare_final_cones.py OLD.v NEW.v EXPECTED REPORT LEF...

Every input pin of a register, clock gate or macro, and every output port,
is an end point. Its fan-in cone runs back through combinational cells to
registers, clock gates, macros and input ports. The cone's signature covers
each cell in it (instance name, master and every pin's net) and the names
of the nets and drivers where it stops. An end point whose signature is the
same in both netlists has the same cells, wired the same way.

EXPECTED lists the instances whose cones are expected to differ, one a line
('#' starts a comment). The check passes when exactly those differ: each of
them in at least one input pin, no other end point, and no end point that
only one netlist has. The LEF files give each master's pin directions and
tell macros apart.
"""

import hashlib
import re
import sys

sys.setrecursionlimit(20000)


def fail(message):
    print(f"compare_final_cones: FAIL {message}")
    if len(sys.argv) > 4:
        try:
            with open(sys.argv[4], "a") as report:
                report.write(f"compare_final_cones: FAIL {message}\n")
        except OSError:
            pass
    sys.exit(1)


def read_lef(paths):
    """Pin directions and block masters from LEF files"""
    directions = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, pin = words[1], None
                directions[macro] = {}
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif macro and words[0] == "CLASS" and len(words) > 1 and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and len(words) > 1:
                directions[macro][pin] = words[1]
    if not directions:
        fail("no MACRO in the LEF files")
    return directions, blocks


def name_of(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


IDENT = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"\s*(" + IDENT + r")\s*(" + IDENT + r")\s*\((.*)\)\s*$", re.S)


def connection_list(text, path, instance):
    """Pins and their connections, each a net, a braced list or empty"""
    items = []
    position = 0
    while True:
        match = re.compile(r"\s*\.([A-Za-z0-9_]+)\s*\(").match(text, position)
        if not match:
            break
        close = text.find(")", match.end())
        if close < 0:
            fail(f"{path}: unclosed connection on {instance}")
        items.append((match.group(1), text[match.end():close].strip()))
        position = close + 1
        comma = re.compile(r"\s*,").match(text, position)
        if comma:
            position = comma.end()
    if text[position:].strip():
        fail(f"{path}: cannot parse the connections of {instance} from '{text[position:position + 40]}'")
    return items


def read_netlist(path, directions):
    """Ports, instances and drivers of a flat netlist written by OpenROAD"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule\b", text, re.S)
    if not body:
        fail(f"{path} holds no module")
    inputs, outputs, instances = set(), set(), {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "wire", "inout"):
            match = re.match(r"(input|output|wire|inout)\s*(?:\[(\d+):(\d+)\])?\s*(" + IDENT + r")\s*$", statement + " ")
            if not match:
                fail(f"{path}: cannot parse '{statement[:80]}'")
            if keyword == "inout":
                fail(f"{path}: inout port {name_of(match.group(4))} is not handled")
            if keyword == "wire":
                continue
            base = name_of(match.group(4))
            if match.group(2) is None:
                bits = [base]
            else:
                high, low = int(match.group(2)), int(match.group(3))
                bits = [f"{base}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            (inputs if keyword == "input" else outputs).update(bits)
            continue
        if keyword == "assign":
            fail(f"{path}: assign statements are not handled ('{statement[:80]}')")
        match = INSTANCE.match(statement + " ")
        if not match:
            fail(f"{path}: cannot parse '{statement[:80]}'")
        master, instance, connections = match.group(1).strip(), name_of(match.group(2)), match.group(3)
        if master not in directions:
            fail(f"{path}: no LEF macro for {master} ({instance})")
        pins = {}
        for pin, value in connection_list(connections, path, instance):
            nets = [value]
            names = [pin]
            if value.startswith("{"):
                nets = [item for item in value[1:-1].split(",")]
                names = [f"{pin}[{len(nets) - 1 - i}]" for i in range(len(nets))]
            for name, net in zip(names, nets):
                if name not in directions[master]:
                    fail(f"{path}: {master} has no pin {name} ({instance})")
                pins[name] = re.sub(r"\s+", "", name_of(net)) if net.strip() else ""
        instances[instance] = (master, pins)
    drivers = {}
    for port in inputs:
        drivers[port] = ("port", port)
    for instance, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net and directions[master][pin] == "OUTPUT":
                if net in drivers:
                    fail(f"{path}: net {net} has two drivers")
                drivers[net] = (instance, pin)
    return outputs, instances, drivers


def signatures(path, directions, blocks):
    outputs, instances, drivers = read_netlist(path, directions)

    def sequential(master):
        return master in blocks or "CLK" in directions[master]

    memo = {}

    def net_signature(net):
        if net in memo:
            return memo[net]
        memo[net] = None
        if net == "" or net not in drivers:
            text = f"undriven {net}"
        else:
            instance, pin = drivers[net]
            if instance == "port":
                text = f"port {net}"
            else:
                master, pins = instances[instance]
                if sequential(master):
                    text = f"stop {net} {instance} {master} {pin}"
                else:
                    parts = [f"cell {net} {instance} {master} {pin}"]
                    for input_pin in sorted(pins):
                        if directions[master][input_pin] == "INPUT":
                            inner = net_signature(pins[input_pin])
                            if inner is None:
                                fail(f"{path}: combinational loop through {instance}")
                            parts.append(f"{input_pin} {pins[input_pin]} {inner}")
                    text = "\n".join(parts)
        digest = hashlib.sha1(text.encode()).hexdigest()
        memo[net] = digest
        return digest

    points = {}
    for instance, (master, pins) in instances.items():
        if not sequential(master):
            continue
        for pin, net in pins.items():
            if directions[master][pin] == "INPUT":
                points[(instance, pin)] = f"{master} {net} {net_signature(net)}"
    for port in outputs:
        points[("port", port)] = f"{port} {net_signature(port)}"
    return points


def main():
    if len(sys.argv) < 6:
        print("usage: compare_final_cones.py OLD.v NEW.v EXPECTED REPORT LEF...", file=sys.stderr)
        fail("expected at least five arguments")
    old_path, new_path, expected_path, report_path = sys.argv[1:5]
    try:
        open(report_path, "w").close()
    except OSError as error:
        fail(f"cannot write {report_path}: {error}")
    expected = set()
    try:
        for number, line in enumerate(open(expected_path), 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            if len(line.split()) != 1:
                fail(f"{expected_path} line {number} holds more than one name")
            expected.add(line)
    except OSError as error:
        fail(f"cannot read {expected_path}: {error}")
    directions, blocks = read_lef(sys.argv[5:])
    old = signatures(old_path, directions, blocks)
    new = signatures(new_path, directions, blocks)

    differ, only_old, only_new = set(), set(), set()
    for point in old.keys() | new.keys():
        if point not in new:
            only_old.add(point)
        elif point not in old:
            only_new.add(point)
        elif old[point] != new[point]:
            differ.add(point)
    differ_instances = {instance for instance, pin in differ}
    unexpected = sorted(p for p in differ | only_old | only_new if p[0] not in expected)
    missing = sorted(expected - differ_instances)

    lines = [
        f"compare_final_cones: {len(old)} end points in {old_path}, {len(new)} in {new_path}",
        f"compare_final_cones: {len(differ)} differ, {len(only_old)} only in the old netlist, {len(only_new)} only in the new",
    ]
    for instance, pin in sorted(differ):
        lines.append(f"differs: {instance}/{pin}")
    for instance, pin in sorted(only_old):
        lines.append(f"only in old: {instance}/{pin}")
    for instance, pin in sorted(only_new):
        lines.append(f"only in new: {instance}/{pin}")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:2]))
    if unexpected:
        shown = ", ".join(f"{i}/{p}" for i, p in unexpected[:5])
        fail(f"{len(unexpected)} end points differ that are not expected: {shown}")
    if missing:
        fail(f"{len(missing)} expected instances do not differ: {', '.join(missing[:5])}")
    message = f"compare_final_cones: PASS, {len(old) - len(differ)} end points identical, exactly the {len(expected)} expected instances differ"
    print(message)
    with open(report_path, "a") as report:
        report.write(message + "\n")


main()
