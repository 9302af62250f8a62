#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cdc_check.py : routed cross-domain delays against the crossing table
# ---------------------------------------------------------------------------
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ASYNC = "<async>"

# nextpnr prints the timing report after placement and again after routing.
# Only the report that follows the router's last "Routing complete." is read.
ROUTED_MARK = re.compile(r"^Info: Routing complete\.\s*$")
MAX_DELAY = re.compile(r"^Info: Max delay (?P<from>.+?)\s*->\s*(?P<to>.+?)\s*:\s*(?P<delay>-?\d+(?:\.\d+)?) ns\s*$")
ENDPOINT = re.compile(r"^(?:(?P<edge>posedge|negedge) )?(?P<net>\S+)$")
PATH_TITLE = re.compile(r"^Info: Critical path report for cross-domain path '(?P<from>[^']+)' -> '(?P<to>[^']+)':\s*$")
PATH_CELL = re.compile(r"^Info:\s+(?:\S+\s+-?\d+\.\d+\s+-?\d+\.\d+ )?(?P<kind>Source|Sink) (?P<cell>\S+)\s*$")

# Pads are TRELLIS_IO cells (name$tr_io or a BB instance) and I/O-cell
# registers are IOLOGIC cells (name$IOL). A path between the two alone is a
# pin path, whose timing is its interface budget, not a crossing.
PAD_PORT = re.compile(r"\$tr_io\.(?:O|I|T)$|\.(?:B|O|I|T)$")
IOL_PORT = re.compile(r"\$IOL\.\w+$")


class Failure(Exception):
    pass


# ---------------------------------------------------------------------------
# Crossing table
# ---------------------------------------------------------------------------
class Crossing:
    def __init__(self, source, destination, bound, reference, what, line):
        self.source = source
        self.destination = destination
        self.bound = bound
        self.reference = reference
        self.what = what
        self.line = line


def read_table(path):
    crossings = []
    header = None
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            fields = text.split("\t")
            if header is None:
                header = fields
                if header != ["from", "to", "bound_ns", "reference", "what"]:
                    raise Failure("%s:%d: header is not from, to, bound_ns, reference, what" % (path, number))
                continue
            if len(fields) != len(header) or not all(field.strip() for field in fields):
                raise Failure("%s:%d: expected %d tab-separated fields" % (path, number, len(header)))
            try:
                bound = float(fields[2])
            except ValueError:
                raise Failure("%s:%d: bound %r is not a number" % (path, number, fields[2]))
            if bound <= 0:
                raise Failure("%s:%d: bound %s ns is not positive" % (path, number, fields[2]))
            crossings.append(Crossing(fields[0], fields[1], bound, fields[3], fields[4], number))
    if not crossings:
        raise Failure("%s: no crossings listed" % path)
    return crossings


# ---------------------------------------------------------------------------
# nextpnr log
# ---------------------------------------------------------------------------
def clock_net(endpoint):
    """Net name and edge of one end of a Max delay line."""
    if endpoint == ASYNC:
        return ASYNC, None
    match = ENDPOINT.match(endpoint)
    if not match or not match.group("edge"):
        raise Failure("clock %r has no edge" % endpoint)
    net = match.group("net")
    if net.startswith("$glbnet$"):
        net = net[len("$glbnet$"):]
    return net, match.group("edge")


