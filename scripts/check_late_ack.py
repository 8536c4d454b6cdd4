#!/usr/bin/env python3
"""ULTX late HARQ-ACK latency, from the bench's own late_ack run."""
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FIGURE = "late_ack_cycles"
TEST = "late_ack"

parser = argparse.ArgumentParser()
parser.add_argument("--report", default=str(ROOT / "build/signoff/ultx/report.json"),
                    help="report.json of a sign-off run that included the bench")
parser.add_argument("--limit", type=int, default=8, help="core cycles")
args = parser.parse_args()

problems = []


def fail(message):
    problems.append(message)
    print(f"FAIL {message}")


# The bench prints the figure in its late_ack run
bench = (ROOT / "tb/ultx_tb.sv").read_text() if (ROOT / "tb/ultx_tb.sv").is_file() else ""
if not re.search(r'\$display\("FIGURE ' + FIGURE + r' %0d"', bench):
    fail(f"tb/ultx_tb.sv prints no FIGURE {FIGURE}")
design = json.loads((ROOT / "design.json").read_text())
if f"+test={TEST}" not in design.get("bench", {}).get("plusargs", []):
    fail(f"design.json does not run +test={TEST}")

# Sign-off's record of the bench
report_path = Path(args.report)
report = {}
if report_path.is_file():
    report = json.loads(report_path.read_text())
else:
    fail(f"no sign-off report at {report_path}")
bench_check = report.get("checks", {}).get("bench")
if report and bench_check is None:
    fail(f"{report_path} holds no bench check")
items = {item["name"]: item for item in (bench_check or {}).get("items", [])}
run = items.get(f"run/test={TEST}")
if bench_check is not None and run is None:
    fail(f"the bench check has no run/test={TEST}")
elif run is not None and run["status"] != "pass":
    fail(f"run/test={TEST} did not pass: {run.get('text', '')}")

# The run's own log
measured = None
log_path = report_path.parent / "bench" / f"run.test={TEST}.log"
if report and not log_path.is_file():
    fail(f"no bench log at {log_path}")
elif log_path.is_file():
    log = log_path.read_text(errors="replace")
    values = [int(value) for value in re.findall(r"^FIGURE " + FIGURE + r" (\d+)\s*$", log, re.MULTILINE)]
    if len(values) != 1:
        fail(f"{log_path.name} prints FIGURE {FIGURE} {len(values)} times")
    else:
        measured = values[0]
    if not re.search(r"^BENCH PASS\s*$", log, re.MULTILINE):
        fail(f"{log_path.name} has no BENCH PASS")
    for line in re.findall(r"^late HARQ-ACK merged .*$", log, re.MULTILINE):
        print(f"     {line}")

# The figure that sign-off recorded must be the same one
recorded = report.get("figures", {}).get(f"bench_{FIGURE}")
if report and recorded is None:
    fail(f"{report_path} records no bench_{FIGURE}")
elif measured is not None and recorded is not None and recorded != measured:
    fail(f"the report records {recorded:g} and the bench log {measured}")

if measured is not None:
    verdict = "PASS" if measured <= args.limit and not problems else "FAIL"
    print(f"{verdict} {FIGURE} {measured} core cycles (limit {args.limit})")
    if measured > args.limit:
        problems.append("over the limit")
sys.exit(1 if problems or measured is None else 0)
