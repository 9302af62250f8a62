#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run.py : netlist smoke tests and primitive model checks
# ---------------------------------------------------------------------------
import argparse
import concurrent.futures
import math
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
SELFTEST = HERE / "selftest"
MODELS = ROOT / "sim" / "ecp5"
LIBRARY = pathlib.Path("/usr/local/share/yosys/ecp5")

SIMULATION_TIMEOUT = 7200
SYNTHESIS_TIMEOUT = 1800

FFT_RTL = [
    "fft_unit.v", "fft_r22sdf.v", "fft_stage.v", "fft_butterfly.v", "fft_delay.v",
    "fft_twiddle_mult.v", "fft_parity_store.v", "fft_position.v", "fft_tmr.v", "fft_tmr_reg.v",
    "tmr_vote.v", "twiddle_rom.v", "secded_decode.v", "line_reorder.v",
]
SDRAM_RTL = [
    "sdram_controller.v", "sdram_core.v", "sdram_control.v", "sdram_copy.v", "sdram_sched.v",
    "sdram_walk.v", "tile_addr.v", "tmr_vote.v", "sdram_phy.v", "sdram_io_reg.v", "sdram_pad.v",
    "sdram_clock_out.v", "rst_fanout.v",
]
FFT_BENCH = ROOT / "tb" / "unit" / "fft_smoke" / "fft_smoke_tb.v"
SDRAM_BENCH = ROOT / "tb" / "unit" / "sdram_smoke"
SDRAM_DEVICE = ROOT / "sim" / "sdram" / "sdr_sdram.v"


class CaseError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            result = subprocess.run([str(part) for part in command], stdout=out,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CaseError(f"time-out after {timeout} s, see {log}")
    if result.returncode != 0:
        tail = pathlib.Path(log).read_text().strip().splitlines()[-1:] or ["no output"]
        raise CaseError(f"{pathlib.Path(command[0]).name} exit {result.returncode}: {tail[0]}")


# ===========================================================================
# Cell library
# ===========================================================================
# cells_sim.v includes the behavioural models and adds DP16KD as a black box,
# which Icarus cannot replace with the model of this project. The included
# files are therefore read where they lie, without cells_sim.v itself.
def library_files():
    top = LIBRARY / "cells_sim.v"
    if not top.exists():
        raise CaseError(f"cell library {top} is missing")
    text = top.read_text()
    included = re.findall(r'^`include "([^"]+)"', text, re.MULTILINE)
    own_modules = re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE)
    if own_modules != ["DP16KD"] or "(* blackbox *)" not in text:
        raise CaseError(f"{top} no longer has DP16KD alone as a black box, recheck the models")
    # cells_ff.vh and cells_io.vh come in through common_sim.vh
    files = [LIBRARY / name for name in included if name not in ("cells_ff.vh", "cells_io.vh")]
    for path in files:
        if not path.exists():
            raise CaseError(f"cell library file {path} is missing")
    return files


# Every model of sim/ecp5, with the planted copies of --plant in place
def model_files(planted):
    files = [MODELS / name for name in sorted(os.listdir(MODELS)) if name.endswith(".v")]
    return [planted.get(path.name, path) for path in files]


def icarus(output, sources, top, log, parameters=None, includes=()):
    command = ["iverilog", "-g2012", "-o", output, "-s", top]
    command += [f"-I{path}" for path in includes]
    command += [f"-P{top}.{key}={value}" for key, value in (parameters or {}).items()]
    run(command + list(sources), log, 600)


# ===========================================================================
# Synthesis
# ===========================================================================
def verilog_value(value):
    return f'"{value}"' if isinstance(value, str) else str(value)


def synthesize(top, files, parameters, folder, rename):
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "netlist.v"
    script = folder / "synth.ys"
    lines = [f"read_verilog -defer {' '.join(str(path) for path in files)}"]
    if parameters:
        settings = " ".join(f"-set {key} {verilog_value(value)}" for key, value in parameters.items())
        lines.append(f"chparam {settings} {top}")
    lines += [f"hierarchy -top {top}", f"synth_ecp5 -nowidelut -top {top}", "stat"]
    if rename:
        lines.append(f"rename {top} {rename}")
    lines.append(f"write_verilog -noattr {netlist}")
    script.write_text("\n".join(lines) + "\n")
    started = time.time()
    run(["yosys", "-q", "-l", folder / "yosys.log", "-s", script], folder / "yosys.out",
        SYNTHESIS_TIMEOUT)
    return netlist, time.time() - started


