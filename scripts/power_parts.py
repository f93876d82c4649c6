#!/usr/bin/env python3
"""Split the sign-off command's power by instance into the block's parts."""

import csv
import json
import re
import sys
from pathlib import Path

PARTS = ["clock network", "hold buffers", "SRAM macros", "registers", "other logic"]


def part(instance, cell):
    if cell.startswith("ICG") or re.match(r"(clock_|clkbuf_|clkload)", instance):
        return "clock network"
    if instance.startswith("hold"):
        return "hold buffers"
    if cell.startswith("fakeregfile"):
        return "SRAM macros"
    if re.match(r"(SDF|DFF|DHL|DLL)", cell):
        return "registers"
    return "other logic"


def main(table_path, report_path, output_path):
    table = Path(table_path)
    if not table.is_file():
        sys.exit(f"power parts: {table} does not exist")
    totals = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in PARTS}
    flavours = {}
    with table.open() as handle:
        rows = csv.reader(handle, delimiter="\t")
        if next(rows, None) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power parts: {table} has another header")
        for line, row in enumerate(rows, start=2):
            if len(row) != 6:
                sys.exit(f"power parts: {table} line {line} has {len(row)} fields")
            instance, cell = row[0], row[1]
            if cell.startswith(("FILLER", "TAPCELL")):
                continue
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                sys.exit(f"power parts: {table} line {line} holds a value that is not a number")
            entry = totals[part(instance, cell)]
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value
            flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
            if flavour:
                counts = flavours.setdefault(flavour.group(1), [0, 0.0])
                counts[0] += 1
                counts[1] += values[2]
    figures = json.loads(Path(report_path).read_text())["figures"]
    lines = ["part              instances  internal  switching  leakage    total (mW, TT, workload)"]
    overall = [0, 0.0, 0.0, 0.0, 0.0]
    for name in PARTS:
        entry = totals[name]
        overall = [a + b for a, b in zip(overall, entry)]
        lines.append(f"{name:16s} {entry[0]:10d} {entry[1] * 1e3:9.3f} {entry[2] * 1e3:10.3f} {entry[3] * 1e3:8.4f} {entry[4] * 1e3:8.3f}")
    lines.append(f"{'sum':16s} {overall[0]:10d} {overall[1] * 1e3:9.3f} {overall[2] * 1e3:10.3f} {overall[3] * 1e3:8.4f} {overall[4] * 1e3:8.3f}")
    lines.append(f"sign-off command: power {figures['power_mw']:.3f} mW, clock {figures['clock_power_mw']:.3f} mW, "
                 f"leakage {figures['leakage_power_mw']:.4f} mW")
    for flavour in ("L", "SL", "R"):
        count, leakage = flavours.get(flavour, [0, 0.0])
        lines.append(f"flavour {flavour:2s}: {count:6d} kit cells, leakage {leakage * 1e3:.4f} mW")
    text = "\n".join(lines) + "\n"
    Path(output_path).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: power_parts.py INSTANCES_TSV REPORT_JSON OUTPUT")
    main(*sys.argv[1:])
