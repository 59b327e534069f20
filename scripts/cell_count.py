#!/usr/bin/env python3
# ==============================================================================
# cell_count.py    Cells per unit and Vt mix of the synthesis
# ==============================================================================

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tempfile

UNITS = [
    "register_port", "register_file", "intake", "extent_walker", "lane_crossbar",
    "refcount_bank", "commit_unit", "copy_queue", "axi_master",
]
PLANNED = 50000


def liberty_files(platform):
    lib = os.path.join(platform, "lib", "NLDM")
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            files += glob.glob(os.path.join(lib, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib.gz"))
        files += glob.glob(os.path.join(lib, f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"))
    for macro in ("fakeram_256x128", "fakeram7_128x64", "fakeram_256x64", "fakeregfile_64x64"):
        files.append(os.path.join(lib, f"{macro}.lib"))
    return files


def run_yosys(rtlil, libs, work):
    seq = [lib for lib in libs if "_SEQ_LVT_" in lib][0]
    lib_args = " ".join(f"-liberty {lib}" for lib in libs)
    dont_use = "-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*"
    stat = os.path.join(work, "stat.json")
    script = os.path.join(work, "count.ys")
    with open(script, "w") as out:
        for lib in libs:
            out.write(f"read_liberty -lib {lib}\n")
        out.write(f"read_rtlil {rtlil}\n")
        out.write("hierarchy -top clone_engine\n")
        out.write("synth -top clone_engine -noabc\n")
        out.write("opt -purge\n")
        out.write(f"dfflibmap -liberty {seq} {dont_use}\n")
        out.write("opt\n")
        out.write(f"abc -D 1176 {lib_args} {dont_use}\n")
        out.write("opt_clean -purge\n")
        out.write(f"tee -q -o {stat} stat -json\n")
    subprocess.run(["yosys", "-q", "-l", os.path.join(work, "count.log"), "-s", script], check=True)
    with open(stat) as handle:
        return json.load(handle)["modules"]


def unit_of(module):
    name = module.lstrip("\\").split("$")[0]
    return name if name in UNITS else None


def totals(modules):
    names = {name.lstrip("\\"): name for name in modules}
    memo = {}

    def total(name):
        if name in memo:
            return memo[name]
        cells = flops = 0
        for cell_type, count in modules[name]["num_cells_by_type"].items():
            child = names.get(cell_type.lstrip("\\"))
            if child is not None:
                child_cells, child_flops = total(child)
                cells += count * child_cells
                flops += count * child_flops
            else:
                cells += count
                if re.match(r"(DFF|SDF|DHL|DLL)", cell_type):
                    flops += count
        memo[name] = (cells, flops)
        return memo[name]

    return total, names


def vt_mix(netlist):
    counts = {"L": 0, "R": 0, "SL": 0}
    pattern = re.compile(r"^\s*\w+_ASAP7_75t_(L|R|SL)\s")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtlil", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    libs = liberty_files(platform)
    if len(libs) < 19 or not all(os.path.exists(lib) for lib in libs):
        sys.exit("cell_count: Liberty files missing")

    with tempfile.TemporaryDirectory() as work:
        modules = run_yosys(args.rtlil, libs, work)
    total, names = totals(modules)
    top = names["clone_engine"]

    # Units by instance, the top's own glue last
    rows = {}
    for cell_type, count in modules[top]["num_cells_by_type"].items():
        child = names.get(cell_type.lstrip("\\"))
        if child is None:
            continue
        unit = unit_of(child)
        if unit is None:
            continue
        cells, flops = total(child)
        entry = rows.setdefault(unit, [0, 0, 0])
        entry[0] += count
        entry[1] += count * cells
        entry[2] += count * flops
    all_cells, all_flops = total(top)
    glue_cells = all_cells - sum(entry[1] for entry in rows.values())
    glue_flops = all_flops - sum(entry[2] for entry in rows.values())

    lines = ["Cells per unit, hierarchical synthesis at the slow corner", ""]
    lines.append(f"{'Unit':<16} {'Copies':>6} {'Cells':>8} {'Flops':>8}")
    for unit in UNITS:
        if unit in rows:
            copies, cells, flops = rows[unit]
            lines.append(f"{unit:<16} {copies:>6} {cells:>8} {flops:>8}")
    lines.append(f"{'top level':<16} {1:>6} {glue_cells:>8} {glue_flops:>8}")
    lines.append(f"{'total':<16} {'':>6} {all_cells:>8} {all_flops:>8}")
    lines.append("")

    # One level further down, for the first copy of each unit
    lines.append("Inside each unit")
    for unit in UNITS:
        module = next((name for name in modules if unit_of(name) == unit), None)
        if module is None:
            continue
        parts = {}
        for cell_type, count in modules[module]["num_cells_by_type"].items():
            child = names.get(cell_type.lstrip("\\"))
            part = child.lstrip("\\").split("$")[0] if child else "own logic"
            cells, flops = total(child) if child else (count, 1 if re.match(r"(DFF|SDF)", cell_type) else 0)
            entry = parts.setdefault(part, [0, 0])
            entry[0] += count * cells if child else count
            entry[1] += count * flops if child else (count if flops else 0)
        for part, (cells, flops) in sorted(parts.items(), key=lambda item: -item[1][0]):
            lines.append(f"  {unit:<16} {part:<20} {cells:>8} {flops:>8}")
    lines.append("")

    # Totals at other bank counts, every other unit at its present size
    if "refcount_bank" in rows:
        copies, cells, _ = rows["refcount_bank"]
        per_bank = cells / copies
        lines.append(f"{'Banks':<8} {'Cells':>8} {'From 50,000':>12}")
        for banks in (6, 7, 8):
            estimate = round(all_cells + (banks - copies) * per_bank)
            lines.append(f"{banks:<8} {estimate:>8} {estimate - PLANNED:>+12}")
        lines.append("")

    # Flat netlist of the flow
    mix = vt_mix(args.netlist)
    flat = sum(mix.values())
    lines.append(f"Flow netlist: {flat} cells, LVT {mix['L']}, RVT {mix['R']}, "
                 f"SLVT {mix['SL']} ({100.0 * mix['SL'] / max(flat, 1):.1f}%)")

    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
