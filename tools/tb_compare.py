#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# tb_compare.py : top-level testbench inputs and scoreboard
# ---------------------------------------------------------------------------
import argparse
import itertools
import os
import subprocess
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from csar import rawgen, seedgen
from csar.geometry import make_geometry

TAKE = 7
OTHER_TAKE = 8
FIRST_BLOCK = 0x100
BLOCKS = 3
MARKER = (0x1ACF, 0xFC1D)
MAX_MAYBE = 6

# Cases whose frames file holds more blocks, or blocks of other takes or
# numbers
CASE_BLOCKS = {"lost_block_reopen": 8}
CASE_TAKES = {"take_change_waiting_line": {1: OTHER_TAKE},
              "other_take_then_enable_clear": {1: OTHER_TAKE},
              "new_take_same_block": {0: 17935, 1: 18520, 2: 18520}}
CASE_NUMBERS = {"new_take_same_block": {0: 62911, 1: 62911, 2: 62923}}


class CheckError(Exception):
    pass


# ===========================================================================
# Frames
# ===========================================================================
def crc32_words(words):
    crc = 0xFFFFFFFF
    for word in words:
        crc ^= (word & 0xFFFF) << 16
        for _ in range(16):
            crc = ((crc << 1) ^ 0x04C11DB7) & 0xFFFFFFFF if crc & 0x80000000 else (crc << 1) & 0xFFFFFFFF
    return crc ^ 0xFFFFFFFF


def input_frame(take, block, line, samples):
    words = [MARKER[0], MARKER[1], take, block, line, 0] + [int(s) & 0xFFFF for s in samples]
    crc = crc32_words(words[2:])
    return words + [crc >> 16, crc & 0xFFFF]


def read_stream(path):
    """Word stream: 'HHHH F' a line. Returns a list of frames (word lists)."""
    if not os.path.exists(path):
        raise CheckError("missing %s" % path)
    frames = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if len(fields) != 2 or fields[1] not in ("0", "1"):
                    raise ValueError
                word = int(fields[0], 16)
                if word > 0xFFFF:
                    raise ValueError
            except ValueError:
                raise CheckError("%s:%d: unparsable line %r" % (path, number, line.rstrip()))
            if fields[1] == "1":
                frames.append([])
            elif not frames:
                raise CheckError("%s:%d: word before the first frame start" % (path, number))
            frames[-1].append(word)
    return frames


def write_stream(path, frames):
    with open(path, "w") as out:
        for frame in frames:
            for index, word in enumerate(frame):
                out.write("%04X %d\n" % (word, 1 if index == 0 else 0))


def frame_good(frame, length):
    return (len(frame) == length and tuple(frame[:2]) == MARKER and
            crc32_words(frame[2:-2]) == (frame[-2] << 16 | frame[-1]))


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


