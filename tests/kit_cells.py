#!/usr/bin/env python3
"""Simulation wrappers for the kit cells that the RTL instantiates."""

import argparse
import os
import pathlib
import re
import sys

CELL_NAME = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R|SRAM)\b")


def kit_directory():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("kit_cells: FLOW_HOME is not set")
    directory = pathlib.Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    if not directory.is_dir():
        sys.exit(f"kit_cells: no cell models in {directory}")
    return directory


def find_model(kit_files, base):
    """Kit file and port list of the RVT model of one cell."""
    header = re.compile(r"^module\s+" + re.escape(base) + r"_ASAP7_75t_R\s*\(([^)]*)\)\s*;", re.M)
    for path in kit_files:
        text = path.read_text()
        match = header.search(text)
        if not match:
            continue
        body = text[match.end():text.index("endmodule", match.end())]
        directions = {}
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            for name in names.split(","):
                directions[name.strip()] = direction
        ports = [name.strip() for name in match.group(1).split(",")]
        return path, [(directions[name], name) for name in ports]
    sys.exit(f"kit_cells: no model of {base}_ASAP7_75t_R in the kit")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="RTL directory")
    parser.add_argument("--out", required=True, help="directory for the wrappers and the file list")
    arguments = parser.parse_args()

    # Cell names in the RTL
    cells = set()
    for path in sorted(pathlib.Path(arguments.rtl).glob("*.sv")):
        for base, flavour in CELL_NAME.findall(path.read_text()):
            cells.add((base, flavour))
    if not cells:
        sys.exit("kit_cells: the RTL instantiates no kit cells")

    # Only the library files, not the flow's own replacements (dff.v, empty.v)
    kit_files = sorted(kit_directory().glob("asap7sc7p5t_*.v"))
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    wrappers = ["`timescale 1ns / 1ps", ""]
    sources = set()
    for base, flavour in sorted(cells):
        name = f"{base}_ASAP7_75t_{flavour}"
        kit_file, ports = find_model(kit_files, base)
        sources.add(kit_file)
        if flavour == "R":
            continue
        wrappers.append(f"module {name} ({', '.join(port for _, port in ports)});")
        for direction, port in ports:
            wrappers.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for _, port in ports)
        wrappers.append(f"  {base}_ASAP7_75t_R u_cell ({connections});")
        wrappers.append("endmodule")
        wrappers.append("")

    wrapper_file = out / "kit_cells.v"
    wrapper_file.write_text("\n".join(wrappers))

    # The wrappers go first so that their timescale is not taken from a kit file.
    file_list = [str(wrapper_file.resolve())] + [str(path) for path in sorted(sources)]
    (out / "kit_cells.f").write_text("\n".join(file_list) + "\n")


if __name__ == "__main__":
    main()
