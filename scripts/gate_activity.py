#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GATE_LINE = re.compile(r"^GATE (\S+) (\d+) (\d+) (\d+)$")
CLOCK_LINE = re.compile(r"^CLOCK (\w+) (\d+)$")
BENCH_TOP = "sittella_rsd_tb.dut."
COUNTER = ".u_activity"


def read_run(folder):
    """Gates with their counts from the run log, and the reasons why the run can't be used."""
    problems = []
    status_file = folder / "exit_status"
    log_file = folder / "run.log"
    if not status_file.exists() or not log_file.exists():
        return [], [f"no finished run in {folder}"]
    status = status_file.read_text().strip()
    if status != "0":
        problems.append(f"the simulator exited with {status or 'nothing'}")

    lines = log_file.read_text(errors="replace").splitlines()
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        problems.append("the testbench did not end with BENCH PASS")

    clocks = {}
    counts = []
    for number, line in enumerate(lines, 1):
        if line.startswith("CLOCK"):
            match = CLOCK_LINE.match(line)
            if not match:
                problems.append(f"run.log line {number} can't be read: {line}")
                continue
            clocks[match[1]] = int(match[2])
        elif line.startswith("GATE"):
            match = GATE_LINE.match(line)
            if not match or not match[1].startswith(BENCH_TOP) or not match[1].endswith(COUNTER):
                problems.append(f"run.log line {number} can't be read: {line}")
                continue
            instance = match[1][len(BENCH_TOP):-len(COUNTER)]
            counts.append((instance, int(match[2]), int(match[3]), int(match[4])))

    if not counts:
        problems.append("the run printed no gate counts")
    if sorted(clocks) != ["cfg_clk", "core_clk"]:
        problems.append(f"the run printed clock counts for {sorted(clocks) or 'no clock'}")

    gates = []
    for instance, cycles, open_cycles, gated_cycles in counts:
        if cycles == 0 or open_cycles > cycles or gated_cycles != open_cycles:
            problems.append(f"{instance}: {open_cycles} open and {gated_cycles} passed edges in {cycles} cycles")
            continue
        clock = next((name for name, total in clocks.items() if total == cycles), "other")
        gates.append({"instance": instance, "clock": clock, "cycles": cycles, "open": open_cycles,
                      "share": open_cycles / cycles})
    return gates, problems


def write_table(gates, path):
    with open(path, "w") as table:
        table.write("instance\tclock\tcycles\topen_cycles\topen_share\n")
        for gate in gates:
            table.write(f"{gate['instance']}\t{gate['clock']}\t{gate['cycles']}\t{gate['open']}\t{gate['share']:.4f}\n")


def read_budget(path):
    rows = []
    problems = []
    if not Path(path).is_file():
        return [], [f"no table {path}"]
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "max_open_share", "reason"]:
        return [], [f"{path} does not start with the header instance, max_open_share, reason"]
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            allowed = float(fields[1])
        except (IndexError, ValueError):
            problems.append(f"{path} line {number} can't be read: {line}")
            continue
        if len(fields) != 3 or not fields[2].strip() or not 0.0 <= allowed <= 1.0:
            problems.append(f"{path} line {number} needs a pattern, a share from 0 to 1 and a reason")
            continue
        # Only * is a wildcard, because generate scopes put brackets into the names.
        pattern = re.compile(".*".join(re.escape(part) for part in fields[0].split("*")) + "$")
        rows.append({"pattern": fields[0], "match": pattern, "allowed": allowed, "used": False})
    return rows, problems


def check(gates, rows):
    results = []
    for gate in gates:
        row = next((row for row in rows if row["match"].match(gate["instance"])), None)
        if row is None:
            results.append(("FAIL", gate["instance"], f"{gate['share']:.4f}", "-", "not in the table"))
            continue
        row["used"] = True
        verdict = "PASS" if gate["share"] <= row["allowed"] else "FAIL"
        results.append((verdict, gate["instance"], f"{gate['share']:.4f}", f"{row['allowed']:.2f}", ""))
    for row in rows:
        if not row["used"]:
            results.append(("FAIL", row["pattern"], "-", f"{row['allowed']:.2f}", "not in the run"))
    return results


def main():
    parser = argparse.ArgumentParser(description="Open share of every clock gate in a workload run.")
    parser.add_argument("folder", type=Path, help="run folder with run.log and exit_status")
    parser.add_argument("--budget", help="table of allowed open shares")
    parser.add_argument("--expect-fail", metavar="INSTANCE",
                        help="the run is of a broken copy, and the check must fail on this gate's share")
    args = parser.parse_args()

    gates, problems = read_run(args.folder)
    if gates:
        write_table(gates, args.folder / "gates.tsv")
        print(f"{len(gates)} gates in {args.folder / 'gates.tsv'}")
    results = []
    if args.budget:
        rows, budget_problems = read_budget(args.budget)
        problems += budget_problems
        if rows and gates:
            results = check(gates, rows)

    for verdict, instance, measured, allowed, note in results:
        print(f"{verdict} {instance} measured {measured} allowed {allowed}" + (f" ({note})" if note else ""))
    for problem in problems:
        print(f"FAIL run: {problem}")
    failed = sum(1 for result in results if result[0] == "FAIL") + len(problems)
    passed = len(results) - sum(1 for result in results if result[0] == "FAIL")
    if args.budget or problems:
        print(f"gate activity: {passed} passed, {failed} failed")

    if args.expect_fail:
        caught = any(verdict == "FAIL" and instance == args.expect_fail and allowed != "-" and measured != "-"
                     for verdict, instance, measured, allowed, _ in results)
        if problems or not caught:
            print(f"gate activity fault: the check did not fail on {args.expect_fail}, whose enable is held high")
            return 1
        print(f"gate activity fault: the check failed on {args.expect_fail}, whose enable is held high, as it must")
        return 0
    if not args.budget and not problems:
        return 0
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
