#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# full_report.py : full-length block inputs, scoring and timing report
# ---------------------------------------------------------------------------
import argparse
import os
import subprocess
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from csar import rawgen, seedgen
from csar.geometry import make_geometry

TAKE = 7
BLOCK = 0x100
SHIFT = 2

# Near, mid and far targets as fractions of the block (range, azimuth), on
# the 200 Hz centroid, so the wrap segment of the seed table is used
TARGETS = ((0.125, 0.44, 1.0), (0.5, 0.5, 1.0), (0.875, 0.56, 1.0))
DOPPLER = 200.0
NOISE = 3.0
SEED = 2

SDRAM_MHZ = 125.0
BLOCK_PERIOD_S = 0.7
PLAN_EFFICIENCY = 0.70
STATE_NAMES = ("FREE", "INGEST", "READY", "PASS1", "PASS2", "DRAIN")


class ReportError(Exception):
    pass


# ===========================================================================
# Inputs
# ===========================================================================
def run_model(model, arguments):
    if not os.path.exists(model):
        raise ReportError("missing model tool %s" % model)
    result = subprocess.run([model] + arguments, capture_output=True, text=True)
    if result.returncode != 0:
        raise ReportError("model failed: %s" % (result.stderr.strip() or result.stdout.strip()))


def prepare(args):
    n = 1 << args.log2n
    os.makedirs(args.dir, exist_ok=True)
    g = make_geometry(args.log2n, DOPPLER)
    seedgen.build_take_table(g).write(os.path.join(args.dir, "take.hex"))

    targets = [rawgen.Target(r * n, a * n, amplitude) for r, a, amplitude in TARGETS]
    raw = rawgen.generate(g, targets, noise_rms=NOISE, seed=SEED)
    raw_path = os.path.join(args.dir, "raw.bin")
    rawgen.write_raw(raw_path, raw)

    run_model(args.model, ["frames", "input", "--log2n", str(args.log2n), "--raw", raw_path,
                           "--out", os.path.join(args.dir, "frames.txt"),
                           "--take-number", str(TAKE), "--block-number", str(BLOCK)])
    run_model(args.model, ["block", "--log2n", str(args.log2n), "--raw", raw_path,
                           "--take", os.path.join(args.dir, "take.hex"), "--out-shift", str(SHIFT),
                           "--out", os.path.join(args.dir, "image.bin"),
                           "--info", os.path.join(args.dir, "info.txt"),
                           "--take-number", str(TAKE), "--block-number", str(BLOCK),
                           "--frames", os.path.join(args.dir, "expected.txt")])
    print("full_report: inputs of a %d by %d block in %s" % (n, n, args.dir))
    return 0


# ===========================================================================
# Run log
# ===========================================================================
class RunLog:
    """The testbench log, every line parsed or refused."""

    def __init__(self, path):
        if not os.path.exists(path):
            raise ReportError("missing %s" % path)
        self.header = None
        self.marks = {}
        self.slots = []
        self.progress = []
        self.registers = {}
        self.sink = None
        self.sdram = {}
        self.pairs = None
        self.sdram_errors = None
        self.sent = 0
        self.wall = None
        self.ending = None
        self.errors = []
        with open(path) as source:
            for number, line in enumerate(source, 1):
                fields = line.split()
                if not fields:
                    continue
                try:
                    self.parse(float(fields[0]), fields[1:])
                except (ValueError, IndexError, KeyError):
                    raise ReportError("%s:%d: unparsable line %r" % (path, number, line.rstrip()))

    def parse(self, time, fields):
        key = fields[0]
        if key == "full":
            self.header = dict(zip(fields[1::2], (float(v) for v in fields[2::2])))
        elif key in ("input", "engine", "table", "id", "spi"):
            self.marks[" ".join(fields[:2])] = time
        elif key == "sent":
            self.sent += 1
        elif key == "slot":
            self.slots.append((time, int(fields[1]), float(fields[3])))
        elif key == "progress":
            values = dict(zip(fields[1::2], (float(v) for v in fields[2::2])))
            self.progress.append((time, values["wall"], int(values["frames"]), int(values["slot"])))
        elif key == "reg":
            self.registers[int(fields[1], 16)] = int(fields[2], 16)
        elif key == "sink":
            self.sink = dict(zip(fields[1::2], (int(v) for v in fields[2::2])))
        elif key == "sdram" and fields[1] == "state":
            self.sdram[int(fields[2])] = dict(zip(fields[3::2], (int(v) for v in fields[4::2])))
        elif key == "sdram" and fields[1] == "errors":
            self.sdram_errors = int(fields[2])
        elif key == "pair":
            self.pairs = dict(zip(fields[1::2], (int(v) for v in fields[2::2])))
        elif key == "wall":
            self.wall = (time, float(fields[1]))
        elif key == "error":
            self.errors.append(" ".join(fields[1:]))
        elif key in ("end", "stopped") and len(fields) == 1:
            self.ending = key
        else:
            raise ValueError


