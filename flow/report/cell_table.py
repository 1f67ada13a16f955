# Cell, power and clock table of one run

import argparse
import json
import math
import os
import re
import tomllib

import odb
from openroad import Design, Tech, Timing

CLASSES = [
    ("logic", "logic"),
    ("flops", "flops"),
    ("clock_buffers", "clock buffers"),
    ("clock_loads", "clock dummy loads"),
    ("clock_pads", "clock pads"),
    ("clock_gates", "clock gates"),
    ("hold_buffers", "hold buffers"),
    ("repair_buffers", "fanout and repair buffers"),
    ("taps", "taps and end caps"),
    ("spares", "spare cells and their ties"),
]
CLOCK_CLASSES = ("clock_buffers", "clock_loads", "clock_pads", "clock_gates")
HOLD_ENDS = [("SI", "SI"), ("macro", "macro input"), ("D", "D"), ("other", "other"), ("mixed", "mixed")]
SEGMENTS = [
    ("port", "port to first buffer"),
    ("trunk", "trunk"),
    ("pads", "pads"),
    ("gate", "gate"),
    ("below_gate", "buffers below the gate"),
    ("leaf", "leaf"),
]
HOLD_STAGES = [("4_cts", "after the tree (4_cts)"), ("5_1_grt", "after global route (5_1_grt)"),
               ("6_final", "final (6_final)")]

# OpenROAD's repair_timing names every buffer that it inserts for hold
# hold<N>, at the top or inside a module (hold12218, u_ingest/hold12445).
# Nothing in the netlist tells such a buffer from a setup or fanout buffer,
# so a buffer or inverter off the clock tree is a hold buffer by that name.
HOLD_NAME = re.compile(r"hold\d+")

# Synthesis names its cells _<N>_. Any other buffer or inverter off the
# clock tree was inserted by the flow (place, fanout, wire, load_slew,
# rebuffer, clone, input, output, scan_out_buffer_).
SYNTHESIS_NAME = re.compile(r"_\d+_")


def fail(message):
    # Leave through os._exit, since the OpenROAD interpreter prints a
    # traceback for SystemExit
    print(f"cell-table: FAIL {message}", flush=True)
    os._exit(1)


def say(message):
    print(f"cell-table: {message}", flush=True)


