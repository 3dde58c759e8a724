#!/usr/bin/env python3
# Idle power against full load

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys
import time

import check_flat_timing

ROOT = pathlib.Path(__file__).resolve().parent.parent
PDK = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SRAM_MODELS = PDK / "sg13g2_sram/verilog"
PERIOD_NS = 8.695
LIMIT = 0.15
RESULTS = {
    "tmb_top": ROOT / "build/top/results/ihp-sg13g2/tmb_top/base",
    "tmb_part": ROOT / "build/part/results/ihp-sg13g2/tmb_part/base",
}


def say(text):
    print(f"check_power: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


def verilate(name, sources, work, extra):
    """Build the wrapper with Verilator unless the binary is newer than every source."""
    objects = work / name
    binary = objects / "Vtmb_power_tb"
    if binary.exists() and all(path.stat().st_mtime < binary.stat().st_mtime for path in sources):
        say(f"{name} model is up to date")
        return binary
    say(f"building the {name} model with Verilator")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--timescale", "1ns/1ps", "--top-module", "tmb_power_tb", "--Mdir", str(objects), "-j", "3",
               "--output-split", "20000", "-CFLAGS", "-O1"] + extra + [str(path) for path in sources]
    with open(work / f"{name}_build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        fail(f"Verilator failed on the {name} model, see {work / f'{name}_build.log'}")
    return binary


def simulate(binary, plusargs, log):
    with open(log, "w") as handle:
        subprocess.run([str(binary)] + plusargs + [f"+period_ns={PERIOD_NS}"], stdout=handle,
                       stderr=subprocess.STDOUT, cwd=ROOT)
    return log.read_text()


def markers(text):
    """Lines of the bench and the wrapper that place the phases in time."""
    return [line for line in text.splitlines() if re.match(r"^\[\d+\] (idle|frame)", line) or line.startswith("power: symbol")]


def windows(idle_text, workload_text):
    """Power windows in ns from the RTL runs: IDLE and SOUND of the idle run, sounding of the workload."""
    found = {phase: int(cycle) for cycle, phase in re.findall(r"^\[(\d+)\] idle: (IDLE|SOUND)", idle_text, re.M)}
    symbols = [int(time) / 1000 for time in re.findall(r"^power: symbol start at (\d+)", workload_text, re.M)]
    if "IDLE" not in found or "SOUND" not in found or len(symbols) < 24:
        fail("the RTL runs did not show the idle phases and a whole sounding frame")

    # Leave 200 cycles after each phase starts, and stop before the next AHB access ends it
    idle = (found["IDLE"] + 200, found["SOUND"] - 200)
    sound = (found["SOUND"] + 200, found["SOUND"] + 19800)
    full = (symbols[0] + 200 * PERIOD_NS, symbols[23] + 256 * PERIOD_NS)
    return {
        "idle": ("test=idle", idle[0] * PERIOD_NS, idle[1] * PERIOD_NS),
        "sound": ("test=idle", sound[0] * PERIOD_NS, sound[1] * PERIOD_NS),
        "full": ("test=workload", full[0], full[1]),
    }


def gate_run(binary, name, run, work):
    test, start, stop = run
    saif = work / f"{name}.saif"
    log = work / f"gate_{name}.log"
    text = simulate(binary, [f"+{test}", f"+dump_from_ns={start:.3f}", f"+dump_to_ns={stop:.3f}", f"+dump_file={saif}"], log)
    say(f"{name}: netlist run to {stop / 1000:.1f} us done")
    if saif.exists():
        window_saif(saif, start, stop)
    return text, saif


def window_saif(saif, start, stop):
    """Give the SAIF the window's duration.

    Verilator counts toggles from $dumpvars on, but writes the whole run as DURATION and books the
    time before the window as T0, which would dilute every toggle rate.
    """
    duration = round((stop - start) * 1000)
    entry = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)")

    def rebook(found):
        high, floating, unknown = (int(value) for value in found.groups()[1:])
        low = max(duration - high - floating - unknown, 0)
        return f"(T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown})"

    text = re.sub(r"\(DURATION \d+\)", f"(DURATION {duration})", saif.read_text(), count=1)
    saif.write_text(entry.sub(rebook, text))


