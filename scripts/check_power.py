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
# Share of register outputs and input ports that may go without activity
UNANNOTATED_LIMIT = 0.01
SCOPE = "tmb_power_tb/bench/dut"
RESULTS = {
    "tmb_top": ROOT / "build/top/results/ihp-sg13g2/tmb_top/base",
    "tmb_part": ROOT / "build/part/results/ihp-sg13g2/tmb_part/base",
}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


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
    if result.returncode != 0 or not binary.exists():
        fail(f"Verilator failed on the {name} model, see {work / f'{name}_build.log'}")
    return binary


def write_config(path, text):
    # Keep the old file when nothing changed, so that its date does not force a rebuild
    if not path.exists() or path.read_text() != text:
        path.write_text(text)
    return path


def instance_line(path, pattern):
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if re.match(pattern, line):
            return number
    fail(f"no instance line matching {pattern} in {path}")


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


def dump(binary, model, name, run, work):
    test, start, stop = run
    saif = work / (f"{name}.saif" if model == "gate" else f"rtl_{name}.saif")
    log = work / (f"gate_{name}.log" if model == "gate" else f"rtl_dump_{name}.log")
    saif.unlink(missing_ok=True)
    text = simulate(binary, [f"+{test}", f"+dump_from_ns={start:.3f}", f"+dump_to_ns={stop:.3f}", f"+dump_file={saif}"], log)
    say(f"{name}: {model} run to {stop / 1000:.1f} us done")
    if saif.exists():
        window_saif(saif, start, stop)
    return text, saif, log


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


def check_run(name, model, text, reference, saif, log):
    seen = markers(text)
    if not saif.exists() or "power: window closed" not in text:
        fail(f"{name}: the {model} run wrote no activity, see {log}")
    if seen != reference[:len(seen)] or not seen:
        fail(f"{name}: the {model} run left the RTL's cycle counts, see {log}")
    if "BENCH FAIL" in text:
        fail(f"{name}: the bench failed on the {model} model, see {log}")


def saif_duration(name, saif):
    if not saif.exists():
        fail(f"{name}: missing {saif}")
    with open(saif) as handle:
        for _, line in zip(range(50), handle):
            found = re.match(r"\s*\(DURATION (\d+)\)", line)
            if found:
                return int(found.group(1))
    fail(f"{name}: no DURATION in {saif}")


def rtl_activity(saif, table):
    """Write the design's RTL activity as name, density per ns and duty, one signal a line."""
    entry = re.compile(r"^\((\S+) \(T0 \d+\) \(T1 (\d+)\) .*\(TC (\d+)\)\)$")
    prefix = SCOPE.split("/")
    scope = []
    duration = None
    rows = []
    for line in saif.read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("(DURATION"):
            duration = int(stripped[len("(DURATION"):].strip(" )"))
        elif stripped.startswith("(INSTANCE"):
            scope.append(stripped.split(None, 1)[1].replace("\\", ""))
        elif stripped == "(NET":
            scope.append(None)
        elif stripped == ")":
            if scope:
                scope.pop()
        elif scope[:len(prefix)] == prefix and scope[-1] is None:
            found = entry.match(stripped)
            if found:
                name = ".".join(scope[len(prefix):-1] + [found.group(1).replace("\\", "")])
                rows.append((name, int(found.group(2)), int(found.group(3))))
    if not duration or not rows:
        fail(f"{saif} holds no activity under {SCOPE}")
    with open(table, "w") as handle:
        for name, high, toggles in rows:
            handle.write(f"{name} {toggles / (duration / 1000):.6g} {high / duration:.6f}\n")
    return len(rows)


