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


def prepare_block(log2n, folder, model, number):
    """Raw data, input frames and model frames of one block."""
    n = 1 << log2n
    g = make_geometry(log2n, DOPPLER)
    targets = [rawgen.Target(r * n, a * n, amplitude) for r, a, amplitude in TARGETS]
    raw = rawgen.generate(g, targets, noise_rms=NOISE, seed=SEED + number)
    raw_path = os.path.join(folder, "raw%d.bin" % number)
    rawgen.write_raw(raw_path, raw)

    block = "%d" % (BLOCK + number)
    run_model(model, ["frames", "input", "--log2n", str(log2n), "--raw", raw_path,
                      "--out", os.path.join(folder, "frames%d.txt" % number),
                      "--take-number", str(TAKE), "--block-number", block])
    run_model(model, ["block", "--log2n", str(log2n), "--raw", raw_path,
                      "--take", os.path.join(folder, "take.hex"), "--out-shift", str(SHIFT),
                      "--out", os.path.join(folder, "image%d.bin" % number),
                      "--info", os.path.join(folder, "info%d.txt" % number),
                      "--take-number", str(TAKE), "--block-number", block,
                      "--frames", os.path.join(folder, "expected%d.txt" % number)])
    os.remove(raw_path)
    return number


def prepare(args):
    from concurrent.futures import ProcessPoolExecutor

    n = 1 << args.log2n
    os.makedirs(args.dir, exist_ok=True)
    seedgen.build_take_table(make_geometry(args.log2n, DOPPLER)).write(os.path.join(args.dir, "take.hex"))

    # Blocks differ in their noise only, so each block has its own samples.
    # They are made side by side, at most three at once.
    with ProcessPoolExecutor(max_workers=min(3, args.blocks)) as pool:
        jobs = [pool.submit(prepare_block, args.log2n, args.dir, args.model, number)
                for number in range(args.blocks)]
        for job in jobs:
            job.result()
    print("full_report: inputs of %d blocks of %d by %d in %s" % (args.blocks, n, n, args.dir))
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
        self.staging = None
        self.sdram_errors = None
        self.counts_time = None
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
        elif key == "input" and fields[1] == "block" and fields[3] == "loaded":
            pass
        elif key == "input" and fields[1] in ("first", "last"):
            self.marks[(fields[1], int(fields[2]))] = time
        elif key in ("engine", "table", "id", "spi"):
            self.marks[" ".join(fields[:2])] = time
        elif key == "sent":
            self.sent += 1
        elif key == "slot":
            self.slots.append((time, int(fields[1]), int(fields[2]), float(fields[4])))
        elif key == "progress":
            values = dict(zip(fields[1:9:2], (float(v) for v in fields[2:9:2])))
            if fields[9] != "slots" or len(fields[10]) != 4:
                raise ValueError
            self.progress.append((time, values["wall"], int(values["frames"]), [int(c) for c in fields[10]]))
        elif key == "reg":
            self.registers[int(fields[1], 16)] = int(fields[2], 16)
        elif key == "sink":
            self.sink = dict(zip(fields[1::2], (int(v) for v in fields[2::2])))
        elif key == "sdram" and fields[1] == "load":
            self.sdram[int(fields[2])] = dict(zip(fields[3::2], (int(v) for v in fields[4::2])))
            self.counts_time = time
        elif key == "sdram" and fields[1] == "errors":
            self.sdram_errors = int(fields[2])
        elif key == "pair":
            self.pairs = dict(zip(fields[1::2], (int(v) for v in fields[2::2])))
        elif key == "staging" and fields[1] == "most" and fields[7] == "cycles":
            self.staging = {"most": int(fields[2]), "at": float(fields[4]), "overflows": int(fields[6]),
                            "cycles": [int(v) for v in fields[8:13]]}
            if len(self.staging["cycles"]) != 5:
                raise ValueError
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
# A word stream is a file of fixed 'HHHH F' lines. Three blocks of output
# hold about 700 MB, so a stream is mapped, checked in chunks and compared
# frame by frame as bytes.
CHUNK_ROWS = 1 << 23