def power_session(name, saif, netlists, spefs, work):
    script = work / f"power_{name}.tcl"
    lines = [f"read_liberty {FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    lines += [f"read_liberty {PDK}/sg13g2_sram/lib/{memory}_typ_1p20V_25C.lib"
              for memory in ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist")]
    lines += [f"read_verilog {netlists['tmb_part']}", f"read_verilog {netlists['tmb_top']}", "link_design tmb_top"]
    lines += [f"read_spef {spefs['tmb_top']}"]
    lines += [f"read_spef -path u_part{index} {spefs['tmb_part']}" for index in range(4)]
    lines += ["set ::clock_tree_built 1", f"read_sdc {ROOT / 'constraints/tmb_top_func.sdc'}",
              "set_propagated_clock [all_clocks]",
              f"read_saif -scope tmb_power_tb/bench/dut {saif}",
              "report_activity_annotation",
              "report_power -digits 6"]
    script.write_text("\n".join(lines) + "\n")
    log = work / f"power_{name}.log"
    with open(log, "w") as handle:
        subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)], stdout=handle,
                       stderr=subprocess.STDOUT, cwd=ROOT)
    text = log.read_text()
    groups = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        found = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if found:
            groups[group] = float(found.group(4))
    annotated = re.search(r"^\s*Annotated\s+(\d+)\s+([\d.]+)%", text, re.M)
    return groups, annotated.group(2) if annotated else "?", log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build/checks/power"))
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Collect the final netlists and typical parasitics
    netlists = {}
    spefs = {}
    for name, results in RESULTS.items():
        netlist, corners, origin = check_flat_timing.level_views(name, results)
        if not netlist.exists() or not corners["typ_1p20V_25C"].exists():
            fail(f"{name}: missing {netlist} or {corners['typ_1p20V_25C']}")
        written = time.strftime("%Y-%m-%d %H:%M", time.localtime(netlist.stat().st_mtime))
        say(f"{name} from {origin}, netlist written {written}")
        netlists[name], corners = check_flat_timing.snapshot(name, netlist, {"typ_1p20V_25C": corners["typ_1p20V_25C"]}, work)
        spefs[name] = corners["typ_1p20V_25C"]

    # Build the RTL and netlist models of the bench
    design = json.loads((ROOT / "designs/tmb_top.json").read_text())
    memories = [SRAM_MODELS / f"{name}.v" for name in design["macros"] if name.startswith("RM_")]
    memories += [SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                 SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    bench = [ROOT / "tb/tmb_tb.sv", ROOT / "tb/tmb_power_tb.sv"]
    cells = work / "cells.v"
    if not cells.exists():
        liberty = FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
        subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
                       check=True, cwd=ROOT)
    rtl = verilate("rtl", [ROOT / name for name in design["files"]] + memories + [ROOT / "tb/sg13g2_slgcp_1.sv"] + bench,
                   work, [])
    # Trace the design alone, because Verilator 5.046 stops on the bench's tasks when it traces them
    # beside a netlist (V3Localize, AstVarRef not under function).
    config = work / "trace.vlt"
    config.write_text('`verilator_config\ntracing_off -file "*/tb/*"\n')
    gate = verilate("gate", [config, cells] + memories + [ROOT / "tb/sg13g2_slgcp_1.sv", netlists["tmb_part"],
                    netlists["tmb_top"]] + bench, work,
                    ["--trace-saif", "--trace-underscore", "--output-split-cfuncs", "2000", "--output-split-ctrace", "2000"])

    # Place the windows from the RTL runs
    idle_text = simulate(rtl, ["+test=idle"], work / "rtl_idle.log")
    workload_text = simulate(rtl, ["+test=workload"], work / "rtl_workload.log")
    runs = windows(idle_text, workload_text)
    for name, (test, start, stop) in runs.items():
        say(f"{name}: {test} from {start / 1000:.1f} to {stop / 1000:.1f} us")

    # Dump each window from the netlist, and hold its phases to the RTL's
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        gates = dict(zip(runs, pool.map(lambda name: gate_run(gate, name, runs[name], work), runs)))
    for name, (text, saif) in gates.items():
        reference = markers(idle_text if runs[name][0] == "test=idle" else workload_text)
        seen = markers(text)
        if not saif.exists() or "power: window closed" not in text:
            fail(f"{name}: the netlist run wrote no activity, see {work / f'gate_{name}.log'}")
        if seen != reference[:len(seen)] or not seen:
            fail(f"{name}: the netlist run left the RTL's cycle counts, see {work / f'gate_{name}.log'}")
        if "BENCH FAIL" in text:
            fail(f"{name}: the bench failed on the netlist, see {work / f'gate_{name}.log'}")

    # Report power at the typical corner
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        powers = dict(zip(runs, pool.map(lambda name: power_session(name, gates[name][1], netlists, spefs, work), runs)))
    cell_power = {}
    for name, (groups, annotated, log) in powers.items():
        if "Total" not in groups:
            fail(f"{name}: no power report, see {log}")
        cell_power[name] = groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0)
        say(f"{name}: standard cells {cell_power[name] * 1e3:.3f} mW (sequential {groups['Sequential'] * 1e3:.3f}, "
            f"combinational {groups['Combinational'] * 1e3:.3f}, clock {groups['Clock'] * 1e3:.3f}), "
            f"memories {groups.get('Macro', 0.0) * 1e3:.3f} mW, {annotated}% of pins annotated")

    # Judge the ratios
    failed = False
    for name in ("idle", "sound"):
        ratio = cell_power[name] / cell_power["full"]
        verdict = "ok" if ratio <= LIMIT else "over"
        failed |= verdict != "ok"
        say(f"{name} / full = {ratio * 100:.1f}% (limit {LIMIT * 100:.0f}%) {verdict}")
    say("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
