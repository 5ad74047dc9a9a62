#!/usr/bin/env python3
"""Hand-off views against each other and against the sign-off run, from the figures of the check sessions."""

import json
import os
import re
import sys

views = os.environ["HANDOFF_DIR"]
check_dir = os.environ["HANDOFF_CHECK_DIR"]
signoff_dir = os.environ["HANDOFF_SIGNOFF"]

# Tolerances in ps
# The hand-off timing reads the same netlist, parasitics, libraries and constraints as sign-off, so it must agree
# to rounding. The models reduce each port to scalar checks and one load table, which costs a few ps.
SIGNOFF_PS = 2.0
MODEL_PS = 5.0

CORNERS = {"slow": "SS", "fast": "FF"}
EDGES = {"strm": "west", "ahb": "north", "pix": "east"}

lines = []
failures = []


def report(text=""):
    lines.append(text)
    print(text)


def fail(text):
    failures.append(text)
    report(f"FAIL {text}")


def read_rows(name):
    """Rows of a check session's figures, which end with an end line when the session finished."""
    path = os.path.join(check_dir, name)
    if not os.path.exists(path):
        fail(f"{name}: missing, so its check did not run")
        return None
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle]
    if not rows or rows[-1] != ["end"]:
        fail(f"{name}: incomplete")
        return None
    return rows[:-1]


# Ports of the netlist
netlist_ports = {}
with open(os.path.join(views, "finch_dec.v")) as handle:
    header = handle.read(200000)
for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", header, re.M):
    if msb:
        for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
            netlist_ports[f"{name}[{bit}]"] = direction
    else:
        netlist_ports[name] = direction
if not netlist_ports:
    fail("finch_dec.v: no port declarations found")

signoff_path = os.path.join(signoff_dir, "report.json")
try:
    with open(signoff_path) as handle:
        signoff = json.load(handle)["figures"]
except (OSError, ValueError, KeyError) as error:
    fail(f"sign-off figures unreadable: {signoff_path}: {error}")
    signoff = {}

# Abstract
report("Abstract (OpenROAD, kit technology and SRAM LEFs, then finch_dec.lef)")
rows = read_rows("lef.tsv")
size = None
if rows is not None:
    pins = {}
    for row in rows:
        if row[0] == "macro":
            size = (float(row[2]), float(row[3]))
            report(f"  MACRO finch_dec CLASS {row[1]} SIZE {row[2]} BY {row[3]},"
                   f" aspect {size[0] / size[1]:.3f}")
            if row[1] != "BLOCK":
                fail(f"lef: class {row[1]}, expected BLOCK")
        elif row[0] == "shape":
            pins.setdefault(row[1], []).append(row[2:])
        elif row[0] == "fault":
            fail(f"lef: {row[1]}")
        else:
            fail(f"lef.tsv: unknown line {row}")
    if size is None:
        fail("lef: no macro size")
    elif signoff:
        measured = (signoff.get("die_width_um"), signoff.get("die_height_um"))
        if None in measured or any(abs(a - b) > 0.001 for a, b in zip(size, measured)):
            fail(f"lef: SIZE {size} differs from the sign-off die {measured}")
        else:
            report(f"  SIZE equals the sign-off run's die, {measured[0]} x {measured[1]} um")

    # Pins against the netlist and the floorplan's edges
    signal_pins = {name: shapes for name, shapes in pins.items() if shapes[0][1] == "SIGNAL"}
    supplies = sorted(name for name, shapes in pins.items() if shapes[0][1] in ("POWER", "GROUND"))
    for name in sorted(set(netlist_ports) - set(signal_pins)):
        fail(f"lef: netlist port {name} has no pin")
    for name in sorted(set(signal_pins) - set(netlist_ports)):
        fail(f"lef: pin {name} is no netlist port")
    table = {}
    for name, shapes in sorted(signal_pins.items()):
        io_type, _, layer, edge = shapes[0][:4]
        if name in netlist_ports and io_type.lower() != netlist_ports[name]:
            fail(f"lef: {name} is {io_type}, the netlist has {netlist_ports[name]}")
        expected = EDGES.get(name.split("_")[0], "south")
        if edge != expected:
            fail(f"lef: {name} on the {edge} edge, expected {expected}")
        x0, y0, x1, y1 = (float(value) for value in shapes[0][4:8])
        along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        group = re.sub(r"\[\d+\]$", "", name)
        key = (edge, layer)
        table.setdefault(key, {"pins": 0, "low": along, "high": along, "groups": set()})
        entry = table[key]
        entry["pins"] += 1
        entry["low"] = min(entry["low"], along)
        entry["high"] = max(entry["high"], along)
        entry["groups"].add(group)
    report(f"  {len(signal_pins)} signal pins, {len(netlist_ports)} netlist ports, supplies {', '.join(supplies)}")
    for (edge, layer), entry in sorted(table.items()):
        axis = "y" if edge in ("west", "east") else "x"
        report(f"  {edge:6s} {layer}  {entry['pins']:3d} pins  {axis} {entry['low']:8.3f} to {entry['high']:8.3f}  "
               f"{' '.join(sorted(entry['groups']))}")
    for name in supplies:
        layers = {shape[2] for shape in pins[name]}
        report(f"  {name}: {len(pins[name])} straps on {' '.join(sorted(layers))}")
        if layers != {"M9"}:
            fail(f"lef: {name} on {layers}, expected M9")
    if supplies != ["VDD", "VSS"]:
        fail(f"lef: supply pins {supplies}, expected VDD and VSS")

