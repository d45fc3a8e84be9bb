#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPT_DIR = Path(__file__).resolve().parent / "handoff_sta"
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")


class Failures:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)
        print(f"FAIL {text}")

    def finish(self, name):
        if self.items:
            print(f"{name}: {len(self.items)} failed")
            return 1
        print(f"{name}: passed")
        return 0


def run_sta(script, env, log):
    full = dict(os.environ, **env)
    with open(log, "w") as out:
        status = subprocess.run([os.environ.get("STA_EXE", "sta"), "-no_splash", "-exit", str(script)],
                                env=full, stdout=out, stderr=subprocess.STDOUT, timeout=1800).returncode
    return status, Path(log).read_text()


def read_result(path):
    """Lines of the session's result file, keyed by their first words."""
    result = {"group": {}, "reference": {}, "input": {}}
    if not Path(path).is_file():
        return result
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "worst":
            result[words[1]] = float(words[2])
        elif words[0] == "group":
            result["group"][words[1]] = {words[i]: words[i + 1] for i in range(2, len(words), 2)}
        elif words[0] == "reference":
            result["reference"][words[1]] = (words[2], float(words[3]), float(words[4]))
        elif words[0] == "unannotated":
            result["unannotated"] = int(words[1])
        elif words[0] == "input":
            result["input"][words[1]] = {"cap": float(words[2]), "clock": words[3] == "1", "loads": words[4:]}
    return result


def libraries(args):
    return {corner: files for corner, files in args.libs}


# SDC LINT
FORBIDDEN = [
    (re.compile(r"^\s*source\b"), "sources a file"),
    (re.compile(r"env\("), "reads an environment variable"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival)\b"), "calls the sign-off helper"),
    (re.compile(r"\$[A-Za-z_:{]"), "uses a Tcl variable"),
    (re.compile(r"(^|[\s{\"'])/(opt|work|var|tmp|home|root|usr)/"), "names a path of the build machine"),
    (re.compile(r"^\s*(if|foreach|proc|while)\b"), "holds Tcl control flow"),
]


