#!/usr/bin/env python3
# Hand-off views of the signed-off levels

import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import textwrap
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def say(text):
    print(f"handoff: {text}", flush=True)


def fail(lines):
    for line in lines:
        say(line)
    say("FAIL")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


class Level:
    """One level's files as its sign-off configuration names them"""

    def __init__(self, config, defines, build):
        self.config = config
        self.build = build
        data = tomllib.loads((ROOT / config).read_text())
        self.words = {**data.get("vars", {}), **defines}
        self.name = self.expand(data.get("name", pathlib.Path(config).stem))
        self.design = json.loads((ROOT / self.expand(data["design"])).read_text())["top"]
        self.files = {key: self.expand(value) for key, value in data["files"].items()}
        self.modes = {mode["name"]: [self.expand(sdc) for sdc in mode["sdc"]] for mode in data["mode"]}
        self.macros = {macro["name"]: self.expand_all(macro) for macro in data.get("macro", [])}
        self.signoff_dir = build / "signoff" / self.name
        self.report = None

    def expand(self, text):
        """Substitute [vars] and the environment, which may name one another"""
        words = {**os.environ, **self.words}
        for _ in range(10):
            expanded = re.sub(r"\$(\w+)", lambda found: str(words.get(found.group(1), found.group(0))), text)
            if expanded == text:
                break
            text = expanded
        return text

    def expand_all(self, value):
        if isinstance(value, dict):
            return {key: self.expand_all(item) for key, item in value.items()}
        if isinstance(value, list):
            return [self.expand_all(item) for item in value]
        return self.expand(value) if isinstance(value, str) else value

    def locate(self, name):
        """A configuration path, with build/ standing for the build folder given"""
        if name.startswith("build/"):
            return self.build / name[len("build/"):]
        return ROOT / name

    def signoff_inputs(self):
        return self.report["inputs"] if self.report else {}


def flow_spef(level):
    return level.locate(level.files["odb"]).with_suffix(".spef")


def show(path):
    path = pathlib.Path(path)
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def match_signoff(level):
    """Sign-off's run of this level, if it read the database handed off"""
    report_path = level.signoff_dir / "report.json"
    if not report_path.exists():
        return f"no sign-off run at {show(level.signoff_dir)}"
    report = json.loads(report_path.read_text())
    recorded = report.get("inputs", {}).get(level.files["odb"])
    if recorded != sha256(level.locate(level.files["odb"])):
        return f"{show(report_path)} was made from another {level.files['odb']}"
    needed = [level.signoff_dir / "layout/final.odb"]
    needed += [level.signoff_dir / f"parasitics/{corner}.spef" for corner in CORNERS.values()]
    absent = [show(path) for path in needed if not path.exists()]
    if absent:
        return f"sign-off run without {' '.join(absent)}"
    level.report = report
    say(f"{level.name}: sign-off run {show(level.signoff_dir)} ({report.get('verdict')}) read this database")
    return None


def openroad(script, log, environment, threads):
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads), str(ROOT / "scripts" / script)]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env={**os.environ, **environment})
    if result.returncode:
        return f"{script} failed with exit {result.returncode}, see {show(log)}"
    return None


def read_facts(path):
    """References, latencies, clocks and commands that handoff_sdc.tcl found"""
    facts = {"reference": {}, "latency": {}, "clocks": [], "commands": []}
    for row in pathlib.Path(path).read_text().splitlines():
        kind, *fields = row.split("\t")
        if kind == "reference":
            clock, pin, source, line = fields
            facts["reference"][clock] = (pin, source, int(line))
        elif kind == "latency":
            clock, corner, mean, own, alone, alone_time = fields
            facts["latency"][(clock, corner)] = (float(mean), float(own), alone, float(alone_time))
        elif kind == "clocks":
            facts["clocks"] = fields
        elif kind == "command":
            source, line, text = fields
            facts["commands"].append((source, int(line), text))
    return facts


def comment_blocks(lines):
    """Runs of comment lines as (first, last, indent), without the title on the first line"""
    blocks = []
    index = 0
    while index < len(lines):
        if lines[index].lstrip().startswith("#"):
            last = index
            while last + 1 < len(lines) and lines[last + 1].lstrip().startswith("#"):
                last += 1
            if index:
                blocks.append((index, last, len(lines[index]) - len(lines[index].lstrip())))
            index = last + 1
        else:
            index += 1
    return blocks