# Layout
report()
report("Layout (KLayout, finch_dec.gds against the abstract)")
rows = read_rows("gds.tsv")
if rows is not None:
    for row in rows:
        if row[0] == "outline":
            outline = [float(value) for value in row[1:5]]
            report(f"  outline {outline[0]:.3f} {outline[1]:.3f} {outline[2]:.3f} {outline[3]:.3f}")
            if size is not None and any(abs(a - b) > 0.001 for a, b in zip(outline, (0, 0) + size)):
                fail(f"gds: outline {outline} differs from the LEF SIZE {size}")
        elif row[0] == "labels":
            report(f"  {row[1]} LEF pins, {row[2]} labels, {row[3]} labelled inside their LEF shape")
            if row[1] != row[3]:
                fail(f"gds: {int(row[1]) - int(row[3])} pins without a matching label")
        elif row[0] == "fault":
            fail(f"gds: {row[1]}")
        else:
            fail(f"gds.tsv: unknown line {row}")

# Block timing against sign-off
report()
report(f"Block timing (OpenSTA: finch_dec.v, finch_dec.spef, each mode's SDC, one corner a session)"
       f" against {signoff_path}")
report(f"  {'mode':6s} {'corner':6s} {'check':5s} {'hand-off':>9s} {'sign-off':>9s} {'difference':>10s}  endpoints < 0")
block_ports = {}
for mode in ("high", "low", "shift"):
    for corner, process in CORNERS.items():
        rows = read_rows(f"timing_{mode}_{corner}.tsv")
        if rows is None:
            continue
        for row in rows:
            if row[0] == "worst":
                check, slack, violators = row[1], float(row[2]), row[3]
                key = f"{check}_slack_{mode}_{process}_ns"
                if key not in signoff:
                    fail(f"timing {mode} {corner}: sign-off has no figure {key}")
                    continue
                reference = signoff[key] * 1000
                difference = slack - reference
                report(f"  {mode:6s} {corner:6s} {check:5s} {slack:9.1f} {reference:9.1f} {difference:10.1f}  {violators}")
                if abs(difference) > SIGNOFF_PS:
                    fail(f"timing {mode} {corner} {check}: {slack:.1f} ps against sign-off's {reference:.1f} ps")
            elif row[0] == "port":
                block_ports[(mode, corner, row[1], row[2], row[4])] = row
            else:
                fail(f"timing_{mode}_{corner}.tsv: unknown line {row}")

# Timing models against the block
report()
report("Timing models (OpenSTA: a test top with the model as a library, the same clocks, drivers, loads and port"
       " delays) against the block without derates; input required and output arrival times from the clock edge at"
       " the clock port, model minus block, in ps")
differences = []
for mode in ("high", "low"):
    for corner in CORNERS:
        rows = read_rows(f"model_{mode}_{corner}.tsv")
        if rows is None:
            continue
        compared = 0
        for row in rows:
            if row[0] != "port":
                fail(f"model_{mode}_{corner}.tsv: unknown line {row}")
                continue
            _, _, port, direction, side, kind = row[:6]
            block = block_ports.get((mode, corner, "plain", port, side))
            derated = block_ports.get((mode, corner, "derated", port, side))
            if block is None or derated is None:
                fail(f"model {mode} {corner}: the block has no figure for {port} {side}")
                continue
            if kind == "none" or block[5] == "none":
                if kind != block[5]:
                    fail(f"model {mode} {corner} {port} {side}: path in one of model and block only")
                continue
            model_value = float(row[6])
            difference = model_value - float(block[6])
            differences.append((mode, corner, port, direction, side, kind, model_value, float(block[6]),
                                difference, model_value - float(derated[6])))
            compared += 1
        if compared == 0:
            fail(f"model {mode} {corner}: no port compared")

with open(os.path.join(check_dir, "model_differences.tsv"), "w") as handle:
    handle.write("mode\tcorner\tport\tdirection\tside\tfigure\tmodel\tblock\tmodel-block\tmodel-block_derated\n")
    for entry in differences:
        handle.write("\t".join(str(value) if not isinstance(value, float) else f"{value:.3f}" for value in entry) + "\n")

report(f"  {'mode':5s} {'corner':6s} {'edge':5s} {'figure':20s} {'ports':>5s} {'range':>15s}  {'worst port':24s}"
       f" {'with derates':>15s}")
groups = {}
for entry in differences:
    mode, corner, port, direction, side, kind = entry[:6]
    interface = port.split("_")[0]
    label = f"{kind} {'late' if side == 'max' else 'early'}"
    groups.setdefault((mode, corner, EDGES[interface], label), []).append(entry)
for (mode, corner, edge, label), entries in groups.items():
    low = min(entry[8] for entry in entries)
    high = max(entry[8] for entry in entries)
    worst = max(entries, key=lambda entry: abs(entry[8]))
    derated_low = min(entry[9] for entry in entries)
    derated_high = max(entry[9] for entry in entries)
    report(f"  {mode:5s} {corner:6s} {edge:5s} {label:20s} {len(entries):5d} {low:7.1f} {high:7.1f}  "
           f"{worst[2]:24s} {derated_low:7.1f} {derated_high:7.1f}")
    for entry in entries:
        if abs(entry[8]) > MODEL_PS:
            fail(f"model {mode} {corner} {entry[2]} {entry[5]} {'late' if entry[4] == 'max' else 'early'}:"
                 f" model {entry[6]:.1f} ps, block {entry[7]:.1f} ps")

report()
if failures:
    report(f"handoff_check: FAIL, {len(failures)} failures")
else:
    report("handoff_check: PASS")
with open(os.path.join(check_dir, "summary.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
sys.exit(1 if failures else 0)
