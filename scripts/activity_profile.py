#!/usr/bin/env python3
# ============================================================================
# activity_profile.py -- Cleome-MVR workload activity by time bin
# ============================================================================
import json
import os
import re
import subprocess
import sys
from pathlib import Path

BUILD = Path("build/activity")
BIN_NS = 256
WINDOW_BINS = 12

# Kit view energies (pJ per transition) from the TT Liberty of both macros
MACRO_PIN_PJ = 0.013
MACRO_CLOCKS = {"rclk", "wclk", "clk"}
MACRO_OUTPUTS = {"rdata_out", "rd_out"}

# ---- Build and run ------------------------------------------------------------

design = json.loads(Path("design.json").read_text())
bench = design["bench"]
BUILD.mkdir(parents=True, exist_ok=True)
vcd_path = BUILD / "workload.vcd"

# The bench writes no files, so a wrapper opens the trace over the design alone
wrapper = BUILD / "activity_trace.sv"
wrapper.write_text(
    "module activity_trace;\n"
    "  cleome_mvr_tb bench ();\n"
    "  initial begin\n"
    f'    $dumpfile("{vcd_path}");\n'
    "    $dumpvars(0, bench.dut);\n"
    "  end\n"
    "endmodule\n")

# Kit cells in the RTL come from Liberty, the clock gate from its own model
liberty = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")) / "lib" / "NLDM"
reads = " ".join(f"read_liberty -ignore_miss_func {next(liberty.glob(f'asap7sc7p5t_{kind}_SLVT_TT_nldm_*.lib*'))};"
                 for kind in ["AO", "INVBUF", "SEQ"])
cells = BUILD / "cells.v"
subprocess.run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {cells}"], check=True)

sources = design["files"] + ["models/fakeregfile_128x64.v", "models/fakeram_256x64.v"]
sources += [str(cells), "tests/scan/clock_gate_model.v"] + bench["files"] + [str(wrapper)]
subprocess.run(["verilator", "--binary", "--timing", "--trace-vcd", "-j", "4",
                "--timescale", bench.get("timescale", "1ns/1ps"),
                "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "--top-module", "activity_trace", "--Mdir", str(BUILD / "obj"),
                "-o", "activity_trace"] + sources,
               check=True, stdout=subprocess.DEVNULL)
log = subprocess.run([str(BUILD / "obj" / "activity_trace"), "+test=workload", "+period_ns=1"],
                     check=True, capture_output=True, text=True).stdout
(BUILD / "workload.log").write_text(log)
if "BENCH PASS" not in log:
    sys.exit("workload run did not pass")

# ---- Trace header ---------------------------------------------------------------
# Ports share one code across scopes, so every code counts once as a net, and
# once more for each macro input pin that it reaches.

pin_count = {}
scope = []
scale_ps = 1.0
vcd = open(vcd_path)
for line in vcd:
    words = line.split()
    if not words:
        continue
    if words[0] == "$timescale":
        text = " ".join(words[1:]) if len(words) > 1 else next(vcd)
        number, unit = re.match(r"\s*(\d+)\s*(\w+)", text).groups()
        scale_ps = int(number) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3}[unit]
    elif words[0] == "$scope":
        scope.append(words[2])
    elif words[0] == "$upscope":
        scope.pop()
    elif words[0] == "$var":
        code, name = words[3], words[4]
        macro_pin = scope[-1] == "u_macro" and name not in MACRO_CLOCKS | MACRO_OUTPUTS
        pin_count[code] = pin_count.get(code, 0) + int(macro_pin)
    elif words[0] == "$enddefinitions":
        break

# ---- Toggles per bin --------------------------------------------------------------

value = {}
nets = {}
pins = {}
bin_index = 0
for line in vcd:
    head = line[0]
    if head == "#":
        last_time = line[1:]
        bin_index = int(int(last_time) * scale_ps / 1000.0) // BIN_NS
        continue
    if head == "b":
        bits, code = line[1:].split()
    elif head in "01xzXZ":
        bits, code = head, line[1:].strip()
    else:
        continue
    new = int(bits, 2) if bits.isdigit() else 0
    old = value.get(code)
    value[code] = new
    if old is None:
        continue
    toggles = (old ^ new).bit_count()
    nets[bin_index] = nets.get(bin_index, 0) + toggles
    pins[bin_index] = pins.get(bin_index, 0) + toggles * pin_count[code]

# ---- Profile --------------------------------------------------------------------
# Macro pin toggles are weighted against net toggles by their energy. The mean
# energy of a net toggle is taken from R8's whole-run power at TT (113.43 mW,
# of which 78.65 mW macros). The macro clock pins carry most of the macro
# power, but their clocks are never gated, so they add the same to every bin.

bins = range(min(nets), max(nets) + 1)
run_ns = int(int(last_time) * scale_ps / 1000.0)
net_toggle_pj = (113.43 - 78.65) * run_ns / sum(nets.values())
pin_weight = MACRO_PIN_PJ / net_toggle_pj
activity = {i: nets.get(i, 0) + pins.get(i, 0) * pin_weight for i in bins}
mean = sum(activity.values()) * BIN_NS / run_ns

print(f"{'Bin (ns)':>13}  {'Net toggles':>11}  {'Macro pins':>10}  {'Relative':>8}")
for i in bins:
    print(f"{i * BIN_NS:>6}-{(i + 1) * BIN_NS:<6}  {nets.get(i, 0):>11}  {pins.get(i, 0):>10}  "
          f"{activity[i] / mean:>8.3f}")

best = max(range(bins[0], bins[-1] - WINDOW_BINS + 2),
           key=lambda first: sum(activity[i] for i in range(first, first + WINDOW_BINS)))
window = sum(activity[i] for i in range(best, best + WINDOW_BINS)) / WINDOW_BINS
print(f"net toggle {net_toggle_pj * 1000:.2f} fJ, macro pin weight {pin_weight:.2f}")
print(f"densest {WINDOW_BINS * BIN_NS} ns window {best * BIN_NS} to {(best + WINDOW_BINS) * BIN_NS} ns, "
      f"activity {window / mean:.3f} of the run's mean")