def read_log(path):
    """Max delay lines and critical path ends of the routed report."""
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()

    start = None
    for number, text in enumerate(lines):
        if ROUTED_MARK.match(text):
            start = number
    if start is None:
        raise Failure("%s: no routed timing report (no 'Routing complete.' line)" % path)

    delays = {}
    problems = []
    ends = {}
    title = None
    for number, text in enumerate(lines[start + 1:], start + 2):
        if "Max delay" in text:
            match = MAX_DELAY.match(text)
            if not match:
                problems.append("line %d not parsed: %s" % (number, text.strip()))
                continue
            try:
                source, source_edge = clock_net(match.group("from"))
                destination, destination_edge = clock_net(match.group("to"))
            except Failure as error:
                problems.append("line %d: %s" % (number, error))
                continue
            if "negedge" in (source_edge, destination_edge):
                problems.append("line %d: falling-edge crossing %s -> %s has no bound" %
                                (number, match.group("from"), match.group("to")))
                continue
            pair = (source, destination)
            if pair in delays:
                problems.append("line %d: %s -> %s reported twice" % (number, source, destination))
                continue
            delays[pair] = (float(match.group("delay")), number)
            continue

        match = PATH_TITLE.match(text)
        if match:
            try:
                title = (clock_net(match.group("from"))[0], clock_net(match.group("to"))[0])
                ends[title] = ["", "", 0]
            except Failure:
                title = None
            continue
        if title is not None:
            if not text.startswith("Info:") or text.strip() == "Info:":
                title = None
                continue
            match = PATH_CELL.match(text)
            if match and match.group("kind") == "Source":
                ends[title][2] += 1
                if not ends[title][0]:
                    ends[title][0] = match.group("cell")
            elif match and match.group("kind") == "Sink":
                ends[title][1] = match.group("cell")

    if not delays and not problems:
        problems.append("the routed report has no Max delay line")
    return delays, ends, problems


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------
def pin_path(ends, pair):
    """Whether the critical path of a pair is one net between a pad and an I/O-cell register."""
    source, sink, sources = ends.get(pair, ("", "", 0))
    if sources > 2:
        return False

    def pad(cell):
        return bool(PAD_PORT.search(cell)) and not IOL_PORT.search(cell)

    def io_register(cell):
        return bool(IOL_PORT.search(cell))

    return (pad(source) and io_register(sink)) or (io_register(source) and pad(sink))


def run_checks(crossings, delays, ends):
    results = []
    listed = {}
    for crossing in crossings:
        listed.setdefault((crossing.source, crossing.destination), []).append(crossing)

    for pair in sorted(set(listed) | set(delays)):
        name = "%s -> %s" % pair
        rows = listed.get(pair, [])
        if pair not in delays:
            results.append((name, ["no Max delay line in the routed report, table line %s" %
                                   ", ".join(str(row.line) for row in rows)], ""))
            continue
        delay, number = delays[pair]
        if not rows:
            if pin_path(ends, pair):
                results.append((name, [], "%.2f ns, pin path into or out of an I/O-cell register, "
                                          "no crossing" % delay))
                continue
            results.append((name, ["%.2f ns on log line %d, pair not in the crossing table" % (delay, number)]
                            + path_ends(ends, pair), ""))
            continue
        tightest = min(rows, key=lambda row: row.bound)
        figures = "%.2f ns, bound %.2f ns (%s)" % (delay, tightest.bound, tightest.reference)
        if delay > tightest.bound:
            results.append((name, ["%s, over by %.2f ns" % (figures, delay - tightest.bound)]
                            + path_ends(ends, pair), ""))
        else:
            results.append((name, [], "%s, margin %.2f ns" % (figures, tightest.bound - delay)))
    return results


def path_ends(ends, pair):
    source, sink, _ = ends.get(pair, ("", "", 0))
    if not source and not sink:
        return []
    return ["from %s" % (source or "?"), "to   %s" % (sink or "?")]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the routed cross-domain delays of a nextpnr log.")
    parser.add_argument("--log", required=True, help="nextpnr log of a routed run")
    parser.add_argument("--table", default=os.path.join(ROOT, "flow", "crossings.tsv"))
    arguments = parser.parse_args(argv)

    results = []
    crossings = delays = None
    try:
        crossings = read_table(arguments.table)
        results.append(("crossing table", [], "%d crossings" % len(crossings)))
    except (Failure, OSError) as error:
        results.append(("crossing table", [str(error)], ""))
    try:
        delays, ends, problems = read_log(arguments.log)
        results.append(("routed report", problems, "%d Max delay lines" % len(delays)))
    except (Failure, OSError) as error:
        results.append(("routed report", [str(error)], ""))

    if crossings is not None and delays is not None:
        results += run_checks(crossings, delays, ends)
    else:
        results.append(("crossing delays", ["not checked, an input is missing"], ""))

    failed = 0
    for name, problems, summary in results:
        if problems:
            failed += 1
            print("FAIL  %s: %s" % (name, problems[0]))
            for problem in problems[1:]:
                print("      %s" % problem)
        else:
            print("PASS  %s: %s" % (name, summary))
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
