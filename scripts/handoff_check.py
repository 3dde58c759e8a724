#!/usr/bin/env python3
# Hand-off views checked against sign-off

import argparse
import concurrent.futures
import csv
import os
import pathlib
import re
import subprocess
import sys

from handoff import CORNERS, ROOT, Level, match_signoff, sha256, show

MODES = ["func", "shift"]
MEMORIES = {"RM_IHPSG13_2P_512x32_c2_bm_bist": 4, "RM_IHPSG13_1P_512x32_c2_bm_bist": 1}
PARTITIONS = 4
TOLERANCE = 0.02
FLOOR_NS = 0.001
LEVEL_RESULT = re.compile(r"^handoff_timing: (\S+) (\S+) (\S+) setup WNS (\S+) hold WNS (\S+)$", re.M)
FLAT_RESULT = re.compile(r"^flat_timing: \S+ \S+ setup WNS (\S+) TNS \S+ hold WNS (\S+) TNS", re.M)
FLAT_PORTS = re.compile(r"^flat_timing: \S+ \S+ ports included setup WNS (\S+) hold WNS (\S+)$", re.M)
PARTLY = re.compile(r"^Found (\d+) partially unannotated drivers", re.M)
UNKNOWN = re.compile(r"^\[WARNING STA-\d+\] .*\.spef line \d+, .* not found", re.M)
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency", "set_clock_transition",
    "set_propagated_clock", "set_clock_groups", "set_timing_derate", "set_case_analysis", "set_driving_cell",
    "set_input_transition", "set_load", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_disable_timing", "set_clock_sense", "set_sense", "set_logic_zero", "set_logic_one", "set_operating_conditions",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells",
               "all_inputs", "all_outputs", "all_clocks"}


def say(text):
    print(f"check_handoff: {text}", flush=True)


def expected_files(part, top):
    names = []
    for design in (part.design, top.design):
        names += [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}_physical.v"]
        names += [f"{design}_{corner}.spef" for corner in CORNERS.values()]
        names += [f"{design}_{mode}_{role}.sdc" for mode in MODES for role in CORNERS]
    names += [f"{part.design}_{role}.lib" for role in CORNERS]
    return names


def check_manifest(handoff, names):
    """Every view listed once, present, and of the size and digest listed"""
    manifest = handoff / "manifest.csv"
    if not manifest.exists():
        return [f"no {show(manifest)}"]
    rows = {row["file"]: row for row in csv.DictReader(open(manifest))}
    problems = []
    for name in names:
        path = handoff / name
        if name not in rows:
            problems.append(f"{name} is not in the manifest")
        elif not path.exists():
            problems.append(f"{name} is listed but missing")
        elif int(rows[name]["bytes"]) != path.stat().st_size or rows[name]["sha256"] != sha256(path):
            problems.append(f"{name} differs from its manifest row")
    say(f"manifest: {len(rows)} rows, {len(names)} views expected, {len(problems)} problems")
    return problems


def plain_problems(path):
    """SDC commands and object queries only: no Tcl command, procedure, variable or helper"""
    path = pathlib.Path(path)
    problems = []
    commands = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        where = f"{path.name} line {number}"
        outside = re.sub(r"\{[^{}]*\}", "{}", text)
        command = text.split()[0]
        if command not in SDC_COMMANDS:
            problems.append(f"{where}: {command} is not an SDC command")
        if "$" in outside:
            problems.append(f"{where}: reads a Tcl variable")
        for called in re.findall(r"\[\s*([^\s\]]+)", outside):
            if called not in SDC_QUERIES:
                problems.append(f"{where}: calls {called}")
        if ";" in outside or outside.endswith("\\"):
            problems.append(f"{where}: more than one command on the line")
        commands += 1
    if not commands:
        problems.append(f"{path.name}: no SDC commands")
    say(f"plain SDC: {path.name}, {commands} commands, {len(problems)} problems")
    return problems


def instances(path):
    """Instance name to master of a netlist from write_verilog"""
    found = {}
    for master, name in re.findall(r"^ (\S+) (\S+) \(", pathlib.Path(path).read_text(), re.M):
        found[name] = master
    return found


