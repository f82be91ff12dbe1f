#!/usr/bin/env python3
"""Write the ASAP7 cell models for simulation in every Vt flavour.

The platform ships the cells' Verilog for RVT only. The L and SL flavours have the
same function, so their models are the RVT ones renamed, written to a run-time file
outside the repository.
"""

import argparse
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
FLAVOURS = ("R", "L", "SL")

FLOP = re.compile(r"^(\s*)altos_dff \((\w+), \w+, (\w+), (\w+), \w+\);$", re.MULTILINE)
FLOP_SET_RESET = re.compile(r"^(\s*)altos_dff_sr_0 \((\w+), \w+, (\w+), (\w+), (\w+), (\w+), \w+\);$", re.MULTILINE)
FLOP_CHECK = re.compile(r"^\s*altos_dff\w*_err \(.*\);\n", re.MULTILINE)


def flop(match):
    indent, state, clock, data = match.groups()
    return (f"{indent}reg {state}_held;\n"
            f"{indent}always @(posedge {clock}) {state}_held <= {data};\n"
            f"{indent}assign {state} = {state}_held;")


def flop_set_reset(match):
    indent, state, clock, data, set_, reset = match.groups()
    return (f"{indent}reg {state}_held;\n"
            f"{indent}always @(posedge {clock} or posedge {set_} or posedge {reset})\n"
            f"{indent}\tif ({reset}) {state}_held <= 1'b0;\n"
            f"{indent}\telse if ({set_}) {state}_held <= 1'b1;\n"
            f"{indent}\telse {state}_held <= {data};\n"
            f"{indent}assign {state} = {state}_held;")


def nonblocking_flops(text):
    # Verilator applies a primitive's output at once, and it evaluates every flop that reaches a
    # clock gate's enable ahead of the others. Those flops' new values then reach the other flops
    # at the same edge, so a zero-delay netlist run needs flops that update like RTL registers.
    text = FLOP_CHECK.sub("", text)
    text = FLOP.sub(flop, text)
    text = FLOP_SET_RESET.sub(flop_set_reset, text)
    left = re.findall(r"^\s*(altos_dff\w*) \(", text, flags=re.MULTILINE)
    if left:
        sys.exit(f"kit cells: no nonblocking model for {', '.join(sorted(set(left)))}")
    return text


def write_library(path, nonblocking=False):
    text = []
    for name in sorted(os.listdir(CELL_MODELS)):
        if re.search(r"_RVT_TT_\d+\.v$", name):
            with open(os.path.join(CELL_MODELS, name)) as model:
                text.append(model.read())
    if not text:
        sys.exit(f"kit cells: no cell models in {CELL_MODELS}")
    base = "\n".join(text)
    if nonblocking:
        base = nonblocking_flops(base)
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for flavour in FLAVOURS:
            body = base if flavour == "R" else base.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            # primitives are declared once
            if flavour != "R":
                body = re.sub(r"^primitive.*?^endprimitive", "", body, flags=re.MULTILINE | re.DOTALL)
            out.write(body)
    return path


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Write the ASAP7 cell models in every Vt flavour.")
    parser.add_argument("output", help="Verilog file to write")
    parser.add_argument("--nonblocking", action="store_true",
                        help="flip-flops update by a nonblocking assignment, for Verilator")
    arguments = parser.parse_args()
    write_library(arguments.output, arguments.nonblocking)