def power_session(name, saif, table, netlists, spefs, work):
    script = work / f"power_{name}.tcl"
    lines = [f"read_liberty {FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    lines += [f"read_liberty {PDK}/sg13g2_sram/lib/{memory}_typ_1p20V_25C.lib"
              for memory in ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist")]
    lines += [f"read_verilog {netlists['tmb_part']}", f"read_verilog {netlists['tmb_top']}", "link_design tmb_top"]
    lines += [f"read_spef {spefs['tmb_top']}"]
    lines += [f"read_spef -path u_part{index} {spefs['tmb_part']}" for index in range(4)]
    lines += ["set ::clock_tree_built 1", f"read_sdc {ROOT / 'constraints/tmb_top_func.sdc'}",
              "set_propagated_clock [all_clocks]",
              f"read_saif -scope {SCOPE} {saif}"]
    lines += [TOP_ACTIVITY.format(table=table, unmapped=work / f"unmapped_{name}.txt",
                                  inactive=work / f"inactive_{name}.txt")]
    lines += ["report_activity_annotation",
              f"report_activity_annotation -report_unannotated > {work / f'unannotated_{name}.txt'}",
              "report_power -digits 6"]
    script.write_text("\n".join(lines) + "\n")
    log = work / f"power_{name}.log"
    with open(log, "w") as handle:
        subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)], stdout=handle,
                       stderr=subprocess.STDOUT, cwd=ROOT)
    return log


# The top is not in the netlist SAIF, because Verilator inlines the single tmb_top into the bench and
# the bench is not traced there. Its registers keep their RTL names on the Q net or in the cell name, so
# their outputs and the input ports take the RTL activity of the same window. Recoded state bits stay
# unmapped and are counted.
TOP_ACTIVITY = r"""
# Load the RTL activity
set rtl [dict create]
set handle [open {table}]
while {{[gets $handle line] >= 0}} {{
  lassign [split $line " "] signal density duty
  dict set rtl $signal [list $density $duty]
}}
close $handle

# Set the top's register outputs
set unmapped [open {unmapped} w]
set clock_ports {{}}
foreach clock [all_clocks] {{
  foreach source [get_property $clock sources] {{
    lappend clock_ports [get_full_name $source]
  }}
}}
set registers 0
set by_net 0
set by_cell 0
set register_pins {{}}
foreach cell [all_registers -cells -edge_triggered] {{
  if {{![string match sg13g2_* [get_property $cell ref_name]]}} {{
    continue
  }}
  set cell_name [get_full_name $cell]
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction==output"] {{
    lappend register_pins $pin
    if {{[string first / $cell_name] >= 0}} {{
      continue
    }}
    incr registers
    set candidates {{}}
    set net [get_nets -quiet -of_objects $pin]
    if {{$net ne ""}} {{
      lappend candidates [string map {{\\ ""}} [get_full_name $net]]
    }}
    lappend candidates [lindex [split [string map {{\\ ""}} $cell_name] "\$"] 0]
    set found ""
    foreach candidate $candidates {{
      if {{[dict exists $rtl $candidate]}} {{
        set found $candidate
        break
      }}
    }}
    if {{$found eq ""}} {{
      puts $unmapped "register [get_full_name $pin] $candidates"
      continue
    }}
    lassign [dict get $rtl $found] density duty
    if {{$found eq [lindex $candidates 0] && $net ne ""}} {{
      incr by_net
    }} else {{
      incr by_cell
      # Flip the duty of a register that resets to 1, because synthesis builds it from a
      # reset-to-0 cell between two inverters
      if {{[regexp {{\$_DFFE?_[PN][PN]1}} $cell_name]}} {{
        set duty [expr {{1.0 - $duty}}]
      }}
    }}
    set_power_activity -pins $pin -density $density -duty $duty
  }}
}}

# Set the input ports
set ports 0
set ports_mapped 0
set input_ports {{}}
foreach port [all_inputs] {{
  set port_name [get_full_name $port]
  if {{$port_name in $clock_ports}} {{
    continue
  }}
  lappend input_ports $port
  incr ports
  set key [string map {{\\ ""}} $port_name]
  if {{![dict exists $rtl $key]}} {{
    puts $unmapped "port $port_name"
    continue
  }}
  lassign [dict get $rtl $key] density duty
  set_power_activity -input_ports $port -density $density -duty $duty
  incr ports_mapped
}}
close $unmapped
puts "top registers: [expr {{$by_net + $by_cell}}] of $registers outputs from the RTL SAIF ($by_net by net, $by_cell by cell name)"
puts "top input ports: $ports_mapped of $ports from the RTL SAIF"

# Count register outputs and input ports left without activity
set inactive [open {inactive} w]
set judged 0
set without 0
foreach object [concat $register_pins $input_ports] {{
  incr judged
  set origin [lindex [get_property $object activity] 2]
  if {{$origin ni {{saif user}}}} {{
    incr without
    puts $inactive "[get_full_name $object] $origin"
  }}
}}
close $inactive
puts "register outputs and input ports: $without of $judged without activity"
"""


