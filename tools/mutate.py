#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutate.py : planted-fault draw and check
# ---------------------------------------------------------------------------
"""Planted-fault draw and check for the engine's own checks."""

import argparse
import concurrent.futures
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TABLE = os.path.join(ROOT, "tests", "mutations", "table.tsv")
POOLS = os.path.join(ROOT, "tests", "mutations", "pools.tsv")
COLUMNS = ["id", "file", "anchor", "occurrence", "operator", "check", "status"]

# A planted copy must still build before its check counts. A check that
# fails on a copy that does not elaborate catches nothing.
ELABORATE = ("verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps "
             "-Isim/ecp5 -Irtl --top-module engine_top flow/lint.vlt rtl/*.v")

# The synthesis rows build at LOG2N 8, and their check must ask for the same
# size so that it reuses this netlist. At LOG2N 6 the phase wrap register and
# its copies are removed, because no wrap can cut a segment there.
BUILD_CHECKS = [
    ("rtl/", ELABORATE),
    ("flow/lint.vlt", ELABORATE),
    ("flow/synth.tcl", "make synth LOG2N=8 BUILD=build"),
    ("flow/postvoter_waivers.tsv",
     "python3 -c \"import sys; sys.path.insert(0, 'tools'); import postvoter_check; "
     "postvoter_check.load_waivers('flow/postvoter_waivers.tsv')\""),
]


# ===========================================================================
# Operators
# ===========================================================================
def _swap_first(line, pairs):
    best = None
    for old, new in pairs:
        match = re.search(old, line)
        if match and (best is None or match.start() < best[0].start()):
            best = (match, new)
    if best is None:
        return None
    match, new = best
    return line[:match.start()] + new + line[match.end():]


def op_compare(line):
    code = line.split("//")[0]
    if "<=" in code and re.search(r"\w\s*<=\s*[^=]", code) and "if" not in code \
            and "?" not in code:
        return None
    return _swap_first(line, [(r"==", "!="), (r"!=", "=="), (r">=", "<"),
                              (r"(?<![<>=!])>(?!=)", "<="),
                              (r"(?<![<>=!])<(?![<=])", ">=")])


def op_plus_minus(line):
    code = line.split("//")[0]
    if "+" not in code and " - " not in code:
        return None
    return _swap_first(line, [(r"(?<!\+)\+(?!\+)", "-"), (r" - ", " + ")])


def op_constant(line):
    # Bit selects are left alone, since a wider select is often the same value
    code = line.split("//")[0]
    depth = 0
    for index, char in enumerate(code):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif depth == 0 and char.isdigit():
            if index and (code[index - 1].isalnum() or code[index - 1] in "_'."):
                continue
            end = index
            while end < len(code) and code[end].isdigit():
                end += 1
            if end < len(code) and (code[end].isalpha() or code[end] in "_'."):
                continue
            value = int(code[index:end])
            return line[:index] + str(value + 1) + line[end:]
    return None


def op_and_or(line):
    return _swap_first(line, [(r"(?<![&])&(?![&])", "|"), (r"(?<![|])\|(?![|])", "&"),
                              (r"&&", "||"), (r"\|\|", "&&")])


def op_invert_if(line):
    match = re.search(r"\bif\s*\((.*)\)", line)
    if not match:
        return None
    return line[:match.start()] + "if (!(" + match.group(1) + "))" + line[match.end():]


def op_lpf_site(line):
    match = re.search(r'SITE\s+"([A-Z]+)(\d+)"', line)
    if not match:
        return None
    row, col = match.group(1), int(match.group(2))
    other = "B" if row != "B" else "C"
    return line[:match.start()] + 'SITE "%s%d"' % (other, col) + line[match.end():]


