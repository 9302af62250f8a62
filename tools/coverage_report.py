#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# coverage_report.py : RTL line coverage against its target
# ---------------------------------------------------------------------------
import argparse
import os
import re
import sys

RECORD_KINDS = ("TN", "SF", "DA", "BRDA", "BRF", "BRH", "LF", "LH", "FN", "FNDA", "FNF", "FNH")


class ReportError(Exception):
    pass


# ===========================================================================
# Reading
# ===========================================================================
# Returns {source path: {line: count}} from an lcov trace file as
# verilator_coverage --write-info writes it
def read_info(path):
    if not os.path.exists(path):
        raise ReportError("missing %s" % path)
    files = {}
    current = None
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text:
                continue
            if text == "end_of_record":
                if current is None:
                    raise ReportError("%s:%d: end_of_record outside a record" % (path, number))
                current = None
                continue
            kind, separator, value = text.partition(":")
            if not separator or kind not in RECORD_KINDS:
                raise ReportError("%s:%d: unparsable line %r" % (path, number, text))
            if kind == "SF":
                if current is not None:
                    raise ReportError("%s:%d: record without end_of_record" % (path, number))
                current = files.setdefault(os.path.realpath(value), {})
            elif kind == "DA":
                if current is None:
                    raise ReportError("%s:%d: DA outside a record" % (path, number))
                try:
                    line, count = (int(field) for field in value.split(",")[:2])
                except ValueError:
                    raise ReportError("%s:%d: unparsable line %r" % (path, number, text))
                current[line] = max(current.get(line, 0), count)
    if current is not None:
        raise ReportError("%s: last record has no end_of_record" % path)
    return files


def ranges(lines):
    spans = []
    for line in sorted(lines):
        if spans and line == spans[-1][1] + 1:
            spans[-1][1] = line
        else:
            spans.append([line, line])
    return ", ".join(str(a) if a == b else "%d-%d" % (a, b) for a, b in spans)


# ===========================================================================
# Report
# ===========================================================================
def procedural(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.DOTALL)
    return re.search(r"\b(always|always_ff|always_comb|initial|function|task)\b", text) is not None


def report(info, inventory, rtl, target):
    runs = read_info(info)
    universe = read_info(inventory)
    sources = sorted(name for name in os.listdir(rtl) if name.endswith(".v"))
    if not sources:
        raise ReportError("no Verilog files in %s" % rtl)
    rtl = os.path.realpath(rtl)
    if not any(os.path.dirname(path) == rtl for path in runs):
        raise ReportError("%s holds no line of %s" % (info, rtl))

    stray = sorted(os.path.basename(path) for path in set(runs) | set(universe)
                   if os.path.dirname(path) == rtl and os.path.basename(path) not in sources)
    if stray:
        raise ReportError("coverage data for files no longer in rtl/: %s" % ", ".join(stray))

    # A line that only the inventory lists was not built by the cases, for
    # example a generate branch of another transform length. It counts as
    # missed.
    rows = []
    structural = []
    for name in sources:
        path = os.path.join(rtl, name)
        counts = runs.get(path, {})
        lines = set(counts) | set(universe.get(path, {}))
        if not lines:
            if procedural(path):
                raise ReportError("%s has procedural code but no line points in any build" % name)
            structural.append(name)
            continue
        not_run = sorted(line for line in counts if counts[line] == 0)
        not_built = sorted(set(lines) - set(counts))
        rows.append((name, len(lines), len(lines) - len(not_run) - len(not_built), not_run, not_built))
    found = sum(row[1] for row in rows)
    hit = sum(row[2] for row in rows)
    unbuilt = sum(len(row[4]) for row in rows)
    total = 100.0 * hit / found
    rows.sort(key=lambda row: (row[2] / row[1], row[0]))

    print("%-26s %6s %6s %9s %9s" % ("File", "Lines", "Hit", "Not built", "Coverage"))
    for name, lines, covered, _, not_built in rows:
        print("%-26s %6d %6d %9d %8.1f %%" % (name, lines, covered, len(not_built),
                                              100.0 * covered / lines))
    print("%-26s %6d %6d %9d %8.1f %%" % ("total", found, hit, unbuilt, total))

    if structural:
        print()
        print("Files without line points (continuous assignments and instances only):")
        print("  " + ", ".join(structural))

    print()
    print("Lines not run:")
    for name, _, _, not_run, not_built in sorted(rows):
        if not_run:
            print("  %s: %s" % (name, ranges(not_run)))
        if not_built:
            print("  %s (not built): %s" % (name, ranges(not_built)))

    print()
    state = "met" if total >= target else "missed"
    print("line coverage %.1f %% of %d lines in %d files (%d lines not built count as missed), "
          "target %.0f %%: %s" % (total, found, len(rows), unbuilt, target, state))
    return total >= target


def main():
    parser = argparse.ArgumentParser(description="RTL line coverage against its target")
    parser.add_argument("--info", required=True, help="lcov file of the merged runs")
    parser.add_argument("--inventory", required=True, help="lcov file listing every line point")
    parser.add_argument("--rtl", required=True, help="folder whose every .v file is counted")
    parser.add_argument("--target", type=float, default=90.0, help="percent of lines")
    args = parser.parse_args()
    try:
        return 0 if report(args.info, args.inventory, args.rtl, args.target) else 1
    except ReportError as error:
        print("coverage_report: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
