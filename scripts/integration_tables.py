# ============================================================================
# integration_tables.py -- integration note tables from the final build
# ============================================================================
import argparse
import math
import re
import sys
from pathlib import Path

INTERFACES = ["source", "window", "fetch", "band", "decided", "result", "apb"]
REFERENCE_CLOCKS = ["core_clk", "apb_clk"]
ARRIVAL_CLOCKS = [("apb_clk", "func"), ("scan_clk", "shift"), ("shift_clk0", "shift"),
                  ("shift_clk1", "shift"), ("shift_clk2", "shift"), ("shift_clk3", "shift")]
CORNERS = [("slow", "SS"), ("fast", "FF")]
SIDES = ["west", "east", "north", "south"]


class FigureError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise FigureError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise FigureError(f"{where}: '{text}' is not a finite number")
    return value


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# ============================================================================
# Pins from the abstract
# ============================================================================
def read_pins(lef_path):
    text = lef_path.read_text()
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.MULTILINE)
    if size is None:
        raise FigureError(f"{lef_path}: no SIZE line")
    width = number(size.group(1), lef_path)
    height = number(size.group(2), lef_path)

    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.MULTILINE | re.DOTALL):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE (\w+)", body)
        if use is not None and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        layer = re.search(r"LAYER (\w+)", body)
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)
        if direction is None or layer is None or rect is None:
            raise FigureError(f"{lef_path}: pin {name} has no direction, layer or rectangle")
        x0, y0, x1, y1 = (number(value, f"{lef_path} pin {name}") for value in rect.groups())
        tolerance = 0.001
        if x0 <= tolerance:
            side, position = "west", (y0 + y1) / 2
        elif x1 >= width - tolerance:
            side, position = "east", (y0 + y1) / 2
        elif y0 <= tolerance:
            side, position = "south", (x0 + x1) / 2
        elif y1 >= height - tolerance:
            side, position = "north", (x0 + x1) / 2
        else:
            raise FigureError(f"{lef_path}: pin {name} is not at the die edge")
        pins.append((name, direction.group(1), layer.group(1), side, position))
    if not pins:
        raise FigureError(f"{lef_path}: no signal pin found")
    return pins


def pin_tables(pins, heading):
    buses = {}
    for name, direction, layer, side, position in pins:
        bus = re.sub(r"\[[0-9]+\]$", "", name)
        entry = buses.setdefault((side, bus), {"directions": set(), "layers": set(), "positions": []})
        entry["directions"].add({"INPUT": "in", "OUTPUT": "out"}.get(direction, direction.lower()))
        entry["layers"].add(layer)
        entry["positions"].append(position)

    sections = []
    for side in SIDES:
        rows = []
        for (bus_side, bus), entry in buses.items():
            if bus_side != side:
                continue
            low, high = min(entry["positions"]), max(entry["positions"])
            span = f"{low:.3f}" if len(entry["positions"]) == 1 else f"{low:.3f} to {high:.3f}"
            rows.append((low, [f"``{bus}``", "/".join(sorted(entry["directions"])), len(entry["positions"]),
                               "/".join(sorted(entry["layers"])), span]))
        if not rows:
            raise FigureError(f"no pin on the {side} side")
        axis = "y" if side in ("west", "east") else "x"
        rows = [row for _, row in sorted(rows, key=lambda item: (item[0], item[1][0]))]
        sections.append(f"The {side} pins of {heading} are given in the following table.\n\n"
                        + table(["Port", "Dir", "Bits", "Layer", f"{axis} (um)"], rows))
    return "\n\n".join(sections) + "\n"