def cell_counts(netlist):
    counts = {}
    for name in re.findall(r"^  ([A-Z][A-Z0-9_]+) (?:#\(|\\|[a-z_])", netlist.read_text(),
                           re.MULTILINE):
        counts[name] = counts.get(name, 0) + 1
    return counts


# The deliberate fault of --plant: one LUT4 of the top module is inverted.
# LUTs of a triplicated copy are left alone, because the vote would mask
# the fault by design.
def plant_netlist(context, case, netlist, top):
    text = netlist.read_text()
    start = text.index(f"module {top}(")
    sites = [match for match in
             re.finditer(r"LUT4 #\(\n\s+\.INIT\(16'h([0-9a-f]{4})\)\n\s+\) (\S+)", text[start:])
             if not re.search(r"tmr|copy|vote", match.group(2))]
    if not sites:
        raise CaseError("no LUT4 to plant a fault in")
    site = sites[len(sites) // 2]
    inverted = f"{0xffff ^ int(site.group(1), 16):04x}"
    netlist.write_text(text[:start + site.start(1)] + inverted + text[start + site.end(1):])
    context.planted_sites[case] = f"{site.group(2)} inverted"


# ===========================================================================
# Wrapper
# ===========================================================================
# The benches set parameters on the unit, which a netlist no longer has. The
# wrapper takes the unit's name and parameters, stops if a parameter differs
# from the synthesized one, and can write every output at each clock edge.
def port_declarations(netlist, module):
    text = netlist.read_text()
    start = text.index(f"module {module}(")
    body = text[start:text.index("endmodule", start)]
    header = body[:body.index(");")]
    names = [name.strip() for name in header[header.index("(") + 1:].split(",")]
    kinds = {}
    for direction, width, name in re.findall(
            r"^\s*(input|output|inout)\s+((?:signed\s+)?(?:\[[^\]]+\]\s+)?)(\w+);", body, re.MULTILINE):
        kinds[name] = (direction, width.strip())
    missing = [name for name in names if name not in kinds]
    if missing:
        raise CaseError(f"no declaration found for port {missing[0]} of {module}")
    return [(name,) + kinds[name] for name in names]


def write_wrapper(path, unit, inner, ports, parameters, trace_clock=None, trace_when="1'b1",
                  extra="", pass_parameters=False):
    settings = ""
    if pass_parameters:
        settings = "#(" + ", ".join(f".{key}({key})" for key in parameters) + ") "
    lines = [
        "`timescale 1ns / 1ps",
        f"module {unit} #(",
        ",\n".join(f"    parameter {key} = {verilog_value(value)}" for key, value in parameters.items()),
        ") (",
        ",\n".join(f"    {direction} wire {width + ' ' if width else ''}{name}"
                   for name, direction, width in ports),
        ");",
        f"    {inner} {settings}inner (",
        ",\n".join(f"        .{name}({name})" for name, _, _ in ports),
        "    );",
        "    initial begin",
    ]
    for key, value in parameters.items():
        if not isinstance(value, str):
            lines.append(f"        if ({key} != {value}) begin")
            lines.append(f'            $display("FATAL: {key} differs from the synthesized netlist");')
            lines.append("            $finish;")
            lines.append("        end")
    lines.append("    end")
    if trace_clock:
        outputs = [name for name, direction, _ in ports if direction != "input"]
        lines += [
            "    integer trace = 0;",
            "    reg [1023:0] trace_name;",
            "    initial if ($value$plusargs(\"trace=%s\", trace_name)) trace = $fopen(trace_name, \"w\");",
            f"    always @(posedge {trace_clock}) if (trace != 0 && {trace_when})",
            "        $fwrite(trace, \"" + " ".join("%b" for _ in outputs) + "\\n\", "
            + ", ".join(outputs) + ");",
        ]
    lines += [extra, "endmodule", ""]
    path.write_text("\n".join(lines))


# ===========================================================================
# Cases
# ===========================================================================
class Context:
    def __init__(self, build, plant):
        self.build = build
        self.plant = plant
        self.planted_models = {}
        self.planted_sites = {}


def selftest_case(name, bench, model):
    def body(context):
        folder = context.build / "selftest" / name
        folder.mkdir(parents=True, exist_ok=True)
        sources = [SELFTEST / bench] + [context.planted_models.get(model, MODELS / model)]
        if model in context.planted_models:
            context.planted_sites[name] = MODEL_FAULTS[model][2]
        icarus(folder / "check.vvp", sources, bench.split(".")[0], folder / "compile.log",
               includes=[SELFTEST])
        try:
            run(["vvp", "-n", folder / "check.vvp"], folder / "run.log", 600)
        finally:
            summary = re.search(r"^(\d+) passed, (\d+) failed", (folder / "run.log").read_text(),
                                re.MULTILINE)
            if summary and summary.group(2) != "0":
                raise CaseError(f"{summary.group(2)} of {int(summary.group(1)) + int(summary.group(2))}"
                                f" checks failed, see {folder / 'run.log'}")
        if not summary or summary.group(1) == "0":
            raise CaseError(f"no summary, see {folder / 'run.log'}")
        return f"{summary.group(1)} checks"
    return name, body


# Every width of DP16KD and both multiplier kinds, RTL against netlist
LAYOUT_MEMORIES = (("narrow_1", 1, 16384), ("narrow_2", 2, 8192), ("narrow_4", 4, 4096),
                   ("byte_9", 9, 2048), ("word_18", 18, 1024), ("word_36", 36, 512))
LAYOUT_CYCLES = 16384 + 20000


def layout_case(context):
    folder = context.build / "layout"
    contents = folder / "contents"
    contents.mkdir(parents=True, exist_ok=True)
    generator = random.Random(36)
    for name, width, depth in LAYOUT_MEMORIES:
        digits = (width + 3) // 4
        (contents / f"{name}.hex").write_text(
            "".join(f"{generator.getrandbits(width):0{digits}x}\n" for _ in range(depth)))

    source = SELFTEST / "layout_probe.v"
    parameters = {"CONTENTS": str(contents)}
    netlist, synthesis = synthesize("layout_probe", [source], parameters, folder / "synth",
                                    "layout_probe_netlist")
    widths = set(re.findall(r"DATA_WIDTH_[AB]\(32'd(\d+)\)", netlist.read_text()))
    if widths != {"1", "2", "4", "9", "18", "36"}:
        raise CaseError(f"netlist RAM widths {sorted(widths, key=int)}, every width expected")
    counts = cell_counts(netlist)
    if counts.get("MULT18X18D", 0) < 2:
        raise CaseError("netlist has fewer than two MULT18X18D")
    if context.plant:
        plant_netlist(context, "layout_probe", netlist, "layout_probe_netlist")
    wrapper = folder / "layout_probe_wrapper.v"
    write_wrapper(wrapper, "layout_probe", "layout_probe_netlist",
                  port_declarations(netlist, "layout_probe_netlist"), parameters)

    traces = []
    times = {}
    for kind, sources in (("rtl", [source]),
                          ("netlist", [wrapper, netlist] + library_files()
                           + model_files(context.planted_models))):
        icarus(folder / f"{kind}.vvp", [SELFTEST / "layout_bench.sv"] + sources, "layout_bench",
               folder / f"{kind}_compile.log", parameters={"CONTENTS": f'"{contents}"'},
               includes=[LIBRARY])
        trace = folder / f"{kind}.trace"
        started = time.time()
        run(["vvp", "-n", folder / f"{kind}.vvp", f"+trace={trace}"], folder / f"{kind}.log",
            SIMULATION_TIMEOUT)
        times[kind] = time.time() - started
        traces.append(trace.read_text().splitlines())
    compare(traces[0], traces[1], LAYOUT_CYCLES, "trace lines")
    return (f"{counts.get('DP16KD', 0)} DP16KD, {counts['MULT18X18D']} MULT18X18D, "
            f"{LAYOUT_CYCLES} cycles equal; synthesis {synthesis:.0f} s, RTL {times['rtl']:.0f} s, "
            f"netlist {times['netlist']:.0f} s")


def compare(expected, actual, count, what):
    if len(expected) != count:
        raise CaseError(f"RTL gave {len(expected)} {what}, {count} expected")
    differing = [i for i, (x, y) in enumerate(zip(expected, actual)) if x != y]
    if differing or len(expected) != len(actual):
        first = differing[0] if differing else min(len(expected), len(actual))
        raise CaseError(f"netlist differs from RTL: {len(differing)} of {len(expected)} {what} "
                        f"(netlist has {len(actual)}), first at line {first + 1}")


# ---------------------------------------------------------------------------
# Transform unit
# ---------------------------------------------------------------------------
def fft_lines(size, generator):
    bound = 65535
    tone = [(round(60000 * math.cos(2 * math.pi * 5 * i / size)),
             round(60000 * math.sin(2 * math.pi * 5 * i / size))) for i in range(size)]
    lines = [
        [(generator.randint(-bound, bound), generator.randint(-bound, bound)) for _ in range(size)],
        [(92680 if i == 3 else 0, 0) for i in range(size)],
        tone,
        [(0, 0)] * size,
        [(generator.randint(-3, 3), generator.randint(-3, 3)) for _ in range(size)],
        [(generator.randint(-131072, 131071), generator.randint(-131072, 131071))
         for _ in range(size)],
        [(-131072 if i % 2 else 131071, 131071 if i % 3 else -131072) for i in range(size)],
    ]
    generator.shuffle(lines)
    return lines


def fft_stimulus(size, bursts, reset, generator):
    rows = []
    for burst in range(bursts):
        for number, line in enumerate(fft_lines(size, generator)):
            for index, (re_part, im_part) in enumerate(line):
                # Reset halfway through the third line of the second burst
                if reset and burst == 1 and number == 2 and index == size // 2:
                    rows.append("2 0 0 0")
                    break
                rows.append(f"1 {int(index == 0)} {re_part} {im_part}")
            else:
                continue
            break
        for _ in range(2 * size + 200 + generator.randint(0, size - 1)):
            rows.append(f"0 0 {generator.randint(-5, 5)} 0")
    return rows


def fft_case(name, log2n, inverse=0, top_invert=0, normalize=1, stall=1, bursts=1, reset=False):
    parameters = {"LOG2N": log2n, "INVERSE": inverse, "TOP_INVERT": top_invert,
                  "NORMALIZE": normalize}

    def body(context):
        folder = context.build / "fft" / name
        folder.mkdir(parents=True, exist_ok=True)
        tables = context.build / "fft" / "twiddle"
        files = [ROOT / "rtl" / path for path in FFT_RTL]
        netlist, synthesis = synthesize(
            "fft_unit", files, dict(parameters, TWIDDLE_DIR=str(tables)), folder / "synth",
            "fft_unit_netlist")
        counts = cell_counts(netlist)
        if context.plant:
            plant_netlist(context, name, netlist, "fft_unit_netlist")
        wrapper = folder / "fft_unit_wrapper.v"
        write_wrapper(wrapper, "fft_unit", "fft_unit_netlist",
                      port_declarations(netlist, "fft_unit_netlist"),
                      dict(parameters, TWIDDLE_DIR=str(tables)))

        size = 1 << log2n
        generator = random.Random(sum(map(ord, name)))
        stimulus = folder / "stimulus.txt"
        stimulus.write_text("\n".join(fft_stimulus(size, bursts, reset, generator)) + "\n")

        bench_parameters = dict(parameters, STALL=stall, TWIDDLE_DIR=f'"{tables}"')
        results = {}
        times = {}
        for kind, sources in (
                ("rtl", files),
                ("netlist", [wrapper, netlist] + library_files()
                 + model_files(context.planted_models))):
            icarus(folder / f"{kind}.vvp", [FFT_BENCH] + sources, "fft_smoke_tb",
                   folder / f"{kind}_compile.log", parameters=bench_parameters, includes=[LIBRARY])
            output = folder / f"{kind}.out"
            started = time.time()
            run(["vvp", "-n", folder / f"{kind}.vvp", f"+stimulus={stimulus}", f"+results={output}"],
                folder / f"{kind}.log", SIMULATION_TIMEOUT)
            times[kind] = time.time() - started
            results[kind] = output.read_text().splitlines()

        # Lines in flight at the reset may be lost, every other line must come out
        samples = sum(1 for line in results["rtl"] if len(line.split()) == 7)
        lines_out = 7 * (bursts - 1 if reset else bursts)
        if samples < lines_out * size or not results["rtl"][-1].startswith("end"):
            raise CaseError(f"RTL run gave {samples} samples, at least {lines_out * size} expected")
        compare(results["rtl"], results["netlist"], len(results["rtl"]), "result lines")
        summary = ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())
                            if kind in ("DP16KD", "MULT18X18D", "TRELLIS_DPR16X4"))
        return (f"{samples} samples equal; {summary}; synthesis {synthesis:.0f} s, "
                f"RTL {times['rtl']:.0f} s, netlist {times['netlist']:.0f} s")

    return name, body


