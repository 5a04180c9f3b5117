#!/usr/bin/env python3
"""Early and late Liberty views of one corner, from write_timing_model's model and the port figures.

write_timing_model keeps one clock-to-output table per arc, from the longest path, and writes its input
constraints without on-chip variation. This script keeps the model's groups and arcs and replaces their
figures with those of flow/views.tcl, timed on the block with the func mode's derates:
- setup and hold constraints of each input: the block's setup and hold times at the pin, in both views;
- clock-to-output delay and output transition at each load of the table: the latest arrival and its slew
  in the late view, the earliest arrival and its slew in the early view.
The tables then cover the block's own port net, so each output pin's capacitance is set to zero: a timer
adds a pin's capacitance to the load at which it reads the pin's tables.
The late view serves the max analysis and the early view the min analysis; a top reads them as a pair.
"""

import argparse
import re
import sys
from pathlib import Path

INFINITE = "inf"
CONSTRAINTS = {"setup_rising": "max", "hold_rising": "min"}
OUTPUT_TABLES = {"cell_rise": ("rise", "delay"), "cell_fall": ("fall", "delay"),
                 "rise_transition": ("rise", "slew"), "fall_transition": ("fall", "slew")}

parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True, help="Liberty written by write_timing_model")
parser.add_argument("--figures", required=True, help="port figures written by flow/views.tcl")
parser.add_argument("--sdc", required=True, help="func mode SDC written in the same session")
parser.add_argument("--late", required=True)
parser.add_argument("--early", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"view_arcs: {message}")
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: {text!r} is not a number")


# Same-clock uncertainty from the SDC
uncertainty = {}
for line in Path(arguments.sdc).read_text().splitlines():
    match = re.fullmatch(r"set_clock_uncertainty -(setup|hold) ([-0-9.]+) (\w+)", line.strip())
    if match:
        uncertainty[(match.group(3), match.group(1))] = float(match.group(2))

# Port figures, nine fields a line: direction port clock period transition analysis load slack extra.
# An input's load is "-" and its extra figure the arrival at the first pin inside; an output's extra
# figure is its slew at the port.
constraints = {}
outputs = {}
clock_of = {}
for line in Path(arguments.figures).read_text().splitlines():
    if line.startswith("#") or not line.strip():
        continue
    words = line.split()
    if len(words) != 9:
        fail(f"{arguments.figures}: cannot read {line!r}")
    direction, port, clock, period, rf, analysis, load, slack, extra = words
    if direction not in ("input", "output") or rf not in ("rise", "fall") or analysis not in ("max", "min"):
        fail(f"{arguments.figures}: cannot read {line!r}")
    if clock_of.setdefault(port, clock) != clock:
        fail(f"{arguments.figures}: {port} on two clocks")
    for side in ("setup", "hold"):
        if (clock, side) not in uncertainty:
            fail(f"{arguments.sdc}: no {side} uncertainty on {clock}")
    if slack == INFINITE:
        # No path with this transition: the model has no arc for it either, which is checked below.
        continue
    period, slack, extra = (number(word, arguments.figures) for word in (period, slack, extra))
    setup, hold = uncertainty[(clock, "setup")], uncertainty[(clock, "hold")]
    if direction == "input":
        # Setup and hold times at the block pin against an ideal edge at the clock port
        value = period - setup - slack - extra if analysis == "max" else -slack + extra - hold
        constraints[(port, rf, analysis)] = value
    else:
        # Latest and earliest arrival at the port from an ideal edge at the clock port, and its slew
        delay = period - setup - slack if analysis == "max" else slack + hold
        outputs.setdefault((port, rf, analysis), {})[round(number(load, arguments.figures), 2)] = (delay, extra)
if not constraints or not outputs:
    fail(f"{arguments.figures}: no input or no output figures")


def numbers(text):
    return [float(word) for word in text.replace(" ", "").split(",") if word]