# ============================================================================
# Timing sessions
# ============================================================================
def read_session(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise FigureError(f"missing timing report {path}")
    figures = {"arrival": {}, "reference": {}, "budget": {}, "interface": {}}
    patterns = {
        "arrival": r"arrival (\S+) sinks (\d+) earliest (\S+) (\S+) latest (\S+) (\S+)",
        "reference": r"reference (\S+) (\S+) late (\S+) early (\S+)",
        "budget": r"budget (\S+) (input|output) (\S+)",
        "interface": r"interface (\S+) (input|output) ports (\d+) setup (\S+) (\S+) hold (\S+) (\S+)",
    }
    for number_of_line, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        kind = line.split()[0]
        match = re.fullmatch(patterns.get(kind, r"(?!)"), line)
        if match is None:
            raise FigureError(f"{path}:{number_of_line}: line not understood: {line}")
        where = f"{path}:{number_of_line}"
        fields = match.groups()
        if kind == "arrival":
            figures[kind][fields[0]] = (int(fields[1]), number(fields[2], where), number(fields[4], where))
        elif kind == "reference":
            figures[kind][fields[0]] = (fields[1], number(fields[2], where), number(fields[3], where))
        elif kind == "budget":
            figures[kind][fields[:2]] = number(fields[2], where)
        else:
            figures[kind][fields[:2]] = (number(fields[3], where), number(fields[5], where))
    return figures


def lookup(figures, kind, key, path):
    if key not in figures[kind]:
        name = " ".join(key) if isinstance(key, tuple) else key
        raise FigureError(f"{path}: no {kind} figure for {name}")
    return figures[kind][key]


def budget_text(value):
    return f"{value:.2f}" if value < 1.0 else f"{value:.1f}"


def timing_tables(sessions, heading):
    rows = []
    for clock in REFERENCE_CLOCKS:
        for corner, label in CORNERS:
            path, figures = sessions[("func", corner)]
            pin, late, early = lookup(figures, "reference", clock, path)
            rows.append([clock, label, f"``{pin.removesuffix('/CLK')}``", f"{late:.1f}", f"{early:.1f}"])
    references = (f"The reference registers of {heading}, from which the func SDC counts the port budgets, "
                  "arrive at the times given in the following table, with the BUFx2 driver on the clock "
                  "ports. Each corner is timed in a session of its own and has the register nearest its own "
                  "mean arrival.\n\n"
                  + table(["Clock", "Corner", "Register", "Late (ps)", "Early (ps)"], rows))

    rows = []
    for interface in INTERFACES:
        for direction in ("input", "output"):
            key = (interface, direction)
            slow_path, slow = sessions[("func", "slow")]
            fast_path, fast = sessions[("func", "fast")]
            budget = lookup(slow, "budget", key, slow_path)
            if lookup(fast, "budget", key, fast_path) != budget:
                raise FigureError(f"the {interface} {direction} budget differs between the corners")
            slow_setup, slow_hold = lookup(slow, "interface", key, slow_path)
            fast_setup, fast_hold = lookup(fast, "interface", key, fast_path)
            rows.append([interface, direction.removesuffix("put"), budget_text(budget),
                         f"{slow_setup:.1f}", f"{slow_hold:.1f}", f"{fast_setup:.1f}", f"{fast_hold:.1f}"])
    interfaces = (f"The worst slack on each interface of {heading} in func mode is given in the following "
                  "table (ps), on the final extraction with a BUFx2 driver on every input and 4 fF on every "
                  "output.\n\n"
                  + table(["Interface", "Dir", "Budget (ns)", "SS setup", "SS hold", "FF setup", "FF hold"], rows))
    return references + "\n\n" + interfaces + "\n"


def arrival_table(sessions, heading):
    rows = []
    for clock, mode in ARRIVAL_CLOCKS:
        values = []
        sinks = set()
        for corner, _ in CORNERS:
            path, figures = sessions[(mode, corner)]
            count, earliest, latest = lookup(figures, "arrival", clock, path)
            sinks.add(count)
            values += [f"{earliest:.1f}", f"{latest:.1f}"]
        if len(sinks) != 1:
            raise FigureError(f"{clock} reaches {' and '.join(map(str, sorted(sinks)))} registers at the two corners")
        rows.append([f"``{clock}``", mode, sinks.pop()] + values)
    return (f"The earliest and latest clock arrivals at the registers of {heading} are given in the following "
            "table (ps), with apb_clk in func mode and scan_clk and its shift clocks in shift mode.\n\n"
            + table(["Clock", "Mode", "Registers", "SS earliest", "SS latest", "FF earliest", "FF latest"], rows)
            + "\n")


# ============================================================================
# Tables
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--timing", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    heading = f"run {arguments.run} (commit {arguments.commit})"
    try:
        if not arguments.lef.is_file() or arguments.lef.stat().st_size == 0:
            raise FigureError(f"missing input {arguments.lef}")
        files = {"pins.rst": pin_tables(read_pins(arguments.lef), heading)}
        sessions = {}
        for mode in ("func", "shift"):
            for corner, _ in CORNERS:
                path = arguments.timing / f"{mode}_{corner}.txt"
                sessions[(mode, corner)] = (path, read_session(path))
        files["interface_timing.rst"] = timing_tables(sessions, heading)
        files["clock_arrivals.rst"] = arrival_table(sessions, heading)
    except FigureError as error:
        print(f"INTEGRATION FIGURES FAIL: {error}", file=sys.stderr)
        return 1

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (arguments.out / name).write_text(text)
    print(f"INTEGRATION FIGURES PASS: {', '.join(files)} in {arguments.out}, {heading}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
