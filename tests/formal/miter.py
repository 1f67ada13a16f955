#!/usr/bin/env python3
"""Sequential miter of a design and its mutant"""

import argparse
import json
import sys
from collections import defaultdict

FLOPS = {"$_DFF_P_": ("C", "D"), "$_DFFE_PP_": ("C", "D", "E")}
GATES = {"$_AND_", "$_OR_", "$_XOR_", "$_NOT_", "$_MUX_", "$_NAND_", "$_NOR_", "$_XNOR_",
         "$_ANDNOT_", "$_ORNOT_", "$_BUF_"}
SYMMETRIC = {"$_AND_", "$_OR_", "$_XOR_", "$_NAND_", "$_NOR_", "$_XNOR_"}
CLOCK_GATE = "ICGx1_ASAP7_75t_L"


def fail(message):
    print(f"miter: {message}")
    sys.exit(1)


class Netlist:
    def __init__(self, path, top):
        design = json.load(open(path))
        if top not in design["modules"]:
            fail(f"{path} has no module {top}")
        module = design["modules"][top]
        self.path = path
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.next_bit = 1 + max([b for p in self.ports.values() for b in p["bits"] if isinstance(b, int)]
                                + [b for n in self.netnames.values() for b in n["bits"] if isinstance(b, int)]
                                + [b for c in self.cells.values() for bits in c["connections"].values()
                                   for b in bits if isinstance(b, int)])
        self.check_cells()

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit - 1

    def outputs_of(self, cell):
        return [p for p, d in cell["port_directions"].items() if d == "output"]

    def inputs_of(self, cell):
        return [p for p, d in cell["port_directions"].items() if d != "output"]

    def check_cells(self):
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind.startswith("$") and kind not in FLOPS and kind not in GATES:
                fail(f"{self.path}: cell {name} has unsupported type {kind}")
            if "port_directions" not in cell:
                fail(f"{self.path}: cell {name} has no port directions")

    def drivers(self):
        driven = {}
        for name, cell in self.cells.items():
            for port in self.outputs_of(cell):
                for bit in cell["connections"][port]:
                    driven[bit] = name
        return driven

    # Turn each gated flop into an enable flop on the clock before the gate.
    # An ideal clock gate latches its enable while the clock is low, so the
    # flop takes D exactly on the edges at which ENA or SE is high.
    def ungate_clocks(self):
        users = defaultdict(list)
        for name, cell in self.cells.items():
            for port in self.inputs_of(cell):
                for bit in cell["connections"][port]:
                    users[bit].append((name, port))
        converted = 0
        for name, cell in list(self.cells.items()):
            if cell["type"] != CLOCK_GATE:
                continue
            conn = cell["connections"]
            gclk = conn["GCLK"][0]
            enable = self.new_bit()
            self.cells[f"{name}.formal_enable"] = {
                "hide_name": 1, "type": "$_OR_", "parameters": {}, "attributes": {},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": conn["ENA"], "B": conn["SE"], "Y": [enable]}}
            for user, port in users[gclk]:
                target = self.cells[user]
                if target["type"] == "$_DFF_P_" and port == "C":
                    target["type"] = "$_DFFE_PP_"
                    target["port_directions"]["E"] = "input"
                    target["connections"]["C"] = conn["CLK"]
                    target["connections"]["E"] = [enable]
                    converted += 1
                elif target["type"] == "$_DFFE_PP_" and port == "C":
                    both = self.new_bit()
                    self.cells[f"{user}.formal_enable"] = {
                        "hide_name": 1, "type": "$_AND_", "parameters": {}, "attributes": {},
                        "port_directions": {"A": "input", "B": "input", "Y": "output"},
                        "connections": {"A": target["connections"]["E"], "B": [enable], "Y": [both]}}
                    target["connections"]["C"] = conn["CLK"]
                    target["connections"]["E"] = [both]
                    converted += 1
                elif target["type"].startswith("$"):
                    fail(f"{self.path}: gated clock of {name} reaches {user} pin {port}")
        return converted

    def check_clocks(self):
        inputs = {b for p in self.ports.values() if p["direction"] == "input" for b in p["bits"]}
        for name, cell in self.cells.items():
            if cell["type"] in FLOPS and cell["connections"]["C"][0] not in inputs:
                fail(f"{self.path}: flop {name} is clocked by a net that is not an input")

    def clock_report(self):
        names = {}
        for name, net in self.netnames.items():
            for bit in net["bits"]:
                names.setdefault(bit, name)
        count = defaultdict(int)
        for cell in self.cells.values():
            if cell["type"] in FLOPS:
                count[names.get(cell["connections"]["C"][0], "?")] += 1
        return dict(count)

    def public_names(self):
        index = defaultdict(list)
        for name, net in self.netnames.items():
            if net.get("hide_name", 0):
                continue
            for position, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    index[bit].append((name, position))
        return index


def gate_key(cell, mapped):
    kind = cell["type"]
    ins = [tuple(mapped[p]) for p in sorted(mapped)]
    if kind in SYMMETRIC:
        ins = sorted(ins, key=repr)
    return (kind, tuple(ins))


def topological(netlist):
    driven = netlist.drivers()
    order, state = [], {}
    for start in netlist.cells:
        if netlist.cells[start]["type"] not in GATES or start in state:
            continue
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                state[name] = 2
                order.append(name)
                continue
            if state.get(name) == 2:
                continue
            if state.get(name) == 1:
                continue
            state[name] = 1
            stack.append((name, True))
            cell = netlist.cells[name]
            for port in netlist.inputs_of(cell):
                for bit in cell["connections"][port]:
                    source = driven.get(bit)
                    if source and netlist.cells[source]["type"] in GATES:
                        if state.get(source) == 1:
                            fail(f"{netlist.path}: combinational loop through {source}")
                        if state.get(source) != 2:
                            stack.append((source, False))
    return order


def match(gold, gate):
    """Map every gate bit that provably equals a gold bit onto it."""
    base = {}
    for port, spec in gate.ports.items():
        if spec["direction"] != "input":
            continue
        if port not in gold.ports or len(gold.ports[port]["bits"]) != len(spec["bits"]):
            fail(f"input {port} differs between the netlists")
        for mine, theirs in zip(spec["bits"], gold.ports[port]["bits"]):
            base[mine] = theirs

    gold_flop_by_q = {c["connections"]["Q"][0]: n for n, c in gold.cells.items() if c["type"] in FLOPS}
    gold_names = {}
    for bit, names in gold.public_names().items():
        for entry in names:
            gold_names[entry] = bit
    partner = {}
    gate_public = gate.public_names()
    for name, cell in gate.cells.items():
        if cell["type"] not in FLOPS:
            continue
        for entry in gate_public.get(cell["connections"]["Q"][0], []):
            bit = gold_names.get(entry)
            if bit in gold_flop_by_q:
                partner[name] = gold_flop_by_q[bit]
                break
    boxes = {n for n, c in gate.cells.items() if not c["type"].startswith("$")}
    for name in boxes:
        if name not in gold.cells or gold.cells[name]["type"] != gate.cells[name]["type"]:
            fail(f"box {name} of the mutant has no twin in the design")

    # Hash the gold gates, so that duplicates share one representative
    gold_table, rep = {}, {}

    def gold_bit(bit):
        return rep.get(bit, bit) if isinstance(bit, int) else bit

    for name in topological(gold):
        cell = gold.cells[name]
        mapped = {p: [gold_bit(b) for b in cell["connections"][p]] for p in gold.inputs_of(cell)}
        out = cell["connections"]["Y"][0]
        rep[out] = gold_table.setdefault(gate_key(cell, mapped), [out])[0]
    order = topological(gate)

    paired = dict(partner)
    boxed = set(boxes)
    while True:
        sigma = dict(base)
        for name, other in paired.items():
            sigma[gate.cells[name]["connections"]["Q"][0]] = gold.cells[other]["connections"]["Q"][0]
        for name in boxed:
            for port in gate.outputs_of(gate.cells[name]):
                for mine, theirs in zip(gate.cells[name]["connections"][port],
                                        gold.cells[name]["connections"][port]):
                    sigma[mine] = theirs

        def mapped_bit(bit):
            if isinstance(bit, str):
                return bit
            return sigma.get(bit)

        for name in order:
            cell = gate.cells[name]
            mapped = {}
            for port in gate.inputs_of(cell):
                bits = [mapped_bit(b) for b in cell["connections"][port]]
                if None in bits:
                    break
                mapped[port] = bits
            else:
                found = gold_table.get(gate_key(cell, mapped))
                if found:
                    sigma[cell["connections"]["Y"][0]] = found[0]

        changed = False
        for name, other in list(paired.items()):
            mine, theirs = gate.cells[name], gold.cells[other]
            same = mine["type"] == theirs["type"] and all(
                [mapped_bit(b) for b in mine["connections"][p]] == [gold_bit(b) for b in theirs["connections"][p]]
                for p in FLOPS[mine["type"]])
            if not same:
                del paired[name]
                changed = True
        if not changed:
            break

    # A box keeps one set of outputs for both copies. Where its inputs differ, the
    # miter compares them, so the first difference fails before the sharing matters.
    differing = {}
    for name in boxed:
        mine, theirs = gate.cells[name], gold.cells[name]
        for port in sorted(gate.inputs_of(mine)):
            if [mapped_bit(b) for b in mine["connections"][port]] != [gold_bit(b) for b in theirs["connections"][port]]:
                differing[(name, port)] = (theirs["connections"][port], mine["connections"][port])
    return sigma, partner, paired, differing


def probe_name(name):
    return "probe_" + "".join(c if c.isalnum() else "_" for c in name)


def build(gold, gate, probes=()):
    sigma, partner, paired, differing = match(gold, gate)
    gold_boxes = [n for n, c in gold.cells.items() if not c["type"].startswith("$")]

    next_bit = max(gold.next_bit, 2)
    remap = {}

    def gate_bit(bit):
        nonlocal next_bit
        if isinstance(bit, str):
            return bit
        if bit in sigma:
            return sigma[bit]
        if bit not in remap:
            remap[bit] = next_bit
            next_bit += 1
        return remap[bit]

    def fresh():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    ports, cells, netnames = {}, {}, {}

    # Inputs shared by both copies
    for port, spec in gold.ports.items():
        if spec["direction"] == "input":
            ports[port] = {"direction": "input", "bits": spec["bits"]}
    initstate = fresh()
    ports["initstate"] = {"direction": "input", "bits": [initstate]}

    # Box outputs become free inputs shared by both copies
    box_bits, box_map = [], []
    for name in sorted(gold_boxes):
        cell = gold.cells[name]
        for port in sorted(gold.outputs_of(cell)):
            bits = cell["connections"][port]
            box_map.append({"cell": name, "type": cell["type"], "port": port,
                            "low": len(box_bits), "width": len(bits)})
            box_bits.extend(bits)
    ports["box_out"] = {"direction": "input", "bits": box_bits}

    # Box inputs of the gold copy, for assumptions on a box's ports
    box_in_bits, box_in_map = [], []
    for name in sorted(gold_boxes):
        cell = gold.cells[name]
        for port in sorted(gold.inputs_of(cell)):
            bits = cell["connections"][port]
            box_in_map.append({"cell": name, "type": cell["type"], "port": port,
                               "low": len(box_in_bits), "width": len(bits)})
            box_in_bits.extend(bits)
    ports["box_in"] = {"direction": "output", "bits": box_in_bits}

    # An undefined constant may take any value in any cycle
    undefined = []

    def defined(bits):
        result = []
        for bit in bits:
            if bit == "x":
                bit = fresh()
                undefined.append(bit)
            result.append(bit)
        return result

    # Gold copy
    for name, cell in gold.cells.items():
        if cell["type"].startswith("$"):
            cell["connections"] = {p: bits if p in gold.outputs_of(cell) else defined(bits)
                                   for p, bits in cell["connections"].items()}
            cells["gold." + name] = cell
    for name, net in gold.netnames.items():
        if not net.get("hide_name", 0):
            netnames["gold." + name] = {"hide_name": 0, "bits": net["bits"], "attributes": {}}

    # Gate cells that differ from the gold copy, with the gold state at the start
    cone, shared_start, own_start = [], 0, []
    gate_public = gate.public_names()
    copied = set()
    for name in topological(gate):
        cell = gate.cells[name]
        if cell["connections"]["Y"][0] in sigma:
            continue
        copied.add(name)
    for name, cell in gate.cells.items():
        if cell["type"] in FLOPS and name not in paired:
            copied.add(name)
    for name in copied:
        cell = gate.cells[name]
        connections = {p: defined([gate_bit(b) for b in bits]) for p, bits in cell["connections"].items()}
        if cell["type"] in FLOPS:
            q = connections["Q"][0]
            label = gate_public.get(cell["connections"]["Q"][0], [("?", 0)])[0]
            cone.append(f"{label[0]}[{label[1]}]")
            if name in partner:
                # Hold through the shared start value, so an enable flop keeps it too
                if cell["type"] == "$_DFFE_PP_":
                    data = fresh()
                    cells[f"gate.{name}.hold"] = {
                        "hide_name": 1, "type": "$_MUX_", "parameters": {}, "attributes": {},
                        "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                        "connections": {"A": [q], "B": connections["D"], "S": connections["E"], "Y": [data]}}
                    cell = dict(cell, type="$_DFF_P_",
                                port_directions={"C": "input", "D": "input", "Q": "output"})
                    connections = {"C": connections["C"], "D": [data], "Q": connections["Q"]}
                raw = fresh()
                connections["Q"] = [raw]
                gold_q = gold.cells[partner[name]]["connections"]["Q"][0]
                cells[f"gate.{name}.start"] = {
                    "hide_name": 1, "type": "$_MUX_", "parameters": {}, "attributes": {},
                    "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                    "connections": {"A": [raw], "B": [gold_q], "S": [initstate], "Y": [q]}}
                shared_start += 1
            else:
                own_start.append(f"{label[0]}[{label[1]}]")
        cells["gate." + name] = {"hide_name": 1, "type": cell["type"], "parameters": cell["parameters"],
                                 "attributes": {}, "port_directions": cell["port_directions"],
                                 "connections": connections}
    for name, net in gate.netnames.items():
        if net.get("hide_name", 0):
            continue
        if any(isinstance(b, int) and b in remap for b in net["bits"]):
            netnames["gate." + name] = {"hide_name": 0, "bits": [gate_bit(b) for b in net["bits"]],
                                        "attributes": {}}

    ports["undefined"] = {"direction": "input", "bits": undefined or [fresh()]}

    # Both copies of every output
    for port, spec in gold.ports.items():
        if spec["direction"] != "output":
            continue
        ports["gold_" + port] = {"direction": "output", "bits": spec["bits"]}
        ports["gate_" + port] = {"direction": "output",
                                 "bits": [gate_bit(b) for b in gate.ports[port]["bits"]]}

    # Box inputs that the mutant reaches
    compared = []
    for (name, port), (theirs, mine) in sorted(differing.items()):
        label = "box_" + "".join(c if c.isalnum() else "_" for c in name) + "__" + port
        ports["gold_" + label] = {"direction": "output", "bits": theirs}
        ports["gate_" + label] = {"direction": "output", "bits": [gate_bit(b) for b in mine]}
        compared.append((label, len(theirs)))

    # Gold nets that the harness reads
    for name in probes:
        if name not in gold.netnames:
            fail(f"no net {name} to probe")
        ports[probe_name(name)] = {"direction": "output", "bits": gold.netnames[name]["bits"]}

    module = {"attributes": {"top": "00000000000000000000000000000001"},
              "ports": ports, "cells": cells, "netnames": netnames}
    summary = {
        "gold_flops": sum(1 for c in gold.cells.values() if c["type"] in FLOPS),
        "gate_flops": sum(1 for c in gate.cells.values() if c["type"] in FLOPS),
        "flops_merged": len(paired),
        "flops_in_cone": len(cone),
        "cone_start_shared": shared_start,
        "cone_start_free": own_start,
        "gates_in_cone": sum(1 for n in copied if gate.cells[n]["type"] in GATES),
        "undefined_bits": len(undefined),
        "boxes_shared": len(gold_boxes),
        "box_inputs_compared": compared,
        "cone": sorted(cone),
        "box_out": box_map,
        "box_in": box_in_map,
        "probes": {name: len(gold.netnames[name]["bits"]) for name in probes},
    }
    return {"creator": "miter.py", "modules": {"product": module}}, summary


def group(names):
    words = defaultdict(list)
    for entry in names:
        base, _, index = entry.rpartition("[")
        words[base].append(int(index[:-1]))
    return [f"{base} ({len(bits)} bits)" for base, bits in sorted(words.items())]


def box_name(entry):
    cell = "".join(c if c.isalnum() else "_" for c in entry["cell"])
    return f"box_{cell}__{entry['port']}"


def harness(gold, summary, options, extra):
    mode, reset_cycles, reset_port = options.mode, options.reset_cycles, options.reset_port
    tied = set(options.tie0)
    box_width = sum(e["width"] for e in summary["box_out"])
    box_in_width = sum(e["width"] for e in summary["box_in"])
    inputs, outputs = [], []
    for port, spec in gold.ports.items():
        width = len(spec["bits"])
        if spec["direction"] == "input":
            inputs.append((port, width))
        else:
            outputs.append((port, width))
    outputs += [tuple(entry) for entry in summary["box_inputs_compared"]]
    payload = {"wgt_tdata", "wgt_tuser", "wgt_tlast"}

    def vector(width):
        return f"[{width - 1}:0] " if width > 1 else ""

    lines = ["// Equivalence harness", "", "module harness ("]
    ins = [(p, w) for p, w in inputs if p not in tied]
    declared = [f"  input {vector(w)}{p}" for p, w in ins] + [f"  input [{max(box_width, 1) - 1}:0] box_out",
                                                               f"  input [{summary['undefined_width'] - 1}:0] undefined"]
    lines.append(",\n".join(declared))
    lines += [");", ""]
    lines += [f"  // Hold {reset_port} low for the first cycles",
              "  reg [3:0] cycle = 4'd0;",
              "  always @(posedge clk) if (cycle != 4'd15) cycle <= cycle + 4'd1;",
              f"  wire rst_n_applied = {reset_port} & (cycle >= 4'd{reset_cycles});", ""]
    lines.append(f"  wire [{max(box_in_width, 1) - 1}:0] box_in;")
    for entry in summary["box_out"]:
        lines.append(f"  wire {vector(entry['width'])}{box_name(entry)} = "
                     f"box_out[{entry['low'] + entry['width'] - 1}:{entry['low']}];")
    for entry in summary["box_in"]:
        lines.append(f"  wire {vector(entry['width'])}{box_name(entry)} = "
                     f"box_in[{entry['low'] + entry['width'] - 1}:{entry['low']}];")
    for name, width in summary["probes"].items():
        lines.append(f"  wire {vector(width)}{probe_name(name)};")
    lines.append("")
    for port, width in outputs:
        lines.append(f"  wire {vector(width)}gold_{port};")
        lines.append(f"  wire {vector(width)}gate_{port};")
    lines += ["", "  product u_product ("]
    connections = []
    for port, width in inputs:
        value = "rst_n_applied" if port == reset_port else ("1'b0" if port in tied else port)
        connections.append(f"    .{port}({value})")
    connections += ["    .initstate($initstate)", "    .box_out(box_out)", "    .box_in(box_in)",
                    "    .undefined(undefined)"]
    connections += [f"    .{probe_name(name)}({probe_name(name)})" for name in summary["probes"]]
    for port, width in outputs:
        connections += [f"    .gold_{port}(gold_{port})", f"    .gate_{port}(gate_{port})"]
    lines.append(",\n".join(connections))
    lines += ["  );", ""]
    if mode == "settled":
        lines += ["  // The reset loads the output register from a macro that is clocked without",
                  "  // an access, so its payload is undefined until the first beat after a reset.",
                  "  // The units leave reset three edges after rst_n rises.",
                  "  reg [2:0] reset_line = 3'b111;",
                  "  reg unsettled = 1'b1;",
                  "  wire in_reset = !rst_n_applied || reset_line != 3'b000;",
                  "  always @(posedge clk) begin",
                  "    reset_line <= {reset_line[1:0], !rst_n_applied};",
                  "    if (in_reset) unsettled <= 1'b1;",
                  "    else if (gold_wgt_tvalid) unsettled <= 1'b0;",
                  "  end",
                  ""]
    condition = {"ports": "", "stream": "if (gold_wgt_tvalid) ",
                 "settled": "if (!unsettled || gold_wgt_tvalid) "}[mode]
    lines += ["  // Compare the ports", "  always @* begin"]
    for port, width in outputs:
        guard = condition if port in payload else ""
        if not options.no_compare:
            lines.append(f"    {guard}assert (gold_{port} == gate_{port});")
    lines += ["  end", ""]
    if extra:
        lines += [extra.rstrip(), ""]
    lines += ["endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--top", default="pcr_engine")
    parser.add_argument("--mode", choices=["ports", "settled", "stream"], default="ports")
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--reset-port", default="rst_n")
    parser.add_argument("--tie0", nargs="*", default=["scan_en", "scan_mode"])
    parser.add_argument("--extra", help="harness lines with assumptions or further checks")
    parser.add_argument("--probe", nargs="*", default=[], help="gold nets for the harness to read")
    parser.add_argument("--no-compare", action="store_true", help="check only the extra lines")
    parser.add_argument("--product", required=True)
    parser.add_argument("--harness", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    gold = Netlist(args.gold, args.top)
    gate = Netlist(args.gate, args.top)
    print(f"miter: ungated {gold.ungate_clocks()} gold and {gate.ungate_clocks()} gate flops")
    gold.check_clocks()
    gate.check_clocks()
    print(f"miter: gold flops by clock {gold.clock_report()}")
    product, summary = build(gold, gate, args.probe)
    summary["mode"] = args.mode
    summary["reset_cycles"] = args.reset_cycles
    summary["clocks"] = gold.clock_report()
    summary["undefined_width"] = len(product["modules"]["product"]["ports"]["undefined"]["bits"])

    extra = open(args.extra).read() if args.extra else ""
    json.dump(product, open(args.product, "w"))
    open(args.harness, "w").write(harness(gold, summary, args, extra))
    json.dump(summary, open(args.summary, "w"), indent=1)

    print(f"miter: {summary['gold_flops']} gold flops, {summary['flops_merged']} gate flops merged, "
          f"{summary['flops_in_cone']} in the mutant's cone ({summary['cone_start_shared']} start "
          f"from the gold state, {len(summary['cone_start_free'])} free), "
          f"{summary['gates_in_cone']} gates in the cone, {summary['boxes_shared']} boxes shared, "
          f"{summary['undefined_bits']} undefined constants made free")
    for entry in group(summary["cone"]):
        print(f"miter: cone {entry}")
    for label, width in summary["box_inputs_compared"]:
        print(f"miter: the mutant reaches box input {label}, which is compared")
    if summary["cone_start_free"]:
        print("miter: cone flops with no gold twin: " + ", ".join(group(summary["cone_start_free"])))


if __name__ == "__main__":
    main()
