#!/usr/bin/env python3
# Four-state simulation after reset

import argparse
import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SRAM_MODELS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"


def say(text):
    print(f"check_xprop: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="simulate FILE in place of the RTL file RTL")
    parser.add_argument("--work", default=str(ROOT / "build/checks/xprop"))
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Collect the RTL of the top, with any replacements
    design = json.loads((ROOT / "designs/tmb_top.json").read_text())
    files = [ROOT / name for name in design["files"]]
    for item in args.replace:
        original, replacement = item.split("=", 1)
        index = files.index(ROOT / original)
        files[index] = pathlib.Path(replacement).resolve()
        say(f"{original} replaced by {replacement}")
    memories = [SRAM_MODELS / f"{name}.v" for name in design["macros"] if name.startswith("RM_")]
    memories += [SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                 SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    sources = files + memories + [ROOT / "tb/sg13g2_slgcp_1.sv", ROOT / "tb/sg13g2_dfrbp_1.sv", ROOT / "tb/tmb_xprop_tb.sv"]

    # Compile in Icarus
    binary = work / "tmb_xprop_tb.vvp"
    say(f"compiling {len(files)} RTL files with the kit's memory models")
    with open(work / "compile.log", "w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-s", "tmb_xprop_tb", "-o", str(binary)] + [str(path) for path in sources],
                                stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        fail(f"iverilog failed, see {work / 'compile.log'}")

    # Simulate and follow the verdict
    say("simulating")
    verdict = None
    with open(work / "sim.log", "w") as log:
        process = subprocess.Popen(["vvp", "-n", str(binary)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=ROOT)
        for line in process.stdout:
            log.write(line)
            if line.startswith("xprop:"):
                print(line, end="", flush=True)
            if line.strip() in ("XPROP PASS", "XPROP FAIL"):
                verdict = line.strip()
        process.wait()
    if verdict != "XPROP PASS" or process.returncode != 0:
        fail(f"{verdict or 'no verdict'}, see {work / 'sim.log'}")
    say("no control output is unknown after reset or after a frame start")
    say("PASS")


if __name__ == "__main__":
    main()