def lint_sdc(path, failures):
    text = Path(path).read_text()
    for number, line in enumerate(text.splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        unbraced = re.sub(r"\{[^{}]*\}", "{}", line)
        for pattern, what in FORBIDDEN:
            if pattern.search(unbraced if what == "uses a Tcl variable" else line):
                failures.add(f"{path}:{number}: {what}: {line.strip()[:100]}")
    delays = [line for line in text.splitlines() if re.match(r"\s*set_(input|output)_delay\b", line)]
    if not delays:
        failures.add(f"{path}: no port delay")
    unresolved = [line for line in delays if "-reference_pin" not in line]
    if unresolved:
        failures.add(f"{path}: {len(unresolved)} port delays count from the clock edge, not from a reference "
                     f"register (first: {unresolved[0].strip()[:100]})")


def read_check(path, corner, args, failures):
    log = Path(args.work) / f"read_{Path(path).stem}.log"
    env = {"HANDOFF_LIBS": " ".join(libraries(args)[corner]), "HANDOFF_NETLIST": args.netlist,
           "HANDOFF_SDC": str(path), "HANDOFF_SPEF": "", "HANDOFF_RESULT": ""}
    status, text = run_sta(SCRIPT_DIR / "block.tcl", env, log)
    section = text.split("HANDOFF read_sdc begin", 1)[-1].split("HANDOFF read_sdc end", 1)[0]
    if "HANDOFF read_sdc end" not in text:
        failures.add(f"{path}: a plain session stopped while reading it (exit {status}, {log})")
    messages = [line for line in section.splitlines() if re.match(r"(Warning|Error)", line)]
    for line in messages[:10]:
        failures.add(f"{path}: {line.strip()}")


def command_sdc(args):
    failures = Failures()
    Path(args.work).mkdir(parents=True, exist_ok=True)
    files = [Path(args.dir) / f"sittella_rsd_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    if args.sdc:
        files = [Path(name) for name in args.sdc]
    for path in files:
        if not path.is_file():
            failures.add(f"{path}: missing")
            continue
        corner = next((corner for corner in CORNERS if path.stem.endswith("_" + corner)), CORNERS[0])
        lint_sdc(path, failures)
        read_check(path, corner, args, failures)
        print(f"read {path} at {corner}")
    return failures.finish("handoff-sdc")


# FLAT SESSIONS
def flat_session(mode, corner, args):
    result = Path(args.work) / f"block_{mode}_{corner}.txt"
    result.unlink(missing_ok=True)
    env = {"HANDOFF_LIBS": " ".join(libraries(args)[corner]), "HANDOFF_NETLIST": args.netlist,
           "HANDOFF_SDC": str(Path(args.dir) / f"sittella_rsd_{mode}_{corner}.sdc"),
           "HANDOFF_SPEF": str(Path(args.views) / f"sittella_rsd_{corner}.spef"), "HANDOFF_RESULT": str(result)}
    if args.extra_sdc:
        merged = Path(args.work) / f"merged_{mode}_{corner}.sdc"
        merged.write_text(Path(env["HANDOFF_SDC"]).read_text() + "\n" + Path(args.extra_sdc).read_text())
        env["HANDOFF_SDC"] = str(merged)
    status, _ = run_sta(SCRIPT_DIR / "block.tcl", env, Path(args.work) / f"block_{mode}_{corner}.log")
    return (mode, corner), status, read_result(result)


def flat_sessions(args, modes):
    Path(args.work).mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        jobs = [pool.submit(flat_session, mode, corner, args) for mode in modes for corner in CORNERS]
        return {key: (status, result) for key, status, result in (job.result() for job in jobs)}


def signoff_figures(args, failures):
    report = Path(args.signoff) / "report.json"
    try:
        data = json.loads(report.read_text())
    except (OSError, ValueError) as error:
        failures.add(f"cannot read the sign-off report {report}: {error}")
        return None
    if args.layout:
        recorded = data.get("inputs", {}).get(args.layout)
        current = hashlib.sha256(Path(args.layout).read_bytes()).hexdigest() if Path(args.layout).is_file() else None
        if recorded is None or recorded != current:
            failures.add(f"the sign-off report in {args.signoff} is of another layout than {args.layout}")
    figures = data.get("figures", {})
    found = {}
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                keys = [key for key in figures if re.fullmatch(rf"{check}_slack_{mode}_{corner}_.+_ns", key)]
                if len(keys) != 1:
                    failures.add(f"sign-off has {len(keys)} figures for {check} {mode} {corner}")
                    continue
                value = figures[keys[0]]
                found[(mode, corner, check)] = value["value"] if isinstance(value, dict) else value
    return found


def command_sta(args):
    failures = Failures()
    signoff = signoff_figures(args, failures)
    sessions = flat_sessions(args, MODES)
    limit = args.limit_ps
    print(f"{'mode':6} {'corner':6} {'check':6} {'sign-off':>10} {'plain':>10} {'diff ps':>8}")
    for mode in MODES:
        for corner in CORNERS:
            status, result = sessions[(mode, corner)]
            if status != 0:
                failures.add(f"the plain session {mode} {corner} ended with {status} (block_{mode}_{corner}.log)")
            if result.get("unannotated", 1) != 0:
                failures.add(f"{mode} {corner}: {result.get('unannotated', 'unknown')} loaded nets lack parasitics")
            for check in CHECKS:
                plain = result.get(check)
                reference = (signoff or {}).get((mode, corner, check))
                if plain is None or reference is None:
                    failures.add(f"{mode} {corner} {check}: no figure (sign-off {reference}, plain {plain})")
                    continue
                diff = (plain - reference) * 1000
                print(f"{mode:6} {corner:6} {check:6} {reference:10.4f} {plain:10.4f} {diff:+8.1f}")
                if abs(diff) > limit:
                    failures.add(f"{mode} {corner} {check}: plain session {plain:.4f} ns against sign-off "
                                 f"{reference:.4f} ns, {diff:+.1f} ps (limit {limit} ps)")
    return failures.finish("handoff-sta")


# LIBERTY
def liberty_pins(path):
    """{cell: {pin: {attribute: value}}}, with the library's own attributes under cell and pin ''."""
    cells, stack = {"": {"": {}}}, []
    group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for line in Path(path).read_text().splitlines():
        opened = group.match(line)
        if opened:
            kind, name = opened.groups()
            stack.append((kind, name))
            if kind == "cell":
                cells.setdefault(name, {})
            elif kind == "pin":
                cell = next((n for k, n in reversed(stack) if k == "cell"), None)
                if cell is not None:
                    cells[cell].setdefault(name, {})
        else:
            found = attribute.match(line)
            kinds = [k for k, _ in stack]
            if found and kinds and kinds[-1] == "pin" and "cell" in kinds:
                cell = next(n for k, n in reversed(stack) if k == "cell")
                cells[cell][stack[-1][1]][found.group(1)] = found.group(2)
            elif found and kinds == ["library"]:
                cells[""][""][found.group(1)] = found.group(2)
        for _ in range(line.count("}")):
            if stack:
                stack.pop()
    return cells


def port_diodes(def_path):
    """{port: [antenna cell, ...]} from the layout's DEF. The netlist view leaves physical cells out, so the
    antenna diodes that the router put on port nets are loads that only the layout holds."""
    text = Path(def_path).read_text()
    components = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text.split("END COMPONENTS")[0].split("\nCOMPONENTS")[-1], re.M))
    nets = text.split("\nNETS")[-1].split("END NETS")[0]
    diodes = {}
    for entry in nets.split(";"):
        if "( PIN " not in entry:
            continue
        port = re.search(r"\( PIN (\S+) \)", entry).group(1)
        cells = [components.get(name, "") for name, _ in re.findall(r"\( (\S+) (\S+) \)", entry) if name != "PIN"]
        found = [cell for cell in cells if "antenna" in cell]
        if found:
            diodes[port.replace("\\", "")] = found
    return diodes