# Model, line by line: pin and its direction, timing group, table
late, early = [], []
pin = direction = related = kind = table = None
index = None
used = set()
counts = {"constraints": 0, "output tables": 0, "output pins": 0}
for line in Path(arguments.model).read_text().splitlines(keepends=True):
    stripped = line.strip()
    match = re.match(r'(pin|bus)\("([^"]+)"\)', stripped)
    if match:
        pin = match.group(2) if match.group(1) == "pin" else None
        direction = related = kind = table = None
    match = re.match(r"direction : (\w+);", stripped)
    if match:
        direction = match.group(1)
    if stripped.startswith("timing()"):
        related = kind = table = None
    match = re.match(r'related_pin : "([^"]+)";', stripped)
    if match:
        related = match.group(1)
    match = re.match(r"timing_type : (\w+);", stripped)
    if match:
        kind = match.group(1)
        if kind.endswith("_falling") or kind == "falling_edge":
            fail(f"{arguments.model}: {pin} has a {kind} arc, which this script does not write")
        if pin in clock_of and related != clock_of[pin]:
            fail(f"{arguments.model}: {pin} is related to {related}, its delays are on {clock_of[pin]}")
    match = re.match(r"capacitance : ([-0-9.]+);", stripped)
    if match and pin and direction == "output" and kind is None:
        text = line[:line.index("capacitance")] + "capacitance : 0.0000;\n"
        late.append(text)
        early.append(text)
        counts["output pins"] += 1
        continue
    match = re.match(r"(\w+)\((\w+)\) \{", stripped)
    if match:
        table = match.group(1)
        index = None
    match = re.match(r'index_1\("([^"]*)"\);', stripped)
    if match:
        index = numbers(match.group(1))
    match = re.match(r'values\("([^"]*)"\);', stripped)
    if not match or not (kind in CONSTRAINTS and table in ("rise_constraint", "fall_constraint")
                         or kind == "rising_edge" and table in OUTPUT_TABLES):
        late.append(line)
        early.append(line)
        continue
    head = line[:line.index('values("')]
    tail = line[line.index('");'):]
    if kind in CONSTRAINTS:
        key = (pin, table.split("_")[0], CONSTRAINTS[kind])
        if key not in constraints:
            fail(f"{arguments.model}: {pin} {kind} {table} has no port figure")
        text = f'{head}values("{constraints[key]:.5f}{tail}'
        late.append(text)
        early.append(text)
        used.add(key)
        counts["constraints"] += 1
        continue
    rf, quantity = OUTPUT_TABLES[table]
    if index is None:
        fail(f"{arguments.model}: {pin} {table} has no load index")
    for analysis, out in (("max", late), ("min", early)):
        key = (pin, rf, analysis)
        found = outputs.get(key, {})
        # The model prints 184.32 fF as 184.32001, so loads are matched to 0.01 fF
        missing = [load for load in index if round(load, 2) not in found]
        if missing:
            fail(f"{arguments.model}: {pin} {table} has no port figure at {missing[0]} fF ({analysis})")
        values = [found[round(load, 2)][0 if quantity == "delay" else 1] for load in index]
        out.append(f'{head}values("{",".join(f"{value:.5f}" for value in values)}{tail}')
        used.add(key)
    counts["output tables"] += 1

unused = sorted((set(constraints) | set(outputs)) - used)
if unused:
    port, rf, analysis = unused[0]
    fail(f"{len(unused)} port figures with no arc in the model, for example {port} {rf} {analysis}")
for name, lines, suffix in ((arguments.late, late, ""), (arguments.early, early, "_early")):
    text = "".join(lines)
    if suffix:
        text, count = re.subn(r"^library \((\w+)\)", lambda found: f"library ({found.group(1)}{suffix})", text,
                              count=1, flags=re.M)
        if count != 1:
            fail(f"{arguments.model}: no library group")
    header = (f"/* Generated by flow/view_arcs.py from {Path(arguments.model).name} and {Path(arguments.figures).name}: "
              f"the {'early' if suffix else 'late'} view, for the {'min' if suffix else 'max'} analysis. */\n")
    Path(name).write_text(header + text)
print(f"view_arcs: {counts['constraints']} constraints, {counts['output tables']} clock-to-output tables "
      f"and {counts['output pins']} output pin capacitances written")
