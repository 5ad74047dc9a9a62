#!/usr/bin/env python3
"""Routed netlist with the delays of one SDF written into it, for the timed switching simulation in Icarus."""

import argparse
import collections
import pathlib
import re
import sys

PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")
ESCAPED_NAME = re.compile(r"\\(\S+)")
WORD = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
VALUE = re.compile(r"\(([^()]*)\)")
IOPATH = re.compile(r"\(IOPATH\s+(\((posedge|negedge)\s+(\S+)\)|\S+)\s+(\S+)\s+(.*)$")
INTERCONNECT = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)$")
CHECK = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD)\b")
MODULE = re.compile(r"^module\s+(\S+)\s*\(.*?^endmodule", re.M | re.S)
LEG_GATES = {"u_clock_mux.u_fclk_gate": "fclk", "u_clock_mux.u_dpll_gate": "dpll"}
INSTANCE = re.compile(r"^ (\w+) (\w+)\s+\((.*?)\);\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((\{[^}]*\}|[^()]*)\)", re.S)
MODPATH = re.compile(r"\(\s*(?:(posedge|negedge)\s+)?(\w+)\s*(?:=>|\*>)\s*\(?\s*(\w+)")


def plain(name, names):
    """Plain identifier for an escaped name of the flat netlist, so that the testbench can name every instance."""
    if name in names:
        return names[name]
    new = name if PLAIN_NAME.match(name) else re.sub(r"[^A-Za-z0-9_]", "_", name.replace(".", "__"))
    names[name] = new
    return new


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(path):
    """Instance and pin of an SDF pin path (the divider is '/'), or no instance for a port of the block."""
    unescaped = re.split(r"(?<!\\)/", path)
    if len(unescaped) == 1:
        return None, unescape(path)
    return unescape("/".join(unescaped[:-1])), unescape(unescaped[-1])


def pick(values, column):
    """One value of each min::max triple, None where the SDF leaves it empty."""
    picked = []
    for value in values:
        parts = value.split(":")
        if value.strip() == "":
            picked.append(None)
        elif len(parts) == 1:
            picked.append(float(parts[0]))
        else:
            chosen = parts[0] if column == "min" else parts[-1]
            picked.append(float(chosen) if chosen.strip() else None)
    return picked


def combine(old, new, column):
    if old is None:
        return new
    result = []
    for index in range(max(len(old), len(new))):
        a = old[index] if index < len(old) else None
        b = new[index] if index < len(new) else None
        if a is None or b is None:
            result.append(a if b is None else b)
        else:
            result.append(max(a, b) if column == "max" else min(a, b))
    return result


def model_paths(model_files):
    """Specify paths (source, destination) of every model."""
    paths = {}
    for path in model_files:
        for match in MODULE.finditer(pathlib.Path(path).read_text()):
            body = match.group(0)
            block = re.search(r"\bspecify\b(.*?)\bendspecify\b", body, re.S)
            found = set()
            if block:
                for _, source, destination in MODPATH.findall(block.group(1)):
                    found.add((source, destination))
            paths[match.group(1)] = found
    return paths


