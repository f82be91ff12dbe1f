#!/usr/bin/env python3
"""Write the ASAP7 cell models for simulation in every Vt flavour.

The platform ships the cells' Verilog for RVT only. The L and SL flavours have the
same function, so their models are the RVT ones renamed, written to a run-time file
outside the repository.
"""

import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
FLAVOURS = ("R", "L", "SL")


def write_library(path):
    text = []
    for name in sorted(os.listdir(CELL_MODELS)):
        if re.search(r"_RVT_TT_\d+\.v$", name):
            with open(os.path.join(CELL_MODELS, name)) as model:
                text.append(model.read())
    if not text:
        sys.exit(f"kit cells: no cell models in {CELL_MODELS}")
    base = "\n".join(text)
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
    if len(sys.argv) != 2:
        sys.exit("usage: kit_cells.py OUTPUT.v")
    write_library(sys.argv[1])
