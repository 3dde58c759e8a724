#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "shift"]
RESULT = re.compile(r"^flat_timing: (\S+) (\S+) setup WNS (\S+) TNS (\S+) hold WNS (\S+) TNS (\S+) endpoints", re.M)
WITH_PORTS = re.compile(r"^flat_timing: \S+ \S+ ports included setup WNS (\S+) hold WNS (\S+)$", re.M)


def say(text):
    print(f"check_flat_timing: {text}", flush=True)


def level_views(name, results):
    """Netlist and SPEF of a level: sign-off's export after a full run, else the flow's own."""
    signoff = ROOT / "build/signoff" / name
    netlist = signoff / "layout/final.v"
    spefs = {corner: signoff / f"parasitics/{corner}.spef" for corner in CORNERS}
    report = signoff / "report.json"
    if report.exists() and netlist.exists() and report.stat().st_mtime > netlist.stat().st_mtime \
            and all(path.exists() for path in spefs.values()):
        return netlist, spefs, f"build/signoff/{name}"
    netlist = results / "6_final.v"
    spef = results / "6_final.spef"
    return netlist, {corner: spef for corner in CORNERS}, f"{results.relative_to(ROOT)}/6_final (one extracted corner)"


def snapshot(name, netlist, spefs, work):
    """Copy a level's files, since the flow and sign-off rewrite theirs while this runs."""
    folder = work / "inputs" / name
    folder.mkdir(parents=True, exist_ok=True)
    copied = folder / netlist.name
    shutil.copyfile(netlist, copied)
    corners = {}
    for corner, spef in spefs.items():
        target = folder / spef.name
        if not target.exists() or target.stat().st_mtime < spef.stat().st_mtime:
            shutil.copyfile(spef, target)
        corners[corner] = target
    return copied, corners


def session(corner, mode, top, part, work):
    environment = dict(os.environ,
                       FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       PDK_ROOT=os.environ.get("PDK_ROOT", "/opt/pdk"),
                       FLAT_CORNER=corner, FLAT_MODE=mode,
                       FLAT_TOP_NETLIST=str(top[0]), FLAT_TOP_SPEF=str(top[1][corner]),
                       FLAT_PART_NETLIST=str(part[0]), FLAT_PART_SPEF=str(part[1][corner]),
                       FLAT_SDC=str(ROOT / f"constraints/tmb_top_{mode}.sdc"))
    log = work / f"{mode}_{corner}.log"
    with open(log, "w") as handle:
        subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts/flat_timing.tcl")],
                       stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
    text = log.read_text()
    found = RESULT.search(text)
    say(f"{mode} {corner} done" if found else f"{mode} {corner} gave no result, see {log}")
    return found, WITH_PORTS.search(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build/checks/flat"))
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Pick each level's netlist and parasitics
    top = level_views("tmb_top", ROOT / "build/top/results/ihp-sg13g2/tmb_top/base")
    part = level_views("tmb_part", ROOT / "build/part/results/ihp-sg13g2/tmb_part/base")
    for name, (netlist, spefs, origin) in (("tmb_top", top), ("tmb_part", part)):
        missing = [str(path) for path in [netlist, *spefs.values()] if not path.exists()]
        if missing:
            say(f"{name}: missing {' '.join(sorted(set(missing)))}")
            say("FAIL")
            sys.exit(1)
        written = time.strftime("%Y-%m-%d %H:%M", time.localtime(netlist.stat().st_mtime))
        say(f"{name} from {origin}, netlist written {written}")
    top = (*snapshot("tmb_top", top[0], top[1], work), top[2])
    part = (*snapshot("tmb_part", part[0], part[1], work), part[2])

    # Time every mode at every corner, one corner per session
    runs = [(corner, mode) for corner in CORNERS for mode in MODES]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: session(*run, top, part, work), runs))

    # Judge the slacks between registers and memories, and show the port paths beside them
    say(f"{'mode':6} {'corner':16} {'setup WNS':>10} {'TNS':>10} {'hold WNS':>10} {'TNS':>10}"
        f"   {'with ports: setup':>17} {'hold':>7}")
    failed = 0
    for (corner, mode), (found, ports) in zip(runs, results):
        if not found or not ports:
            say(f"{mode:6} {corner:16} no result")
            failed += 1
            continue
        setup, setup_tns, hold, hold_tns = (float(value) for value in found.groups()[2:])
        verdict = "ok" if min(setup, hold) >= 0 else "negative"
        failed += verdict != "ok"
        say(f"{mode:6} {corner:16} {setup:10.3f} {setup_tns:10.3f} {hold:10.3f} {hold_tns:10.3f}"
            f"   {float(ports.group(1)):17.3f} {float(ports.group(2)):7.3f}  {verdict}")
    say("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