def sdc_limits(path):
    text = Path(path).read_text()
    design = re.search(r"set_max_transition\s+([\d.]+)\s+\[current_design\]", text)
    clock = re.findall(r"set_max_transition\s+-clock_path\s+([\d.]+)", text)
    return (float(design.group(1)) if design else None), (min(map(float, clock)) if clock else None)


def pin_checks(corner, model_path, flat, args, failures):
    model = liberty_pins(model_path).get("sittella_rsd")
    if not model:
        failures.add(f"{model_path}: no cell sittella_rsd")
        return
    kit = {}
    for library in libraries(args)[corner]:
        parsed = liberty_pins(library)
        default = parsed[""][""].get("default_max_transition")
        for cell, pins in parsed.items():
            if cell:
                kit[cell] = (pins, default)
    diodes = port_diodes(args.layout) if args.layout else {}
    design_limit, clock_limit = sdc_limits(Path(args.dir) / f"sittella_rsd_func_{corner}.sdc")
    if design_limit is None or clock_limit is None:
        failures.add(f"{corner}: the resolved SDC sets no transition limit for the design or the clocks")
        return
    tolerance = args.cap_tolerance_ff / 1000
    checked = 0
    for port, data in sorted(flat["input"].items()):
        pin = model.get(port)
        if pin is None or "capacitance" not in pin:
            failures.add(f"{corner} {port}: not in the model")
            continue
        checked += 1
        modelled = max(float(pin.get(key, pin["capacitance"])) for key in ("rise_capacitance", "fall_capacitance"))
        flat_cap = data["cap"]
        for cell in diodes.get(port, []):
            diode = kit.get(cell, ({}, None))[0].get("A")
            if diode is None:
                failures.add(f"{corner} {port}: antenna cell {cell} of the layout is not in the kit's library")
                continue
            flat_cap += max(float(diode.get(key, diode.get("capacitance", 0))) for key in ("rise_capacitance", "fall_capacitance"))
        if abs(modelled - flat_cap) > tolerance:
            failures.add(f"{corner} {port}: model capacitance {modelled * 1000:.2f} fF, first loads and wire "
                         f"{flat_cap * 1000:.2f} fF" + (f" with {len(diodes[port])} antenna diode" if port in diodes else ""))
        if not data["loads"]:
            print(f"note {corner} {port}: no load inside the block, transition limit not checked")
            continue
        limits = [design_limit] + ([clock_limit] if data["clock"] else [])
        for load in data["loads"]:
            cell, name = load.split("/")
            pins, default = kit.get(cell, ({}, None))
            value = pins.get(name, {}).get("max_transition", default)
            if value is None:
                failures.add(f"{corner} {port}: no Liberty limit for the first load {load}")
            else:
                limits.append(float(value))
        allowed = min(limits)
        given = pin.get("max_transition")
        if given is None:
            failures.add(f"{corner} {port}: the model gives no max_transition (first loads allow {allowed:.3f} ns)")
        elif float(given) > allowed:
            failures.add(f"{corner} {port}: model max_transition {float(given):.3f} ns, first loads "
                         f"{' '.join(data['loads'])} allow {allowed:.3f} ns")
    for port, pin in sorted(model.items()):
        if pin.get("direction") == "output" and float(pin.get("max_transition", "inf")) > design_limit:
            failures.add(f"{corner} {port}: model max_transition {pin.get('max_transition')} ns above the "
                         f"block's {design_limit} ns")
    print(f"{corner}: {checked} input pins checked against their first loads")


