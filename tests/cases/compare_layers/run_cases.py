# Layer comparison cases

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "..", "flow", "metal_eco", "compare_layers.py")
PROTECTED = ["--expect-unchanged", "M6,M7,V5,V6"]

# Case, ECO file, extra options, exit status, lines the output must contain
CASES = [
    ("same", "base.gds", PROTECTED, 0,
     ["0 of 16 layers changed", "pass, unchanged: V5, M6, V6, M7, M7.label, M7.pin"]),
    ("m4", "eco_m4.gds", PROTECTED, 0,
     ["V3 (35/0): base 0, eco 1 shapes, XOR 0.000576 um2", "M4 (40/0): base 1, eco 2 shapes, XOR 0.024000 um2",
      "2 of 17 layers changed: V3, M4", "pass, unchanged"]),
    ("m4_expected", "eco_m4.gds", ["--expect-unchanged", "M4"], 1,
     ["FAIL changed layers that must stay unchanged: M4"]),
    ("cell", "eco_cell.gds", PROTECTED, 0,
     ["M1 (19/0): base 16, eco 24 shapes, XOR 0.023328 um2", "1 of 16 layers changed: M1"]),
    ("m6", "eco_m6.gds", PROTECTED, 1,
     ["M6 (60/0): base 2, eco 2 shapes, XOR 0.240000 um2", "FAIL changed layers that must stay unchanged: M6"]),
    ("label", "eco_label.gds", PROTECTED, 1,
     ["M7.label (70/2): base 2, eco 2 shapes, XOR 0.000000 um2, 2 label changes, changed",
      "FAIL changed layers that must stay unchanged: M7.label"]),
    ("unnamed", "eco_unnamed.gds", PROTECTED, 2, ["FAIL no name for layer 150/0"]),
    ("unnamed_given", "eco_unnamed.gds", PROTECTED + ["--name", "MARKER=150/0"], 0,
     ["MARKER (150/0): base 0, eco 1 shapes, XOR 0.500000 um2"]),
    ("top", "eco_top.gds", PROTECTED, 2, ["has no cell pcr_engine (top cells: pcr_engine_eco)"]),
    ("unreadable", "not_gds.gds", PROTECTED, 2, ["FAIL cannot read eco GDS"]),
    ("missing", "absent.gds", PROTECTED, 2, ["FAIL eco GDS", "absent.gds is missing"]),
    ("unknown_expected", "base.gds", ["--expect-unchanged", "M6,M12"], 2,
     ["FAIL --expect-unchanged M12: no layer of that name in the layer map"]),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the outputs")
    parser.add_argument("--script", default=SCRIPT, help="comparison script under test")
    parser.add_argument("--python", default=os.environ.get("PYTHON_EXE", sys.executable))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Write the case layouts
    cases = os.path.join(args.out, "gds")
    subprocess.run([args.python, os.path.join(HERE, "make_cases.py"), "--out", cases], check=True)

    failures = []
    for name, eco, options, status, expected in CASES:
        table = os.path.join(args.out, f"{name}.csv")
        command = [args.python, args.script, os.path.join(cases, "base.gds"), os.path.join(cases, eco),
                   "--out", table] + options
        result = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(args.out, f"{name}.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        missing = [line for line in expected if line not in result.stdout]
        if result.returncode != status or missing:
            failures.append(name)
            print(f"run_cases: {name}: FAIL, exit status {result.returncode} (expected {status})"
                  + "".join(f"\nrun_cases:   missing '{line}'" for line in missing))
        else:
            print(f"run_cases: {name}: pass, exit status {status}")

    # Check one written table against the printed result
    rows = open(os.path.join(args.out, "m4.csv")).read().splitlines()
    if "M4,40/0,1,2,0.024000,0,yes" not in rows or len(rows) != 18:
        failures.append("m4 table")
        print(f"run_cases: m4 table: FAIL, {len(rows)} lines, M4 row missing or wrong")
    else:
        print("run_cases: m4 table: pass")

    if failures:
        print(f"run_cases: FAIL {len(failures)} of {len(CASES) + 1}: {', '.join(failures)}")
        sys.exit(1)
    print(f"run_cases: pass, {len(CASES) + 1} cases")


if __name__ == "__main__":
    main()