# ---------------------------------------------------------------------------
# SDRAM controller
# ---------------------------------------------------------------------------
# The smoke bench flips control state by hierarchical name for its upset
# runs. Synthesis flattens that path, so the wrapper declares the names. No
# upset run is made on the netlist.
SDRAM_UPSET_NAMES = """    genvar copy_index;
    generate
        if (1) begin : core
            if (1) begin : control
                for (copy_index = 0; copy_index < 3; copy_index = copy_index + 1) begin : copy
                    if (1) begin : control
                        reg [0:0] state;
                    end
                end
            end
        end
    endgenerate"""


def sdram_case(name, log2n):
    parameters = {"LOG2N": log2n, "READ_LATENCY": 11, "REFRESH_INTERVAL": 976, "T_RFC": 9}

    def body(context):
        folder = context.build / "sdram" / name
        folder.mkdir(parents=True, exist_ok=True)
        files = [ROOT / "rtl" / path for path in SDRAM_RTL]
        netlist, synthesis = synthesize("sdram_controller", files, parameters, folder / "synth",
                                        "sdram_controller_inner")
        if context.plant:
            plant_netlist(context, name, netlist, "sdram_controller_inner")
        ports = port_declarations(netlist, "sdram_controller_inner")
        wrappers = {kind: folder / f"sdram_controller_{kind}_wrapper.v" for kind in ("rtl", "netlist")}
        for kind, wrapper in wrappers.items():
            write_wrapper(wrapper, "sdram_controller", "sdram_controller_inner", ports, parameters,
                          trace_clock="clk", trace_when="rst_copy == 3'b000", extra=SDRAM_UPSET_NAMES,
                          pass_parameters=kind == "rtl")

        # The RTL runs inside the same wrapper under the inner name
        renamed = folder / "sdram_controller_inner.v"
        text = (ROOT / "rtl" / "sdram_controller.v").read_text()
        renamed.write_text(re.sub(r"^module sdram_controller\b", "module sdram_controller_inner",
                                  text, count=1, flags=re.MULTILINE))
        rtl = [renamed] + [path for path in files if path.name != "sdram_controller.v"]

        traces = {}
        times = {}
        for kind, sources in (
                ("rtl", rtl),
                ("netlist", [netlist] + library_files() + model_files(context.planted_models))):
            icarus(folder / f"{kind}.vvp",
                   [SDRAM_BENCH / "sdram_smoke_tb.v", SDRAM_DEVICE, wrappers[kind]] + sources,
                   "sdram_smoke_tb", folder / f"{kind}_compile.log",
                   parameters={"LOG2N": log2n}, includes=[SDRAM_BENCH, LIBRARY])
            trace = folder / f"{kind}.trace"
            started = time.time()
            run(["vvp", "-n", folder / f"{kind}.vvp", f"+trace={trace}"], folder / f"{kind}.log",
                SIMULATION_TIMEOUT)
            times[kind] = time.time() - started
            verdict = re.findall(r"^sdram_smoke: (\d) passed, (\d) failed",
                                 (folder / f"{kind}.log").read_text(), re.MULTILINE)
            if verdict != [("1", "0")]:
                raise CaseError(f"{kind} bench verdict {verdict or 'missing'}, see "
                                f"{folder / (kind + '.log')}")
            traces[kind] = trace.read_text().splitlines()

        compare(traces["rtl"], traces["netlist"], len(traces["rtl"]), "output samples")
        return (f"bench passed on both, outputs equal at {len(traces['rtl'])} clock edges; "
                f"synthesis {synthesis:.0f} s, RTL {times['rtl']:.0f} s, "
                f"netlist {times['netlist']:.0f} s")

    return name, body


