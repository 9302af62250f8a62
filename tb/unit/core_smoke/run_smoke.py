#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_smoke.py : core passes against the bit-exact model, Icarus
# ---------------------------------------------------------------------------
import argparse
import concurrent.futures
import pathlib
import random
import struct
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BENCH = ROOT / "tb/unit/core_smoke/core_smoke_tb.v"
RTL_PATTERNS = ["core_*.v", "fft_*.v", "line_reorder.v", "twiddle_rom.v", "secded_*.v",
                "phase_*.v", "tmr_vote.v", "rst_fanout.v", "cdc_*.v", "gray_*.v", "lout_format.v",
                "crc32_bzip2.v"]

SEED_WORDS = 2600


# ===========================================================================
# Block and take table
# ===========================================================================
def make_raw(log2n, generator):
    # Range line r major, sample c. Noise with a strong target, one range
    # column at zero (an empty azimuth line in pass 1) and two missing lines.
    n = 1 << log2n
    raw = bytearray()
    for r in range(n):
        for c in range(n):
            if c == 5:
                i = q = 0
            elif (r, c) == (n // 3, n // 2):
                i, q = 127, -128
            else:
                i, q = generator.randint(-40, 40), generator.randint(-40, 40)
            raw += struct.pack("bb", i, q)
    mask = [0 if r in (9, n - 7) else 1 for r in range(n)]
    return bytes(raw), mask


def make_take(log2n, generator):
    # Random phase seeds, azimuth weights between 0.3 and 1 and random range
    # weights, so every bit of the phase path is exercised
    n = 1 << log2n
    words = []
    for index in range(SEED_WORDS):
        term = (index % 40) // 4
        coefficient = index % 4
        if term == 9:
            if coefficient == 0:
                words.append(generator.randint(int(0.3 * 2**47), 2**47 - 2**31))
            else:
                words.append(generator.randint(-2**30, 2**30) & (2**48 - 1))
        else:
            words.append(generator.getrandbits(48))
    words.append(0x8000 | (n // 2 + 3))
    words += [generator.randint(20000, 131071) for _ in range(n)]
    return words


# ===========================================================================
# Files
# ===========================================================================
def read_slot(path, n):
    data = path.read_bytes()
    if len(data) != n * n * 4:
        raise ValueError(f"{path} holds {len(data)} bytes, expected {n * n * 4}")
    samples = struct.unpack(f"<{2 * n * n}h", data)
    return [(samples[2 * k], samples[2 * k + 1]) for k in range(n * n)]


def read_rtl_slot(path, n):
    words = [int(text, 16) for text in path.read_text().split()]
    if len(words) != n * n:
        raise ValueError(f"{path} holds {len(words)} words, expected {n * n}")

    def signed(value):
        return value - 65536 if value & 0x8000 else value

    return [(signed(word & 0xFFFF), signed(word >> 16)) for word in words]


def read_model_exponents(path, n):
    exponents = {}
    for text in path.read_text().splitlines():
        fields = text.split()
        if fields:
            exponents[int(fields[0])] = int(fields[1])
    if sorted(exponents) != list(range(n)):
        raise ValueError(f"{path} does not hold one exponent for each of {n} lines")
    return [exponents[i] for i in range(n)]


def read_info(path):
    saturation = {}
    for text in path.read_text().splitlines():
        fields = text.split()
        if fields and fields[0] == "saturation":
            saturation[int(fields[1])] = int(fields[2])
    return saturation


def parse_report(path):
    passes, exponents, summary = {}, {1: {}, 2: {}}, {}
    if not path.exists():
        raise ValueError("the testbench wrote no report")
    ended = False
    for text in path.read_text().splitlines():
        fields = text.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "pass":
            values = dict(zip(fields[2::2], (int(v) for v in fields[3::2])))
            passes[int(fields[1])] = values
        elif kind == "drain":
            values = dict(zip(fields[1::2], (int(v) for v in fields[2::2])))
            passes.setdefault(3, {}).update(values)
        elif kind == "exponent":
            exponents[int(fields[1])][int(fields[2])] = (int(fields[3]), int(fields[4]))
        elif kind in ("secded", "errors", "repair"):
            summary[kind] = [int(v) for v in fields[1:] if v.lstrip("-").isdigit()]
        elif kind == "end":
            ended = True
        elif kind == "timeout":
            raise ValueError("testbench timed out")
        else:
            raise ValueError(f"unparsed report line: {text}")
    if not ended:
        raise ValueError("report has no end line")
    return passes, exponents, summary


# ===========================================================================
# Comparison
# ===========================================================================
def compare_slot(name, got, want, n):
    wrong = [k for k in range(n * n) if got[k] != want[k]]
    if not wrong:
        return []
    k = wrong[0]
    return [f"{name}: {len(wrong)} samples differ, first line {k // n} sample {k % n} "
            f"got {got[k]} expected {want[k]}"]


def read_frames(path, n):
    words = []
    for text in path.read_text().splitlines():
        fields = text.split()
        if len(fields) != 2:
            raise ValueError(f"{path}: unparsed line '{text}'")
        words.append((int(fields[0], 16), int(fields[1])))
    size = 2 * n + 10
    if len(words) % size:
        raise ValueError(f"{path} does not hold whole frames")
    return [words[k:k + size] for k in range(0, len(words), size)]


def compare_frames(work, n, drain):
    if drain is None or "sent" not in drain:
        return ["pass 3 did not send its block"]
    got = read_frames(work / "frames_rtl.txt", n)
    want = read_frames(work / "frames.txt", n)
    problems = []
    if len(got) != len(want):
        problems.append(f"{len(got)} output frames, expected {len(want)}")
    for number, (frame, expected) in enumerate(zip(got, want)):
        if frame != expected:
            k = next(i for i in range(len(frame)) if frame[i] != expected[i])
            problems.append(f"output frame {number}: word {k} is {frame[k][0]:04X}, "
                            f"expected {expected[k][0]:04X}")
            break
    print(f"    pass 3: {drain['written']} cycles to the last line in the crossing, "
          f"{drain['sent']} to the last frame sent, {len(got)} frames")
    return problems


def compare(work, n, saturation_model, inject):
    problems = []
    passes, exponents, summary = parse_report(work / "core_smoke.out")
    dump = work / "dump"
    # A double error in the set that pass 2 reads spoils pass 2 and what
    # follows, and must be flagged instead
    numbers = (1,) if inject == 2 else (1, 2)
    for number in numbers:
        got = read_rtl_slot(work / f"slot{number}_rtl.hex", n)
        want = read_slot(dump / f"slot{number}.bin", n)
        problems += compare_slot(f"slot after pass {number}", got, want, n)

        want_exponents = read_model_exponents(dump / f"exponents{number}.txt", n)
        got_exponents = exponents[number]
        if len(got_exponents) != n:
            problems.append(f"pass {number}: {len(got_exponents)} exponents read back")
            continue
        wrong = [i for i in range(n) if got_exponents[i][0] != want_exponents[i]]
        if wrong:
            i = wrong[0]
            problems.append(f"pass {number}: {len(wrong)} exponents differ, first line {i} "
                            f"got {got_exponents[i][0]} expected {want_exponents[i]}")
        if any(error for _, error in got_exponents.values()):
            problems.append(f"pass {number}: exponent read flagged uncorrectable")

        result = passes.get(number)
        if result is None:
            problems.append(f"pass {number} did not finish")
            continue
        if result["max"] != max(want_exponents):
            problems.append(f"pass {number}: maximum {result['max']}, expected {max(want_exponents)}")
        if (result["saturations"] > 0) != (saturation_model.get(number, 0) > 0):
            problems.append(f"pass {number}: saturation count {result['saturations']}, model events "
                            f"{saturation_model.get(number, 0)}")
        if result["parity"] or result["late"]:
            problems.append(f"pass {number}: {result['parity']} lines flagged, late {result['late']}")

    for number in (1, 2):
        result = passes.get(number, {})
        print(f"    pass {number}: {result.get('cycles')} cycles, maximum exponent {result.get('max')}, "
              f"saturations {result.get('saturations')}, parity lines {result.get('parity')}")

    corrected, uncorrectable = summary.get("secded", [0, 0])
    repair = summary.get("repair", [None])[0]
    if inject == 2:
        if passes.get(2, {}).get("parity") != n:
            problems.append(f"double error: {passes.get(2, {}).get('parity')} pass 2 lines flagged, "
                            f"expected {n}")
        if uncorrectable == 0 or repair != 1:
            problems.append(f"double error: {uncorrectable} uncorrectable events, {repair} words unrepaired")
        if passes.get(3, {}).get("frames") != n:
            problems.append("double error: the block was not sent")
    else:
        problems += compare_frames(work, n, passes.get(3))
        if uncorrectable:
            problems.append(f"{uncorrectable} uncorrectable SECDED events")
        if inject == 1 and (corrected == 0 or repair != 0):
            problems.append(f"single errors: {corrected} corrected events, {repair} words unrepaired")
    print(f"    SECDED events: {corrected} corrected, {uncorrectable} uncorrectable"
          + ("" if repair is None else f", {repair} words left unrepaired"))

    if summary.get("errors", [1])[0]:
        problems.append(f"testbench reported {summary['errors'][0]} protocol errors")
    return problems


# ===========================================================================
# Run
# ===========================================================================
def run(command, log, limit=1800):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=log.parent,
                                    timeout=limit)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{command[0]} timed out after {limit} s, see {log}")
    if result.returncode:
        raise RuntimeError(f"{command[0]} failed, see {log}")


# Cases: name, seed, output shift S, read and write stall percent, upset.
# S = -3 makes pass 3 clip, so the status counts are compared too.
CASES = [
    ("plain", 1, 2, 20, 30, 0),
    ("clip", 2, -3, 5, 60, 0),
    ("single", 3, 2, 40, 10, 1),
    ("double", 4, 2, 20, 30, 2),
]


def run_case(args, case, twiddle, tables, bad_input):
    name, seed, out_shift, read_stall, write_stall, inject = case
    n = 1 << args.log2n
    work = args.build / ("bad_input" if bad_input else name)
    work.mkdir(parents=True, exist_ok=True)
    generator = random.Random(seed)

    # Model
    raw, mask = make_raw(args.log2n, generator)
    take = make_take(args.log2n, generator)
    (work / "raw.bin").write_bytes(raw)
    (work / "mask.txt").write_text("".join(f"{m}\n" for m in mask))
    (work / "take.hex").write_text("".join(f"{w:012X}\n" for w in take))
    run([str(args.model.resolve()), "block", "--log2n", str(args.log2n), "--raw", "raw.bin",
         "--take", "take.hex", "--out-shift", str(out_shift), "--out", "image.bin",
         "--info", "info.txt", "--mask", "mask.txt", "--dump", "dump",
         "--frames", "frames.txt"], work / "model.log")

    slot = read_slot(work / "dump/slot0.bin", n)
    words = [(im & 0xFFFF) << 16 | (re & 0xFFFF) for re, im in slot]
    if bad_input:
        words[n * 20 + 7] ^= 1 << 9
    (work / "slot0.hex").write_text("".join(f"{w:08X}\n" for w in words))
    (work / "missing.hex").write_text("".join(f"{1 - m}\n" for m in mask))
    (work / "settings.hex").write_text(f"{out_shift & 0x1F:08X}\n0\n0\n0\n")

    # Simulation
    rtl = sorted({str(p) for pattern in RTL_PATTERNS for p in (ROOT / "rtl").glob(pattern)})
    image = work / "core_smoke.vvp"
    run(["iverilog", "-g2005", "-o", str(image), "-P", f"core_smoke_tb.LOG2N={args.log2n}",
         "-P", f'core_smoke_tb.TWIDDLE_DIR="{twiddle}"', "-P", f'core_smoke_tb.TABLE_DIR="{tables}"',
         "-s", "core_smoke_tb", str(BENCH)] + rtl, work / "iverilog.log")
    (work / "core_smoke.out").unlink(missing_ok=True)
    run(["vvp", "-n", str(image), f"+seed={seed}", f"+read_stall={read_stall}",
         f"+write_stall={write_stall}", f"+inject={inject}"], work / "vvp.log")

    problems = []
    for text in (work / "vvp.log").read_text().splitlines():
        if text.startswith("ERROR"):
            problems.append(f"testbench: {text}")
    return problems, work


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build/core/smoke")
    parser.add_argument("--model", type=pathlib.Path, default=ROOT / "build/model/csar_model")
    parser.add_argument("--log2n", type=int, default=6)
    parser.add_argument("--case", action="append", help="run only the named cases")
    parser.add_argument("--bad-input", action="store_true",
                        help="flip one bit of the block given to the RTL only; the run must fail")
    args = parser.parse_args()

    if not args.model.exists():
        raise RuntimeError(f"model {args.model} not built")
    args.build.mkdir(parents=True, exist_ok=True)
    twiddle = (args.build / "twiddle").resolve()
    tables = (args.build / "tables").resolve()
    run([sys.executable, str(ROOT / "tools/gen_twiddle.py"), "--out", str(twiddle)],
        args.build / "gen_twiddle.log")
    run([sys.executable, str(ROOT / "tools/gen_phase_table.py"), "--out", str(tables)],
        args.build / "gen_phase_table.log")

    cases = [case for case in CASES if not args.case or case[0] in args.case]
    if args.bad_input:
        cases = [CASES[0]]
    if not cases:
        raise RuntimeError("no case selected")

    n = 1 << args.log2n
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(cases)) as pool:
        runs = [pool.submit(run_case, args, case, twiddle, tables, args.bad_input) for case in cases]
        for case, future in zip(cases, runs):
            # A run that could not finish is an error, never the failure that
            # the bad-input check looks for
            try:
                problems, work = future.result()
                print(f"  {case[0]}:")
                problems += compare(work, n, read_info(work / "info.txt"), case[5])
            except (RuntimeError, ValueError, OSError) as error:
                failed += 1
                print(f"ERROR core_smoke {case[0]}: {error}")
                continue
            if problems:
                failed += 1
                print(f"FAIL core_smoke {case[0]}" + (" (bad input)" if args.bad_input else ""))
                for problem in problems:
                    print("    " + problem)
            else:
                print(f"PASS core_smoke {case[0]}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, ValueError, OSError) as error:
        print(f"FAIL core_smoke: {error}")
        sys.exit(1)