def readable(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    if not os.access(path, os.R_OK):
        fail(f"{path} is not readable")
    return path


def check_odb(path):
    # Check the header first, because read_db aborts the process on a bad file
    readable(path)
    with open(path, "rb") as handle:
        magic = handle.read(8)
    if magic != b"EHTABDAN":
        fail(f"{path} is not an OpenDB database (header {magic!r})")


def last_name(instance):
    # Split on unescaped slashes only, since generated names keep "\/"
    return re.split(r"(?<!\\)/", instance.getName())[-1]


def plain_name(instance):
    return instance.getName().replace("\\", "")


def master_area(instance):
    return instance.getMaster().getWidth() * instance.getMaster().getHeight()


def name_stem(instance):
    return re.sub(r"\d+$", "", last_name(instance)) or last_name(instance)


def is_hold_buffer(instance):
    master = instance.getMaster()
    inputs = [term for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")
              and term.getIoType() == "INPUT"]
    outputs = [term for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")
               and term.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1 and HOLD_NAME.fullmatch(last_name(instance)) is not None


def signal_iterms(instance, direction):
    return [iterm for iterm in instance.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getIoType() == direction]


def output_net(instance):
    for iterm in signal_iterms(instance, "OUTPUT"):
        if iterm.getNet() is not None:
            return iterm.getNet()
    return None


def tcl(design, command):
    # Catch the error in Tcl, because evalTclString only logs it
    status = design.evalTclString(f"set ::cell_table_status [catch {{{command}}} ::cell_table_result]")
    result = design.evalTclString("set ::cell_table_result")
    if status != "0":
        fail(f"Tcl command failed: {command.strip().splitlines()[0]} ({result})")
    return result


def trace_clocks(block, design):
    # Walk each clock from its port through buffers, inverters and gates
    clock_nets = {}
    for port, clock in (("clk", "core_clk"), ("pclk", "apb_clk")):
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            fail(f"the block has no connected port {port}")
        frontier = [bterm.getNet()]
        while frontier:
            following = []
            for net in frontier:
                if net.getName() in clock_nets:
                    continue
                clock_nets[net.getName()] = clock
                for iterm in net.getITerms():
                    if iterm.getIoType() != "INPUT":
                        continue
                    instance = iterm.getInst()
                    master = instance.getMaster()
                    through = design.isBuffer(master) or design.isInverter(master)
                    through = through or (master.getName().startswith("ICG") and iterm.getMTerm().getName() == "CLK")
                    if through and output_net(instance) is not None:
                        following.append(output_net(instance))
            frontier = following
    return clock_nets


def classify(block, design, clock_nets):
    classes = {}
    fill = []
    macros = []
    unplaced = []
    for instance in block.getInsts():
        master = instance.getMaster()
        site_type = master.getType()
        if site_type == "CORE_SPACER":
            fill.append(instance)
            continue
        if not instance.isPlaced():
            unplaced.append(instance.getName())
        if master.isBlock():
            macros.append(instance)
            continue
        if site_type == "CORE_WELLTAP" or site_type.startswith("ENDCAP"):
            classes[instance.getName()] = "taps"
            continue
        if last_name(instance).startswith("spare_") and instance.isDoNotTouch():
            classes[instance.getName()] = "spares"
            continue
        buffer = design.isBuffer(master) or design.isInverter(master)
        inputs = signal_iterms(instance, "INPUT")
        on_clock = any(iterm.getNet() is not None and iterm.getNet().getName() in clock_nets for iterm in inputs)
        if master.getName().startswith("ICG"):
            kind = "clock_gates"
        elif buffer and on_clock:
            # Pads are plain buffers on the tree, so only their name marks them
            net = output_net(instance)
            if last_name(instance).startswith("clkpad_"):
                kind = "clock_pads"
            elif net is None or (len(net.getITerms()) == 1 and not net.getBTerms()):
                kind = "clock_loads"
            else:
                kind = "clock_buffers"
        elif design.isSequential(master):
            kind = "flops"
        elif buffer and HOLD_NAME.fullmatch(last_name(instance)):
            kind = "hold_buffers"
        elif buffer and not SYNTHESIS_NAME.fullmatch(last_name(instance)):
            kind = "repair_buffers"
        else:
            kind = "logic"
        classes[instance.getName()] = kind
    if unplaced:
        fail(f"{len(unplaced)} instances are not placed, first {unplaced[0]}")
    return classes, fill, macros


def hold_ends(block):
    # Follow each hold buffer through the hold buffers after it to the pins that end its chain
    holds = {instance.getName(): instance for instance in block.getInsts() if is_hold_buffer(instance)}
    memo = {}

    def ends(instance):
        name = instance.getName()
        if name in memo:
            return memo[name]
        memo[name] = set()
        found = set()
        net = output_net(instance)
        if net is None:
            memo[name] = {"other: unconnected output"}
            return memo[name]
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            load = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if load.getName() in holds:
                found |= ends(load)
            elif load.getMaster().isBlock():
                found.add("macro")
            elif pin == "SI":
                found.add("SI")
            elif pin == "D":
                found.add("D")
            elif load.getMaster().getName().startswith("ICG"):
                found.add(f"other: clock gate {pin}")
            else:
                found.add("other: logic input")
        for _ in net.getBTerms():
            found.add("other: output port")
        if not found:
            found.add("other: no load")
        memo[name] = found
        return found

    buffers = {key: 0 for key, _ in HOLD_ENDS}
    chains = {key: 0 for key, _ in HOLD_ENDS}
    others = {}
    mixtures = {}
    for name, instance in holds.items():
        found = ends(instance)
        coarse = sorted({end.split(":")[0] for end in found})
        key = coarse[0] if len(coarse) == 1 else "mixed"
        buffers[key] += 1
        if key == "mixed":
            mixture = " and ".join(coarse)
            mixtures[mixture] = mixtures.get(mixture, 0) + 1
        for end in found:
            if end.startswith("other"):
                others[end] = others.get(end, 0) + 1

        # Count a chain at its first buffer
        driver = None
        for iterm in signal_iterms(instance, "INPUT"):
            net = iterm.getNet()
            if net is not None:
                for candidate in net.getITerms():
                    if candidate.isOutputSignal():
                        driver = candidate.getInst()
        if driver is None or driver.getName() not in holds:
            chains[key] += 1
    return {"buffers": buffers, "chains": chains, "total": len(holds), "other_ends": others, "mixed_ends": mixtures}


def read_power(signoff, instance_names, macros, pads, macro_mw):
    # Read the per-instance power table
    path = readable(os.path.join(signoff, "power", "instances.tsv"))
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    power = {}
    with open(path) as table:
        first = table.readline().rstrip("\n")
        if first != header:
            fail(f"{path}: unexpected header '{first}'")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                values = []
            if len(fields) != 6 or len(values) != 4 or not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: unparsed line")
            power[fields[0]] = values[3]
    if not power:
        fail(f"{path} has no instance")
    missing = instance_names - power.keys()
    extra = power.keys() - instance_names
    if missing or extra:
        fail(f"{path} does not match the final database: {len(missing)} instances missing from it, "
             f"{len(extra)} not in the database")

    # Add the memory figures that sign-off adds to each macro
    for master, milliwatts in macro_mw.items():
        copies = [plain_name(instance) for instance in macros if instance.getMaster().getName() == master]
        if not copies:
            fail(f"power.macro_mw names {master}, which has no instance in the final database")
        for name in copies:
            power[name] += milliwatts / 1e3

    # Take sign-off's groups: registers, then cells with a clock on an output
    path = readable(os.path.join(signoff, "power", "clocks.log"))
    with open(path) as log:
        text = log.read()
    if "SCRIPT FINISHED" not in text:
        fail(f"{path} did not finish")
    group_of = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M):
        group_of[name] = group
    for group in ("sequential", "clock"):
        if group not in group_of.values():
            fail(f"{path} has no GROUP {group} line")
    for instance in macros:
        group_of[plain_name(instance)] = "macro"
    for instance in pads:
        group_of[plain_name(instance)] = "pad"
    unknown = set(group_of) - power.keys()
    if unknown:
        fail(f"{path} names {len(unknown)} instances that the power table lacks, first {sorted(unknown)[0]}")
    groups = {"clock": 0.0, "sequential": 0.0, "combinational": 0.0, "macro": 0.0, "pad": 0.0}
    for name, watts in power.items():
        groups[group_of.get(name, "combinational")] += watts
    return power, groups, group_of


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not re.fullmatch(r"[\w.-]+", args.run):
        fail(f"run name '{args.run}' must be one word")

    # Check every input before the long reads
    databases = {stage: os.path.join(args.results, f"{stage}.odb") for stage, _ in HOLD_STAGES}
    for path in databases.values():
        check_odb(path)
    spef = readable(os.path.join(args.results, "6_final.spef"))
    sdc = readable(args.sdc)
    libs = args.libs.split()
    if not libs:
        fail("no Liberty file is given")
    for path in libs:
        readable(path)
    for name in ("instances.tsv", "clocks.log"):
        readable(os.path.join(args.signoff, "power", name))
    report_path = readable(os.path.join(args.signoff, "report.json"))
    with open(readable(args.limits), "rb") as handle:
        limits = tomllib.load(handle)
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict) or not macro_mw:
        fail(f"{args.limits} has no [power.macro_mw] table")
    with open(report_path) as handle:
        figures = json.load(handle).get("figures", {})
    signoff_keys = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                    "pad_power_mw", "placed_cells", "cell_area_um2", "macro_area_um2")
    absent = [key for key in signoff_keys if not isinstance(figures.get(key), (int, float))]
    if absent:
        fail(f"{report_path} has no figure {', '.join(absent)}")

    # Read the final database with the slow corner
    say(f"reading {databases['6_final']}")
    tech = Tech()
    design = Design(tech)
    design.readDb(databases["6_final"])
    tcl(design, "suppress_message STA 1212")
    for path in libs:
        tcl(design, f"read_liberty {{{path}}}")
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Class every placed cell
    clock_nets = trace_clocks(block, design)
    classes, fill, macros = classify(block, design, clock_nets)
    cells = {key: {"count": 0, "area_um2": 0.0, "power_mw": 0.0} for key, _ in CLASSES}
    stems = {}
    for instance in block.getInsts():
        kind = classes.get(instance.getName())
        if kind is None:
            continue
        cells[kind]["count"] += 1
        cells[kind]["area_um2"] += master_area(instance) / dbu ** 2
        if kind == "repair_buffers":
            stems[name_stem(instance)] = stems.get(name_stem(instance), 0) + 1
    for kind in ("logic", "flops", "clock_buffers", "clock_gates", "taps"):
        if cells[kind]["count"] == 0:
            fail(f"no cell falls in the class {kind}")
    if not macros:
        fail("the final database has no macro")
    macro_area = sum(master_area(instance) for instance in macros) / dbu ** 2
    fill_area = sum(master_area(instance) for instance in fill) / dbu ** 2
    say(f"{len(classes)} placed standard cells, {len(macros)} macros, {len(fill)} fill cells")

    # Sum sign-off power by class and by sign-off's groups
    names = {plain_name(instance) for instance in block.getInsts()}
    pads = [instance for instance in block.getInsts() if instance.getMaster().getType().startswith("PAD")]
    power, groups, group_of = read_power(args.signoff, names, macros, pads, macro_mw)
    for instance in block.getInsts():
        kind = classes.get(instance.getName())
        if kind is not None:
            cells[kind]["power_mw"] += power[plain_name(instance)] * 1e3
    macro_power = sum(power[plain_name(instance)] for instance in macros) * 1e3
    fill_power = sum(power[plain_name(instance)] for instance in fill) * 1e3
    total_power = sum(power.values()) * 1e3
    structural_clock = {plain_name(instance) for instance in block.getInsts()
                        if classes.get(instance.getName()) in CLOCK_CLASSES}
    signoff_clock = {name for name, group in group_of.items() if group == "clock"}
    say(f"power {total_power:.2f} mW against sign-off {figures['power_mw']:.2f} mW")
    if abs(total_power - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        fail(f"total power {total_power:.3f} mW differs from sign-off's {figures['power_mw']:.3f} mW by over 0.1%")

    # Count hold buffers by the pin that ends their chain
    holds = {}
    for stage, _ in HOLD_STAGES:
        if stage == "6_final":
            holds[stage] = hold_ends(block)
        else:
            say(f"reading {databases[stage]}")
            database = odb.dbDatabase.create()
            odb.read_db(database, databases[stage])
            holds[stage] = hold_ends(database.getChip().getBlock())
            odb.dbDatabase.destroy(database)
        say(f"{stage}: {holds[stage]['total']} hold buffers")

    # Time the final database at the slow corner without derates
    say(f"reading {sdc} and {spef}")
    os.environ["SIGNOFF_MODE"] = "func"
    tcl(design, "set ::clock_tree_built 1")
    tcl(design, f"read_sdc {{{sdc}}}")
    tcl(design, f"read_spef {{{spef}}}")
    tcl(design, "unset_timing_derate")
    if tcl(design, "llength [get_clocks -quiet core_clk]") != "1":
        fail("the SDC defines no clock core_clk")

    # Take every register and memory clock pin on core_clk, as check_db.tcl does
    sink_text = tcl(design, """
        set pins [all_registers -clock core_clk -clock_pins]
        set names [dict create]
        foreach pin $pins { dict set names [get_full_name $pin] 1 }
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
                set pin [get_pins -quiet [$inst getName]/clk]
                if {[llength $pin] > 0 && ![dict exists $names [get_full_name $pin]]
                    && "core_clk" in [lmap found [get_property $pin clocks] {get_name $found}]} {
                    lappend pins $pin
                }
            }
        }
        set lines {}
        foreach pin $pins {
            lappend lines "[[sta::sta_to_db_pin $pin] getId] [get_property $pin arrival_max_rise]"
        }
        join $lines \\n
    """)
    sinks = []
    for line in sink_text.splitlines():
        fields = line.split()
        try:
            sinks.append((float(fields[1]), int(fields[0])))
        except (ValueError, IndexError):
            fail(f"unparsed sink line '{line}'")
    if len(sinks) < 2:
        fail(f"core_clk reaches {len(sinks)} register clock pins")
    sinks.sort()
    cut = len(sinks) // 100
    spread = {
        "sinks": len(sinks),
        "earliest_ps": sinks[0][0],
        "latest_ps": sinks[-1][0],
        "mean_ps": sum(arrival for arrival, _ in sinks) / len(sinks),
        "p1_ps": sinks[cut][0],
        "p99_ps": sinks[-1 - cut][0],
    }
    spread["spread_ps"] = spread["latest_ps"] - spread["earliest_ps"]
    spread["p1_p99_spread_ps"] = spread["p99_ps"] - spread["p1_ps"]
    say(f"core_clk {len(sinks)} sinks, {spread['earliest_ps']:.1f} to {spread['latest_ps']:.1f} ps")

    # Split the insertion delay of the latest and the median sink
    timing = Timing(design)
    splits = {}
    for label, (arrival, iterm_id) in (("latest", sinks[-1]), ("median", sinks[len(sinks) // 2])):
        sink = odb.dbITerm.getITerm(block, iterm_id)
        splits[label] = split_path(sink, arrival, timing, design)
        check = sum(splits[label]["segments"].values())
        if abs(check - arrival) > 0.5:
            fail(f"the {label} sink's segments add to {check:.1f} ps, not its arrival {arrival:.1f} ps")

    # Write the table and its figures
    result = {
        "run": args.run,
        "inputs": {"results": os.path.abspath(args.results), "signoff": os.path.abspath(args.signoff),
                   "limits": os.path.abspath(args.limits), "sdc": os.path.abspath(sdc), "libs": libs},
        "cells": cells,
        "repair_buffer_names": stems,
        "macros": {"count": len(macros), "area_um2": macro_area, "power_mw": macro_power},
        "fill": {"count": len(fill), "area_um2": fill_area, "power_mw": fill_power},
        "hold": holds,
        "power": {
            "total_mw": total_power,
            "groups_mw": {group: watts * 1e3 for group, watts in groups.items()},
            "macro_mw_added": macro_mw,
            "signoff_mw": {key: figures[key] for key in signoff_keys[:6]},
            "clock_group_only_signoff": len(signoff_clock - structural_clock),
            "clock_classes_only_here": len(structural_clock - signoff_clock),
        },
        "signoff_cells": {key: figures[key] for key in signoff_keys[6:]},
        "spread": spread,
        "insertion": splits,
    }
    os.makedirs(args.out, exist_ok=True)
    json_path = os.path.join(args.out, f"{args.run}.json")
    with open(json_path, "w") as handle:
        json.dump(result, handle, indent=1)
    rst_path = os.path.join(args.out, f"{args.run}.rst")
    with open(rst_path, "w") as handle:
        handle.write(render(result))
    say(f"wrote {rst_path} and {json_path}")


def split_path(sink, arrival, timing, design):
    # Walk back from the sink to the port, one driving cell at a time
    stages = []
    edge = Timing.Rise
    pin = sink
    while True:
        net = pin.getNet()
        if net is None:
            fail(f"{pin.getInst().getName()} has an unconnected clock pin")
        if net.getBTerms():
            port = net.getBTerms()[0]
            break
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            fail(f"clock net {net.getName()} has {len(drivers)} drivers")
        cell = drivers[0].getInst()
        master = cell.getMaster()
        inverter = design.isInverter(master)
        if master.getName().startswith("ICG"):
            pin = cell.findITerm("CLK")
            kind = "gate"
        elif design.isBuffer(master) or inverter:
            pin = signal_iterms(cell, "INPUT")[0]
            kind = "pads" if last_name(cell).startswith("clkpad_") else "buffer"
        else:
            fail(f"the clock path to {sink.getInst().getName()} passes {master.getName()} {cell.getName()}")
        if inverter:
            edge = Timing.Fall if edge == Timing.Rise else Timing.Rise
        stages.insert(0, (cell, kind, pin, edge))
        if len(stages) > 200:
            fail(f"the clock path to {sink.getInst().getName()} does not reach a port")

    # Give each cell its delay and the wire after it
    def at(term, rise_fall):
        value = timing.getPinArrival(term, rise_fall, Timing.Max)
        if timing.isTimeInf(value):
            fail("a clock pin has no arrival")
        return value * 1e12

    segments = {key: 0.0 for key, _ in SEGMENTS}
    first_edge = stages[0][3] if stages else Timing.Rise
    segments["port"] = at(stages[0][2], first_edge) if stages else arrival
    gated = False
    cells = []
    for index, (cell, kind, pin, edge) in enumerate(stages):
        following = stages[index + 1][2] if index + 1 < len(stages) else sink
        next_edge = stages[index + 1][3] if index + 1 < len(stages) else Timing.Rise
        delay = at(following, next_edge) - at(pin, edge)
        if kind == "buffer" and index == len(stages) - 1:
            kind = "leaf"
        elif kind == "buffer":
            kind = "below_gate" if gated else "trunk"
        gated = gated or kind == "gate"
        segments[kind] += delay
        cells.append({"cell": cell.getName().replace("\\", ""), "master": cell.getMaster().getName(), "segment": kind,
                      "delay_ps": delay})
    return {"sink": f"{plain_name(sink.getInst())}/{sink.getMTerm().getName()}", "arrival_ps": arrival,
            "port_arrival_ps": at(port, first_edge), "segments": segments, "cells": cells}


def table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def render(result):
    run = result["run"]
    cells = result["cells"]
    title = f"Cells, power and clock of {run}"
    text = [title, "=" * len(title), "",
            f"Written by ``flow/report/cell_table.py`` (``make cell-table TABLE_RUN={run}``) from the run's "
            "databases and sign-off output.\n"]

    # Cells by class
    text.append("Cells of the final database (``6_final.odb``) by class, with their area and sign-off power.\n")
    rows = []
    for key, label in CLASSES:
        figures = cells[key]
        rows.append([label, f"{figures['count']:,}", f"{figures['area_um2']:,.1f}", f"{figures['power_mw']:.2f}"])
    count = sum(cells[key]["count"] for key, _ in CLASSES)
    area = sum(cells[key]["area_um2"] for key, _ in CLASSES)
    cell_power = sum(cells[key]["power_mw"] for key, _ in CLASSES)
    rows.append(["standard cells", f"{count:,}", f"{area:,.1f}", f"{cell_power:.2f}"])
    macros = result["macros"]
    rows.append(["macros", f"{macros['count']:,}", f"{macros['area_um2']:,.1f}", f"{macros['power_mw']:.2f}"])
    fill = result["fill"]
    rows.append(["fill, not placed cells", f"{fill['count']:,}", f"{fill['area_um2']:,.1f}", f"{fill['power_mw']:.2f}"])
    text.append(table(["class", "cells", "area (um2)", "power (mW)"], rows))
    text.append("A clock net is any net that is reached from ``clk`` or ``pclk`` through buffers, inverters and "
                "the clock input of ICG cells. A buffer or inverter whose input is on a clock net is a clock pad "
                "when it is named ``clkpad_*``, a clock dummy load when its output drives nothing, and a clock "
                "buffer otherwise. The ICG cells are the clock gates, and the other sequential cells are the flops. "
                "Off the clock nets, a buffer or inverter named ``hold<N>`` is a hold buffer, one with a synthesis "
                "name (``_<N>_``) is logic, and any other is a fanout and repair buffer. Logic also holds the tie "
                "cells. Taps and end caps are the well-tap cells inside the rows and at their ends. Filler and "
                "decap cells are fill, which is listed but not counted as placed cells. Power is the sign-off "
                "instance power, with the memory figures below added to the macros.\n")
    stems = ", ".join(f"``{name}`` {number:,}" for name, number in sorted(result["repair_buffer_names"].items(),
                                                                      key=lambda item: -item[1]))
    signoff = result["signoff_cells"]
    text.append(f"The fanout and repair buffers by name are: {stems}. "
                f"Sign-off counts {signoff['placed_cells']:,} placed cells of {signoff['cell_area_um2']:,.1f} um2 "
                f"and {signoff['macro_area_um2']:,.1f} um2 of macros, leaving out taps and end caps. The table "
                f"gives {count - cells['taps']['count']:,} cells of {area - cells['taps']['area_um2']:,.1f} um2 "
                f"on the same terms.\n")

    # Hold buffers by chain end
    text.append("Hold buffers by the pin at the end of their chain, as buffers and, in parentheses, chains.\n")
    rows = []
    for stage, label in HOLD_STAGES:
        hold = result["hold"][stage]
        rows.append([label] + [f"{hold['buffers'][key]:,} ({hold['chains'][key]:,})" for key, _ in HOLD_ENDS]
                    + [f"{hold['total']:,}"])
    text.append(table(["database"] + [label for _, label in HOLD_ENDS] + ["total"], rows))
    final = result["hold"]["6_final"]
    text.append("A chain is a run of hold buffers, each driving the next, and it is counted at its first buffer. "
                "Each buffer is counted under the pins that its chain ends at: a scan input (SI), a memory input, "
                "a flop data input (D), or any other pin. A buffer whose chain reaches pins of more than one of "
                "these kinds is counted as mixed.")
    if final["other_ends"]:
        text.append("In the final database, the other pins that chains reach, mixed ones included, are of "
                    "these kinds: "
                    + ", ".join(f"{name.split(': ')[1]} ({number:,} buffers)"
                                for name, number in sorted(final["other_ends"].items())) + ".")
    if final["mixed_ends"]:
        text.append("The mixed buffers reach "
                    + ", ".join(f"{name} ({number:,})" for name, number in sorted(final["mixed_ends"].items(),
                                                                                  key=lambda item: -item[1]))
                    + ".")
    text.append("")

    # Power by group
    power = result["power"]
    text.append("Sign-off power by group at the sign-off workload.\n")
    rows = []
    for key, label, signoff_key in (("total", "total", "power_mw"), ("clock", "clock network", "clock_power_mw"),
                                    ("sequential", "registers", "sequential_power_mw"),
                                    ("combinational", "logic", "combinational_power_mw"),
                                    ("macro", "memories", "macro_power_mw"), ("pad", "I/O pads", "pad_power_mw")):
        if key == "pad" and power["groups_mw"]["pad"] == 0 and power["signoff_mw"]["pad_power_mw"] == 0:
            continue
        value = power["total_mw"] if key == "total" else power["groups_mw"][key]
        reference = power["signoff_mw"][signoff_key]
        rows.append([label, f"{value:.2f}", f"{reference:.2f}", f"{value - reference:+.3f}"])
    text.append(table(["group", "here (mW)", "sign-off (mW)", "difference (mW)"], rows))
    added = " and ".join(f"{mw:g} mW on each ``{master}``" for master, mw in power["macro_mw_added"].items())
    text.append("The total is the sum over every instance of the sign-off power table (``power/instances.tsv``), "
                f"with {added}, as sign-off adds them. The clock network and the registers are the cells that "
                "sign-off's own output lists under those groups (``power/clocks.log``), the macros are memories, "
                "and the rest is logic.")
    only_signoff = power["clock_group_only_signoff"]
    only_here = power["clock_classes_only_here"]
    if only_signoff == 0 and only_here == 0:
        text.append("Sign-off's clock network holds exactly the cells of the four clock classes of the cell table.\n")
    else:
        text.append(f"Sign-off's clock network holds {only_signoff:,} cells that the four clock classes of the cell "
                    f"table lack, and they hold {only_here:,} that it lacks.\n")

    # Insertion delay split
    latest = result["insertion"]["latest"]
    median = result["insertion"]["median"]
    text.append("``core_clk`` insertion delay from the ``clk`` port at the slow corner without derate, on "
                "``6_final.spef``.\n")
    rows = [[label, f"{latest['segments'][key]:.1f}", f"{median['segments'][key]:.1f}"] for key, label in SEGMENTS]
    rows.append(["insertion", f"{latest['arrival_ps']:.1f}", f"{median['arrival_ps']:.1f}"])
    rows.append(["cells on the path", str(len(latest["cells"])), str(len(median["cells"]))])
    text.append(table(["segment", "latest sink (ps)", "median sink (ps)"], rows))
    text.append("Each cell on the path takes its own delay and that of the wire after it. The port segment "
                "holds the driving cell that the SDC sets on the port and the wire to the first buffer. The "
                "trunk holds the buffers above the first clock gate, or above the leaf buffer on a path without "
                "a gate, and the buffers below the gate are those between the gate and the leaf buffer. The "
                "leaf is the last buffer before the sink. A gate that drives its sink directly keeps that wire. "
                "The pads are the ``clkpad_*`` buffers wherever they stand. "
                f"The latest sink is ``{latest['sink']}`` and the median sink ``{median['sink']}``.\n")

    # Spread over the sinks
    spread = result["spread"]
    text.append("``core_clk`` arrival over its register and memory clock pins, as above.\n")
    rows = [["earliest", f"{spread['earliest_ps']:.1f}"], ["1st percentile", f"{spread['p1_ps']:.1f}"],
            ["mean", f"{spread['mean_ps']:.1f}"], ["99th percentile", f"{spread['p99_ps']:.1f}"],
            ["latest", f"{spread['latest_ps']:.1f}"], ["spread", f"{spread['spread_ps']:.1f}"],
            ["1st to 99th percentile spread", f"{spread['p1_p99_spread_ps']:.1f}"]]
    text.append(table(["figure", "ps"], rows))
    text.append(f"The sinks are the {spread['sinks']:,} pins that ``make check-db`` measures: the clock pins "
                "that ``all_registers -clock core_clk`` returns and the memory clock pins on ``core_clk``. The "
                f"percentile spread leaves out the {spread['sinks'] // 100} earliest and the "
                f"{spread['sinks'] // 100} latest sinks.\n")
    return "\n".join(text)


if __name__ == "__main__":
    main()
