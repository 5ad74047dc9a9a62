#!/usr/bin/env python3
"""Simulation wrappers for the kit cells of a placed netlist, with flip-flops made free of zero-delay races."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from kit_cells import find_model, kit_directory  # noqa: E402

CELL_NAME = re.compile(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R)\s", re.M)

# The netlist's clock paths run through clock gates and test muxes without delay, so a flip-flop behind more gates
# would see its neighbour's new output in the same time step. For Icarus a clock-to-output delay lets every
# flip-flop of a tree take the old value, as on silicon. Verilator runs the kit's flip-flop tables as blocking
# assignments, so two flip-flops race even on one clock net, and 17,000 delayed outputs make more C++ than it can
# compile in useful time. There each wrapper takes the data inputs with a nonblocking assignment at the clock edge
# and clocks the kit cell with a copy of the clock made the same way, so the cell updates only after every
# flip-flop has taken its inputs.
CLOCK_TO_OUTPUT_NS = "0.050"
FLIP_FLOP = re.compile(r"^(SDF|DFF)")
UNSAMPLED_INPUTS = {"CLK", "RESETN", "SETN"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="placed netlist (write_verilog)")
    parser.add_argument("--out", required=True, help="directory for the wrappers and the file list")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    arguments = parser.parse_args()

    cells = set(CELL_NAME.findall(pathlib.Path(arguments.netlist).read_text()))
    if not cells:
        sys.exit("netlist_cells: the netlist instantiates no kit cells")

    kit_files = sorted(kit_directory().glob("asap7sc7p5t_*.v"))
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    wrappers = ["`timescale 1ns / 1ps", ""]
    sources = set()
    for base, flavour in sorted(cells):
        name = f"{base}_ASAP7_75t_{flavour}"
        if PHYSICAL_ONLY.match(base):
            wrappers += [f"module {name};", "endmodule", ""]
            continue
        kit_file, ports = find_model(kit_files, base)
        sources.add(kit_file)
        flip_flop = bool(FLIP_FLOP.match(base))
        if flavour == "R" and not flip_flop:
            continue
        if flavour == "R":
            sys.exit(f"netlist_cells: {name} would need a wrapper of its own name")
        wrappers.append(f"module {name} ({', '.join(port for _, port in ports)});")
        for direction, port in ports:
            wrappers.append(f"  {direction} {port};")
        connections = []
        for direction, port in ports:
            if not flip_flop:
                connections.append(f".{port}({port})")
            elif arguments.simulator == "icarus" and direction == "output":
                wrappers.append(f"  wire {port}_cell;")
                wrappers.append(f"  assign #{CLOCK_TO_OUTPUT_NS} {port} = {port}_cell;")
                connections.append(f".{port}({port}_cell)")
            elif arguments.simulator == "verilator" and port == "CLK":
                wrappers.append("  reg CLK_cell;")
                wrappers.append("  always @(CLK) CLK_cell <= CLK;")
                connections.append(".CLK(CLK_cell)")
            elif arguments.simulator == "verilator" and direction == "input" and port not in UNSAMPLED_INPUTS:
                wrappers.append(f"  reg {port}_taken;")
                wrappers.append(f"  always @(posedge CLK) {port}_taken <= {port};")
                connections.append(f".{port}({port}_taken)")
            else:
                connections.append(f".{port}({port})")
        wrappers.append(f"  {base}_ASAP7_75t_R u_cell ({', '.join(connections)});")
        wrappers.append("endmodule")
        wrappers.append("")

    wrapper_file = out / "netlist_cells.v"
    wrapper_file.write_text("\n".join(wrappers))

    file_list = [str(wrapper_file.resolve())] + [str(path) for path in sorted(sources)]
    (out / "netlist_cells.f").write_text("\n".join(file_list) + "\n")


if __name__ == "__main__":
    main()
