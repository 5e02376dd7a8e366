#!/usr/bin/env python3
# ============================================================================
# cell_flavours.py -- LVT and SLVT cell models from the RVT ones
# ============================================================================
import argparse
import pathlib
import re
import sys

FLAVOURS = ("L", "SL")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("models", nargs="+")
arguments = parser.parse_args()

# ---- Kit models --------------------------------------------------------------
# The kit ships RVT models only. The other flavours have the same function, so
# each model is copied under the flavour's suffix. The UDPs are guarded by
# ifdef in the kit files and are defined once.
rvt_suffix = re.compile(r"_ASAP7_75t_R\b")
module_name = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)

sources = [pathlib.Path(path).read_text() for path in arguments.models]
with open(arguments.output, "w") as output:
    for flavour in FLAVOURS:
        for path, text in zip(arguments.models, sources):
            output.write(f"// {pathlib.Path(path).name} as flavour {flavour}\n")
            output.write(rvt_suffix.sub(f"_ASAP7_75t_{flavour}", text))
            output.write("\n")

defined = set()
for text in sources:
    for name in module_name.findall(text):
        defined.add(name)
        defined.update(rvt_suffix.sub(f"_ASAP7_75t_{flavour}", name) for flavour in FLAVOURS)

# ---- Coverage of the netlist -------------------------------------------------
used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", pathlib.Path(arguments.netlist).read_text(),
                      re.MULTILINE))
missing = sorted(used - defined)
print(f"cell_flavours: {len(used)} cell types in the netlist, {len(missing)} without a model")
for name in missing:
    print(f"cell_flavours: no model for {name}")
sys.exit(1 if missing else 0)