class Stream:
    def __init__(self, path):
        if not os.path.exists(path):
            raise ReportError("missing %s" % path)
        size = os.path.getsize(path)
        if size % 7 != 0:
            raise ReportError("%s is not a stream of 7-byte lines" % path)
        self.path = path
        self.rows = np.memmap(path, dtype=np.uint8, mode="r").reshape(-1, 7) if size else np.zeros((0, 7), np.uint8)
        starts = []
        for first in range(0, self.rows.shape[0], CHUNK_ROWS):
            chunk = np.asarray(self.rows[first:first + CHUNK_ROWS])
            digits = chunk[:, :4]
            hexadecimal = (((digits >= ord("0")) & (digits <= ord("9"))) | ((digits >= ord("A")) & (digits <= ord("F"))) |
                           ((digits >= ord("a")) & (digits <= ord("f"))))
            if (np.any(chunk[:, 4] != ord(" ")) or np.any(chunk[:, 6] != ord("\n")) or
                    np.any((chunk[:, 5] != ord("0")) & (chunk[:, 5] != ord("1")))):
                raise ReportError("%s holds a line that is not 'HHHH F'" % path)
            if not np.all(hexadecimal):
                raise ReportError("%s holds a word that is not hexadecimal" % path)
            starts.append(np.flatnonzero(chunk[:, 5] == ord("1")) + first)
        self.starts = np.concatenate(starts) if starts else np.zeros(0, np.int64)
        if self.rows.shape[0] and (self.starts.size == 0 or self.starts[0] != 0):
            raise ReportError("%s holds words before its first frame" % path)
        self.ends = np.append(self.starts[1:], self.rows.shape[0])

    def __len__(self):
        return self.starts.size

    def text(self, index):
        # The simulator and the model may differ in the case of %X
        return np.asarray(self.rows[self.starts[index]:self.ends[index]]).tobytes().upper()

    def words(self, index):
        digits = np.frombuffer(self.text(index), dtype=np.uint8).reshape(-1, 7)[:, :4].astype(np.int32)
        values = np.where(digits >= ord("A"), digits - ord("A") + 10, digits - ord("0"))
        return (values[:, 0] << 12 | values[:, 1] << 8 | values[:, 2] << 4 | values[:, 3]).astype(np.uint16)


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


def compare_frames(folder, n, blocks):
    """Received frames, exact frames of each block, lines that differ and the first difference."""
    received = Stream(os.path.join(folder, "out_frames.txt"))
    exact = []
    bad_lines = 0
    first_bad = None
    for block in range(blocks):
        expected = Stream(os.path.join(folder, "expected%d.txt" % block))
        if len(expected) != n:
            raise ReportError("the model gave %d frames of block %d, expected %d" % (len(expected), block, n))
        count = 0
        for line in range(n):
            index = block * n + line
            if index >= len(received):
                break
            if received.text(index) == expected.text(line):
                count += 1
            else:
                bad_lines += 1
                if first_bad is None:
                    first_bad = "block %d %s" % (block, describe(received.words(index), expected.words(line), line))
        exact.append(count)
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


def block_entries(log, blocks):
    """For each block, the first time its slot entered each state after its INGEST.

    Block k is the k-th opening of a slot, because blocks are ingested in
    order. FREE is keyed as 0 and follows DRAIN."""
    opened = []
    for index, (time, slot, state, wall) in enumerate(log.slots):
        if state == 1:
            opened.append((slot, index))
    entries = []
    for block in range(blocks):
        entered = {}
        if block < len(opened):
            slot, first = opened[block]
            for time, number, state, wall in log.slots[first:]:
                if number != slot or state in entered:
                    continue
                if state == 1 and entered:
                    break
                entered[state] = (time, wall)
                if state == 0:
                    break
        entries.append(entered)
    return entries


LOAD_NAMES = ("idle", "ingest", "passes", "ingest, passes", "drain", "ingest, drain", "passes, drain",
              "ingest, passes, drain")


