#!/usr/bin/env python3
"""Copy of a flat netlist in which each synchronous-reset flip-flop takes its data input split on its own state."""

# Synthesis folds a synchronous reset into the next-state logic, and for some counters the term left in
# reset reads the flip-flop's own output twice (QN AND NOT QN). That is 0 on silicon but unknown in a
# four-state simulation, so the flip-flop never leaves its power-up state. The resolver takes a value
# only where both states of the flip-flop give it, so an unknown from any other source still passes.

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from kit_cells import find_model, kit_directory  # noqa: E402

SYNC_RESET_REGISTER = re.compile(r"\$_SDFF(C?E)?_[NP][NP][01][NP]?_$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|ICG|DHL|DLL)")
KIT_CELL = re.compile(r"^(.*)_ASAP7_75t_(SL|L|R)$")
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def strip(text):
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def net_text(name):
    # An escaped identifier ends at white space.
    return name + " " if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="netlist copy to write")
    parser.add_argument("--top", default="finch_dec")
    arguments = parser.parse_args()

    source = pathlib.Path(arguments.netlist).read_text()
    start = source.find(f"module {arguments.top}")
    if start < 0:
        sys.exit(f"own_state_split: no module {arguments.top} in {arguments.netlist}")
    finish = source.index("endmodule", start)
    body = strip(source[start:finish])

    # Instances and pin directions
    instances = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "assign", "wire", "input", "output"):
            continue
        cell, name, connections = match.groups()
        pins = {}
        for pin in CONNECTION.finditer(connections):
            value = re.sub(r"\s+", "", pin.group(2))
            pins[pin.group(1)] = value[1:-1].split(",") if value.startswith("{") else value
        instances[name] = (cell, pins)
    if not instances:
        sys.exit("own_state_split: no instances found")

    kit_files = sorted(kit_directory().glob("asap7sc7p5t_*.v"))
    directions = {}
    for cell in {cell for cell, _ in instances.values()}:
        match = KIT_CELL.match(cell)
        if match:
            _, ports = find_model(kit_files, match.group(1))
            directions[cell] = {port: direction for direction, port in ports}

    # Driver of each net, combinational cells only
    driver = {}
    for name, (cell, pins) in instances.items():
        if cell not in directions or SEQUENTIAL.match(cell):
            continue
        for pin, net in pins.items():
            if directions[cell].get(pin) == "output" and not isinstance(net, list):
                driver[net] = name

    def cone(net):
        gates = set()
        pending = [net]
        while pending:
            current = pending.pop()
            gate = driver.get(current)
            if gate is None or gate in gates:
                continue
            gates.add(gate)
            cell, pins = instances[gate]
            for pin, input_net in pins.items():
                if directions[cell].get(pin) == "input" and not isinstance(input_net, list):
                    pending.append(input_net)
        return gates

    def dependent(gates, state_net):
        """Gates of the cone that the flip-flop's own output reaches, in an order fit to copy"""
        reached = {state_net}
        chosen = []
        changed = True
        while changed:
            changed = False
            for gate in gates:
                if gate in chosen:
                    continue
                cell, pins = instances[gate]
                if any(directions[cell].get(pin) == "input" and net in reached for pin, net in pins.items()):
                    chosen.append(gate)
                    reached.update(net for pin, net in pins.items() if directions[cell].get(pin) == "output")
                    changed = True
        return chosen

    # Split copies
    declarations = []
    statements = []
    new_data = {}
    for index, (name, (cell, pins)) in enumerate(sorted(instances.items())):
        if not (SEQUENTIAL.match(cell) and SYNC_RESET_REGISTER.search(name)):
            continue
        state_net = pins.get("QN", pins.get("Q"))
        data_net = pins.get("D")
        if state_net is None or data_net is None:
            continue
        gates = dependent(cone(data_net), state_net)
        if not gates:
            continue
        data_copies = []
        for state in (0, 1):
            renamed = {state_net: f"1'b{state}"}
            for gate in gates:
                gate_cell, gate_pins = instances[gate]
                for pin, net in gate_pins.items():
                    if directions[gate_cell].get(pin) == "output":
                        renamed[net] = f"split_{index}_{state}_{len(renamed)}"
                        declarations.append(f"  wire {renamed[net]};")
            for number, gate in enumerate(gates):
                gate_cell, gate_pins = instances[gate]
                connections = ", ".join(f".{pin}({net_text(renamed.get(net, net))})" for pin, net in gate_pins.items())
                statements.append(f"  {gate_cell} split_{index}_{state}_gate_{number} ({connections});")
            data_copies.append(renamed.get(data_net, data_net))
        resolved = f"split_{index}_data"
        declarations.append(f"  wire {resolved};")
        low, high = (net_text(net) for net in data_copies)
        data = net_text(data_net)
        statements.append(
            f"  assign {resolved} = ({data} === 1'b0 || {data} === 1'b1) ? {data} : "
            f"(({low} === 1'b0 && {high} === 1'b0) ? 1'b0 : (({low} === 1'b1 && {high} === 1'b1) ? 1'b1 : {data}));")
        new_data[name] = resolved

    # Rewire the data inputs in the original text
    text = source[start:finish]
    for name, resolved in new_data.items():
        head = re.compile(re.escape(net_text(name)) + r"\s*\(")
        match = head.search(text)
        if not match:
            sys.exit(f"own_state_split: instance {name} not found in the text")
        close = text.index(";", match.end())
        statement = text[match.end():close]
        statement, count = re.subn(r"\.D\s*\(\s*(\\\S+\s|[^)\s]+)\s*\)", f".D({resolved})", statement, count=1)
        if count != 1:
            sys.exit(f"own_state_split: no D pin on {name}")
        text = text[:match.end()] + statement + text[close:]

    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    # Wires go after the module header, since Icarus wants a name declared before its use.
    header_end = text.index(";") + 1
    text = text[:header_end] + "\n" + "\n".join(declarations) + text[header_end:]
    out.write_text(source[:start] + text + "\n".join(statements) + "\n" + source[finish:])
    print(f"own_state_split: {len(new_data)} synchronous-reset flip-flops split on their own state, "
          f"{len(statements) - len(new_data)} gates copied")


if __name__ == "__main__":
    main()