def read_report(name, log):
    """Power groups and annotation counts of one session; every section must be there."""
    if not log.exists():
        fail(f"{name}: no power log {log}")
    text = log.read_text()
    groups = {}
    for group in GROUPS:
        found = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not found:
            fail(f"{name}: no {group} line in {log}")
        groups[group] = float(found.group(4))
    sections = {
        "netlist": r"^saif\s+(\d+)$",
        "propagated": r"^unannotated\s+(\d+)$",
        "registers": r"^top registers: (\d+) of (\d+) outputs from the RTL SAIF \((\d+) by net, (\d+) by cell",
        "ports": r"^top input ports: (\d+) of (\d+) from",
        "without": r"^register outputs and input ports: (\d+) of (\d+) without",
    }
    counts = {}
    for section, pattern in sections.items():
        found = re.search(pattern, text, re.M)
        if not found:
            fail(f"{name}: no {section} count in {log}")
        counts[section] = tuple(int(value) for value in found.groups())

    # OpenSTA leaves out the row of user activity when nothing was set
    found = re.search(r"^(?:input|user)\s+(\d+)$", text, re.M)
    counts["rtl"] = (int(found.group(1)) if found else 0,)
    return groups, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build/checks/power"))
    parser.add_argument("--reuse-saif", action="store_true",
                        help="skip the builds and runs and report power from the SAIF files in the work folder")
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

    names = ("idle", "sound", "full")
    if args.reuse_saif:
        say(f"reusing the SAIF files in {work}")
    else:
        simulate_windows(netlists, work)
    saifs = {}
    for name in names:
        saifs[name] = (work / f"{name}.saif", work / f"rtl_{name}.saif")
        durations = [saif_duration(name, saif) for saif in saifs[name]]
        if durations[0] != durations[1]:
            fail(f"{name}: the netlist and RTL SAIF files cover different windows ({durations[0]} and {durations[1]} ps)")

    # Tabulate the RTL activity of the design
    tables = {}
    for name in names:
        tables[name] = work / f"rtl_activity_{name}.txt"
        count = rtl_activity(saifs[name][1], tables[name])
        say(f"{name}: {count} RTL signals under {SCOPE}")

    # Report power at the typical corner
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        logs = dict(zip(names, pool.map(
            lambda name: power_session(name, saifs[name][0], tables[name], netlists, spefs, work), names)))
    cell_power = {}
    sparse = []
    for name in names:
        groups, counts = read_report(name, logs[name])
        cell_power[name] = groups["Total"] - groups["Macro"] - groups["Pad"]
        say(f"{name}: standard cells {cell_power[name] * 1e3:.3f} mW (sequential {groups['Sequential'] * 1e3:.3f}, "
            f"combinational {groups['Combinational'] * 1e3:.3f}, clock {groups['Clock'] * 1e3:.3f}), "
            f"memories {groups['Macro'] * 1e3:.3f} mW")
        say(f"{name}: pins from the netlist SAIF {counts['netlist'][0]}, from the RTL SAIF {counts['rtl'][0]}, "
            f"propagated {counts['propagated'][0]}")
        say(f"{name}: top registers {counts['registers'][0]} of {counts['registers'][1]} mapped to the RTL "
            f"({counts['registers'][2]} by Q net, {counts['registers'][3]} by cell name), input ports "
            f"{counts['ports'][0]} of {counts['ports'][1]}, see {work / f'unmapped_{name}.txt'}")
        without, judged = counts["without"]
        say(f"{name}: {without} of {judged} register outputs and input ports without activity")
        if not judged or without / judged > UNANNOTATED_LIMIT:
            sparse.append(name)

    # Refuse figures built on propagated register and port activity
    if sparse:
        fail(f"{', '.join(sparse)}: more than {UNANNOTATED_LIMIT * 100:.0f}% of register outputs and input ports "
             f"have no activity, see {work}/inactive_<window>.txt")

    # Judge the ratios
    failed = False
    for name in ("idle", "sound"):
        ratio = cell_power[name] / cell_power["full"]
        verdict = "ok" if ratio <= LIMIT else "over"
        failed |= verdict != "ok"
        say(f"{name} / full = {ratio * 100:.1f}% (limit {LIMIT * 100:.0f}%) {verdict}")
    say("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


def simulate_windows(netlists, work):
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

    # Trace the RTL design with its top. Verilator inlines the single tmb_top into the bench and
    # drops every inlined signal whose instance line has tracing off, so the two instance lines
    # above the design stay traced.
    bench_line = instance_line(ROOT / "tb/tmb_power_tb.sv", r"^\s*tmb_tb\s+bench\b")
    dut_line = instance_line(ROOT / "tb/tmb_tb.sv", r"^\s*tmb_top\s+dut\b")
    rtl_config = write_config(work / "rtl_trace.vlt",
                              '`verilator_config\ntracing_off -file "*/tb/*"\n'
                              f'tracing_on -file "*/tb/tmb_power_tb.sv" -lines {bench_line}\n'
                              f'tracing_on -file "*/tb/tmb_tb.sv" -lines {dut_line}\n'
                              'tracing_on -file "*/tb/sg13g2_slgcp_1.sv"\n')
    rtl = verilate("rtl", [rtl_config] + [ROOT / name for name in design["files"]] + memories
                   + [ROOT / "tb/sg13g2_slgcp_1.sv", ROOT / "tb/sg13g2_dfrbp_1.sv"] + bench, work,
                   ["--trace-saif", "--trace-underscore"])

    # Trace only the partitions in the netlist, because Verilator 5.046 stops on the bench's tasks
    # when it traces them beside a netlist (V3Localize, AstVarRef not under function)
    config = write_config(work / "trace.vlt", '`verilator_config\ntracing_off -file "*/tb/*"\n')
    gate = verilate("gate", [config, cells] + memories + [ROOT / "tb/sg13g2_slgcp_1.sv", netlists["tmb_part"],
                    netlists["tmb_top"]] + bench, work,
                    ["--trace-saif", "--trace-underscore", "--output-split-cfuncs", "2000", "--output-split-ctrace", "2000"])

    # Place the windows from the RTL runs
    idle_text = simulate(rtl, ["+test=idle"], work / "rtl_idle.log")
    workload_text = simulate(rtl, ["+test=workload"], work / "rtl_workload.log")
    runs = windows(idle_text, workload_text)
    for name, (test, start, stop) in runs.items():
        say(f"{name}: {test} from {start / 1000:.1f} to {stop / 1000:.1f} us")

    # Dump each window from both models, and hold the netlist's phases to the RTL's
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        dumps = {(model, name): pool.submit(dump, binary, model, name, runs[name], work)
                 for model, binary in (("rtl", rtl), ("gate", gate)) for name in runs}
        for (model, name), job in dumps.items():
            text, saif, log = job.result()
            reference = markers(idle_text if runs[name][0] == "test=idle" else workload_text)
            check_run(name, model, text, reference, saif, log)


if __name__ == "__main__":
    main()
