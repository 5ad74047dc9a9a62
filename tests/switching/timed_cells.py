#!/usr/bin/env python3
"""Kit cell models under the netlist's own cell names, with path delays set by instance, for the timed run in Icarus."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
from kit_cells import kit_directory  # noqa: E402

CELL_NAME = re.compile(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R)\s", re.M)
MACRO_READ_PATHS = {"fakeram7_256x256": ("clk", "rd_out"), "fakeregfile_128x64": ("rclk", "rdata_out")}
PATH_DELAY = re.compile(r"^(\s*(?:ifnone\s+)?\(\s*(?:(?:posedge|negedge)\s+)?(\w+)\s*(=>|\*>)\s*\(?\s*(\w+).*?)\s*=\s*0\s*;\s*$", re.M)
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MODULE = re.compile(r"^module\s+([A-Za-z0-9]+)_ASAP7_75t_R\s*\(.*?^endmodule\s*$", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\s+(\w+)\s*\(.*?^endprimitive\s*$", re.M | re.S)
PRIMITIVE_OUTPUT = re.compile(r"^\s*reg\s+(\w+)\s*;", re.M)
PRIMITIVE_TABLE = re.compile(r"^(\s*)table\b", re.M)
EDGE_IFNONE = re.compile(r"\bifnone\s+(?=\((posedge|negedge)\b)")


def delay_parameters(text):
    """Every path delay becomes a rise and a fall parameter of the instance, named by its input and output."""
    pairs = []

    def replace(match):
        source, destination = match.group(2), match.group(4)
        if (source, destination) not in pairs:
            pairs.append((source, destination))
        return f"{match.group(1)} = (D_{source}_{destination}_R, D_{source}_{destination}_F);"

    text, count = PATH_DELAY.subn(replace, text)
    if count == 0:
        return text
    parameters = "".join(f"\tparameter D_{source}_{destination}_R = 0.0;\n\tparameter D_{source}_{destination}_F = 0.0;\n"
                         for source, destination in pairs)
    return re.sub(r"\);\n", ");\n" + parameters, text, count=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist (write_verilog)")
    parser.add_argument("--macros", nargs="*", default=[], help="macro models, each given a clock-to-output path")
    parser.add_argument("--out", required=True, help="file for the cell models")
    arguments = parser.parse_args()

    cells = set(CELL_NAME.findall(pathlib.Path(arguments.netlist).read_text()))
    if not cells:
        sys.exit("timed_cells: the netlist instantiates no kit cells")

    # Kit models and primitives
    models = {}
    primitives = {}
    for path in sorted(kit_directory().glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in MODULE.finditer(text):
            models.setdefault(match.group(1), match.group(0))
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))

    # The kit files run at 10 ps precision, which would round the annotated delays, so the copies run at 1 ps.
    # Every storage primitive starts at 0. A flip-flop powers up at 0 or 1, and an unknown start would stay unknown
    # where synthesis folded a synchronous reset into Q AND NOT Q. The clock-edge error primitives keep their unknown
    # start, because the kit tables hold the state on a clock leaving X only while that output is X.
    lines = ["`timescale 1ns / 1ps", ""]
    for name in sorted(primitives):
        text = primitives[name]
        output = PRIMITIVE_OUTPUT.search(text)
        if output and not name.endswith("_err"):
            text = PRIMITIVE_TABLE.sub(lambda m: f"{m.group(1)}initial {output.group(1)} = 1'b0;\n{m.group(0)}", text, count=1)

        # While the nets settle at time zero, a flip-flop's clock is still unknown when its data changes, and the kit
        # tables make the state unknown there. A clock that holds one level keeps the state, so the copies add that
        # row for an unknown level, with set and reset inactive.
        if name.startswith("altos_dff") and not name.endswith("_err"):
            inputs = re.search(r"primitive\s+\w+\s*\(([^)]*)\)", text).group(1).split(",")[1:]
            levels = {"clk": "x", "d": "*", "s": "0", "r": "0"}
            row = " ".join(levels.get(port.strip(), "?") for port in inputs)
            text = PRIMITIVE_TABLE.sub(lambda m: f"{m.group(0)}\n\t\t{row} : ? : -;", text, count=1)
        lines += [text, ""]
    for base, flavour in sorted(cells):
        name = f"{base}_ASAP7_75t_{flavour}"
        if PHYSICAL_ONLY.match(base):
            lines += [f"module {name};", "endmodule", ""]
            continue
        if base not in models:
            sys.exit(f"timed_cells: no model of {base}_ASAP7_75t_R in the kit")
        text = models[base].replace(f"{base}_ASAP7_75t_R", name, 1)

        # Icarus has no ifnone on an edge-sensitive path, so those paths hold unconditionally. They are the zero-delay
        # set and reset arcs of DFFASRHQNx1.
        text = EDGE_IFNONE.sub("", text)
        text = delay_parameters(text)
        lines += ["`celldefine", text, "`endcelldefine", ""]

    # Macro read paths
    # The macro models have no specify block, and without a clock-to-output delay a flip-flop whose clock arrives
    # later than the macro's would take the new read data at the same edge.
    for path in arguments.macros:
        text = pathlib.Path(path).read_text()
        name = re.search(r"^module\s+(\w+)", text, re.M).group(1)
        if name not in MACRO_READ_PATHS:
            sys.exit(f"timed_cells: no read path known for the macro model {name}")
        clock, data = MACRO_READ_PATHS[name]
        specify = f"  specify\n    ({clock} *> {data}) = 0;\n  endspecify\n\nendmodule"
        text, count = re.subn(r"^endmodule", specify, text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"timed_cells: no endmodule in {path}")
        text = delay_parameters(text)
        lines += [text, ""]

    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))


if __name__ == "__main__":
    main()