def read_sink_times(path):
    """End time of every output frame and its verdict, from the sink's list."""
    if not os.path.exists(path):
        raise ReportError("missing %s" % path)
    frames = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if len(fields) != 11 or fields[1] != "frame" or fields[5] != "header":
                    raise ValueError
                frames.append((float(fields[0]), int(fields[6], 16), int(fields[7], 16), fields[10]))
            except ValueError:
                raise ReportError("%s:%d: unparsable line %r" % (path, number, line.rstrip()))
    return frames


# ===========================================================================
# Frames
# ===========================================================================
def read_stream(path):
    """Word stream of fixed 'HHHH F' lines as (words, frame starts)."""
    if not os.path.exists(path):
        raise ReportError("missing %s" % path)
    data = np.fromfile(path, dtype=np.uint8)
    if data.size % 7 != 0:
        raise ReportError("%s is not a stream of 7-byte lines" % path)
    rows = data.reshape(-1, 7)
    if (np.any(rows[:, 4] != ord(" ")) or np.any(rows[:, 6] != ord("\n")) or
            np.any((rows[:, 5] != ord("0")) & (rows[:, 5] != ord("1")))):
        raise ReportError("%s holds a line that is not 'HHHH F'" % path)
    # The simulator writes %X in lower case, the model in upper case
    digits = rows[:, :4].astype(np.int32)
    digits = np.where(digits >= ord("a"), digits - (ord("a") - ord("A")), digits)
    if np.any((digits < ord("0")) | ((digits > ord("9")) & (digits < ord("A"))) | (digits > ord("F"))):
        raise ReportError("%s holds a word that is not hexadecimal" % path)
    values = np.where(digits >= ord("A"), digits - ord("A") + 10, digits - ord("0"))
    words = (values[:, 0] << 12 | values[:, 1] << 8 | values[:, 2] << 4 | values[:, 3]).astype(np.uint16)
    starts = np.flatnonzero(rows[:, 5] == ord("1"))
    if words.size and (starts.size == 0 or starts[0] != 0):
        raise ReportError("%s holds words before its first frame" % path)
    return words, starts


def split_frames(words, starts):
    ends = list(starts[1:]) + [words.size]
    return [words[a:b] for a, b in zip(starts, ends)]


def describe(received, expected, line):
    names = {2: "block", 3: "line", 4: "exponent", 5: "take"}
    if received.size != expected.size:
        return "line %d holds %d words, expected %d" % (line, received.size, expected.size)
    index = int(np.flatnonzero(received != expected)[0])
    size = expected.size
    if index in names:
        part = names[index]
    elif index < size - 4:
        part = "sample %d %s" % ((index - 6) // 2, "low" if (index - 6) % 2 == 0 else "high")
    elif index < size - 2:
        part = "status"
    else:
        part = "CRC"
    return "line %d word %d (%s) %04X, expected %04X" % (line, index, part, received[index], expected[index])


def compare_frames(out_path, expected_path, n):
    received = split_frames(*read_stream(out_path))
    expected = split_frames(*read_stream(expected_path))
    if len(expected) != n:
        raise ReportError("the model gave %d frames, expected %d" % (len(expected), n))
    exact = 0
    first_bad = None
    bad_lines = 0
    for line, frame in enumerate(received[:n]):
        if frame.size == expected[line].size and np.array_equal(frame, expected[line]):
            exact += 1
        else:
            bad_lines += 1
            if first_bad is None:
                first_bad = describe(frame, expected[line], line)
    return len(received), exact, bad_lines, first_bad


# ===========================================================================
# Report
# ===========================================================================
def table(rows, heads):
    widths = [max(len(str(r[i])) for r in rows + [heads]) for i in range(len(heads))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(heads, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)))
    lines.append(rule)
    return lines


