#!/usr/bin/env python3
"""Unit tests of the parser, the readout FIFO and the output mapper."""

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.environ.get("ULTX_BUILD", "/var/cache/ultx-build/control/unit")
sys.path.insert(0, HERE)

import mapper_table  # noqa: E402
import parser_cases  # noqa: E402

RTL = os.path.join(ROOT, "rtl")
MODELS = [os.path.join(ROOT, "tb", "models", "asap7_cells.v")]


def compile_bench(name, top, sources):
    os.makedirs(BUILD, exist_ok=True)
    binary = os.path.join(BUILD, name + ".vvp")
    command = ["iverilog", "-g2005", "-Wall", "-Wno-timescale", "-s", top, "-o", binary] + sources + MODELS
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        return None
    return binary


def simulate(binary, args, workdir):
    os.makedirs(workdir, exist_ok=True)
    result = subprocess.run(["vvp", "-n", binary] + args, cwd=workdir, capture_output=True, text=True,
                            timeout=1800)
    return result.stdout + result.stderr


CATEGORIES = ["ACCEPT", "JOB", "SEQ", "ACK", "ERR", "START", "RD", "DONE", "BUSY", "RESET", "END"]


def split_events(lines, check_irq):
    groups = {}
    for line in lines:
        word = line.split()[0]
        if word == "PAY":
            word = "JOB"
        if word == "IRQ" and check_irq:
            groups.setdefault("IRQ", []).append(line)
        elif word in CATEGORIES:
            groups.setdefault(word, []).append(line)
    return groups


def after_last_reset(lines):
    marks = [index for index, line in enumerate(lines) if line == "RESET"]
    return lines[marks[-1] + 1:] if marks else lines


def run_parser_case(binary, case):
    workdir = os.path.join(BUILD, "parser", case.name)
    os.makedirs(workdir, exist_ok=True)
    with open(os.path.join(workdir, "commands.txt"), "w") as handle:
        handle.write("\n".join(case.commands) + "\n")
    output = simulate(binary, ["+commands=commands.txt", "+log=events.log", "+seed=%d" % case.seed], workdir)
    log_path = os.path.join(workdir, "events.log")
    if not os.path.exists(log_path):
        return ["no event log", output]
    with open(log_path) as handle:
        actual = [line.strip() for line in handle if line.strip()]
    expected = list(case.events)
    problems = [line for line in actual if line.startswith("FAIL")]
    if expected and expected[0] == "UNCHECKED":
        expected = after_last_reset(expected)
        actual = after_last_reset(actual)
    want = split_events(expected, case.check_irq)
    got = split_events(actual, case.check_irq)
    for category in sorted(set(want) | set(got)):
        left = want.get(category, [])
        right = got.get(category, [])
        if left != right:
            for index in range(max(len(left), len(right))):
                a = left[index] if index < len(left) else "(none)"
                b = right[index] if index < len(right) else "(none)"
                if a != b:
                    problems.append("%s event %d: expected '%s', got '%s'" % (category, index, a, b))
                    break
    return problems


def run_self_checking(name, binary, args):
    output = simulate(binary, args, os.path.join(BUILD, name))
    if "PASS" in output and "FAIL" not in output:
        return []
    return [line for line in output.splitlines() if "FAIL" in line][:10] or [output[-2000:]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("only", nargs="*", help="names of tests to run")
    options = parser.parse_args()

    tests = []
    parser_bench = compile_bench("tb_parser", "tb_parser", [
        os.path.join(HERE, "tb_parser.v"), os.path.join(RTL, "ultx_parser.v"),
        os.path.join(RTL, "ultx_clock_gate.v"), os.path.join(RTL, "ultx_sync2.v")])
    for case in parser_cases.all_cases():
        tests.append(("parser_" + case.name,
                      (lambda case=case: run_parser_case(parser_bench, case)) if parser_bench else None))

    fifo_bench = compile_bench("tb_fifo", "tb_fifo", [
        os.path.join(HERE, "tb_fifo.v"), os.path.join(RTL, "ultx_async_fifo.v"),
        os.path.join(RTL, "ultx_clock_gate.v"), os.path.join(RTL, "ultx_sync2.v"),
        os.path.join(RTL, "ultx_reset_sync.v")])
    fifo_runs = []
    for seed in (3, 11):
        fifo_runs += [("fifo_rates_%d" % seed, ["+seed=%d" % seed, "+mode=0"]),
                      ("fifo_core_reset_%d" % seed, ["+seed=%d" % (seed + 1), "+mode=1"]),
                      ("fifo_out_reset_%d" % seed, ["+seed=%d" % (seed + 2), "+mode=2"]),
                      ("fifo_both_resets_%d" % seed, ["+seed=%d" % (seed + 3), "+mode=3"])]
    for name, args in fifo_runs:
        tests.append((name, (lambda name=name, args=args: run_self_checking(name, fifo_bench, args))
                      if fifo_bench else None))

    mapper_bench = compile_bench("tb_mapper", "tb_mapper", [
        os.path.join(HERE, "tb_mapper.v"), os.path.join(RTL, "ultx_mapper.v"),
        os.path.join(RTL, "ultx_clock_gate.v")])
    table_path = os.path.join(BUILD, "mapper_expected.hex")
    os.makedirs(BUILD, exist_ok=True)
    mapper_table.write_expected(table_path)
    mapper_runs = [("mapper_table", ["+mode=0"])]
    mapper_runs += [("mapper_backpressure_%d" % seed, ["+mode=1", "+seed=%d" % seed]) for seed in (7, 21)]
    mapper_runs += [("mapper_abort_%d" % seed, ["+mode=2", "+seed=%d" % seed]) for seed in (8, 16, 19, 30, 108)]
    for name, args in mapper_runs:
        tests.append((name, (lambda name=name, args=args: run_self_checking(
            name, mapper_bench, args + ["+table=" + table_path])) if mapper_bench else None))

    passed = 0
    failed = 0
    for name, run in tests:
        if options.only and name not in options.only:
            continue
        problems = ["did not compile"] if run is None else run()
        if problems:
            failed += 1
            print("FAIL %s" % name)
            for line in problems[:8]:
                print("    %s" % line)
        else:
            passed += 1
            print("pass %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
