#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# lint_selftest.py : lint run on a planted fault must warn
# ---------------------------------------------------------------------------
import argparse
import re
import subprocess
import sys

WARNING = re.compile(r"^%Warning-(?P<rule>[A-Z0-9_]+): (?P<text>.*)$")
EXITING = re.compile(r"^%Error: Exiting due to (?P<count>\d+) warning\(s\)\s*$")
REPORT = re.compile(r"^- (?:V e r i l a t i o n|Verilator:)")
QUOTED = re.compile(r"'([^']+)'")


class Failure(Exception):
    pass


def parse(text):
    """Warnings as (rule, signal) pairs, signal the last quoted name or None"""
    warnings = []
    exiting = None
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line[0].isspace() or REPORT.match(line):
            continue
        match = WARNING.match(line)
        if match:
            names = QUOTED.findall(match.group("text"))
            signal = names[-1].split(".")[-1] if names else None
            warnings.append((match.group("rule"), signal))
            continue
        match = EXITING.match(line)
        if match and exiting is None:
            exiting = int(match.group("count"))
            continue
        raise Failure("line %d of the lint output not understood: %s" % (number, line))
    if exiting is not None and exiting != len(warnings):
        raise Failure("lint counts %d warnings, %d were read" % (exiting, len(warnings)))
    return warnings, exiting


def run(command, timeout):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                universal_newlines=True, timeout=timeout)
    except FileNotFoundError:
        raise Failure("%s is not installed" % command[0])
    except subprocess.TimeoutExpired:
        raise Failure("lint did not finish in %d s" % timeout)
    warnings, exiting = parse(result.stdout)
    if result.returncode not in (0, 1):
        raise Failure("lint ended with status %d" % result.returncode)
    if result.returncode == 1 and exiting is None:
        raise Failure("lint failed without a warning count")
    if result.returncode == 0 and exiting is not None:
        raise Failure("lint counted warnings but ended with status 0")
    return warnings


def main(argv):
    parser = argparse.ArgumentParser(
        description="Runs a lint command on a planted fault and passes only when every "
                    "required warning is reported")
    parser.add_argument("--require", action="append", required=True, metavar="RULE:SIGNAL",
                        help="a warning that must be reported, for example MULTIDRIVEN:write_address")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("command", nargs="+", help="the lint command, after --")
    args = parser.parse_args(argv)

    required = []
    for item in args.require:
        rule, _, signal = item.partition(":")
        if not rule or not signal:
            print("lint-selftest: FAIL, --require %s is not RULE:SIGNAL" % item)
            return 1
        required.append((rule, signal))

    try:
        warnings = run(args.command, args.timeout)
    except Failure as failure:
        print("lint-selftest: FAIL, %s" % failure)
        return 1

    missing = 0
    for rule, signal in required:
        seen = (rule, signal) in warnings
        missing += not seen
        print("lint-selftest: %-12s %-20s %s" % (rule, signal, "reported" if seen else "NOT REPORTED"))
    print("lint-selftest: %d warnings, %s" % (len(warnings), "FAIL" if missing else "PASS"))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