def op_lpf_iotype(line):
    return _swap_first(line, [(r"LVCMOS33", "LVCMOS25"), (r"LVCMOS25", "LVCMOS33"),
                              (r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25")])


def op_lpf_frequency(line):
    match = re.search(r"(\d+(?:\.\d+)?)\s*MHZ", line, re.IGNORECASE)
    if not match:
        return None
    value = float(match.group(1)) * 0.8
    return line[:match.start()] + "%g MHZ" % value + line[match.end():]


def op_synth_flatten(line):
    # The copies stay apart only through their keep_hierarchy attributes, so
    # clearing them lets synth_ecp5 flatten the copies and merge them
    match = re.match(r"(\s*)(synth_ecp5\b.*)$", line)
    if not match:
        return None
    return (match.group(1) + "setattr -mod -unset keep_hierarchy; "
            "setattr -unset keep_hierarchy; " + match.group(2))


# Top-level instances named by the voter table, each retargeted to the next
WAIVER_RING = ["link", "sdram", "movers", "pass12", "pass3", "core_glue", "counters",
               "sdram_to_core"]


def _waiver_pattern(line, change):
    pattern, tab, rest = line.partition("\t")
    if not tab or not pattern.startswith("^"):
        return None
    changed = change(pattern)
    if changed is None or changed == pattern:
        return None
    return changed + tab + rest


def op_waiver_retarget(line):
    def change(pattern):
        match = re.match(r"\^\(?(?:\?:)?([a-z][a-z0-9_]*)\\\.", pattern)
        if not match or match.group(1) not in WAIVER_RING:
            return None
        index = WAIVER_RING.index(match.group(1))
        other = WAIVER_RING[(index + 1) % len(WAIVER_RING)]
        return pattern[:match.start(1)] + other + pattern[match.end(1):]
    return _waiver_pattern(line, change)


def op_waiver_index(line):
    def change(pattern):
        match = re.search(r"\\d\+?", pattern)
        if not match:
            return None
        return pattern[:match.start()] + "0" + pattern[match.end():]
    return _waiver_pattern(line, change)


def _characters(pattern, start=0):
    """Index and character of each unescaped character outside a class, from
    start on. An unclosed class gives (index, None) and ends the scan."""
    index = start
    while index < len(pattern):
        char = pattern[index]
        if char == "\\":
            index += 2
            continue
        if char == "[":
            close = pattern.find("]", index + 1)
            if close < 0:
                yield index, None
                return
            index = close + 1
            continue
        yield index, char
        index += 1


def _group_end(pattern, start):
    """Index of the parenthesis that closes the group opened at start."""
    depth = 0
    for index, char in _characters(pattern, start):
        if char is None:
            return None
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return index
    return None


def _top_bars(pattern, start, end):
    """Alternation bars at the top level of the group between start and end."""
    bars = []
    depth = 0
    for index, char in _characters(pattern, start + 1):
        if index >= end or char is None:
            break
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        elif char == "|" and depth == 0:
            bars.append(index)
    return bars


def op_waiver_alternative(line):
    def change(pattern):
        for index, char in _characters(pattern):
            if char is None:
                return None
            if char == "(":
                end = _group_end(pattern, index)
                if end is None:
                    return None
                bars = _top_bars(pattern, index, end)
                if bars:
                    return pattern[:bars[-1]] + pattern[end:]
        return None
    return _waiver_pattern(line, change)


def op_vlt_rule(line):
    match = re.match(r"(\s*lint_off\s+)(-rule\s+(\w+)\s+)?(.*)$", line)
    if not match:
        return None
    rule = "UNUSED" if match.group(3) == "WIDTH" else "WIDTH"
    return match.group(1) + "-rule " + rule + " " + match.group(4)


OPERATORS = {
    "compare": op_compare,
    "plus-minus": op_plus_minus,
    "constant": op_constant,
    "and-or": op_and_or,
    "invert-if": op_invert_if,
    "lpf-site": op_lpf_site,
    "lpf-iotype": op_lpf_iotype,
    "lpf-frequency": op_lpf_frequency,
    "synth-flatten": op_synth_flatten,
    "waiver-retarget": op_waiver_retarget,
    "waiver-index": op_waiver_index,
    "waiver-alternative": op_waiver_alternative,
    "vlt-rule": op_vlt_rule,
}


# ===========================================================================
# Table
# ===========================================================================
def read_tsv(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for text in handle:
            if not text.strip():
                continue
            rows.append(dict(zip(header, text.rstrip("\n").split("\t"))))
    return header, rows


def write_table(rows):
    for row in rows:
        if any("\t" in row[name] or "\n" in row[name] for name in COLUMNS):
            sys.exit("table: row %s holds a tab or a line break" % row["id"])
    with open(TABLE, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row[name] for name in COLUMNS) + "\n")


def anchor_of(path, text):
    """The line, or the first field of a row of a tab-separated table, whose
    other fields may be reworded and would break the planted-fault table."""
    if path.endswith(".tsv"):
        return text.split("\t")[0].strip()
    return text.strip()


def find_anchor(path, lines, anchor, occurrence):
    seen = 0
    for index, text in enumerate(lines):
        if anchor_of(path, text) == anchor:
            if seen == occurrence:
                return index
            seen += 1
    return None


def is_candidate(text):
    code = text.split("//")[0].split("#")[0].strip()
    if not code or code.startswith(("`", "module", "endmodule", "input", "output",
                                    "inout", "wire", "reg", "localparam", "parameter")):
        return False
    return True


# ===========================================================================
# Draw
# ===========================================================================
def draw(count, seed, only, kinds):
    _, pools = read_tsv(POOLS)
    if only:
        pools = [pool for pool in pools if pool["file"] in only]
    if kinds:
        for pool in pools:
            pool["operators"] = ",".join(name for name in pool["operators"].split(",")
                                         if name in kinds)
        pools = [pool for pool in pools if pool["operators"]]
    if not pools:
        sys.exit("draw: no pool to draw from")
    rows = read_tsv(TABLE)[1] if os.path.exists(TABLE) else []
    rng = random.Random(seed)
    next_id = 1 + max([int(row["id"]) for row in rows] or [0])
    taken = {(row["file"], row["anchor"], row["occurrence"]) for row in rows}
    added = 0
    attempts = 0
    while added < count and attempts < 10000:
        attempts += 1
        pool = rng.choice(pools)
        path = os.path.join(ROOT, pool["file"])
        lines = open(path).read().split("\n")
        index = rng.randrange(len(lines))
        text = lines[index]
        if not is_candidate(text):
            continue
        operators = pool["operators"].split(",")
        operator = rng.choice(operators)
        if OPERATORS[operator](text) is None:
            continue
        anchor = anchor_of(pool["file"], text)
        occurrence = sum(1 for other in lines[:index] if anchor_of(pool["file"], other) == anchor)
        key = (pool["file"], anchor, str(occurrence))
        if key in taken:
            continue
        taken.add(key)
        rows.append({"id": str(next_id), "file": pool["file"], "anchor": anchor,
                     "occurrence": str(occurrence), "operator": operator,
                     "check": pool["check"], "status": "drawn"})
        print("drew %d: %s: %s (%s)" % (next_id, pool["file"], anchor, operator))
        next_id += 1
        added += 1
    if added < count:
        sys.exit("draw: found only %d candidate lines" % added)
    write_table(rows)


# ===========================================================================
# Run
# ===========================================================================
def tracked_files():
    result = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                            capture_output=True, text=True, check=True)
    return [name for name in result.stdout.split("\n") if name]


def plant(row, work):
    path = os.path.join(work, row["file"])
    lines = open(path).read().split("\n")
    index = find_anchor(row["file"], lines, row["anchor"], int(row["occurrence"]))
    if index is None:
        return "anchor not found"
    mutated = OPERATORS[row["operator"]](lines[index])
    if mutated is None or mutated == lines[index]:
        return "operator no longer applies"
    lines[index] = mutated
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return None


def run_limited(command, work, log, timeout):
    """Exit status and seconds of a command in its own process group.

    A time-out also stops the simulators that make started under it."""
    start = time.time()
    process = subprocess.Popen(command, shell=True, cwd=work, stdout=log,
                               stderr=subprocess.STDOUT, start_new_session=True)
    try:
        code = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        code = None
    return code, time.time() - start


def seed_netlist(netlist, work):
    """Engine netlist and its input digest, linked into the copy's build folder.

    make in the copy reuses them while the copy's synthesis inputs are those
    the netlist was made from, and synthesizes again otherwise."""
    target = os.path.join(work, "build", "synth")
    os.makedirs(target, exist_ok=True)
    for name in ("inputs.sha", "engine.json"):
        source = os.path.join(os.path.dirname(netlist), name)
        try:
            os.link(source, os.path.join(target, name))
        except OSError:
            shutil.copy2(source, os.path.join(target, name))


def run_row(row, files, timeout, netlist=None):
    work = os.path.join(ROOT, "build", "mutants", row["id"])
    shutil.rmtree(work, ignore_errors=True)
    for name in files:
        source = os.path.join(ROOT, name)
        if not os.path.isfile(source):
            continue
        target = os.path.join(work, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target)
    os.makedirs(os.path.join(work, "build"), exist_ok=True)
    if netlist:
        seed_netlist(netlist, work)
    problem = plant(row, work)
    if problem:
        return False, "row %s: FAIL, %s in %s" % (row["id"], problem, row["file"])

    building = 0.0
    with open(work + ".log", "w") as log:
        for prefix, command in BUILD_CHECKS:
            if not row["file"].startswith(prefix):
                continue
            log.write("build: %s\n" % command)
            log.flush()
            code, seconds = run_limited(command, work, log, timeout)
            building += seconds
            if code != 0:
                return False, "row %s: FAIL, the planted copy does not build, see %s.log" % (
                    row["id"], work)

        log.write("check: %s\n" % row["check"])
        log.flush()
        code, seconds = run_limited(row["check"], work, log, timeout)
    if code is None:
        return False, "row %s: FAIL, check timed out after %.0f s, see %s.log" % (
            row["id"], seconds, work)
    if code in (126, 127):
        return False, "row %s: FAIL, check could not run (exit %d)" % (row["id"], code)
    if code == 0:
        return False, "row %s: FAIL, fault survived: %s %s:%s, see %s.log" % (
            row["id"], row["operator"], row["file"], row["anchor"], work)
    shutil.rmtree(work, ignore_errors=True)
    built = ", build %.0f s" % building if building >= 1 else ""
    return True, "row %s: caught (%s, %s, %.0f s%s)" % (row["id"], row["operator"], row["file"],
                                                       seconds, built)


def run(selected, timeout, jobs, only=(), skip=(), netlist=None):
    _, rows = read_tsv(TABLE)
    files = tracked_files()
    if netlist:
        netlist = os.path.abspath(netlist)
        missing = [name for name in (netlist, os.path.join(os.path.dirname(netlist), "inputs.sha"))
                   if not os.path.isfile(name)]
        if missing:
            print("run: no %s to seed the copies with" % missing[0])
            return 1
    chosen = []
    for row in rows:
        if selected and row["id"] not in selected:
            continue
        if (only and row["file"] not in only) or row["file"] in skip:
            continue
        if row["status"] == "equivalent":
            print("row %s: listed as equivalent, not run" % row["id"])
            continue
        chosen.append(row)

    # Newest rows first, because the later draws check with top-level cases,
    # which take longest, and the short unit checks then fill the other jobs
    chosen.sort(key=lambda row: -int(row["id"]))

    caught = 0
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        futures = [pool.submit(run_row, row, files, timeout, netlist) for row in chosen]
        for future in concurrent.futures.as_completed(futures):
            passed, message = future.result()
            print(message, flush=True)
            if passed:
                caught += 1
            else:
                failed += 1
    print("%d passed, %d failed" % (caught, failed))
    return 0 if failed == 0 and caught > 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--file", action="append", default=[],
                             help="draw only from the pools of these files")
    draw_parser.add_argument("--operator", action="append", default=[],
                             help="draw only faults of these operators")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--rows", nargs="*", default=[])
    run_parser.add_argument("--timeout", type=int, default=900)
    run_parser.add_argument("--jobs", type=int, default=1, help="rows run at once")
    run_parser.add_argument("--file", action="append", default=[],
                            help="run only the rows of these files")
    run_parser.add_argument("--except-file", action="append", default=[],
                            help="leave out the rows of these files")
    run_parser.add_argument("--netlist",
                            help="synthesized engine to seed each copy's build folder with")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.seed, args.file, args.operator)
        return 0
    return run(set(args.rows), args.timeout, args.jobs, set(args.file), set(args.except_file),
               args.netlist)


if __name__ == "__main__":
    sys.exit(main())
