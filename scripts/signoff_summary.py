"""Summary of one make signoff run for its record in runs/, as reStructuredText."""

import argparse
import json
import re
import sys
from pathlib import Path

FIGURES = [
    ("Setup, worst, ns", "setup_slack_ns"),
    ("Hold, worst, ns", "hold_slack_ns"),
    ("Port skew, ns", "port_skew_ns"),
    ("Clock slew, worst pin, ps", "clock_slew_ps"),
    ("Static IR drop, %", "ir_drop_pct"),
    ("Power, bench workload, mW", "power_mw"),
    ("Placed cells", "placed_cells"),
    ("Cell area, um2", "cell_area_um2"),
    ("Router violations", "router_violations"),
    ("DRC violations", "drc_violations"),
    ("Lines covered, %", "lines_percent"),
    ("Branches covered, %", "branches_percent"),
    ("Mutants killed, %", "mutants_percent"),
    ("BIST cycles", "bench_bist_cycles"),
]
STEP = re.compile(r"^make signoff: (.+?) (from|to) (\d\d:\d\d:\d\d)(?:, exit status (\d+))?$")
VERDICT = re.compile(r"^(?:SIGNOFF|TARGETS|SCAN SHIFT|BIST NETLIST|BIST RTL|XCHECK|LEF CHECK|GDS CHECK)\b.*")


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(cell) for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--log", required=True, help="console log of make signoff")
    parser.add_argument("--steps", required=True, help="folder of the project checks' logs")
    args = parser.parse_args()

    # A missing input is a failure, never an empty section.
    for path in (args.report, args.log, args.steps):
        if not Path(path).exists():
            sys.exit(f"signoff_summary: {path} is missing")
    report = json.loads(Path(args.report).read_text())
    log = Path(args.log).read_text(errors="replace").splitlines()

    # CHECKS
    out = [f"Sign-off verdict: {report['verdict']}\n"]
    rows = []
    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item["status"] == "pass")
        rows.append([name, check["status"], f"{passed} of {len(items)}", f"{check.get('seconds', 0):.0f}"])
    out.append(table(["Check", "Status", "Items passed", "Seconds"], rows, [30, 20, 30, 20]))

    # FIGURES
    figures = report["figures"]
    missing = [key for _, key in FIGURES if key not in figures]
    if missing:
        sys.exit(f"signoff_summary: the report lacks {', '.join(missing)}")
    out.append(table(["Figure", "Value"], [[label, f"{figures[key]:.6g}"] for label, key in FIGURES], [60, 40]))

    # STEPS
    steps = {}
    for line in log:
        match = STEP.match(line.strip())
        if match:
            name, edge, time, status = match.groups()
            steps.setdefault(name, {})[edge] = time
            if status is not None:
                steps[name]["status"] = status
    if "sign-off command" not in steps:
        sys.exit("signoff_summary: the log has no step lines of make signoff")
    rows = [[name, times.get("from", "not logged"), times.get("to", "not logged"), times.get("status", "not logged")]
            for name, times in steps.items()]
    out.append(table(["Step", "From (UTC)", "To (UTC)", "Exit status"], rows, [30, 25, 25, 20]))

    # VERDICT LINES
    verdicts = []
    for log_file in sorted(Path(args.steps).glob("*.log")):
        found = [line for line in log_file.read_text(errors="replace").splitlines() if VERDICT.match(line)]
        if not found:
            sys.exit(f"signoff_summary: {log_file} holds no verdict line")
        verdicts.extend(f"    {log_file.stem}: {line}" for line in found[-2:])
    verdicts.extend(f"    make: {line}" for line in log if line.startswith("SIGNOFF "))
    out.append("::\n\n" + "\n".join(verdicts) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
