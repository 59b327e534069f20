#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py    Scan chain lengths and inversions from a netlist
# ==============================================================================

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
SCAN_FLOP   = re.compile(r"^SDFH")
BUFFER      = re.compile(r"^(BUF|HB)")
INVERTER    = re.compile(r"^INV")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", default="clone_engine")
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--out", required=True, help="SystemVerilog include for the testbench")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

text = open(args.netlist).read()
match = re.search(rf"^module\s+{re.escape(args.top)}\b(.*?)^endmodule", text, re.M | re.S)
if not match:
    sys.exit(f"FAIL: no module {args.top} in {args.netlist}")
body = match.group(1)

identifier = r"(?:\\\S+\s?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"
instance   = re.compile(rf"^\s*([A-Za-z_][\w$]*)\s+({identifier})\s*\((.*)\)\s*$", re.S)
connection = re.compile(rf"\.(\w+)\s*\(\s*({identifier})\s*\)")
assignment = re.compile(rf"^\s*assign\s+({identifier})\s*=\s*({identifier})\s*$", re.S)


def net_name(token):
    return re.sub(r"\s+", "", token.strip())


cells   = {}
drivers = {}
inputs  = set()
for statement in body.split(";"):
    statement = statement.strip()
    if statement.startswith("input"):
        declared = re.match(r"input\s+(\[(\d+):(\d+)\]\s*)?(\S+)", statement)
        name = declared.group(4)
        if declared.group(1):
            high, low = int(declared.group(2)), int(declared.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add(f"{name}[{bit}]")
        else:
            inputs.add(name)
        continue
    if statement.startswith(("output", "wire", "(")):
        continue
    assigned = assignment.match(statement)
    if assigned:
        drivers[net_name(assigned.group(1))] = ("assign", "assign", {"A": net_name(assigned.group(2))})
        continue
    placed = instance.match(statement)
    if not placed:
        continue
    cell, name, connections = placed.group(1), net_name(placed.group(2)), placed.group(3)
    pins = {pin: net_name(net) for pin, net in connection.findall(connections)}
    cells[name] = (cell, pins)
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            drivers[net] = (name, cell, pins)

scan_flops = {name for name, (cell, pins) in cells.items() if SCAN_FLOP.match(cell)}

# ------------------------------------------------------------------------------
# Chains, traced back from each scan_out
# ------------------------------------------------------------------------------

lengths   = []
inversion = []
on_chain  = set()
for chain in range(args.chains):
    start    = f"scan_in[{chain}]"
    net      = f"scan_out[{chain}]"
    name     = net
    flops    = 0
    inverted = 0
    seen     = set()
    while net != start:
        if net in seen:
            fail(f"chain {chain}: loop at net {net}")
            break
        seen.add(net)
        if net == "":
            fail(f"chain {chain}: {name} has its scan path input unconnected")
            break
        if net in inputs:
            fail(f"chain {chain}: scan_out[{chain}] traces back to {net}, not {start}")
            break
        if net not in drivers:
            fail(f"chain {chain}: net {net} has no driver")
            break
        name, cell, pins = drivers[net]
        if SCAN_FLOP.match(cell):
            flops += 1
            inverted += 1
            on_chain.add(name)
            net = pins.get("SI", "")
        elif cell == "assign" or BUFFER.match(cell):
            net = pins.get("A", "")
        elif INVERTER.match(cell):
            inverted += 1
            net = pins.get("A", "")
        else:
            fail(f"chain {chain}: {name} ({cell}) drives net {net} of the scan path")
            break
    else:
        if flops == 0:
            fail(f"chain {chain}: no scan flop between {start} and scan_out[{chain}]")
    lengths.append(flops)
    inversion.append(inverted % 2)
    print(f"scan_chains: chain {chain:2d}  {flops:6d} flops  {'inverting' if inverted % 2 else 'non-inverting'}")

left = sorted(scan_flops - on_chain)
if left:
    fail(f"{len(left)} scan flops on no chain, first {left[0]}")
print(f"scan_chains: {len(on_chain)} of {len(scan_flops)} scan flops on {args.chains} chains")

# ------------------------------------------------------------------------------
# Testbench include
# ------------------------------------------------------------------------------

with open(args.out, "w") as include:
    include.write(f"// Written by scripts/scan_chains.py from {args.netlist}\n\n")
    include.write(f"localparam int CHAINS       = {args.chains};\n")
    include.write(f"localparam int SHIFT_CYCLES = {max(lengths) + 256};\n\n")
    include.write("function automatic int chain_length(int chain);\n  case (chain)\n")
    for chain, flops in enumerate(lengths):
        include.write(f"    {chain:2d}:      return {flops};\n")
    include.write("    default: return 0;\n  endcase\nendfunction\n\n")
    include.write("function automatic logic chain_inverted(int chain);\n  case (chain)\n")
    for chain, inverted in enumerate(inversion):
        include.write(f"    {chain:2d}:      return 1'b{inverted};\n")
    include.write("    default: return 1'b0;\n  endcase\nendfunction\n")

sys.exit(1 if failures else 0)