# ===========================================================================
# Inputs of a case
# ===========================================================================
def strong_block(n, seed):
    """Weak noise with range line n/4 at full scale."""
    rng = np.random.default_rng(seed)
    data = np.clip(np.floor(2.0 * rng.standard_normal((n, n, 2)) + 0.5), -128, 127).astype(np.int8)
    c = np.arange(n)
    phase = 2.0 * np.pi * (0.5 * c * c / n)
    data[n // 4, :, 0] = np.clip(np.floor(127.0 * np.cos(phase) + 0.5), -128, 127).astype(np.int8)
    data[n // 4, :, 1] = np.clip(np.floor(127.0 * np.sin(phase) + 0.5), -128, 127).astype(np.int8)
    return data


def prepare(args):
    n = 1 << args.log2n
    os.makedirs(args.dir, exist_ok=True)
    g = make_geometry(args.log2n, 0.0)
    table = seedgen.build_take_table(g)
    table.write(os.path.join(args.dir, "take.hex"))

    frames = []
    takes = CASE_TAKES.get(args.case, {})
    numbers = CASE_NUMBERS.get(args.case, {})
    for k in range(CASE_BLOCKS.get(args.case, BLOCKS)):
        if args.case == "strong_target" and k == 0:
            data = strong_block(n, args.seed)
        else:
            place = k % 3
            targets = [rawgen.Target(n * (0.3 + 0.2 * place), n * (0.4 + 0.1 * place)),
                       rawgen.Target(n * 0.7, n * 0.25, 0.5)]
            data = rawgen.generate(g, targets, noise_rms=3.0, seed=args.seed + k).data
        raw_path = os.path.join(args.dir, "raw_b%d.bin" % k)
        data.tofile(raw_path)
        for r in range(n):
            samples = [(int(i) & 0xFF) << 8 | (int(q) & 0xFF) for i, q in data[r]]
            frames.append(input_frame(takes.get(k, TAKE), numbers.get(k, FIRST_BLOCK + k), r, samples))

    zeros = [0] * n
    frames.append(input_frame(TAKE, FIRST_BLOCK, n, zeros))
    frames.append(input_frame(OTHER_TAKE, FIRST_BLOCK, 5, zeros))
    write_stream(os.path.join(args.dir, "frames.txt"), frames)

    # The frames must be those of the model's own builder
    check_path = os.path.join(args.dir, "model_frames_b0.txt")
    run_model(args.model, ["frames", "input", "--log2n", str(args.log2n), "--raw",
                           os.path.join(args.dir, "raw_b0.bin"), "--out", check_path,
                           "--take-number", str(takes.get(0, TAKE)),
                           "--block-number", str(numbers.get(0, FIRST_BLOCK))])
    if read_stream(check_path) != frames[:n]:
        print("tb_compare: input frames differ from the model's", file=sys.stderr)
        return 1
    os.remove(check_path)
    return 0


# ===========================================================================
# Testbench log
# ===========================================================================
class Log:
    def __init__(self, path):
        if not os.path.exists(path):
            raise CheckError("missing %s" % path)
        self.sent = []
        self.expects = []
        self.expect_registers = []
        self.registers = {}
        self.errors = []
        self.events = []
        self.ended = False
        self.log2n = None
        self.sdram_errors = None
        with open(path) as source:
            for number, line in enumerate(source, 1):
                fields = line.split()
                if not fields:
                    continue
                try:
                    float(fields[0])
                    self.parse(fields[1:])
                except (ValueError, IndexError):
                    raise CheckError("%s:%d: unparsable line %r" % (path, number, line.rstrip()))

    def parse(self, fields):
        kind = fields[0]
        if kind == "sent":
            self.sent.append((int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
        elif kind == "expect" and fields[1] == "block":
            self.expects.append({"block": int(fields[2]), "outcome": fields[3],
                                 "shift": int(fields[fields.index("shift") + 1]),
                                 "link_lost": int(fields[fields.index("link_lost") + 1]),
                                 "crc_dropped": int(fields[fields.index("crc_dropped") + 1]),
                                 "take": int(fields[fields.index("take") + 1]) if "take" in fields else TAKE,
                                 "number": (int(fields[fields.index("number") + 1]) if "number" in fields
                                            else FIRST_BLOCK + int(fields[2]))})
            if self.expects[-1]["outcome"] not in ("complete", "abandoned", "lost"):
                raise ValueError
        elif kind == "expect" and fields[1] == "reg":
            self.expect_registers.append(tuple(int(f, 16) for f in fields[2:5]))
        elif kind == "reg":
            self.registers[int(fields[1], 16)] = int(fields[2], 16)
        elif kind == "error":
            self.errors.append(" ".join(fields[1:]))
        elif kind == "end":
            self.ended = True
        elif kind == "sdram" and fields[1] == "errors":
            self.sdram_errors = int(fields[2])
        elif kind == "case":
            self.log2n = int(fields[fields.index("log2n") + 1])
        elif kind in ("reset", "released", "clock", "spi", "table", "id", "engine", "bit", "slot",
                      "sink", "drift", "output", "stub", "powerup", "probe"):
            self.events.append(fields)
        else:
            raise ValueError


# ===========================================================================
# Model
# ===========================================================================
def run_model(model, arguments):
    if not os.path.exists(model):
        raise CheckError("missing model tool %s" % model)
    result = subprocess.run([model] + arguments, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError("model failed: %s" % (result.stderr.strip() or result.stdout.strip()))
    return result.stdout


def model_block(args, work, k, mask, expect):
    n = 1 << args.log2n
    mask_path = os.path.join(work, "mask.txt")
    with open(mask_path, "w") as out:
        out.write("".join("%d\n" % int(r in mask) for r in range(n)))
    frames_path = os.path.join(work, "frames.txt")
    info_path = os.path.join(work, "info.txt")
    run_model(args.model, ["block", "--log2n", str(args.log2n),
                           "--raw", os.path.join(args.case_dir, "raw_b%d.bin" % k),
                           "--take", os.path.join(args.case_dir, "take.hex"),
                           "--out-shift", str(expect["shift"]),
                           "--out", os.path.join(work, "image.bin"), "--info", info_path,
                           "--mask", mask_path, "--take-number", str(expect["take"]),
                           "--block-number", str(expect["number"]), "--frames", frames_path,
                           "--link-lost", str(expect["link_lost"]),
                           "--crc-dropped", str(expect["crc_dropped"])])
    exponent = None
    with open(info_path) as source:
        for line in source:
            fields = line.split()
            if fields and fields[0] == "exponent":
                exponent = int(fields[1])
    if exponent is None:
        raise CheckError("model info holds no exponent")
    return read_stream(frames_path), exponent


def masks_of(log, n, k, block_take=TAKE, block=None):
    """Lines the testbench delivered, and the lines the engine may have
    dropped after a reset, for block k of its take."""
    if block is None:
        block = FIRST_BLOCK + k
    good = sorted({line for take, b, line, tag in log.sent
                   if take == block_take and b == block and line < n and tag == "good"})
    maybe = sorted({line for take, b, line, tag in log.sent
                    if take == block_take and b == block and line < n and tag == "maybe"} - set(good))
    if len(maybe) > MAX_MAYBE:
        raise CheckError("block %d has %d lines that may be dropped, at most %d" % (k, len(maybe), MAX_MAYBE))
    masks = []
    for count in range(len(maybe) + 1):
        for kept in itertools.combinations(maybe, count):
            masks.append(set(good) | set(kept))
    return masks


def word_differences(received, expected):
    if len(received) != len(expected):
        return max(len(received), len(expected))
    return sum(1 for a, b in zip(received, expected) if a != b)


def describe_difference(received, expected, c):
    names = {2: "block", 3: "line", 4: "exponent", 5: "take"}
    for index, (a, b) in enumerate(zip(received, expected)):
        if a != b:
            size = len(expected)
            if index in names:
                part = names[index]
            elif index < size - 4:
                part = "sample %d %s" % ((index - 6) // 2, "I" if (index - 6) % 2 == 0 else "Q")
            elif index < size - 2:
                part = "status"
            else:
                part = "CRC"
            return "line %d word %d (%s) %04X, expected %04X" % (c, index, part, a, b)
    return "line %d length %d, expected %d" % (c, len(received), len(expected))


# ===========================================================================
# Checks
# ===========================================================================
def check_engine(args, log, received):
    n = 1 << args.log2n
    out_words = 2 * n + 10
    notes = []
    cursor = 0
    if not log.expects:
        raise CheckError("the log states no expected block")

    with tempfile.TemporaryDirectory() as work:
        for expect in log.expects:
            k = expect["block"]
            number = expect["number"]
            if expect["outcome"] == "lost":
                if any(len(f) > 2 and f[2] == number and (len(f) <= 5 or f[5] == expect["take"])
                       for f in received):
                    raise CheckError("block %d was to be lost but sent frames" % k)
                notes.append("b%d lost" % k)
                continue

            candidates = []
            for mask in masks_of(log, n, k, expect["take"], number):
                frames, exponent = model_block(args, work, k, mask, expect)
                if len(frames) != n:
                    raise CheckError("model gave %d frames for block %d" % (len(frames), k))
                candidates.append((mask, frames, exponent))

            if expect["outcome"] == "complete":
                got = received[cursor:cursor + n]
                if len(got) < n:
                    raise CheckError("block %d: %d of %d output frames" % (k, len(got), n))
                best = None
                for mask, frames, exponent in candidates:
                    differences = sum(word_differences(a, b) for a, b in zip(got, frames))
                    if best is None or differences < best[0]:
                        best = (differences, mask, frames, exponent)
                differences, mask, frames, exponent = best
                if differences:
                    bad = [c for c in range(n) if got[c] != frames[c]]
                    raise CheckError("block %d: %d words differ in %d lines, first %s" %
                                     (k, differences, len(bad), describe_difference(got[bad[0]], frames[bad[0]], bad[0])))
                exponents = {signed16(f[4]) for f in got}
                if exponents != {exponent}:
                    raise CheckError("block %d: output exponent %s, expected %d" % (k, sorted(exponents), exponent))
                cursor += n
                notes.append("b%d %d lines exact eo %d%s" % (k, n, exponent,
                                                            " missing %d" % (n - len(mask)) if len(mask) < n else ""))
            else:
                # Abandoned: a correct prefix, then at most one broken frame
                count = 0
                while (cursor < len(received) and frame_good(received[cursor], out_words) and
                       received[cursor][2] == number and count < n):
                    if not any(received[cursor] == frames[count] for _, frames, _ in candidates):
                        raise CheckError("block %d abandoned: %s" %
                                         (k, describe_difference(received[cursor], candidates[0][1][count], count)))
                    cursor += 1
                    count += 1
                broken = 0
                if cursor < len(received) and not frame_good(received[cursor], out_words):
                    cursor += 1
                    broken = 1
                if count >= n:
                    raise CheckError("block %d was to be abandoned but completed" % k)
                notes.append("b%d abandoned after %d lines%s" % (k, count, ", one cut" if broken else ""))

    if cursor != len(received):
        raise CheckError("%d output frames beyond the expected blocks" % (len(received) - cursor))

    for address, value, mask in log.expect_registers:
        if address not in log.registers:
            raise CheckError("register %04X was not read" % address)
        if log.registers[address] & mask != value & mask:
            raise CheckError("register %04X is %08X, expected %08X under %08X" %
                             (address, log.registers[address], value, mask))
    if log.expect_registers:
        notes.append("%d registers" % len(log.expect_registers))
    return notes


def stub_frame(frame, n):
    """Output frame of the harness stub for one input frame."""
    words = [MARKER[0], MARKER[1], frame[3], frame[4], 0, frame[2]]
    for sample in frame[6:6 + n]:
        i, q = sample >> 8, sample & 0xFF
        words += [i | (0xFF00 if i & 0x80 else 0), q | (0xFF00 if q & 0x80 else 0)]
    words += [0, 0]
    crc = crc32_words(words[2:])
    return words + [crc >> 16, crc & 0xFFFF]


def check_stub(args, log, received):
    n = 1 << args.log2n
    out_words = 2 * n + 10
    inputs = {}
    for frame in read_stream(os.path.join(args.case_dir, "frames.txt")):
        inputs[(frame[2], frame[3], frame[4])] = frame
    cut_allowed = any(e[0] == "reset" and e[1] == "link_out" for e in log.events)

    expected = [(take, block, line, tag) for take, block, line, tag in log.sent if tag != "corrupt"]
    for take, block, line, tag in expected:
        if (take, block, line) not in inputs:
            raise CheckError("sent frame take %d block %d line %d is not in frames.txt" % (take, block, line))
    # A link_out reset cuts the frame on the wire, and its input frame never
    # comes back
    cursor = 0
    matched = 0
    broken = 0
    skips = 0
    for frame in received:
        if not frame_good(frame, out_words):
            broken += 1
            skips += 1
            if not cut_allowed:
                raise CheckError("output frame %d fails its CRC" % (matched + broken - 1))
            continue
        while cursor < len(expected):
            take, block, line, tag = expected[cursor]
            cursor += 1
            if frame == stub_frame(inputs[(take, block, line)], n):
                matched += 1
                break
            if tag == "good":
                if skips == 0:
                    raise CheckError("loop lost good input frame take %d block %d line %d" % (take, block, line))
                skips -= 1
        else:
            raise CheckError("output frame %d matches no input frame in order" % (matched + broken))
    missing = [s for s in expected[cursor:] if s[3] == "good"]
    if missing:
        raise CheckError("%d good input frames never came back, first %s" % (len(missing), missing[0][:3]))
    return ["loop %d frames%s" % (matched, ", %d cut" % broken if broken else "")]


def check_case(args):
    log = Log(os.path.join(args.case_dir, "tb_log.txt"))
    if log.log2n is not None and log.log2n != args.log2n:
        raise CheckError("log is for LOG2N %d" % log.log2n)
    if log.errors:
        raise CheckError("testbench: " + log.errors[0])
    if not log.ended:
        raise CheckError("log does not end, the simulation stopped early")
    received = read_stream(os.path.join(args.case_dir, "out_frames.txt"))
    if args.stub:
        if log.sdram_errors:
            raise CheckError("SDRAM devices report %d errors" % log.sdram_errors)
        return check_stub(args, log, received)
    if log.sdram_errors is None:
        raise CheckError("log holds no SDRAM device error count")
    if log.sdram_errors:
        raise CheckError("SDRAM devices report %d timing or protocol errors" % log.sdram_errors)
    return check_engine(args, log, received)


def check(args):
    passed = failed = 0
    for case_dir in args.dirs:
        args.case_dir = case_dir
        name = os.path.basename(os.path.normpath(case_dir))
        try:
            notes = check_case(args)
            print("%-26s pass  %s" % (name, ", ".join(notes)))
            passed += 1
        except CheckError as error:
            print("%-26s FAIL  %s" % (name, error))
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


# ===========================================================================
# Scoreboard self-test
# ===========================================================================
def fabricate(args, folder, blocks, mask_of=None, cut_after=None, flags=None):
    """A case folder whose output frames come from the model itself."""
    n = 1 << args.log2n
    prepare(argparse.Namespace(case="normal", dir=folder, log2n=args.log2n, seed=1, model=args.model))
    lines = ["0.000 case selftest log2n %d seed 1" % args.log2n]
    received = []
    for k, outcome in blocks:
        present = mask_of(k) if mask_of else set(range(n))
        for r in sorted(present):
            lines.append("1.000 sent %d %d %d good" % (TAKE, FIRST_BLOCK + k, r))
        link_lost, crc_dropped = flags(k) if flags else (0, 0)
        expect = {"shift": 2, "link_lost": link_lost, "crc_dropped": crc_dropped, "take": TAKE,
                  "number": FIRST_BLOCK + k}
        lines.append("2.000 expect block %d %s shift 2 link_lost %d crc_dropped %d" %
                     (k, outcome, link_lost, crc_dropped))
        if outcome == "lost":
            continue
        args.case_dir = folder
        work = os.path.join(folder, "work")
        os.makedirs(work, exist_ok=True)
        frames, _ = model_block(args, work, k, present, expect)
        if outcome == "abandoned":
            frames = frames[:cut_after] + [frames[cut_after][:40]]
        received += frames
    lines.append("3.000 sdram errors 0")
    lines.append("3.000 reg 0044 00000002")
    lines.append("3.000 reg 004E 00000000")
    lines.append("3.000 expect reg 0044 00000002 FFFFFFFF")
    lines.append("3.000 expect reg 004E 00000000 FFFFFFFF")
    lines.append("4.000 end")
    return lines, received


def write_case(folder, lines, received):
    with open(os.path.join(folder, "tb_log.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    write_stream(os.path.join(folder, "out_frames.txt"), received)


def selftest(args):
    n = 1 << args.log2n
    partial = set(range(n)) - {3, 17}
    cases = []

    def flip(received):
        received[1][6 + 2 * 5] ^= 0x0001
        return received

    def drop_frame(received):
        return received[:n - 1] + received[n:]

    def extra_frame(received):
        return received + [received[0]]

    def exponent(received):
        for frame in received[:n]:
            frame[4] = (frame[4] + 1) & 0xFFFF
            crc = crc32_words(frame[2:-2])
            frame[-2], frame[-1] = crc >> 16, crc & 0xFFFF
        return received

    cases.append(("two blocks exact", [(0, "complete"), (1, "complete")], {}, None, True))
    cases.append(("one sample bit flipped", [(0, "complete"), (1, "complete")], {}, flip, False))
    cases.append(("one frame missing", [(0, "complete"), (1, "complete")], {}, drop_frame, False))
    cases.append(("one frame extra", [(0, "complete"), (1, "complete")], {}, extra_frame, False))
    cases.append(("exponent off by one, CRC redone", [(0, "complete")], {}, exponent, False))
    cases.append(("partial block with its flags", [(0, "complete")],
                  {"mask_of": lambda k: partial, "flags": lambda k: (1, 1)}, None, True))
    cases.append(("abandoned prefix and a cut frame", [(0, "abandoned"), (1, "lost"), (2, "complete")],
                  {"cut_after": 7}, None, True))
    cases.append(("lost block that sent frames", [(0, "complete"), (1, "complete")], {}, "lost", False))
    cases.append(("block expected of another take", [(0, "complete")], {}, "take", False))
    cases.append(("block expected with another number", [(0, "complete")], {}, "number", False))
    cases.append(("log without its end", [(0, "complete")], {}, "noend", False))
    cases.append(("unparsable log line", [(0, "complete")], {}, "garbage", False))
    cases.append(("register differs", [(0, "complete")], {}, "register", False))
    cases.append(("SEQUENCE_ERRORS expected 1", [(0, "complete")], {}, "sequence", False))
    cases.append(("SEQUENCE_ERRORS not read", [(0, "complete")], {}, "unread", False))
    cases.append(("missing output file", [(0, "complete")], {}, "nofile", False))
    cases.append(("SDRAM device errors", [(0, "complete")], {}, "sdram", False))
    cases.append(("stub loop exact", [(0, "complete")], {}, "stub", True))
    cases.append(("stub loop with a frame lost", [(0, "complete")], {}, "stublost", False))

    passed = failed = 0
    for title, blocks, options, change, should_pass in cases:
        with tempfile.TemporaryDirectory() as folder:
            lines, received = fabricate(args, folder, blocks, **options)
            stub = False
            if change == "lost":
                lines = [l.replace("expect block 0 complete", "expect block 0 lost") for l in lines]
            elif change == "take":
                lines = [l.replace("sent 7 ", "sent 8 ").replace("crc_dropped 0", "crc_dropped 0 take 8")
                         for l in lines]
            elif change == "number":
                lines = [l.replace("sent 7 256 ", "sent 7 512 ").replace("crc_dropped 0", "crc_dropped 0 number 512")
                         for l in lines]
            elif change == "noend":
                lines = lines[:-1]
            elif change == "garbage":
                lines.insert(3, "1.500 sent 7 x 3 good")
            elif change == "sdram":
                lines = [l.replace("sdram errors 0", "sdram errors 2") for l in lines]
            elif change == "register":
                lines = [l.replace("reg 0044 00000002", "reg 0044 00000001") if l.split()[1] == "reg" else l
                         for l in lines]
            elif change == "sequence":
                lines = [l.replace("expect reg 004E 00000000", "expect reg 004E 00000001") for l in lines]
            elif change == "unread":
                lines = [l for l in lines if l.split()[1:3] != ["reg", "004E"]]
            elif change in ("stub", "stublost"):
                stub = True
                inputs = read_stream(os.path.join(folder, "frames.txt"))
                received = [stub_frame(f, n) for f in inputs[:n]]
                if change == "stublost":
                    del received[9]
            elif callable(change):
                received = change(received)
            write_case(folder, lines, received)
            if change == "nofile":
                os.remove(os.path.join(folder, "out_frames.txt"))
            check_args = argparse.Namespace(log2n=args.log2n, model=args.model, stub=stub, case_dir=folder)
            try:
                notes = check_case(check_args)
                outcome, detail = True, ", ".join(notes)
            except CheckError as error:
                outcome, detail = False, str(error)
        ok = outcome == should_pass
        print("%-36s %s  %s: %s" % (title, "pass" if ok else "FAIL",
                                    "accepted" if outcome else "rejected", detail))
        passed += ok
        failed += not ok
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


# ===========================================================================
# Command line
# ===========================================================================
def main(argv=None):
    parser = argparse.ArgumentParser(description="Top-level testbench inputs and scoreboard")
    commands = parser.add_subparsers(dest="command", required=True)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    default_model = os.path.join(root, "build", "model", "csar_model")

    make = commands.add_parser("prepare", help="raw blocks, take table and input frames of a case")
    make.add_argument("--case", required=True)
    make.add_argument("--dir", required=True)
    make.add_argument("--log2n", type=int, default=6)
    make.add_argument("--seed", type=int, default=1)
    make.add_argument("--model", default=default_model)

    score = commands.add_parser("check", help="compare the output frames of cases")
    score.add_argument("dirs", nargs="+")
    score.add_argument("--log2n", type=int, default=6)
    score.add_argument("--model", default=default_model)
    score.add_argument("--stub", action="store_true", help="harness self-test: expect looped frames")

    own = commands.add_parser("selftest", help="scoreboard on fabricated good and bad cases")
    own.add_argument("--log2n", type=int, default=6)
    own.add_argument("--model", default=default_model)

    args = parser.parse_args(argv)
    if args.command == "prepare":
        try:
            return prepare(args)
        except CheckError as error:
            print("tb_compare: %s" % error, file=sys.stderr)
            return 1
    if args.command == "selftest":
        return selftest(args)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