def check_netlists(handoff, design):
    """The logic netlist is the full one without the physical-only cells"""
    logic = instances(handoff / f"{design}.v")
    full = instances(handoff / f"{design}_physical.v")
    changed = [name for name, master in logic.items() if full.get(name) != master]
    extra = {master for name, master in full.items() if name not in logic}
    foreign = [master for master in extra if not re.match(r"sg13g2_(fill|decap|antenna|tap)", master)]
    say(f"netlists: {design} has {len(logic)} logic and {len(full)} placed instances, "
        f"the difference of masters {' '.join(sorted(extra)) or 'none'}")
    problems = [f"{design}.v: {name} is not in {design}_physical.v as the same master" for name in changed[:5]]
    problems += [f"{design}_physical.v: {master} is left out of {design}.v" for master in foreign]
    return problems


def run(command, log, environment):
    with open(log, "w") as handle:
        subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env={**os.environ, **environment}, cwd=ROOT)
    return log.read_text()


def sdc_name(design, mode, corner):
    return f"{design}_{mode}_{next(role for role, name in CORNERS.items() if name == corner)}.sdc"


def level_session(level, mode, corner, handoff, work):
    environment = {"HANDOFF_LEVEL": level, "HANDOFF_MODE": mode, "HANDOFF_CORNER": corner, "HANDOFF_DIR": str(handoff),
                   "HANDOFF_SDC": str(handoff / sdc_name(level, mode, corner))}
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(ROOT / "scripts/handoff_timing.tcl")]
    text = run(command, work / f"{level}_{mode}_{corner}.log", environment)
    found = LEVEL_RESULT.search(text)
    return (float(found.group(4)), float(found.group(5))) if found else None, text


def flat_session(part, top, mode, corner, handoff, work):
    environment = {"FLAT_CORNER": corner, "FLAT_MODE": mode,
                   "FLAT_TOP_NETLIST": str(handoff / f"{top}_physical.v"),
                   "FLAT_PART_NETLIST": str(handoff / f"{part}_physical.v"),
                   "FLAT_TOP_SPEF": str(handoff / f"{top}_{corner}.spef"),
                   "FLAT_PART_SPEF": str(handoff / f"{part}_{corner}.spef"),
                   "FLAT_SDC": str(handoff / sdc_name(top, mode, corner))}
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts/flat_timing.tcl")]
    text = run(command, work / f"flat_{mode}_{corner}.log", environment)
    inside, ports = FLAT_RESULT.search(text), FLAT_PORTS.search(text)
    if not inside or not ports:
        return None, text
    return tuple(float(value) for value in (*ports.groups(), *inside.groups())), text


def annotation(text):
    """Drivers whose nets the SPEF reaches only in part, and SPEF names the netlist lacks"""
    partly = [int(count) for count in PARTLY.findall(text)]
    return (max(partly) if partly else None), len(UNKNOWN.findall(text))


