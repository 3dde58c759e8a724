#!/usr/bin/env python3
"""Test of scripts/antenna_gds.py on three small layouts that it writes itself.

Each layout is one transistor gate (0.2 um2) with a Metal2 wire of 60 um2 on its net, a ratio of
300 against the limit of 200:
  - bare:     no diode; the check must fail on Metal2;
  - low:      a diode joined on Metal1, so the gate is protected from Metal1 on; must pass;
  - high:     the same diode joined only through Metal3, so the Metal2 wire is already on the
              gate without it; must fail on Metal2, as the kit's own deck would not.
Run with the KLayout Python module: $PYTHON_EXE scripts/antenna_gds_test.py OUT_DIR
"""

import os
import subprocess
import sys

import klayout.db as kdb

LAYERS = {
    "activ": (1, 0), "gatpoly": (5, 0), "cont": (6, 0), "metal1": (8, 0), "via1": (19, 0),
    "metal2": (10, 0), "via2": (29, 0), "metal3": (30, 0),
}


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*LAYERS[layer])
    cell.shapes(index).insert(kdb.DBox(x1, y1, x2, y2))


def write(path, diode):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_test")
    # Transistor: gate 0.2 x 1.0 um, poly pad with a contact above the active area
    box(cell, layout, "activ", 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, "gatpoly", 0.9, -0.3, 1.1, 1.3)
    box(cell, layout, "gatpoly", 0.8, 1.3, 1.2, 1.7)
    box(cell, layout, "cont", 0.92, 1.42, 1.08, 1.58)
    box(cell, layout, "metal1", 0.8, 1.3, 1.2, 1.7)
    # Metal2 wire of 0.4 x 150 um on the gate's net
    box(cell, layout, "via1", 0.9, 1.4, 1.09, 1.59)
    box(cell, layout, "metal2", 0.8, 1.3, 150.8, 1.7)
    if diode is None:
        layout.write(path)
        return
    # Diode: a diffusion of 0.6 x 0.6 um with a contact, 10 um away
    box(cell, layout, "activ", 10.0, 3.0, 10.6, 3.6)
    box(cell, layout, "cont", 10.22, 3.22, 10.38, 3.38)
    box(cell, layout, "metal1", 10.0, 3.0, 10.6, 3.6)
    if diode == "low":
        # Joined on Metal1
        box(cell, layout, "metal1", 1.0, 1.3, 10.6, 1.7)
        box(cell, layout, "metal1", 10.0, 1.3, 10.6, 3.6)
    else:
        # Joined only on Metal3: diode Metal1, Via1, a Metal2 island, Via2, Metal3, Via2 to the wire
        box(cell, layout, "via1", 10.2, 3.2, 10.39, 3.39)
        box(cell, layout, "metal2", 10.0, 3.0, 10.6, 3.6)
        box(cell, layout, "via2", 10.2, 3.2, 10.39, 3.39)
        box(cell, layout, "metal3", 10.0, 1.3, 10.6, 3.6)
        box(cell, layout, "via2", 10.2, 1.4, 10.39, 1.59)
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "antenna_gds.py")
    expected = {"bare": ("FAIL", "Ant.b_Metal2"), "low": ("pass", None), "high": ("FAIL", "Ant.b_Metal2")}
    failures = 0
    for case, (verdict, rule) in expected.items():
        gds = os.path.join(out, f"{case}.gds")
        write(gds, None if case == "bare" else case)
        result = subprocess.run(["python3", script, "--gds", gds,
                                 "--top", "antenna_test", "--out", os.path.join(out, case), "--threads", "1"],
                                capture_output=True, text=True)
        text = result.stdout + result.stderr
        seen = "FAIL" if result.returncode != 0 else "pass"
        good = seen == verdict and (rule is None or f"{rule}:" in text)
        if verdict == "FAIL" and "KLayout ended" in text:
            good = False
        print(f"antenna_gds_test: {case}: {seen}, expected {verdict}{' on ' + rule if rule else ''}: "
              f"{'ok' if good else 'WRONG'}")
        if not good:
            print(text)
            failures += 1
    if failures:
        print(f"antenna_gds_test: FAIL, {failures} of {len(expected)} cases wrong")
        sys.exit(1)
    print("antenna_gds_test: PASS")


if __name__ == "__main__":
    main()