def nanoseconds(value):
    return f"{value / 1000.0:.7f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", required=True, help="SDF of one corner from write_sdf")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--models", required=True, nargs="+", help="cell and macro models that the simulation compiles")
    parser.add_argument("--column", required=True, choices=["min", "max"], help="delay of each min::max pair")
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--probes", required=True, help="dclk sinks, one a line: quarter, instance, distance")
    parser.add_argument("--probe-include", required=True, help="testbench include with the measured clock pins")
    parser.add_argument("--gate-limits", required=True, help="plusargs with the leg gates' ENA setup and hold in ps")
    arguments = parser.parse_args()

    names = {}
    netlist_text = pathlib.Path(arguments.netlist).read_text()

    # Plain names
    escaped = set(ESCAPED_NAME.findall(netlist_text))
    plain_words = set(WORD.findall(ESCAPED_NAME.sub(" ", netlist_text)))
    for name in sorted(escaped):
        plain(name, names)
    mapped = collections.Counter(names[name] for name in escaped)
    clashes = [new for new, count in mapped.items() if count > 1 or new in plain_words]
    if clashes:
        sys.exit(f"annotate_netlist: renamed identifiers clash with others: {', '.join(sorted(clashes)[:10])}")
    netlist_text = ESCAPED_NAME.sub(lambda m: names[m.group(1)], netlist_text)

    paths = model_paths(arguments.models)
    cells = {instance: cell for cell, instance, _ in INSTANCE.findall(netlist_text)}

    # SDF
    counts = collections.Counter()
    unmatched = collections.Counter()
    dropped_checks = collections.Counter()
    gate_limits = {}
    path_delays = {}
    wire_delays = {}
    port_wires = 0
    cell_type = None
    instance = None
    in_checks = False
    in_cond = False
    with open(arguments.sdf) as sdf:
        for line in sdf:
            stripped = line.strip()
            if stripped.startswith("(TIMESCALE") and stripped != "(TIMESCALE 1ps)":
                sys.exit(f"annotate_netlist: SDF time unit is not 1 ps: {stripped}")
            if stripped.startswith("(CELLTYPE"):
                cell_type = stripped.split('"')[1]
                continue
            if stripped.startswith("(INSTANCE"):
                raw = stripped[len("(INSTANCE"):].rstrip(")").strip()
                instance = plain(unescape(raw), names) if raw else ""
                if instance and cells.get(instance) != cell_type:
                    sys.exit(f"annotate_netlist: SDF cell {instance} ({cell_type}) is not in the netlist as such")
                continue

            # Timing checks
            # Icarus runs no timing check, so they are counted and left out, and the leg gates' enable limits are
            # kept for the testbench's own check.
            if stripped.startswith("(TIMINGCHECK"):
                in_checks = True
                continue
            if in_checks:
                check = CHECK.match(line)
                if check:
                    dropped_checks[(cell_type, check.group(1))] += 1
                    gate = unescape(raw)
                    if gate in LEG_GATES and check.group(1) in ("SETUP", "HOLD") \
                            and "ENA" in stripped and "COND" not in stripped:
                        value = pick(VALUE.findall(stripped)[-1:], arguments.column)[0]
                        key = (gate, check.group(1))
                        gate_limits[key] = max(gate_limits.get(key, value), value)
                    continue
                if stripped == ")":
                    in_checks = False
                    continue
                sys.exit(f"annotate_netlist: line not understood in a TIMINGCHECK: {stripped}")

            # Cell delays
            # Icarus has no state-dependent path, so every path takes the largest (slow) or smallest (fast) delay
            # of its conditions.
            if stripped.startswith("(COND"):
                in_cond = True
                continue
            if stripped.startswith("(IOPATH"):
                match = IOPATH.match(stripped)
                if not match:
                    sys.exit(f"annotate_netlist: IOPATH not understood: {stripped}")
                edge = match.group(2) or ""
                source = match.group(3) if edge else match.group(1)
                destination = unescape(match.group(4))
                values = pick(VALUE.findall(match.group(5)), arguments.column)
                if len(values) == 1:
                    values = values * 2
                counts["IOPATH conditional" if in_cond else "IOPATH"] += 1
                in_cond = False

                # The macros' bus outputs take one path for the whole bus.
                bus = re.match(r"^(\w+)\[\d+\]$", destination)
                if bus:
                    destination = bus.group(1)
                if (source, destination) not in paths.get(cell_type, set()):
                    unmatched[cell_type] += 1
                    continue
                key = (instance, source, destination)
                path_delays[key] = combine(path_delays.get(key), values[:2], arguments.column)
                continue

            # Wire delays, one for each load pin
            if stripped.startswith("(INTERCONNECT"):
                match = INTERCONNECT.match(stripped)
                if not match:
                    sys.exit(f"annotate_netlist: INTERCONNECT not understood: {stripped}")
                owner, pin = split_pin(match.group(2))
                values = pick(VALUE.findall(match.group(3)), arguments.column)
                if len(values) == 1:
                    values = values * 2
                counts["INTERCONNECT"] += 1
                if owner is None:
                    port_wires += 1
                    continue
                key = (plain(owner, names), pin)
                wire_delays[key] = combine(wire_delays.get(key), values[:2], arguments.column)
                continue

    # Netlist with the delays
    # Each instance takes its path delays as parameters, and each load pin with a wire delay is fed by a delayed
    # copy of its net.
    wires = []
    used_paths = 0
    used_wires = 0
    missing_values = 0

    def annotate(match):
        nonlocal used_paths, used_wires, missing_values
        cell, name, body = match.groups()
        overrides = []
        for source, destination in sorted(paths.get(cell, set())):
            values = path_delays.pop((name, source, destination), None)
            if values is None:
                continue
            used_paths += 1
            for value, suffix in zip(values, ("R", "F")):
                if value is None:
                    missing_values += 1
                    continue
                overrides.append(f".D_{source}_{destination}_{suffix}({nanoseconds(value)})")

        def connect(pin_match):
            nonlocal used_wires
            pin, expression = pin_match.groups()
            if expression.startswith("{"):
                elements = [element.strip() for element in expression.strip("{}").split(",")]
                width = len(elements)
                for bit in range(width):
                    values = wire_delays.pop((name, f"{pin}[{bit}]"), None)
                    if values is None:
                        continue
                    used_wires += 1
                    wire = f"{name}__{pin}_{bit}_wire"
                    wires.append((wire, elements[width - 1 - bit], values))
                    elements[width - 1 - bit] = wire
                return f".{pin}({{{', '.join(elements)}}})"
            values = wire_delays.pop((name, pin), None)
            if values is None or not expression.strip():
                return pin_match.group(0)
            used_wires += 1
            wire = f"{name}__{pin}_wire"
            wires.append((wire, expression.strip(), values))
            return f".{pin}({wire})"

        body = CONNECTION.sub(connect, body)
        parameters = f" #({', '.join(overrides)})" if overrides else ""
        return f" {cell}{parameters} {name} ({body});\n"

    netlist_text = INSTANCE.sub(annotate, netlist_text)
    if path_delays or wire_delays:
        left = [f"{key}" for key in list(path_delays)[:5] + list(wire_delays)[:5]]
        sys.exit(f"annotate_netlist: {len(path_delays)} path and {len(wire_delays)} wire delays found no instance "
                 f"pin: {', '.join(left)}")
    declarations = "".join(f" wire {wire};\n" for wire, _, _ in wires)
    assignments = "".join(f" assign #({nanoseconds(values[0] or 0.0)}, {nanoseconds(values[1] or 0.0)}) {wire} = {net};\n"
                          for wire, net, values in wires)
    first_wire = re.search(r"^ wire ", netlist_text, re.M)
    netlist_text = netlist_text[:first_wire.start()] + declarations + netlist_text[first_wire.start():]
    netlist_text, count = re.subn(r"^endmodule", assignments.replace("\\", "\\\\") + "endmodule", netlist_text,
                                  count=1, flags=re.M)
    if count != 1:
        sys.exit("annotate_netlist: no endmodule in the netlist")
    pathlib.Path(arguments.out_netlist).write_text("`timescale 1ns / 1ps\n\n" + netlist_text)

    # Leg gate limits for the testbench
    plusargs = []
    for gate, leg in LEG_GATES.items():
        for check in ("SETUP", "HOLD"):
            if (gate, check) not in gate_limits:
                sys.exit(f"annotate_netlist: no {check} of ENA at {gate} in the SDF")
            plusargs.append(f"+{leg}_gate_{check.lower()}={gate_limits[(gate, check)]:.1f}")
    pathlib.Path(arguments.gate_limits).write_text("\n".join(plusargs) + "\n")

    # Measured clock pins
    probes = [("dclk u_clock_mux.u_dclk_or/Y", "u_clock_mux.u_dclk_or", "Y", True)]
    for line in pathlib.Path(arguments.probes).read_text().splitlines():
        quarter, sink, distance, gated = line.split()
        sink = unescape(sink)
        if plain(sink, names) not in cells:
            sys.exit(f"annotate_netlist: probe {sink} is not in the netlist")
        probes.append((f"dclk {quarter} {sink}/CLK ({distance} um from the mux, {gated})", sink, "CLK", True))
    for leg in ("fclk", "dpll"):
        gate = f"u_clock_mux.u_{leg}_gate"
        probes.append((f"{leg} leg {gate}/CLK", gate, "CLK", False))
        probes.append((f"{leg} leg gated {gate}/GCLK", gate, "GCLK", False))
    include = [f"localparam int PROBES = {len(probes)};",
               "wire [PROBES-1:0] probe_clock = {" +
               ", ".join(f"dut.{plain(inst, names)}.{pin}" for _, inst, pin, _ in reversed(probes)) + "};",
               "", "function automatic string probe_name(int index);", "  case (index)"]
    include += [f'    {index}: return "{name}";' for index, (name, _, _, _) in enumerate(probes)]
    include += ["  endcase", '  return "";', "endfunction", "",
                "function automatic bit probe_checked(int index);", "  case (index)"]
    include += [f"    {index}: return 1'b{int(checked)};" for index, (_, _, _, checked) in enumerate(probes)]
    include += ["  endcase", "  return 1'b0;", "endfunction", ""]
    pathlib.Path(arguments.probe_include).write_text("\n".join(include))

    # Report
    report = [f"SDF {arguments.sdf}, column {arguments.column}"]
    report.append(f"annotated: {used_paths} cell paths from {counts['IOPATH']} IOPATH and "
                  f"{counts['IOPATH conditional']} conditional IOPATH ({arguments.column} of the conditions), "
                  f"{used_wires} load pin wires from {counts['INTERCONNECT']} INTERCONNECT")
    report.append(f"not annotated, INTERCONNECT to an output port of the block: {port_wires}")
    report.append(f"not annotated, IOPATH without a specify path in the model: {sum(unmatched.values())}")
    for cell, count in sorted(unmatched.items()):
        report.append(f"  {cell} {count}")
    report.append(f"not annotated, empty IOPATH values (zero delay stands in): {missing_values}")
    report.append(f"not annotated, timing checks (Icarus runs none): {sum(dropped_checks.values())}")
    by_check = collections.Counter()
    for (cell, check), count in dropped_checks.items():
        by_check[check] += count
    for check, count in sorted(by_check.items()):
        report.append(f"  {check} {count}")
    gates = collections.Counter()
    for (cell, check), count in dropped_checks.items():
        if cell.startswith("ICG"):
            gates[cell] += count
    for cell, count in sorted(gates.items()):
        report.append(f"  of which clock gate latch {cell} {count}")
    for (gate, check), value in sorted(gate_limits.items()):
        report.append(f"leg gate limit kept for the testbench: {gate} ENA {check} {value:.1f} ps")
    pathlib.Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