def within(handoff, signoff):
    """Within 2% of the sign-off figure, or 1 ps where 2% of a slack near zero is less"""
    return abs(handoff - signoff) <= max(TOLERANCE * abs(signoff), FLOOR_NS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--handoff", default=str(ROOT / "build/handoff"))
    parser.add_argument("--work", default=str(ROOT / "build/checks/handoff"))
    parser.add_argument("--part-config", default="signoff/tmb_part.toml")
    parser.add_argument("--top-config", default="signoff/tmb_top.toml")
    parser.add_argument("--part-define", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--top-define", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--plain", nargs="+", metavar="SDC", help="only check that these files are plain SDC")
    args = parser.parse_args()
    if args.plain:
        problems = [problem for path in args.plain for problem in plain_problems(path)]
        for problem in problems:
            say(problem)
        say("FAIL" if problems else "PASS")
        sys.exit(1 if problems else 0)
    build = pathlib.Path(args.build).resolve()
    handoff = pathlib.Path(args.handoff).resolve()
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    jobs = max(1, min(args.jobs, 4))
    part = Level(args.part_config, dict(item.split("=", 1) for item in args.part_define), build)
    top = Level(args.top_config, dict(item.split("=", 1) for item in args.top_define), build)

    # Check the manifest, the plain constraints and the sign-off runs to compare with
    names = expected_files(part, top)
    problems = check_manifest(handoff, names)
    for name in names:
        if name.endswith(".sdc") and (handoff / name).exists():
            problems += plain_problems(handoff / name)
    for level in (part, top):
        reason = match_signoff(level)
        if reason:
            problems.append(f"{level.name}: {reason}, so there is nothing to compare with")
    if problems:
        for problem in problems:
            say(problem)
        say("FAIL")
        sys.exit(1)
    for design in (part.design, top.design):
        problems += check_netlists(handoff, design)

    # Time each level from its views, and the top flat, every mode at every corner
    runs = [(mode, corner) for corner in CORNERS.values() for mode in MODES]
    say(f"{3 * len(runs)} timing sessions, {jobs} at a time, logs in {show(work)}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        levels = {(level.design, mode, corner): pool.submit(level_session, level.design, mode, corner, handoff, work)
                  for level in (part, top) for mode, corner in runs}
        flats = {(mode, corner): pool.submit(flat_session, part.design, top.design, mode, corner, handoff, work)
                 for mode, corner in runs}
        levels = {key: future.result() for key, future in levels.items()}
        flats = {key: future.result() for key, future in flats.items()}

    # Compare each level with its sign-off figures
    say(f"{'level':8} {'mode':5} {'corner':16} {'setup':>9} {'sign-off':>9} {'ps':>6} {'hold':>9} {'sign-off':>9} {'ps':>6}")
    for (design, mode, corner), (result, text) in levels.items():
        level = part if design == part.design else top
        partly, unknown = annotation(text)
        if result is None or partly is None:
            problems.append(f"{design} {mode} {corner}: no result, see {show(work)}/{design}_{mode}_{corner}.log")
            continue
        if partly or unknown:
            problems.append(f"{design} {mode} {corner}: {partly} drivers partly annotated, {unknown} SPEF names unknown")
        figures = level.report["figures"]
        setup = figures.get(f"setup_slack_{mode}_{corner}_ns")
        hold = figures.get(f"hold_slack_{mode}_{corner}_ns")
        if setup is None or hold is None:
            problems.append(f"{design} {mode} {corner}: sign-off reports no slack to compare with")
            continue
        verdict = "ok" if within(result[0], setup) and within(result[1], hold) else "differs"
        if verdict != "ok":
            problems.append(f"{design} {mode} {corner}: slack beyond {TOLERANCE:.0%} of sign-off")
        say(f"{design:8} {mode:5} {corner:16} {result[0]:9.4f} {setup:9.4f} {1000 * (result[0] - setup):6.1f}"
            f" {result[1]:9.4f} {hold:9.4f} {1000 * (result[1] - hold):6.1f}  {verdict}")

    # Show the flat figures beside both sign-offs
    # The flat session times the paths across the partition boundary, which neither level's
    # sign-off sees. Its port budgets count from the top's reference pins in the hand-off SDC.
    # Its slack is reported, and only a missing or partly annotated session fails here, because
    # check-flat-timing judges the figures.
    say(f"{'flat':5} {'corner':16} {'setup':>9} {'hold':>9} {'inside':>9} {'hold':>9}   "
        f"{'top setup':>9} {'hold':>9} {'part setup':>10} {'hold':>9}")
    for (mode, corner), (result, text) in flats.items():
        partly, unknown = annotation(text)
        if result is None or partly is None:
            problems.append(f"flat {mode} {corner}: no result, see {show(work)}/flat_{mode}_{corner}.log")
            continue
        if partly or unknown:
            problems.append(f"flat {mode} {corner}: {partly} drivers partly annotated, {unknown} SPEF names unknown")
        top_figures, part_figures = top.report["figures"], part.report["figures"]
        say(f"{mode:5} {corner:16} {result[0]:9.3f} {result[1]:9.3f} {result[2]:9.3f} {result[3]:9.3f}   "
            f"{top_figures[f'setup_slack_{mode}_{corner}_ns']:9.3f} {top_figures[f'hold_slack_{mode}_{corner}_ns']:9.3f} "
            f"{part_figures[f'setup_slack_{mode}_{corner}_ns']:10.3f} {part_figures[f'hold_slack_{mode}_{corner}_ns']:9.3f}")

    # Count partitions and memories in both GDS
    memories = [f"--cell={name}={count}" for name, count in MEMORIES.items()]
    in_top = [f"--cell={name}={count * PARTITIONS}" for name, count in MEMORIES.items()]
    python = os.environ.get("PYTHON_EXE", "python3")
    for design, cells, lefs in ((part.design, memories, [part.design]),
                                (top.design, [f"--cell={part.design}={PARTITIONS}", *in_top], [top.design, part.design])):
        command = [python, str(ROOT / "scripts/handoff_gds.py"), "--gds", str(handoff / f"{design}.gds"), "--top", design,
                   *cells, *[f"--lef={handoff / f'{name}.lef'}" for name in lefs]]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        print(result.stdout, end="", flush=True)
        if result.returncode:
            problems.append(f"{design}.gds: partitions or memories missing")

    for problem in problems:
        say(problem)
    say("FAIL" if problems else "PASS")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