def device_messages(path, most=4):
    """The first distinct violations that the devices printed."""
    messages = []
    if os.path.exists(path):
        with open(path, errors="replace") as source:
            for line in source:
                if ": error: " in line:
                    fields = line.split()
                    text = "%s at %.3f ms" % (line.split(": error: ", 1)[1].strip(), float(fields[0]) * 1e-9)
                    if text not in messages:
                        messages.append(text)
                if len(messages) >= most:
                    break
    return messages


def slot_entries(log):
    """First time the slot entered each state, and the wall time then."""
    entered = {}
    for time, state, wall in log.slots:
        entered.setdefault(state, (time, wall))
    if log.slots and log.slots[-1][1] == 0:
        entered["free"] = log.slots[-1][0], log.slots[-1][2]
    return entered


def score(folder, log2n):
    """Failures and report lines of the run in folder."""
    n = 1 << log2n
    words_per_pass = n * n // 2
    frame_s = (2 * n + 10) / 75.0e6
    log = RunLog(os.path.join(folder, "tb_log.txt"))
    failures = []
    out = []

    if log.header is None or int(log.header.get("log2n", -1)) != log2n:
        raise ReportError("the log is not of a LOG2N %d run" % log2n)
    if log.ending is None:
        failures.append("the log does not end, the simulation stopped early")
    elif log.ending == "stopped":
        failures.append("the run was stopped by its time limit")
    failures.extend("testbench: %s" % e for e in log.errors)

    # Output lines against the model
    received, exact, bad_lines, first_bad = compare_frames(os.path.join(folder, "out_frames.txt"),
                                                           os.path.join(folder, "expected.txt"), n)
    out.append("Output lines: %d received, %d of %d bit-exact against the model." % (received, exact, n))
    if exact != n or received != n:
        failures.append("%d of %d output lines exact, %d received, %d differ%s" %
                        (exact, n, received, bad_lines, ", first difference: " + first_bad if first_bad else ""))

    # Steps
    entered = slot_entries(log)
    sink_frames = read_sink_times(os.path.join(folder, "sink_log.txt"))
    first_in = log.marks.get("input first")
    last_in = log.marks.get("input last")
    steps = []

    def step(name, start, end, note):
        if start is None or end is None:
            steps.append((name, "-", "-", "-", "not reached"))
            return None
        steps.append((name, "%.3f" % (start * 1e-6), "%.3f" % (end * 1e-6), "%.3f" % ((end - start) * 1e-6), note))
        return (end - start) * 1e-9

    def at(state):
        return entered[state][0] if state in entered else None

    step("Ingest", first_in, at(2), "first input frame to READY")
    step("Input link", first_in, last_in, "first to last input frame")
    pass1_s = step("Pass 1", at(3), at(4), "PASS1 to PASS2")
    pass2_s = step("Pass 2", at(4), at(5), "PASS2 to DRAIN")
    step("Pass 3", at(5), entered["free"][0] if "free" in entered else None,
                   "DRAIN to FREE, last pass 3 read")
    first_out = sink_frames[0][0] - frame_s * 1e9 if sink_frames else None
    last_out = sink_frames[-1][0] if len(sink_frames) >= n else None
    drain_s = step("Drain", first_out, last_out, "first output frame start to last frame end")
    step("Block", first_in, last_out, "first input frame to last output frame")
    latency_s = step("Last input to last output", last_in, last_out, "last input frame to last output frame")
    out.append("")
    out.append("The steps of the block, in ms of simulated time, are given below.")
    out.append("")
    out.extend(table(steps, ("Step", "Start", "End", "Time", "Measured from")))

    # SDRAM
    rows = []
    total_words = total_reads = total_writes = total_occupied = 0
    for state in range(6):
        counts = log.sdram.get(state)
        if counts is None:
            failures.append("the log holds no SDRAM counts of state %s" % STATE_NAMES[state])
            continue
        words = counts["read"] + counts["write"]
        total_reads += counts["read"]
        total_writes += counts["write"]
        total_words += words
        total_occupied += counts["occupied"]
        if state == 0 or counts["cycles"] == 0:
            continue
        rows.append((STATE_NAMES[state], counts["cycles"], counts["read"], counts["write"], counts["refresh"],
                     "%.1f %%" % (100.0 * words / counts["cycles"]),
                     "%.1f %%" % (100.0 * words / counts["occupied"]) if counts["occupied"] else "-"))
    out.append("")
    out.append("The SDRAM commands at the pins, counted per state of the slot, are given below. "
               "Use is words over all cycles, efficiency words over occupied cycles.")
    out.append("")
    out.extend(table(rows, ("State", "Cycles", "Reads", "Writes", "Refreshes", "Use", "Efficiency")))
    if total_reads != 3 * words_per_pass or total_writes != 3 * words_per_pass:
        failures.append("SDRAM moved %d reads and %d writes, expected %d each" %
                        (total_reads, total_writes, 3 * words_per_pass))
    efficiency = total_words / total_occupied if total_occupied else 0.0

    # Pair writes of the ingest
    if log.pairs is None:
        failures.append("the log holds no pair-write figures")
        pair_us = None
    else:
        pair_us = log.pairs["longest"] / SDRAM_MHZ
        if log.pairs["fewest"] != n or log.pairs["most"] != n or log.pairs["runs"] != n // 2:
            failures.append("ingest wrote %d runs of %d to %d words, expected %d runs of %d" %
                            (log.pairs["runs"], log.pairs["fewest"], log.pairs["most"], n // 2, n))

    # Block period. Below LOG2N 12 the times are scaled by (N / 4,096)^2
    # and the pair write by the input line time.
    scale = (n / 4096.0) ** 2
    memory_s = total_occupied / (SDRAM_MHZ * 1e6)
    summary = []
    summary.append(("SDRAM efficiency, occupied cycles", "%.1f %%" % (100.0 * efficiency),
                    "%.0f %% plan, 85 %% expected" % (100 * PLAN_EFFICIENCY),
                    "met" if efficiency >= PLAN_EFFICIENCY else "missed"))
    summary.append(("SDRAM occupied time of the block", "%.1f ms" % (memory_s * 1e3),
                    "%.1f ms period" % (BLOCK_PERIOD_S * scale * 1e3),
                    "met" if memory_s <= BLOCK_PERIOD_S * scale else "missed"))
    if pass1_s is not None and pass2_s is not None:
        summary.append(("Passes 1 and 2", "%.1f ms" % ((pass1_s + pass2_s) * 1e3),
                        "%.1f ms period, %.1f ms schedule" % (BLOCK_PERIOD_S * scale * 1e3, 508 * scale),
                        "met" if pass1_s + pass2_s <= BLOCK_PERIOD_S * scale else "missed"))
    if drain_s is not None:
        summary.append(("Drain", "%.1f ms" % (drain_s * 1e3),
                        "%.1f ms period, %.1f ms schedule" % (BLOCK_PERIOD_S * scale * 1e3, 448 * scale),
                        "met" if drain_s <= BLOCK_PERIOD_S * scale else "missed"))
    if pair_us is not None:
        line_us = 41.1 * (n + 8) / 4104.0
        summary.append(("Longest ingest pair write", "%.1f us" % pair_us, "%.1f us, one input line" % line_us,
                        "met" if pair_us < line_us else "missed"))
    if latency_s is not None:
        summary.append(("Last input to last output line", "%.1f ms" % (latency_s * 1e3),
                        "%.1f ms schedule" % (956 * scale),
                        "-"))
    out.append("")
    out.append("The block figures against the requirements and the schedule are given below.")
    if log.ending != "end":
        out.append("They cover only the part of the block that ran.")
    out.append("")
    out.extend(table(summary, ("Figure", "Measured", "Target", "State")))
    for name, measured, target, state in summary:
        if state == "missed":
            failures.append("%s %s against %s" % (name, measured, target))

    # Registers and devices
    expected_registers = {0x0000: 0x43530001 | log2n << 8, 0x0002: 0x7, 0x0003: 0x80000000 | BLOCK,
                          0x0010: SHIFT, 0x0040: n, 0x0044: 1}
    for address in range(0x0041, 0x004E):
        expected_registers.setdefault(address, 0)
    if log.ending == "end":
        for address, value in sorted(expected_registers.items()):
            if address not in log.registers:
                failures.append("register %04X was not read" % address)
            elif log.registers[address] != value:
                failures.append("register %04X is %08X, expected %08X" % (address, log.registers[address], value))
    if log.sdram_errors is None:
        failures.append("the log holds no SDRAM device error count")
    elif log.sdram_errors:
        failures.append("the SDRAM devices counted %d violations" % log.sdram_errors)
        failures.extend("device %s" % text for text in device_messages(os.path.join(folder, "sim.log")))
    if log.sink is None:
        failures.append("the log holds no sink counts")
    elif log.sink["crc"] or log.sink["cut"] or log.sink["marker"]:
        failures.append("the sink saw %d CRC, %d cut and %d marker errors" %
                        (log.sink["crc"], log.sink["cut"], log.sink["marker"]))
    if log.sent != n and log.ending == "end":
        failures.append("the source sent %d frames, expected %d" % (log.sent, n))

    # Simulation rate
    rates = []
    # The wall clock starts before the input frames are read
    marks = [(0.0, log.header.get("wall", 0.0), "start")]
    marks += [(t, w, "slot %s" % STATE_NAMES[s]) for t, s, w in log.slots]
    if log.wall:
        marks.append((log.wall[0], log.wall[1], "end"))
    for (t0, w0, a), (t1, w1, b) in zip(marks, marks[1:]):
        if w1 > w0:
            rates.append(("%s to %s" % (a, b), "%.3f" % ((t1 - t0) * 1e-6), "%.0f" % (w1 - w0),
                          "%.1f" % ((t1 - t0) * 1e-3 / (w1 - w0))))
    if log.wall and log.wall[1] > 0:
        rates.append(("whole run", "%.3f" % (log.wall[0] * 1e-6), "%.0f" % log.wall[1],
                      "%.1f" % (log.wall[0] * 1e-3 / log.wall[1])))
    elif log.progress:
        t, w = log.progress[-1][0], log.progress[-1][1]
        rates.append(("run so far", "%.3f" % (t * 1e-6), "%.0f" % w, "%.1f" % (t * 1e-3 / w if w else 0.0)))
    out.append("")
    out.append("The simulation rate, in simulated us per wall-clock second, is given below.")
    out.append("")
    out.extend(table(rates, ("Interval", "Simulated (ms)", "Wall (s)", "Rate")))

    if log.ending != "end" and log.progress:
        t, w, frames, slot = log.progress[-1]
        if log.wall:
            t, w = log.wall
        passes = sum(1 for s in (3, 4, 5) if s in entered and (s + 1 in entered or s == 5 and "free" in entered))
        out.append("")
        out.append("The run got to %.3f ms after %.0f s of wall clock, with the slot in %s, %d pass%s done "
                   "and %d output lines out." % (t * 1e-6, w, STATE_NAMES[slot] if slot < 6 else slot,
                                                  passes, "" if passes == 1 else "es", frames))

    out.append("")
    if failures:
        out.extend("FAIL %s" % f for f in failures)
    else:
        out.append("PASS %d lines bit-exact, every figure within its target" % n)
    return failures, out


def check(args):
    failures, out = score(args.dir, args.log2n)
    text = "\n".join(out) + "\n"
    with open(os.path.join(args.dir, "report.txt"), "w") as report:
        report.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


# ===========================================================================
# Self-test
# ===========================================================================
def edit_lines(path, change):
    with open(path) as source:
        lines = source.readlines()
    with open(path, "w") as out:
        out.writelines(change(lines))


def flip_sample(lines):
    """One bit of a sample word in the middle frame."""
    starts = [i for i, line in enumerate(lines) if line.split()[1] == "1"]
    index = starts[len(starts) // 2] + 10
    word, flag = lines[index].split()
    lines[index] = "%04X %s\n" % (int(word, 16) ^ 0x0004, flag)
    return lines


def drop_last_frame(lines):
    starts = [i for i, line in enumerate(lines) if line.split()[1] == "1"]
    return lines[:starts[-1]]


def replace_field(prefix, old, new):
    def change(lines):
        for i, line in enumerate(lines):
            fields = line.split()
            if " ".join(fields[1:]).startswith(prefix):
                lines[i] = line.replace(old, new)
                return lines
        raise ReportError("self-test: no line '%s' to change" % prefix)
    return change


SELFTEST_FAULTS = (
    ("flipped sample bit", "out_frames.txt", flip_sample),
    ("missing last frame", "out_frames.txt", drop_last_frame),
    ("log without its end", "tb_log.txt", lambda lines: [l for l in lines if l.split()[1:] != ["end"]]),
    ("unparsable log line", "tb_log.txt", lambda lines: lines + ["12.000 something else\n"]),
    ("SDRAM device errors", "tb_log.txt", replace_field("sdram errors", "errors 0", "errors 2")),
    ("BLOCKS_DONE zero", "tb_log.txt", replace_field("reg 0044", "00000001", "00000000")),
    ("pair-write size changed", "tb_log.txt", replace_field("pair runs", "fewest ", "fewest 1")),
    ("read count changed", "tb_log.txt", replace_field("sdram state 3", " read ", " read 1")),
    ("no sink list", "sink_log.txt", None),
)


def selftest(args):
    """The untouched run must pass and every planted fault must fail."""
    import shutil
    import tempfile

    wrong = 0
    with tempfile.TemporaryDirectory() as work:
        cases = [("untouched run", None, None)] + list(SELFTEST_FAULTS)
        for number, (name, target, change) in enumerate(cases):
            folder = os.path.join(work, "case%d" % number)
            shutil.copytree(args.dir, folder)
            if target is not None:
                path = os.path.join(folder, target)
                if change is None:
                    os.remove(path)
                else:
                    edit_lines(path, change)
            try:
                failures, _ = score(folder, args.log2n)
                verdict = "fail: " + failures[0] if failures else "pass"
            except ReportError as error:
                failures = [str(error)]
                verdict = "fail: %s" % error
            right = (not failures) if target is None else bool(failures)
            wrong += 0 if right else 1
            print("%-24s %-5s %s" % (name, "ok" if right else "WRONG", verdict[:100]))
    print("self-test: %d of %d verdicts wrong" % (wrong, len(SELFTEST_FAULTS) + 1))
    return 1 if wrong else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Full-length block inputs and report")
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("prepare", help="raw block, take table, input frames, model frames")
    make.add_argument("--log2n", type=int, default=12)
    make.add_argument("--dir", required=True)
    make.add_argument("--model", required=True)
    scoring = commands.add_parser("check", help="score a run and report its figures")
    scoring.add_argument("--log2n", type=int, default=12)
    scoring.add_argument("--dir", required=True)
    own = commands.add_parser("selftest", help="a good run passes, planted faults fail")
    own.add_argument("--log2n", type=int, default=8)
    own.add_argument("--dir", required=True)
    args = parser.parse_args(argv)
    try:
        return {"prepare": prepare, "check": check, "selftest": selftest}[args.command](args)
    except ReportError as error:
        print("full_report: %s" % error, file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