# WRAPPER
def wrapper_session(corner, model, flat, args):
    result = Path(args.work) / f"wrapper_{corner}.txt"
    result.unlink(missing_ok=True)
    reference = " ".join(f"{clock} {early} {late}" for clock, (_, early, late) in flat["reference"].items())
    env = {"HANDOFF_LIBS": " ".join(libraries(args)[corner]), "HANDOFF_MODEL": str(model),
           "HANDOFF_REFERENCE": reference, "HANDOFF_RESULT": str(result)}
    if args.wrapper_sdc:
        env["HANDOFF_WRAPPER_SDC"] = str(Path(args.wrapper_sdc).resolve())
    status, _ = run_sta(SCRIPT_DIR / "wrapper.tcl", env, Path(args.work) / f"wrapper_{corner}.log")
    return status, read_result(result)


def command_models(args):
    failures = Failures()
    sessions = flat_sessions(args, ["func"])
    limit = args.limit_ps
    rows = []
    for corner in CORNERS:
        status, flat = sessions[("func", corner)]
        model = Path(args.model_dir) / f"sittella_rsd_{corner}.lib"
        if status != 0 or not flat["group"] or len(flat["reference"]) != 2:
            failures.add(f"the flat session at {corner} gave no group slacks or references (exit {status})")
            continue
        if not model.is_file():
            failures.add(f"{model}: missing")
            continue
        status, wrapped = wrapper_session(corner, model, flat, args)
        if status != 0 or not wrapped["group"]:
            failures.add(f"the wrapper session at {corner} ended with {status} and gave no group slacks")
            continue
        for group, figures in flat["group"].items():
            for check in CHECKS:
                block = figures.get(check, "none")
                other = wrapped["group"].get(group, {}).get(check, "none")
                if "none" in (block, other):
                    failures.add(f"{corner} {group} {check}: no path (flat {block}, wrapper {other})")
                    continue
                diff = (float(other) - float(block)) * 1000
                rows.append((corner, group, check, float(block), float(other), diff))
                if abs(diff) > limit:
                    failures.add(f"{corner} {group} {check}: wrapper {float(other):.4f} ns against flat "
                                 f"{float(block):.4f} ns, {diff:+.1f} ps (limit {limit} ps)")
        pin_checks(corner, model, flat, args, failures)
    print(f"{'corner':6} {'group':10} {'check':6} {'flat':>9} {'wrapper':>9} {'diff ps':>8}")
    for corner, group, check, block, other, diff in rows:
        print(f"{corner:6} {group:10} {check:6} {block:9.4f} {other:9.4f} {diff:+8.1f}")
    return failures.finish("handoff-models")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["sdc", "sta", "models"])
    parser.add_argument("--dir", required=True, help="folder of the resolved SDC files")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--netlist", default="build/views/sittella_rsd.v")
    parser.add_argument("--libs", nargs=2, action="append", metavar=("CORNER", "FILES"), default=[])
    parser.add_argument("--work", default="build/handoff/sta")
    parser.add_argument("--sdc", nargs="*", help="check these files instead of the four in --dir")
    parser.add_argument("--extra-sdc", help="read after each resolved SDC")
    parser.add_argument("--signoff", default="build/signoff/sittella_rsd")
    parser.add_argument("--layout", help="the layout file whose hash the sign-off report must hold")
    parser.add_argument("--model-dir", default="build/views")
    parser.add_argument("--wrapper-sdc", help="read after the wrapper's constraints")
    parser.add_argument("--limit-ps", type=float, default=10.0)
    parser.add_argument("--cap-tolerance-ff", type=float, default=1.5)
    args = parser.parse_args()
    args.libs = [(corner, files.split()) for corner, files in args.libs]
    try:
        return {"sdc": command_sdc, "sta": command_sta, "models": command_models}[args.command](args)
    except Exception as error:
        print(f"FAIL {args.command}: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
