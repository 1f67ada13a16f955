#!/usr/bin/env python3
"""Run the equivalence checks of proofs.toml"""

import argparse
import re
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]

SBY = """[options]
mode prove
aigsmt none
timeout {timeout}

[engines]
abc pdr

[script]
read_json product.json
read -formal harness.sv
prep -top harness

[files]
product.json
harness.sv
"""


def log(name, message):
    print(f"[{name}] {message}", flush=True)


def sources(rtl):
    files = sorted(rtl.glob("*.sv"))
    return [f for f in files if f.stem.endswith("_pkg")] + [f for f in files if not f.stem.endswith("_pkg")]


def netlist(check, rtl, out, logfile):
    top = check.get("top", "pcr_engine")
    boxes = " ".join(f"--blackboxed-module {m}" for m in check.get("boxes", []))
    files = " ".join(str(f) for f in sources(rtl))
    script = (f"read_verilog -sv -lib {HERE / 'cells.v'}; "
              f"read_slang --top {top} --single-unit --compat vcs --ignore-timing --ignore-assertions "
              f"{boxes} -I{rtl} {files}; "
              f"hierarchy -top {top}; proc; flatten; delete t:$print t:$scopeinfo; chformal -remove; "
              f"memory -nomap; memory_map; opt_clean; techmap; opt_clean; stat; write_json {out}")
    result = subprocess.run(["yosys", "-q", "-l", str(logfile), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not out.exists():
        raise RuntimeError(f"yosys failed on {rtl}, see {logfile}")


# Replay the counterexample in simulation, so that a failure stands on more than the solver's word
def replay(work):
    run = work / "run"
    engine = (run / "engine_0" / "logfile.txt").read_text()
    frame = re.search(r"asserted in frame (\d+)", engine)
    result = subprocess.run(["yosys-witness", "aiw2yw", "engine_0/trace.aiw", "model/design_aiger.ywa",
                             "engine_0/trace.yw"], cwd=run, capture_output=True, text=True)
    if result.returncode != 0:
        return "error", "the counterexample could not be converted"
    trace = run / "engine_0" / "trace.vcd"
    result = subprocess.run(["yosys", "-p", f"read_rtlil model/design_prep.il; "
                             f"sim -zinit -r engine_0/trace.yw -vcd {trace}"], cwd=run, capture_output=True, text=True)
    (work / "replay.log").write_text(result.stdout + result.stderr)
    cycle, failed = 0, []
    for text in result.stdout.splitlines():
        step = re.match(r"Simulating cycle (\d+)", text)
        if step:
            cycle = int(step.group(1))
        assertion = re.search(r"\(harness\.sv:(\d+)\.\S+\) failed", text)
        if assertion:
            failed.append((cycle, int(assertion.group(1))))
    if not frame or not failed or failed[0][0] != int(frame.group(1)):
        return "error", "the counterexample does not fail in simulation at the solver's cycle"
    line = (work / "harness.sv").read_text().splitlines()[failed[0][1] - 1].strip()
    return "fail", f"cycle {failed[0][0]}: {line}, trace {trace}"


def run_check(check, build, timeout):
    name = check["name"]
    work = build / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    start = time.time()

    # Take the design and apply the mutant to a copy
    gold_rtl = work / "gold" / "rtl"
    shutil.copytree(ROOT / "rtl", gold_rtl)
    gate_rtl = work / "gate" / "rtl"
    shutil.copytree(ROOT / "rtl", gate_rtl)
    if "patch" in check:
        sides = ["gold", "gate"] if check.get("patch_both") else ["gate"]
        for side in sides:
            result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-i", str(HERE / check["patch"])],
                                    cwd=work / side, capture_output=True, text=True)
            if result.returncode != 0:
                raise RuntimeError(f"{check['patch']} does not apply: {result.stdout.strip()}")
        log(name, f"applied {check['patch']} to {' and '.join(sides)}")

    # Build both netlists and their miter
    log(name, "building netlists")
    netlist(check, gold_rtl, work / "gold.json", work / "gold.log")
    netlist(check, gate_rtl, work / "gate.json", work / "gate.log")
    extra = "".join((HERE / f).read_text() for f in check.get("extra", []))
    (work / "extra.sv").write_text(extra)
    command = [sys.executable, str(HERE / "miter.py"), "--gold", "gold.json", "--gate", "gate.json",
               "--top", check.get("top", "pcr_engine"), "--mode", check.get("mode", "ports"),
               "--reset-port", check.get("reset_port", "rst_n"),
               "--tie0", *check.get("tie0", ["scan_en", "scan_mode"]),
               "--product", "product.json", "--harness", "harness.sv", "--summary", "summary.json"]
    if extra:
        command += ["--extra", "extra.sv"]
    if check.get("probes"):
        command += ["--probe", *check["probes"]]
    if not check.get("compare", True):
        command.append("--no-compare")
    result = subprocess.run(command, cwd=work, capture_output=True, text=True)
    (work / "miter.log").write_text(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        log(name, line)
    if result.returncode != 0:
        raise RuntimeError("miter failed")

    # Prove
    (work / "check.sby").write_text(SBY.format(timeout=timeout))
    log(name, f"running abc pdr, time limit {timeout} s")
    result = subprocess.run(["sby", "-f", "check.sby", "-d", "run"], cwd=work, capture_output=True, text=True)
    (work / "sby.log").write_text(result.stdout + result.stderr)
    done = re.findall(r"DONE \((\w+), rc=\d+\)", result.stdout)
    verdict = done[-1].lower() if done else "error"
    detail = ""
    if verdict == "fail":
        verdict, detail = replay(work)
    if verdict == "pass":
        engine = (work / "run" / "engine_0" / "logfile.txt").read_text()
        frames = [int(f) for f in re.findall(r"^\s*(\d+) : ", engine, re.MULTILINE)]
        if "Property proved" not in engine:
            verdict, detail = "error", "sby passed, but abc pdr reports no proof"
        else:
            detail = f"abc pdr found an inductive invariant, deepest frame {max(frames, default=0)}"
    return {"name": name, "verdict": verdict, "expect": check["expect"], "seconds": time.time() - start,
            "detail": detail}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default=str(HERE / "proofs.toml"))
    parser.add_argument("--build", default=str(ROOT / "build" / "mutant_proofs"))
    parser.add_argument("--only", nargs="*", help="names of the checks to run")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each proof")
    args = parser.parse_args()

    for tool in ("yosys", "sby", "yosys-abc", "yosys-witness", "patch"):
        if shutil.which(tool) is None:
            print(f"run_proofs: missing tool {tool}")
            return 1
    checks = tomllib.load(open(args.config, "rb"))["check"]
    if args.only:
        unknown = set(args.only) - {c["name"] for c in checks}
        if unknown:
            print(f"run_proofs: no check named {', '.join(sorted(unknown))}")
            return 1
        checks = [c for c in checks if c["name"] in args.only]
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    def attempt(check):
        try:
            return run_check(check, build, args.timeout)
        except RuntimeError as error:
            log(check["name"], f"error: {error}")
            return {"name": check["name"], "verdict": "error", "expect": check["expect"], "seconds": 0,
                    "detail": str(error)}

    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 2))) as pool:
        results = list(pool.map(attempt, checks))

    # Report every check against its expected verdict
    print()
    print(f"{'check':<20} {'verdict':<8} {'expected':<8} {'time':>7}  detail")
    wrong = 0
    for result in results:
        ok = result["verdict"] == result["expect"]
        wrong += not ok
        print(f"{result['name']:<20} {result['verdict']:<8} {result['expect']:<8} "
              f"{result['seconds']:6.0f}s  {result['detail']}{'' if ok else '  <-- unexpected'}")
    print()
    print(f"run_proofs: {len(results) - wrong} of {len(results)} checks as expected")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
