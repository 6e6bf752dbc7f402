#!/usr/bin/env python3
"""Compare the arbiter's grant traces with the reference model's.

usage: grant_traces.py [--expect-difference] --run NAME DUT_TRACE DUT_LOG MODEL_TRACE MODEL_LOG [--run ...]

Each trace comes with the log of the simulation that wrote it, which is the
same file unless two runs are compared. Exit 0 when every run's traces are
equal, 1 when a run's traces differ, and 2 when a run can't be judged: a
missing, empty or unreadable trace, or a log without the bench's PASS line or
the probe's closing count. With
--expect-difference, exit 0 only when every run can be judged and its first
difference is a lane granted at a tie, and 1 otherwise.
"""

import argparse
import re
import sys

LINE = re.compile(r"^event (\d+) pass (\d+) cycle (\d+) lane (\S+) tied (\S+)$")
CLOSING = {"dut": re.compile(r"^grant trace: (\d+) grants"), "model": re.compile(r"^model trace: (\d+) grants")}


def read_trace(path):
    try:
        with open(path) as trace:
            lines = trace.read().splitlines()
    except OSError as error:
        return None, f"can't read {path}: {error.strerror}"
    if not lines:
        return None, f"{path} is empty"
    records = []
    for number, line in enumerate(lines, 1):
        match = LINE.match(line)
        if not match:
            return None, f"{path}:{number}: unparsed line {line!r}"
        records.append(match.groups())
    return records, None


def read_log(path, side, count):
    try:
        with open(path) as log:
            lines = log.read().splitlines()
    except OSError as error:
        return f"can't read {path}: {error.strerror}"
    if "BENCH FAIL" in lines or "BENCH PASS" not in lines:
        return f"{path} has no BENCH PASS line"
    closed = [int(match.group(1)) for match in map(CLOSING[side].match, lines) if match]
    if closed != [count]:
        return f"{path}: the {side} trace has {count} lines, and the probe's closing counts are {closed}"
    return None


def tied(record):
    return record[4].isdigit() and int(record[4]) > 1


def describe(record):
    if record is None:
        return "(none)"
    return "event {} pass {} cycle {} lane {} tied {}".format(*record)


# A run whose simulation failed is still compared, to show where it parts.
def judge(name, dut_path, dut_log, model_path, model_log):
    dut, problem = read_trace(dut_path)
    model, model_problem = read_trace(model_path)
    problem = problem or model_problem
    if problem:
        return {"name": name, "status": "error", "problem": problem, "differences": []}
    problem = read_log(dut_log, "dut", len(dut)) or read_log(model_log, "model", len(model))
    differences = []
    for index in range(max(len(dut), len(model))):
        left = dut[index] if index < len(dut) else None
        right = model[index] if index < len(model) else None
        if left != right:
            differences.append((index + 1, left, right))
    return {
        "name": name,
        "status": "error" if problem else "differ" if differences else "same",
        "problem": problem,
        "grants": (len(dut), len(model)),
        "ties": (sum(map(tied, dut)), sum(map(tied, model))),
        "differences": differences,
    }


def tie_lane_difference(result):
    line, left, right = result["differences"][0]
    if left is None or right is None:
        return False
    return left[:3] == right[:3] and left[4] == right[4] and tied(left) and left[3] != right[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", nargs=5, action="append", required=True,
                        metavar=("NAME", "DUT_TRACE", "DUT_LOG", "MODEL_TRACE", "MODEL_LOG"))
    parser.add_argument("--expect-difference", action="store_true")
    arguments = parser.parse_args()

    results = [judge(*run) for run in arguments.run]
    width = max(len(result["name"]) for result in results)
    print(f"{'run':<{width}}  {'grants':>13}  {'ties':>11}  result")
    for result in results:
        if "grants" not in result:
            print(f"{result['name']:<{width}}  {'':>13}  {'':>11}  ERROR  {result['problem']}")
            continue
        same = not result["differences"]
        grants = "{}".format(result["grants"][0]) if same else "{} / {}".format(*result["grants"])
        ties = "{}".format(result["ties"][0]) if same else "{} / {}".format(*result["ties"])
        verdict = "same" if same else f"{len(result['differences'])} lines differ"
        if result["status"] == "error":
            verdict = f"{verdict}, ERROR  {result['problem']}"
        print(f"{result['name']:<{width}}  {grants:>13}  {ties:>11}  {verdict}")
        for line, left, right in result["differences"][:5]:
            print(f"  line {line}: arbiter {describe(left)}")
            print(f"  {'':>{len(str(line)) + 5}}  model   {describe(right)}")

    errors = [result for result in results if result["status"] == "error"]
    differing = [result for result in results if result["status"] == "differ"]
    if arguments.expect_difference:
        if errors:
            print(f"FAIL  {len(errors)} of {len(results)} runs can't be judged")
            return 1
        expected = [result for result in differing if tie_lane_difference(result)]
        if len(expected) != len(results):
            print(f"FAIL  {len(results) - len(expected)} of {len(results)} runs do not differ first at a tie")
            return 1
        print("PASS  every run differs, first in the lane granted at a tie")
        return 0
    if errors:
        print(f"FAIL  {len(errors)} of {len(results)} runs can't be judged")
        return 2
    if differing:
        print(f"FAIL  {len(differing)} of {len(results)} runs differ from the model")
        return 1
    runs = "1 run" if len(results) == 1 else f"{len(results)} runs"
    print(f"PASS  {runs}, the arbiter's grants equal the model's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