def comment(text):
    return ["# " + line for line in textwrap.wrap(text, 96, break_on_hyphens=False, break_long_words=False)]


def reference_comment(clock, corner, facts):
    mean, _, pin, own = facts["latency"][(clock, corner)]
    means = ", ".join(f"{role} {facts['latency'][(clock, name)][0]:.4f} ns" for role, name in CORNERS.items())
    return comment(f"Budgets on {clock} count from {pin}, the {clock} register clock pin that sign-off selects "
                   f"at {corner}, with a latency of {own:.4f} ns against the mean of {mean:.4f} ns. "
                   f"Mean {clock} latency by corner: {means}.")


def plain_sdc(level, mode, files, corner, facts, generator):
    """One mode's constraints at one corner, with every budget against its reference pin"""
    role = next(role for role, name in CORNERS.items() if name == corner)
    items = {}
    for clock, (_, source, line) in facts["reference"].items():
        items.setdefault((source, line), []).append(("reference", clock))
    for source, line, text in facts["commands"]:
        for clock in facts["reference"]:
            text = text.replace(f"@{clock}@", facts["latency"][(clock, corner)][2])
        if ("command", text) not in items.get((source, line), []):
            items.setdefault((source, line), []).append(("command", text))
    propagated = set()
    for _, _, text in facts["commands"]:
        if text.startswith("set_propagated_clock"):
            propagated.update(re.findall(r"[\w*]+", text))
    unpropagated = [clock for clock in facts["clocks"] if clock not in propagated and "all_clocks" not in propagated]
    clock_lines = [(source, line) for source, line, text in facts["commands"]
                   if text.split()[0] in ("create_clock", "set_clock_uncertainty")]

    output = [f"# {level.design} constraints, {mode} mode, {role} corner"]
    output += comment(f"Generated by make handoff ({generator}) from {' '.join(files)} and the signed-off layout "
                      f"of {level.design}. The port budgets hold the reference pins that sign-off selects at {corner}, "
                      "so use this file at that corner.")
    for name in files:
        source = str(level.locate(name).resolve())
        lines = level.locate(name).read_text().splitlines()
        blocks = comment_blocks(lines)
        kept = {}
        for position, (first, last, indent) in enumerate(blocks):
            end = next((other[0] for other in blocks[position + 1:] if other[2] <= indent), len(lines))
            if any(first < line - 1 < end for (origin, line) in items if origin == source):
                kept[first] = (last, indent)
        for index in range(len(lines)):
            if index in kept:
                last, indent = kept[index]
                if not indent and output[-1] != "" and not lines[index - 1].strip():
                    output.append("")
                # Drop the lines that explain an if below, because the plain file has no condition
                following = next((line.strip() for line in lines[last + 1:] if line.strip()), "")
                if re.match(r"if\b", following):
                    last = index
                output += [line.strip() for line in lines[index:last + 1]]
            for kind, value in items.get((source, index + 1), []):
                if kind == "reference":
                    output += reference_comment(value, corner, facts)
                else:
                    output.append(value)
            if unpropagated and clock_lines and (source, index + 1) == clock_lines[-1]:
                output.append(f"set_propagated_clock [get_clocks {{{' '.join(unpropagated)}}}]")
    return "\n".join(output) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--out", default=str(ROOT / "build/handoff"))
    parser.add_argument("--part-config", default="signoff/tmb_part.toml")
    parser.add_argument("--top-config", default="signoff/tmb_top.toml")
    parser.add_argument("--part-define", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--top-define", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    build = pathlib.Path(args.build).resolve()
    out = pathlib.Path(args.out).resolve()
    jobs = max(1, min(args.jobs, 4))
    part = Level(args.part_config, dict(item.split("=", 1) for item in args.part_define), build)
    top = Level(args.top_config, dict(item.split("=", 1) for item in args.top_define), build)
    levels = (part, top)
    for level in levels:
        say(f"{level.name}: {level.config}, database {show(level.locate(level.files['odb']))}")

    # Refuse missing sources
    needed = []
    for level in levels:
        needed += [level.locate(level.files["odb"]), level.locate(level.files["gds"])]
        needed += [level.locate(sdc) for files in level.modes.values() for sdc in files]
        needed += [level.locate(macro["gds"]) for macro in level.macros.values() if "gds" in macro]
    needed.append(flow_spef(part))
    missing = sorted({show(path) for path in needed if not path.exists()})
    if missing:
        fail([f"missing {path}" for path in missing])

    # Match each level with its sign-off run
    extract = []
    for level in levels:
        reason = match_signoff(level)
        if reason:
            say(f"{level.name}: {reason}, so its parasitics are extracted here")
            extract.append(level)

    # Refuse what differs from the files sign-off read
    problems = []
    for level in levels:
        recorded = level.signoff_inputs()
        for name in [level.files["gds"], *{sdc for files in level.modes.values() for sdc in files}]:
            if recorded and recorded.get(name) != sha256(level.locate(name)):
                problems.append(f"{level.name}: {name} differs from the file sign-off read")
    merged = top.macros.get(part.design, {}).get("gds")
    if merged is None:
        problems.append(f"{top.config} names no GDS for {part.design}")
    elif sha256(top.locate(merged)) != sha256(part.locate(part.files["gds"])):
        problems.append(f"the top GDS was merged with {merged}, not with {part.files['gds']}")
    elif top.signoff_inputs() and top.signoff_inputs().get(merged) != sha256(top.locate(merged)):
        problems.append(f"{merged} changed after the top's sign-off")
    if problems:
        fail(problems)

    # Start an empty hand-off folder
    if out.exists():
        if any(out.iterdir()) and not (out / "manifest.csv").exists() and not (out / "logs").exists():
            fail([f"{show(out)} holds other files, so it is left alone"])
        shutil.rmtree(out)
    logs = out / "logs"
    logs.mkdir(parents=True)
    manifest = []

    # Extract where no sign-off run matches
    for level in extract:
        first = out / f"{level.design}_{CORNERS['slow']}.spef"
        environment = {"HANDOFF_ODB": str(level.locate(level.files["odb"])), "HANDOFF_SPEF": str(first)}
        error = openroad("handoff_extract.tcl", logs / f"extract_{level.design}.log", environment, jobs)
        if error:
            fail([error])
        for corner in CORNERS.values():
            if corner != CORNERS["slow"]:
                shutil.copyfile(first, out / f"{level.design}_{corner}.spef")
            manifest.append((f"{level.design}_{corner}.spef", show(level.locate(level.files["odb"])),
                             "extract_parasitics, the platform's one RC model"))

    # Copy sign-off's parasitics
    for level in levels:
        if level in extract:
            continue
        for corner in CORNERS.values():
            source = level.signoff_dir / f"parasitics/{corner}.spef"
            shutil.copyfile(source, out / f"{level.design}_{corner}.spef")
            manifest.append((f"{level.design}_{corner}.spef", show(source), "copy of sign-off's extraction"))

    # Write abstracts, netlists and the partition's Liberty, one session each
    def layout(level):
        if level in extract:
            return level.locate(level.files["odb"])
        return level.signoff_dir / "layout/final.odb"

    sessions = []
    for level in levels:
        environment = {"HANDOFF_NAME": level.design, "HANDOFF_ODB": str(layout(level)), "HANDOFF_OUT": str(out)}
        sessions.append(("handoff_level.tcl", logs / f"level_{level.design}.log", environment))

    # Make the Liberty from the flow's own extraction, read with sign-off's capacitance for the
    # corner, as the views that the top was built and signed off with. A fast view read at nominal
    # capacitance gave the top 9.9 ps less hold slack than sign-off saw (release_1_1, first pass).
    part_odb = part.locate(part.files["odb"])
    part_sdc = part.locate(part.modes["func"][0])
    for role, corner in CORNERS.items():
        environment = {"HANDOFF_ODB": str(part_odb), "HANDOFF_OUT": str(out), "HANDOFF_CORNER": corner,
                       "HANDOFF_VIEW": f"{part.design}_{role}", "HANDOFF_ROLE": role, "HANDOFF_SDC": str(part_sdc),
                       "HANDOFF_SPEF": str(flow_spef(part))}
        sessions.append(("handoff_liberty.tcl", logs / f"liberty_{role}.log", environment))

    # Find each mode's port references and commands on the signed-off layout
    generator = "scripts/handoff.py, scripts/handoff_sdc.tcl"
    for level in levels:
        spefs = {corner: str(level.signoff_dir / f"parasitics/{corner}.spef") for corner in CORNERS.values()}
        if level in extract:
            spefs = {corner: str(out / f"{level.design}_{corner}.spef") for corner in CORNERS.values()}
        libs = {}
        for macro in level.macros.values():
            for role, corner in CORNERS.items():
                path = macro.get("lib", {}).get({"typ": "typical"}.get(role, role))
                if path:
                    libs[corner] = str(level.locate(path))
        for mode, files in level.modes.items():
            environment = {"HANDOFF_LEVEL": level.design, "HANDOFF_MODE": mode, "HANDOFF_ODB": str(layout(level)),
                           "HANDOFF_SOURCES": " ".join(str(level.locate(sdc).resolve()) for sdc in files),
                           "HANDOFF_SPEFS": " ".join(f"{corner} {path}" for corner, path in spefs.items()),
                           "HANDOFF_MACRO_LIBS": " ".join(f"{corner} {path}" for corner, path in libs.items()),
                           "HANDOFF_OUT": str(logs / f"sdc_{level.design}_{mode}")}
            sessions.append(("handoff_sdc.tcl", logs / f"sdc_{level.design}_{mode}.log", environment))
    say(f"{len(sessions)} OpenROAD sessions, {jobs} at a time, one thread each")
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        errors = [error for error in pool.map(lambda session: openroad(*session, threads=1), sessions) if error]
    if errors:
        fail(errors)
    for level in levels:
        origin = show(layout(level))
        manifest.append((f"{level.design}.lef", origin, "write_abstract_lef -bloat_occupied_layers"))
        manifest.append((f"{level.design}.v", origin, "write_verilog without fill, decap, tap and antenna cells"))
        manifest.append((f"{level.design}_physical.v", origin, "write_verilog with every cell"))
    for role, corner in CORNERS.items():
        manifest.append((f"{part.design}_{role}.lib", show(part_odb),
                         f"write_timing_model at {corner} with {flow_spef(part).name} at sign-off's capacitance and {show(part_sdc)}"))

    # Compare the partition views with those that the top's sign-off read
    macro = top.macros.get(part.design, {})
    read = [(f"{part.design}.lef", macro.get("lef"))]
    read += [(f"{part.design}_{role}.lib", macro.get("lib", {}).get({"typ": "typical"}.get(role, role))) for role in CORNERS]
    for name, used in read:
        recorded = top.signoff_inputs().get(used)
        if recorded:
            say(f"{name} is {'the same as' if recorded == sha256(out / name) else 'not'} {used} that the top's sign-off read")

    # Copy the routed GDS
    for level in levels:
        source = level.locate(level.files["gds"])
        shutil.copyfile(source, out / f"{level.design}.gds")
        manifest.append((f"{level.design}.gds", show(source), "copy"))

    # Write each mode's constraints as plain SDC, one file per corner
    # Sign-off times one corner per session, and the register nearest the mean clock arrival differs
    # between corners, so no single reference pin gives sign-off's budgets at all three.
    problems = []
    for level in levels:
        for mode, files in level.modes.items():
            facts = read_facts(logs / f"sdc_{level.design}_{mode}.tsv")
            for role, corner in CORNERS.items():
                name = f"{level.design}_{mode}_{role}.sdc"
                (out / name).write_text(plain_sdc(level, mode, files, corner, facts, generator))
                manifest.append((name, " ".join(show(level.locate(sdc)) for sdc in files),
                                 f"plain SDC of {mode} mode at {corner} from handoff_sdc.tcl"))
                for clock in sorted(facts["reference"]):
                    mean, _, pin, own = facts["latency"][(clock, corner)]
                    say(f"{name}: {clock} mean {mean:.4f} ns, reference {pin} {own:.4f} ns")
                    effective = level.signoff_dir / f"timing/{mode}/{corner}/effective.sdc"
                    if not level.report or not effective.exists():
                        say(f"{name}: no sign-off constraints to compare the {clock} reference with")
                        continue
                    found = rf"-clock \[get_clocks {{{clock}}}\] .*?-reference_pin \[get_pins {{([^}}]*)}}\]"
                    chosen = set(re.findall(found, effective.read_text()))
                    if chosen != {pin}:
                        problems.append(f"{name}: sign-off's {clock} budgets count from {' '.join(sorted(chosen))}, not {pin}")
    if problems:
        fail(problems)

    # Write the manifest
    absent = [name for name, _, _ in manifest if not (out / name).exists()]
    if absent:
        fail([f"no {name} was written" for name in absent])
    with open(out / "manifest.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "bytes", "sha256", "source", "step"])
        for name, source, step in sorted(manifest):
            writer.writerow([name, (out / name).stat().st_size, sha256(out / name), source, step])
    say(f"{len(manifest)} files in {show(out)}, listed in manifest.csv")
    say("PASS")


if __name__ == "__main__":
    main()
