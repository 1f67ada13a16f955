#!/usr/bin/env python3
# Compare two synthesized netlists of the block module by module.
#
# Modules whose text is the same in both are listed as identical. Each module
# whose text differs is proved equivalent or not: its flip-flops, clock gates
# and macros, matched by instance name, are cut into ports of the same names
# in both copies, so that what stays is the logic between them, and ABC's
# combinational equivalence check (cec) on the two AIGs decides. A module in
# one netlist only, a cut cell without a partner, an unknown sequential cell,
# a tool error or an undecided check fails.

import argparse
import glob
import hashlib
import os
import re
import subprocess
import sys

# Cut cells: pin directions and widths. Any other cell must be combinational
# in the Liberty read below.
CUT_CELLS = {
    "DFFHQNx1_ASAP7_75t_L": {"CLK": ("in", 1), "D": ("in", 1), "QN": ("out", 1)},
    "ICGx1_ASAP7_75t_L": {"CLK": ("in", 1), "ENA": ("in", 1), "SE": ("in", 1), "GCLK": ("out", 1)},
    "fakeram_256x128": {"rd_out": ("out", 128), "addr_in": ("in", 8), "we_in": ("in", 1),
                        "wd_in": ("in", 128), "clk": ("in", 1), "ce_in": ("in", 1)},
    "fakeram_32x46": {"rd_out": ("out", 46), "addr_in": ("in", 5), "we_in": ("in", 1),
                      "wd_in": ("in", 46), "clk": ("in", 1), "ce_in": ("in", 1)},
}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")

MODULE = re.compile(r"^module (\S+)\s*\((.*?)\);\n(.*?)^endmodule\n", re.S | re.M)
INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+) \((.*?)\n  \);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?:,\s*|\s*$)", re.S)


def modules(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for match in MODULE.finditer(text):
        found[match.group(1)] = match
    if not found:
        raise RuntimeError(f"no module read from {path}")
    return found


def digest(match):
    return hashlib.sha256(match.group(0).encode()).hexdigest()


# Rewrite a module: cut cells become ports named after instance and pin
def cut(match, name):
    ports, body = match.group(2), match.group(3)
    cuts = {}
    extra_ports = []
    extra_lines = []

    def replace(instance):
        cell, inst, pins = instance.group(1), instance.group(2).strip(), instance.group(3)
        if cell not in CUT_CELLS:
            if SEQUENTIAL.match(cell):
                raise RuntimeError(f"unknown sequential cell {cell} ({inst})")
            return instance.group(0)
        table = CUT_CELLS[cell]
        seen = set()
        for pin, expression in PIN.findall(pins):
            if pin not in table:
                raise RuntimeError(f"{cell} {inst}: unknown pin {pin}")
            seen.add(pin)
            direction, width = table[pin]
            key = f"{inst} {pin}"
            port = f"cut_{hashlib.sha1(key.encode()).hexdigest()[:16]}"
            cuts[key] = port
            extra_ports.append(port)
            declared = f"[{width - 1}:0] " if width > 1 else ""
            if direction == "out":
                extra_lines.append(f"  input {declared}{port};\n  assign {expression.strip()} = {port};\n")
            else:
                extra_lines.append(f"  output {declared}{port};\n  assign {port} = {expression.strip()} ;\n")
        if seen != set(table):
            raise RuntimeError(f"{cell} {inst}: pins {sorted(seen)} against {sorted(table)}")
        return ""

    body = INSTANCE.sub(replace, body)
    text = f"module {name}({ports}, {', '.join(extra_ports)});\n{body}{''.join(extra_lines)}endmodule\n"
    return text, cuts


def run(command, log, cwd):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, text=True)
    with open(log) as handle:
        return result.returncode, handle.read()


def prove(module, gold, gate, liberty, work):
    folder = os.path.join(work, re.sub(r"[^A-Za-z0-9_.]", "_", module))
    os.makedirs(folder, exist_ok=True)
    gold_text, gold_cuts = cut(gold, "gold")
    gate_text, gate_cuts = cut(gate, "gate")
    if set(gold_cuts) != set(gate_cuts):
        only = sorted(set(gold_cuts) ^ set(gate_cuts))[:5]
        return "fail", f"cut cells differ, e.g. {only}"
    with open(os.path.join(folder, "gold.v"), "w") as handle:
        handle.write(gold_text)
    with open(os.path.join(folder, "gate.v"), "w") as handle:
        handle.write(gate_text)
    # The macros are cut, so their Liberty (bus pins, no functions) is read as boxes
    script = "".join(f"read_liberty {'-lib' if os.path.basename(lib).startswith('fakeram') else ''} "
                     f"-ignore_miss_func -ignore_miss_dir {lib}\n" for lib in liberty)
    # One miter over ports of the same names; ABC proves its output constant
    script += ("read_verilog gold.v gate.v\nhierarchy -check\nflatten\nopt_clean\n"
               "miter -equiv -flatten gold gate miter\n"
               "hierarchy -top miter\ntechmap\nopt -fast\naigmap\nwrite_aiger -zinit miter.aig\n")
    with open(os.path.join(folder, "miter.ys"), "w") as handle:
        handle.write(script)
    code, log = run(["yosys", "-q", "-l", "yosys.log", "miter.ys"], os.path.join(folder, "yosys.out"), folder)
    if code != 0:
        return "error", f"yosys failed, see {folder}/yosys.log"
    code, log = run(["yosys-abc", "-c", "read_aiger miter.aig; strash; iprove"],
                    os.path.join(folder, "abc.log"), folder)
    if code != 0:
        return "error", f"abc failed, see {folder}/abc.log"
    # iprove on a one-output miter: UNSATISFIABLE proves the output constant 0
    if re.search(r"^UNSATISFIABLE\b", log, re.M):
        return "equivalent", f"{len(gold_cuts)} cut pins"
    if re.search(r"^SATISFIABLE\b", log, re.M):
        return "different", f"see {folder}/abc.log"
    return "error", f"no verdict in {folder}/abc.log"


def main():
    parser = argparse.ArgumentParser(description="Compare two netlists module by module.")
    parser.add_argument("gold")
    parser.add_argument("gate")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file or glob")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    liberty = sorted({path for pattern in args.liberty for path in glob.glob(pattern)})
    if not liberty:
        sys.exit("compare_netlists: no Liberty file found")
    gold, gate = modules(args.gold), modules(args.gate)
    os.makedirs(args.work, exist_ok=True)

    status = 0
    if open(args.gold, "rb").read() == open(args.gate, "rb").read():
        print("compare_netlists: the two files are byte-identical")
    for name in sorted(set(gold) | set(gate)):
        if name not in gold or name not in gate:
            print(f"compare_netlists: {name}: in one netlist only")
            status = 1
            continue
        cells = len(INSTANCE.findall(gate[name].group(3)))
        if digest(gold[name]) == digest(gate[name]):
            print(f"compare_netlists: {name}: identical text ({cells} cells)")
            continue
        try:
            verdict, detail = prove(name, gold[name], gate[name], liberty, args.work)
        except RuntimeError as error:
            verdict, detail = "error", str(error)
        gold_cells = len(INSTANCE.findall(gold[name].group(3)))
        print(f"compare_netlists: {name}: {verdict} ({gold_cells} against {cells} cells; {detail})")
        if verdict != "equivalent":
            status = 1
    print("compare_netlists: " + ("passed" if status == 0 else "FAILED"))
    return status


if __name__ == "__main__":
    sys.exit(main())
