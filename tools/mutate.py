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
BUILD_CHECKS = [
    ("rtl/", "verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps "
             "-Isim/ecp5 -Irtl --top-module engine_top flow/lint.vlt rtl/*.v"),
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


OPERATORS = {
    "compare": op_compare,
    "plus-minus": op_plus_minus,
    "constant": op_constant,
    "and-or": op_and_or,
    "invert-if": op_invert_if,
    "lpf-site": op_lpf_site,
    "lpf-iotype": op_lpf_iotype,
    "lpf-frequency": op_lpf_frequency,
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
    with open(TABLE, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row[name] for name in COLUMNS) + "\n")


def find_anchor(lines, anchor, occurrence):
    seen = 0
    for index, text in enumerate(lines):
        if text.strip() == anchor:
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
        anchor = text.strip()
        occurrence = sum(1 for other in lines[:index] if other.strip() == anchor)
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
    index = find_anchor(lines, row["anchor"], int(row["occurrence"]))
    if index is None:
        return "anchor not found"
    mutated = OPERATORS[row["operator"]](lines[index])
    if mutated is None or mutated == lines[index]:
        return "operator no longer applies"
    lines[index] = mutated
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return None


def run_row(row, files, timeout):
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
    problem = plant(row, work)
    if problem:
        return False, "row %s: FAIL, %s in %s" % (row["id"], problem, row["file"])
    for prefix, command in BUILD_CHECKS:
        if not row["file"].startswith(prefix):
            continue
        result = subprocess.run(command, shell=True, cwd=work, capture_output=True, text=True)
        if result.returncode != 0:
            with open(work + ".log", "w") as log:
                log.write(result.stdout + result.stderr)
            return False, "row %s: FAIL, the planted copy does not build, see %s.log" % (
                row["id"], work)

    # The check runs in its own process group, so a time-out also stops the
    # simulators that make started under it
    start = time.time()
    with open(work + ".log", "w") as log:
        process = subprocess.Popen(row["check"], shell=True, cwd=work, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    seconds = time.time() - start
    if code is None:
        return False, "row %s: FAIL, check timed out after %.0f s, see %s.log" % (
            row["id"], seconds, work)
    if code in (126, 127):
        return False, "row %s: FAIL, check could not run (exit %d)" % (row["id"], code)
    if code == 0:
        return False, "row %s: FAIL, fault survived: %s %s:%s, see %s.log" % (
            row["id"], row["operator"], row["file"], row["anchor"], work)
    shutil.rmtree(work, ignore_errors=True)
    return True, "row %s: caught (%s, %s, %.0f s)" % (row["id"], row["operator"], row["file"],
                                                     seconds)


def run(selected, timeout, jobs):
    _, rows = read_tsv(TABLE)
    files = tracked_files()
    chosen = []
    for row in rows:
        if selected and row["id"] not in selected:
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
        futures = [pool.submit(run_row, row, files, timeout) for row in chosen]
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
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.seed, args.file, args.operator)
        return 0
    return run(set(args.rows), args.timeout, args.jobs)


if __name__ == "__main__":
    sys.exit(main())
