#!/usr/bin/env python3
# Netlist and SDF prepared for Icarus
#
# Usage: sdf_for_icarus.py NETLIST SDF OUT_NETLIST OUT_SDF [SCOPE]
import re
import sys

netlist_in, sdf_in, netlist_out, sdf_out = sys.argv[1:5]
scope = re.compile(sys.argv[5]) if len(sys.argv) > 5 and sys.argv[5] else None

# Rename every escaped identifier of the netlist to a plain one. Icarus
# splits an SDF path at each dot, escaped or not, so it cannot find a
# flattened name such as \u_clock_switch.u_gate_a in an INTERCONNECT.
print(f"sdf_for_icarus: reading {netlist_in}", flush=True)
text = open(netlist_in).read()
if "esc_" in text:
    sys.exit("sdf_for_icarus: FAIL the netlist already uses the prefix esc_")
plain = {}
used = set()


def rename(name):
    if name not in plain:
        base = "esc_" + re.sub(r"\W", "_", name)
        candidate = base
        number = 1
        while candidate in used:
            candidate = f"{base}_{number}"
            number += 1
        used.add(candidate)
        plain[name] = candidate
    return plain[name]


text = re.sub(r"\\(\S+)(?=\s)", lambda match: rename(match.group(1)), text)
open(netlist_out, "w").write(text)
print(f"sdf_for_icarus: {len(plain)} escaped names renamed in {netlist_out}", flush=True)

# Scale the delays to ns and rename the paths. Icarus takes SDF numbers in
# the models' unit and ignores TIMESCALE, which OpenSTA writes as 1ps.
triple = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)")
escaped_path = re.compile(r"((?:[\w$\[\]]|\\.)+(?:\.(?:[\w$\[\]]|\\.)+)*)")
missing = set()
lines = 0
scaled = 0


def scale(match):
    global scaled
    scaled += 1
    values = [f"{float(value) / 1000:.6f}" if value else "" for value in match.groups()]
    return "(" + ":".join(values) + ")"


def plain_path(match):
    path = match.group(1)
    if "\\" not in path:
        return path
    segments = re.split(r"(?<!\\)\.", path)
    result = []
    for segment in segments:
        if "\\" in segment:
            name = re.sub(r"\\(.)", r"\1", segment)
            if name not in plain:
                missing.add(name)
                result.append(segment)
            else:
                result.append(plain[name])
        else:
            result.append(segment)
    return ".".join(result)


# Keep only the cells of SCOPE, a pattern of plain instance names, when given,
# and the wires that end at them. Each cell of an OpenSTA SDF is a block from
# " (CELL" to " )".
kept_cells = 0
dropped_cells = 0
block = []


def flush(target):
    global kept_cells, dropped_cells
    text = "".join(block)
    instance = re.search(r"\(INSTANCE\s*([^)]*)\)", text).group(1).strip()
    if scope is None or instance == "" or scope.search(instance):
        target.write(text)
        kept_cells += 1
    else:
        dropped_cells += 1
    block.clear()


# Leave out conditional delays and timing checks. Icarus stops reading the
# file at a COND expression such as (ENA) | (~ENA & SE), and it ignores timing
# checks. Every conditional arc also has an unconditional entry in the file.
skipped = {"(COND": 0, "(TIMINGCHECK": 0}
depth = 0

with open(sdf_in) as source, open(sdf_out, "w") as target:
    for line in source:
        lines += 1
        if depth > 0:
            depth += line.count("(") - line.count(")")
            continue
        word = line.split(maxsplit=1)[0] if line.strip() else ""
        if word in skipped:
            skipped[word] += 1
            depth = line.count("(") - line.count(")")
            continue
        if "(TIMESCALE" in line:
            if "1ps" not in line:
                sys.exit(f"sdf_for_icarus: FAIL timescale {line.strip()}, 1ps expected")
            line = line.replace("1ps", "1ns")
        if "\\" in line:
            line = escaped_path.sub(plain_path, line)
        if scope is not None and "(INTERCONNECT" in line:
            load = line.split()[2].rsplit(".", 1)[0]
            if not scope.search(load):
                continue
        if "(IOPATH" in line or "(INTERCONNECT" in line or "(PORT" in line:
            line = triple.sub(scale, line)
        if line.startswith(" (CELL"):
            block.append(line)
        elif block:
            block.append(line)
            if line.rstrip() == " )":
                flush(target)
        else:
            target.write(line)
if block:
    sys.exit("sdf_for_icarus: FAIL the SDF ends inside a cell")
if missing:
    sys.exit(f"sdf_for_icarus: FAIL {len(missing)} SDF names not in the netlist, for example {sorted(missing)[0]}")
if scaled == 0:
    sys.exit("sdf_for_icarus: FAIL no delay found")
print(f"sdf_for_icarus: {lines} lines read, {skipped['(COND']} conditional delays and {skipped['(TIMINGCHECK']} timing check groups left out", flush=True)
print(f"sdf_for_icarus: {kept_cells} cells kept and {dropped_cells} left out, delays in ns in {sdf_out}", flush=True)
