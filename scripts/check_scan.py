#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import pathlib
import subprocess
import sys

import netlist
import scan_chains

ROOT = pathlib.Path(__file__).resolve().parent.parent
PDK = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_LIBERTY = FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
MEMORIES = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]
STAGES = ["6_final", "6_1_fill", "5_route", "5_1_grt", "4_cts", "3_place", "2_floorplan"]
LEVELS = {
    "part": ("tmb_part", ROOT / "build/part/results/ihp-sg13g2/tmb_part/base", ROOT / "build/part/reports/ihp-sg13g2/tmb_part/base"),
    "top": ("tmb_top", ROOT / "build/top/results/ihp-sg13g2/tmb_top/base", ROOT / "build/top/reports/ihp-sg13g2/tmb_top/base"),
}


def say(text):
    print(f"check_scan: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        fail(f"{command[0]} failed, see {log}")


def level_netlist(level, work):
    """The final netlist, else one written from the latest stage's database."""
    design, results, _ = LEVELS[level]
    final = results / "6_final.v"
    if final.exists():
        return final, "6_final"
    for stage in STAGES[1:]:
        database = results / f"{stage}.odb"
        if database.exists():
            written = work / f"{design}_{stage}.v"
            script = work / f"{design}_{stage}.tcl"
            script.write_text(f"read_db {database}\nwrite_verilog {written}\n")
            say(f"no final netlist of {design}, writing one from {database.name}")
            run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], work / f"{design}_{stage}.log")
            return written, stage
    fail(f"no database of {design} under {results}")


def cell_models(work):
    """Cell models and memory stubs from Liberty."""
    cells = work / "cells.v"
    memories = work / "memories.v"
    if not cells.exists():
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {cells}"],
            work / "cells.log")
    if not memories.exists():
        views = " ".join(f"read_liberty -lib {PDK}/sg13g2_sram/lib/{name}_typ_1p20V_25C.lib;" for name in MEMORIES)
        run(["yosys", "-q", "-p", f"{views} write_verilog -noattr -blackboxes {memories}"], work / "memories.log")
    return [cells, memories, ROOT / "tb/sg13g2_slgcp_1.sv"]


def compare_report(report, chains, prefix):
    """Compare traced lengths with the flow's chain report, where it has one."""
    if not report.exists():
        say(f"no {report.name} to compare with")
        return
    counts = {}
    for line in report.read_text().splitlines():
        if line and not line.startswith("#"):
            chain = int(line.split()[0])
            counts[chain] = counts.get(chain, 0) + 1
    differ = 0
    for port, _, flops in chains:
        chain = int(port.split("[")[1].rstrip("]"))
        own = sum(1 for flop in flops if "/" not in flop) if prefix else len(flops)
        if chain in counts and counts[chain] != own:
            say(f"note: {port} has {own} own flops here and {counts[chain]} in {report.name}, which may be from a later run")
            differ += 1
    if not differ:
        say(f"own chain lengths agree with {report.relative_to(ROOT)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--netlist", help="netlist of the level in place of the flow's")
    parser.add_argument("--part-netlist", help="partition netlist for the top in place of the flow's")
    parser.add_argument("--work", default=str(ROOT / "build/checks/scan"))
    args = parser.parse_args()

    design, _, reports = LEVELS[args.level]
    work = pathlib.Path(args.work) / args.level
    work.mkdir(parents=True, exist_ok=True)

    # Pick the netlists
    if args.netlist:
        level_file, stage = pathlib.Path(args.netlist), "given"
    else:
        level_file, stage = level_netlist(args.level, work)
    files = [level_file]
    if args.level == "top":
        if args.part_netlist:
            part_file, part_stage = pathlib.Path(args.part_netlist), "given"
        else:
            part_file, part_stage = level_netlist("part", work)
        files.insert(0, part_file)
        say(f"partition netlist {part_file} ({part_stage})")
    say(f"{design} netlist {level_file} ({stage})")

    # Trace the chains
    modules = {}
    for path in files:
        modules.update(netlist.read(path))
    try:
        chains = scan_chains.chains(modules, design)
    except ValueError as error:
        fail(f"chain trace: {error}")
    for port, source, flops in chains:
        say(f"{source} to {port}: {len(flops)} flops, first {flops[0]}, last {flops[-1]}")
    compare_report(reports / "scan_chains.txt", chains, args.level == "top")

    # Build the shift testbench on the netlist
    bench = f"{design}_scan_tb"
    sources = cell_models(work) + files + [ROOT / "tb/scan_shift_checker.sv", ROOT / f"tb/{bench}.sv"]
    objects = work / "obj"
    say(f"building {bench} with Verilator")
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps",
         "--top-module", bench, "--Mdir", str(objects), "-j", os.environ.get("CHECK_JOBS", "3"), "-CFLAGS", "-O1"] + [str(path) for path in sources],
        work / "build.log")

    # Shift every chain
    say("shifting")
    plusargs = [f"+length{index}={len(flops)}" for index, (_, _, flops) in enumerate(chains)]
    log = work / "shift.log"
    with open(log, "w") as handle:
        process = subprocess.Popen([str(objects / f"V{bench}")] + plusargs, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, cwd=ROOT)
        verdict = None
        for line in process.stdout:
            handle.write(line)
            if line.startswith("scan_shift:"):
                print(line, end="", flush=True)
            if line.strip() in ("SCAN PASS", "SCAN FAIL"):
                verdict = line.strip()
        process.wait()
    if verdict != "SCAN PASS" or process.returncode != 0:
        fail(f"{verdict or 'no verdict'} on {len(chains)} chains, see {log}")
    say(f"{len(chains)} chains of {design} shift through at their traced lengths")
    say("PASS")


if __name__ == "__main__":
    main()