CASES = [
    selftest_case("mult_check", "mult_check.sv", "MULT18X18D.v"),
    selftest_case("ram_check", "ram_check.sv", "DP16KD.v"),
    ("layout_probe", layout_case),
    fft_case("fft_n64_forward", 6),
    fft_case("fft_n64_inverse_top", 6, inverse=1, top_invert=1),
    fft_case("fft_n64_reset", 6, inverse=1, bursts=3, reset=True),
    fft_case("fft_n256_forward_top", 8, top_invert=1, bursts=2),
    sdram_case("sdram_n64", 6),
]

LONG_CASES = [
    fft_case("fft_n1024_forward", 10),
    fft_case("fft_n4096_inverse", 12, inverse=1, stall=0),
]


# ===========================================================================
# Planted faults
# ===========================================================================
# --plant runs every case on a deliberate fault: each netlist gets one LUT4
# inverted, and each model of this project one wrong line. Every case must
# then fail.
MODEL_FAULTS = {
    "MULT18X18D.v": ("wire [35:0] b_extended = {{18{signedb & b_operand[17]}}, b_operand};",
                     "wire [35:0] b_extended = {18'd0, b_operand};",
                     "MULT18X18D ignores SIGNEDB"),
    "DP16KD.v": ("offset_of = position + position[3];", "offset_of = position;",
                 "DP16KD narrow words use the ninth bit"),
}


