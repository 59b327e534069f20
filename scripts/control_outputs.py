#!/usr/bin/env python3
# ==============================================================================
# control_outputs.py    Control outputs, clocks and resets from the interface
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("interface", help="doc/interface.rst")
parser.add_argument("--out", required=True, help="SystemVerilog include for the testbench")
args = parser.parse_args()

text = open(args.interface).read()

# ------------------------------------------------------------------------------
# Port tables
# ------------------------------------------------------------------------------

# Every one-bit output of a port section is a valid, ready, last or
# acknowledge, and belongs to the clock named in the section title.
controls = {"clk_core": [], "clk_reg": []}
clock = None
for line in text.splitlines():
    title = re.match(r"^\d+\.\d+ .*\(.*``(clk_\w+)``\)\s*$", line)
    if title:
        clock = title.group(1)
        continue
    if re.match(r"^\d+(\.\d+)* ", line):
        clock = None
        continue
    row = re.match(r"^``(\w+)``\s+out\s+1(\s|$)", line)
    if row and clock:
        controls[clock].append(row.group(1))

# ------------------------------------------------------------------------------
# Clock periods and reset lengths
# ------------------------------------------------------------------------------

periods = dict(re.findall(r"``(clk_\w+)`` runs at [\d.]+ MHz \(([\d.]+) ns\)", text))
resets  = {clock: (reset, int(cycles)) for reset, cycles, clock in
           re.findall(r"^``(rst_\w+)``\s+(\d+) ``(clk_\w+)`` cycles", text, re.M)}

missing = []
for clock in controls:
    if not controls[clock]:
        missing.append(f"no one-bit outputs on {clock}")
    if clock not in periods:
        missing.append(f"no period of {clock}")
    if clock not in resets:
        missing.append(f"no minimum reset length on {clock}")
if missing:
    sys.exit("FAIL: " + ", ".join(missing) + f" in {args.interface}")

# A valid, ready or acknowledge is checked in every cycle. Any other one-bit
# output (axi_wlast) belongs to the payload of its channel, and as in the AXI4
# protocol it may be X while the valid of that channel is low.
qualifiers = {}
for clock, names in controls.items():
    valids = [name for name in names if name.endswith("valid")]
    for name in names:
        qualifier = "1'b1"
        if not re.search(r"(valid|ready|ack)$", name):
            channels = [valid for valid in valids if name.startswith(valid[:-len("valid")])]
            if channels:
                qualifier = max(channels, key=len)
        qualifiers[name] = qualifier

for clock in controls:
    reset, cycles = resets[clock]
    print(f"control_outputs: {clock} {periods[clock]} ns, {reset} {cycles} cycles, " + " ".join(controls[clock]))
    for name in controls[clock]:
        if qualifiers[name] != "1'b1":
            print(f"control_outputs: {name} is checked while {qualifiers[name]} is high")

# ------------------------------------------------------------------------------
# Testbench include
# ------------------------------------------------------------------------------

with open(args.out, "w") as include:
    include.write(f"// Written by scripts/control_outputs.py from {args.interface}\n\n")
    for clock, prefix in (("clk_core", "CORE"), ("clk_reg", "REG")):
        include.write(f"localparam real {prefix + '_PERIOD':<18} = {periods[clock]};\n")
        include.write(f"localparam int  {prefix + '_RESET_CYCLES':<18} = {resets[clock][1]};\n")
        include.write(f"localparam int  {prefix + '_CONTROLS':<18} = {len(controls[clock])};\n\n")
    for clock, prefix in (("clk_core", "core"), ("clk_reg", "reg")):
        names = controls[clock]
        include.write(f"wire [{len(names) - 1}:0] {prefix}_controls = {{{', '.join(reversed(names))}}};\n")
        include.write(f"wire [{len(names) - 1}:0] {prefix}_checked  = "
                      f"{{{', '.join(qualifiers[name] for name in reversed(names))}}};\n\n")
        include.write(f"function automatic string {prefix}_control_name(int index);\n  case (index)\n")
        for index, name in enumerate(names):
            include.write(f"    {index:2d}:      return \"{name}\";\n")
        include.write("    default: return \"\";\n  endcase\nendfunction\n\n")