def score(folder, log2n, blocks):
    """Failures and report lines of the run in folder."""
    n = 1 << log2n
    words_per_pass = n * n // 2
    frame_s = (2 * n + 10) / 75.0e6
    scale = (n / 4096.0) ** 2
    period_s = BLOCK_PERIOD_S * scale
    log = RunLog(os.path.join(folder, "tb_log.txt"))
    failures = []
    out = []

    if log.header is None or int(log.header.get("log2n", -1)) != log2n:
        raise ReportError("the log is not of a LOG2N %d run" % log2n)
    if int(log.header.get("blocks", -1)) != blocks:
        raise ReportError("the log is of a run of %s blocks, not %d" % (log.header.get("blocks"), blocks))
    finished = log.ending == "end"
    if log.ending is None:
        failures.append("the log does not end, the simulation stopped early or is still running")
    elif log.ending == "stopped":
        failures.append("the run was stopped by its time limit")
    failures.extend("testbench: %s" % e for e in log.errors)

    # Output lines against the model
    received, exact, bad_lines, first_bad = compare_frames(folder, n, blocks)
    out.append("Output lines: %d received, %s of %d bit-exact against the model, by block." %
               (received, " + ".join(str(e) for e in exact), n))
    if sum(exact) != blocks * n or received != blocks * n:
        failures.append("%d of %d output lines exact, %d received, %d differ%s" %
                        (sum(exact), blocks * n, received, bad_lines,
                         ", first difference: " + first_bad if first_bad else ""))

    # Steps of every block
    entries = block_entries(log, blocks)
    sink_frames = read_sink_times(os.path.join(folder, "sink_log.txt"))
    names = ("Ingest", "Input link", "Pass 1", "Pass 2", "Pass 3", "Drain", "Block", "Last input to last output",
             "Wait for pass 1")
    notes = ("first input frame to READY", "first to last input frame", "PASS1 to PASS2", "PASS2 to DRAIN",
             "DRAIN to FREE, last pass 3 read", "first output frame start to last frame end",
             "first input frame to last output frame", "last input frame to last output frame",
             "READY to PASS1")
    spans = []
    for block in range(blocks):
        entered = entries[block]

        def at(state):
            return entered[state][0] if state in entered else None

        first_in = log.marks.get(("first", block))
        last_in = log.marks.get(("last", block))
        own = sink_frames[block * n:(block + 1) * n]
        first_out = own[0][0] - frame_s * 1e9 if own else None
        last_out = own[-1][0] if len(own) == n else None
        spans.append(((first_in, at(2)), (first_in, last_in), (at(3), at(4)), (at(4), at(5)), (at(5), at(0)),
                      (first_out, last_out), (first_in, last_out), (last_in, last_out), (at(2), at(3))))

    def seconds(span):
        start, end = span
        return None if start is None or end is None else (end - start) * 1e-9

    rows = []
    for step, name in enumerate(names):
        cells = []
        for block in range(blocks):
            value = seconds(spans[block][step])
            cells.append("-" if value is None else "%.3f" % (value * 1e3))
            if value is None and finished:
                failures.append("block %d did not reach the end of step %s" % (block + 1, name))
        rows.append(tuple([name] + cells + [notes[step]]))
    out.append("")
    out.append("The steps of every block, in ms of simulated time, are given below.")
    out.append("")
    out.extend(table(rows, tuple(["Step"] + ["Block %d" % (b + 1) for b in range(blocks)] + ["Measured from"])))

    # Block period, from one pass 1 start to the next. The input sets it,
    # so it rises above the input's only when pass 1 waits for the block
    # before. The period between last output lines follows the drain's
    # start and is given for comparison.
    rows = []
    periods = []
    for block in range(1, blocks):
        for name, step, end in (("pass 1 start", 2, 0), ("last output line", 5, 1)):
            earlier, later = spans[block - 1][step][end], spans[block][step][end]
            if earlier is not None and later is not None:
                period = (later - earlier) * 1e-9
                if step == 2:
                    periods.append(period)
                rows.append(("%d to %d" % (block, block + 1), name, "%.3f" % (period * 1e3)))
    if rows:
        out.append("")
        out.append("The block period, in ms of simulated time, is given below.")
        out.append("")
        out.extend(table(rows, ("Blocks", "Between", "Period")))

    # SDRAM
    rows = []
    total_words = total_reads = total_writes = total_occupied = 0
    for load in range(8):
        counts = log.sdram.get(load)
        if counts is None:
            failures.append("the log holds no SDRAM counts of load %s" % LOAD_NAMES[load])
            continue
        words = counts["read"] + counts["write"]
        total_reads += counts["read"]
        total_writes += counts["write"]
        total_words += words
        total_occupied += counts["occupied"]
        if counts["cycles"] == 0 or load == 0:
            continue
        rows.append((LOAD_NAMES[load], counts["cycles"], counts["read"], counts["write"], counts["refresh"],
                     "%.1f %%" % (100.0 * words / counts["cycles"]),
                     "%.1f %%" % (100.0 * words / counts["occupied"]) if counts["occupied"] else "-"))
    out.append("")
    out.append("The SDRAM commands at the pins, counted by the steps in progress in any slot, are given "
               "below. Use is words over all cycles, efficiency words over occupied cycles.")
    if not finished and log.counts_time is not None:
        out.append("The counts end at %.3f ms, the last time the run wrote them." % (log.counts_time * 1e-6))
    out.append("")
    out.extend(table(rows, ("Load", "Cycles", "Reads", "Writes", "Refreshes", "Use", "Efficiency")))
    if finished and (total_reads != 3 * blocks * words_per_pass or total_writes != 3 * blocks * words_per_pass):
        failures.append("SDRAM moved %d reads and %d writes, expected %d each" %
                        (total_reads, total_writes, 3 * blocks * words_per_pass))
    efficiency = total_words / total_occupied if total_occupied else 0.0
    full = log.sdram.get(7)
    full_efficiency = None
    if full and full["occupied"]:
        full_efficiency = (full["read"] + full["write"]) / full["occupied"]

    # Pair writes of the ingest
    if log.pairs is None:
        failures.append("the log holds no pair-write figures")
        pair_us = None
    else:
        pair_us = log.pairs["longest"] / SDRAM_MHZ
        if finished and (log.pairs["fewest"] != n or log.pairs["most"] != n or log.pairs["runs"] != blocks * n // 2):
            failures.append("ingest wrote %d runs of %d to %d words, expected %d runs of %d" %
                            (log.pairs["runs"], log.pairs["fewest"], log.pairs["most"], blocks * n // 2, n))

    # Input staging
    if log.staging is None:
        failures.append("the log holds no staging figures")
    else:
        cycles = log.staging["cycles"]
        total = float(sum(cycles)) or 1.0
        out.append("")
        out.append("The input staging fill, in lines of the four, is given below as a share of the link_in "
                   "cycles.")
        out.append("")
        out.extend(table([("%d" % level, cycles[level], "%.3f %%" % (100.0 * cycles[level] / total))
                          for level in range(5)], ("Lines", "Cycles", "Share")))
        if log.staging["overflows"]:
            failures.append("the input staging overflowed %d times" % log.staging["overflows"])

    # Figures against the targets. Below LOG2N 12 the times are scaled by
    # (N / 4,096)^2 and the pair write by the input line time.
    memory_s = total_occupied / (SDRAM_MHZ * 1e6)
    summary = []
    summary.append(("SDRAM efficiency, whole run", "%.1f %%" % (100.0 * efficiency),
                    "%.0f %% plan, 85 %% expected" % (100 * PLAN_EFFICIENCY),
                    "met" if efficiency >= PLAN_EFFICIENCY else "missed"))
    if full_efficiency is not None:
        summary.append(("SDRAM efficiency, ingest, passes and drain", "%.1f %%" % (100.0 * full_efficiency),
                        "%.0f %% plan" % (100 * PLAN_EFFICIENCY),
                        "met" if full_efficiency >= PLAN_EFFICIENCY else "missed"))
    if finished:
        summary.append(("SDRAM occupied time per block", "%.1f ms" % (memory_s / blocks * 1e3),
                        "%.1f ms period" % (period_s * 1e3),
                        "met" if memory_s / blocks <= period_s else "missed"))
    for block in range(blocks):
        pass1_s, pass2_s, drain_s = seconds(spans[block][2]), seconds(spans[block][3]), seconds(spans[block][5])
        if pass1_s is not None and pass2_s is not None:
            summary.append(("Block %d passes 1 and 2" % (block + 1), "%.1f ms" % ((pass1_s + pass2_s) * 1e3),
                            "%.1f ms period, %.1f ms schedule" % (period_s * 1e3, 508 * scale),
                            "met" if pass1_s + pass2_s <= period_s else "missed"))
        if drain_s is not None:
            summary.append(("Block %d drain" % (block + 1), "%.1f ms" % (drain_s * 1e3),
                            "%.1f ms period, %.1f ms schedule" % (period_s * 1e3, 448 * scale),
                            "met" if drain_s <= period_s else "missed"))
    if periods:
        # A tenth of a percent covers the line grid and the status lag
        longest = max(periods)
        summary.append(("Longest block period", "%.3f ms" % (longest * 1e3), "%.3f ms input" % (period_s * 1e3),
                        "met" if longest <= period_s * 1.001 else "missed"))
    if pair_us is not None:
        line_us = 41.1 * (n + 8) / 4104.0
        summary.append(("Longest ingest pair write", "%.1f us" % pair_us, "%.1f us, one input line" % line_us,
                        "met" if pair_us < line_us else "missed"))
    if log.staging is not None:
        summary.append(("Input staging, most lines taken", "%d of 4 (margin %d)" % (log.staging["most"],
                                                                                     4 - log.staging["most"]),
                        "no overflow", "met" if log.staging["overflows"] == 0 else "missed"))
    out.append("")
    out.append("The figures against the requirements and the schedule are given below.")
    if not finished:
        out.append("They cover only the part of the run that was simulated.")
    out.append("")
    out.extend(table(summary, ("Figure", "Measured", "Target", "State")))
    for name, measured, target, state in summary:
        if state == "missed":
            failures.append("%s %s against %s" % (name, measured, target))

    # Registers and devices
    expected_registers = {0x0000: 0x43530001 | log2n << 8, 0x0002: 0x7,
                          0x0003: 0x80000000 | (BLOCK + blocks - 1), 0x0010: SHIFT, 0x0040: blocks * n,
                          0x0044: blocks}
    for address in range(0x0041, 0x004E):
        expected_registers.setdefault(address, 0)
    if finished:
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
    if log.sent != blocks * n and finished:
        failures.append("the source sent %d frames, expected %d" % (log.sent, blocks * n))

    # Simulation rate
    rates = []
    marks = [(0.0, log.header.get("wall", 0.0), "start")]
    marks += [(t, w, "slot %d %s" % (s, STATE_NAMES[state])) for t, s, state, w in log.slots]
    if log.wall:
        marks.append((log.wall[0], log.wall[1], "end"))
    elif log.progress:
        marks.append((log.progress[-1][0], log.progress[-1][1], "last progress"))
    for (t0, w0, a), (t1, w1, b) in zip(marks, marks[1:]):
        if w1 - w0 >= 60.0:
            rates.append(("%s to %s" % (a, b), "%.3f" % ((t1 - t0) * 1e-6), "%.0f" % (w1 - w0),
                          "%.1f" % ((t1 - t0) * 1e-3 / (w1 - w0))))
    t, w = (log.wall if log.wall else (log.progress[-1][0], log.progress[-1][1]) if log.progress else (0.0, 0.0))
    if w > 0:
        rates.append(("whole run" if log.wall else "run so far", "%.3f" % (t * 1e-6), "%.0f" % w,
                      "%.1f" % (t * 1e-3 / w)))
    out.append("")
    out.append("The simulation rate, in simulated us per second of run time, is given below for the "
               "intervals of a minute or more.")
    out.append("")
    out.extend(table(rates, ("Interval", "Simulated (ms)", "Wall (s)", "Rate")))

    if not finished and log.progress:
        t, w, frames, slots = log.progress[-1]
        if log.wall:
            t, w = log.wall
        done = sum(1 for entered in entries for state in (4, 5, 0) if state in entered)
        out.append("")
        out.append("The run got to %.3f ms after %.0f s of run time, with the slots in %s, %d of %d passes "
                   "done and %d output lines out." %
                   (t * 1e-6, w, ", ".join(STATE_NAMES[s] if s < 6 else str(s) for s in slots), done,
                    3 * blocks, frames))

    out.append("")
    if failures:
        out.extend("FAIL %s" % f for f in failures)
    else:
        out.append("PASS %d blocks, %d lines bit-exact, every figure within its target" % (blocks, blocks * n))
    return failures, out


def check(args):
    failures, out = score(args.dir, args.log2n, args.blocks)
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


def swap_blocks(lines):
    """The first line of the first and of the second block exchanged."""
    starts = [i for i, line in enumerate(lines) if line.split()[1] == "1"]
    n = len(starts) // 3
    first = lines[starts[0]:starts[1]]
    second = lines[starts[n]:starts[n + 1]]
    return second + lines[starts[1]:starts[n]] + first + lines[starts[n + 1]:]


def replace_field(prefix, old, new):
    """The last line of that kind, which is the one that counts."""
    def change(lines):
        for i in reversed(range(len(lines))):
            line = lines[i]
            fields = line.split()
            if " ".join(fields[1:]).startswith(prefix):
                lines[i] = line.replace(old, new)
                return lines
        raise ReportError("self-test: no line '%s' to change" % prefix)
    return change


def drop_slot_line(state):
    """The last entry of a slot into state, so a step of the last block has no end."""
    def change(lines):
        for i in reversed(range(len(lines))):
            fields = lines[i].split()
            if fields[1] == "slot" and fields[3] == str(state):
                return lines[:i] + lines[i + 1:]
        raise ReportError("self-test: no slot line of state %d" % state)
    return change


SELFTEST_FAULTS = (
    ("flipped sample bit", "out_frames.txt", flip_sample),
    ("missing last frame", "out_frames.txt", drop_last_frame),
    ("blocks exchanged", "out_frames.txt", swap_blocks),
    ("log without its end", "tb_log.txt", lambda lines: [l for l in lines if l.split()[1:] != ["end"]]),
    ("unparsable log line", "tb_log.txt", lambda lines: lines + ["12.000 something else\n"]),
    ("SDRAM device errors", "tb_log.txt", replace_field("sdram errors", "errors 0", "errors 2")),
    ("BLOCKS_DONE two", "tb_log.txt", replace_field("reg 0044", "00000003", "00000002")),
    ("pair-write size changed", "tb_log.txt", replace_field("pair runs", "fewest ", "fewest 1")),
    ("read count changed", "tb_log.txt", replace_field("sdram load 2", " read ", " read 1")),
    ("staging overflow", "tb_log.txt", replace_field("staging most", "overflows 0", "overflows 1")),
    ("no staging figures", "tb_log.txt", lambda lines: [l for l in lines if l.split()[1] != "staging"]),
    ("last pass 2 missing", "tb_log.txt", drop_slot_line(4)),
    ("no sink list", "sink_log.txt", None),
    ("no model frames", "expected2.txt", None),
)


def selftest(args):
    """The untouched run must pass and every planted fault must fail."""
    import shutil
    import tempfile

    if args.blocks != 3:
        raise ReportError("the self-test needs a run of 3 blocks")
    wrong = 0
    with tempfile.TemporaryDirectory() as work:
        cases = [("untouched run", None, None)] + list(SELFTEST_FAULTS)
        for number, (name, target, change) in enumerate(cases):
            folder = os.path.join(work, "case%d" % number)
            os.makedirs(folder)
            for entry in os.listdir(args.dir):
                if entry.endswith(".txt"):
                    shutil.copy(os.path.join(args.dir, entry), folder)
            if target is not None:
                path = os.path.join(folder, target)
                if change is None:
                    os.remove(path)
                else:
                    edit_lines(path, change)
            try:
                failures, _ = score(folder, args.log2n, args.blocks)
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
    for name, text, log2n in (("prepare", "raw blocks, take table, input frames, model frames", 12),
                              ("check", "score a run and report its figures", 12),
                              ("selftest", "a good run passes, planted faults fail", 8)):
        command = commands.add_parser(name, help=text)
        command.add_argument("--log2n", type=int, default=log2n)
        command.add_argument("--blocks", type=int, default=3)
        command.add_argument("--dir", required=True)
        if name == "prepare":
            command.add_argument("--model", required=True)
    args = parser.parse_args(argv)
    try:
        return {"prepare": prepare, "check": check, "selftest": selftest}[args.command](args)
    except ReportError as error:
        print("full_report: %s" % error, file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