def plant_models(build):
    folder = build / "planted_models"
    folder.mkdir(parents=True, exist_ok=True)
    planted = {}
    for name, (good, bad, _) in MODEL_FAULTS.items():
        text = (MODELS / name).read_text()
        if good not in text:
            raise CaseError(f"planted fault site missing in {name}")
        (folder / name).write_text(text.replace(good, bad))
        planted[name] = folder / name
    return planted


# ===========================================================================
# Main
# ===========================================================================
def main():
    parser = argparse.ArgumentParser(description="Netlist smoke tests and primitive model checks")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "netlist")
    parser.add_argument("--case", action="append", help="run only these cases")
    parser.add_argument("--long", action="store_true", help="add the N = 1,024 and 4,096 cases")
    parser.add_argument("--plant", action="store_true", help="run on planted faults, all must fail")
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 4)
    args = parser.parse_args()

    cases = CASES + (LONG_CASES if args.long or args.case else [])
    if args.case:
        unknown = set(args.case) - {name for name, _ in cases}
        if unknown:
            print(f"unknown case {', '.join(sorted(unknown))}")
            print("0 passed, 1 failed")
            return 1
        cases = [(name, body) for name, body in cases if name in args.case]

    build = args.build / ("planted" if args.plant else "clean")
    shutil.rmtree(build, ignore_errors=True)
    build.mkdir(parents=True)
    context = Context(build, args.plant)
    try:
        for tool in ("yosys", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CaseError(f"{tool} is not installed")
        library_files()
        if args.plant:
            context.planted_models = plant_models(build)
        tables = build / "fft" / "twiddle"
        run([sys.executable, ROOT / "tools" / "gen_twiddle.py", "--out", tables],
            build / "tables.log", 300)
    except CaseError as error:
        print(f"FAIL setup: {error}")
        print("0 passed, 1 failed")
        return 1

    def attempt(case):
        name, body = case
        started = time.time()
        try:
            return name, True, body(context), time.time() - started
        except CaseError as error:
            return name, False, str(error), time.time() - started
        except Exception as error:
            return name, False, f"{type(error).__name__}: {error}", time.time() - started

    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for name, ok, detail, seconds in pool.map(attempt, cases):
            if name in context.planted_sites:
                detail += f" [planted: {context.planted_sites[name]}]"
            print(f"{'ok  ' if ok else 'FAIL'} {name:24s} {seconds:6.0f} s  {detail}", flush=True)
            passed += ok
            failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
