#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# engine.py : whole-engine netlist smoke test against the model
# ---------------------------------------------------------------------------
import argparse
import hashlib
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.dont_write_bytecode = True
sys.path.insert(0, str(HERE))

from run import (LIBRARY, CaseError, library_files, model_files,  # noqa: E402
                 port_declarations, run, write_wrapper)

LOG2N = 6
TOP_BENCH = ROOT / "tb" / "top"
COMPARE = ROOT / "tools" / "tb_compare.py"
SIMULATION_TIMEOUT = 12 * 3600
SYNTHESIS_TIMEOUT = 3600
COMPILE_TIMEOUT = 3600

# The SPI load of the table alone takes 123 ms of simulated time at LOG2N 6.
# That run therefore gets the case limit of the RTL spi-table run in place
# of the testbench default of 8 ms.
SPI_LIMIT_MS = 400
TABLE_WORDS = 2601 + (1 << LOG2N)

TB_MODELS = [ROOT / "sim" / "link" / "lin_source.sv", ROOT / "sim" / "link" / "lout_sink.sv",
             ROOT / "sim" / "spi" / "spi_master.sv", ROOT / "sim" / "sdram" / "sdr_sdram.v"]

# Nets of the netlist that the wrapper reads, by their RTL names. A voted
# reset may have no load left, so the wrapper votes the synchronizer copies.
DOMAINS = ["link_in", "sdram", "core", "link_out", "ctrl"]
READ_NETS = (["clk_ctrl", "clk_core", "status_valid", "status_data", "status_parity_error",
              r"\registers.core_valid_copy", r"\registers.status_take_copy"]
             + [rf"\sequencer.lane[{lane}].ctrl_in_take_copy" for lane in range(3)]
             + [rf"\reset_{domain}.rst_copy" for domain in DOMAINS])

# Head of the ctrl to core crossing, as the sequencer copies see it
HEAD_PORTS = ("ctrl_in_valid", "ctrl_in_data", "ctrl_in_parity_error")
SEQUENCER_COPY = r"\\sequencer\.lane\[(\d)\]\.sequencer"

# The planted fault swaps the least and most significant data inputs of the
# first multiplier of the azimuth transform. Every sample passes it, and the
# frames keep their form and a good CRC, so only the scoreboard can see it.
PLANT_UNIT = r"\pass12.u_azimuth."


# ===========================================================================
# Synthesis
# ===========================================================================
# The flow's own script writes the JSON netlist, which is then written out
# as Verilog with the top renamed for the wrapper. A netlist of the same
# inputs is reused, so that the planted run needs no second synthesis.
def input_digest():
    digest = hashlib.sha256(f"LOG2N={LOG2N}\n".encode())
    for path in ([ROOT / "flow" / "synth.tcl", ROOT / "tools" / "gen_twiddle.py",
                  ROOT / "tools" / "gen_phase_table.py"] + sorted((ROOT / "rtl").glob("*.v"))):
        digest.update(path.name.encode() + b"\n" + path.read_bytes())
    return digest.hexdigest()


def synthesize(folder, tables):
    digest = input_digest()
    netlist = folder / "netlist.v"
    stamp = folder / "inputs.sha"
    if netlist.exists() and stamp.exists() and stamp.read_text().strip() == digest:
        return netlist, 0.0

    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    rtl = sorted(str(path) for path in (ROOT / "rtl").glob("*.v"))
    environment = dict(os.environ, OUT=str(folder), TABLE_DIR=str(tables), LOG2N=str(LOG2N),
                       RTL_FILES=" ".join(rtl))
    started = time.time()
    with open(folder / "yosys.out", "w") as out:
        try:
            result = subprocess.run(["yosys", "-q", "-l", str(folder / "yosys.log"), "-c",
                                     str(ROOT / "flow" / "synth.tcl")],
                                    stdout=out, stderr=subprocess.STDOUT, env=environment,
                                    timeout=SYNTHESIS_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise CaseError(f"synthesis time-out after {SYNTHESIS_TIMEOUT} s")
    if result.returncode != 0 or not (folder / "engine.json").exists():
        raise CaseError(f"synthesis failed, see {folder / 'yosys.log'}")
    run(["yosys", "-q", "-p", f"read_json {folder / 'engine.json'}; "
         f"rename engine_top engine_top_netlist; write_verilog -noattr {netlist}"],
        folder / "write.log", SYNTHESIS_TIMEOUT)
    stamp.write_text(digest + "\n")
    return netlist, time.time() - started


def top_module(text):
    start = text.find("\nmodule engine_top_netlist(")
    if start < 0:
        raise CaseError("no module engine_top_netlist in the netlist")
    return text[start:text.index("\nendmodule", start)]


def declared(body, name):
    escaped = re.escape(name) + (r" " if name.startswith("\\") else r"\b")
    return re.search(r"^\s*wire (?:\[[^\]]+\] )?" + escaped + r"\s*;", body, re.MULTILINE)


# ---------------------------------------------------------------------------
# Head of the ctrl to core crossing
# ---------------------------------------------------------------------------
# Widths of the vectors declared in the top module
def widths(body):
    found = {}
    for high, low, name in re.findall(r"^\s*wire (?:\[(\d+):(\d+)\] )?(\\\S+|\w+)\s*;", body,
                                      re.MULTILINE):
        found[name] = (int(high), int(low)) if high else None
    return found


# Bits of a connection, most significant first: (net, index) or the
# constant bit as a character
def expand(expression, declared_widths):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part for part in expression[1:-1].split(",")]
    else:
        parts = [expression]
    bits = []
    for part in parts:
        part = part.strip()
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)", part)
        if constant:
            width = int(constant.group(1))
            digits = constant.group(3).lower()
            if constant.group(2) == "h":
                digits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
            bits += list(digits.rjust(width, "0")[-width:])
            continue
        named = re.fullmatch(r"(\\\S+|[A-Za-z_]\w*)\s*(?:\[(\d+)(?::(\d+))?\])?", part)
        if not named or named.group(1) not in declared_widths:
            raise CaseError(f"cannot read the connection {part!r}")
        name = named.group(1)
        if named.group(2) is not None:
            high = int(named.group(2))
            low = int(named.group(3)) if named.group(3) is not None else high
        elif declared_widths[name] is not None:
            high, low = declared_widths[name]
        else:
            bits.append((name, None))
            continue
        step = -1 if high >= low else 1
        bits += [(name, index) for index in range(high, low + step, step)]
    return bits


def flip_flops(body):
    outputs = {}
    for instance, q in re.findall(r"TRELLIS_FF #\(.*?\) (\S+)  \(.*?\.Q\(([^)]*)\)", body, re.DOTALL):
        bits = re.fullmatch(r"(\\\S+|[A-Za-z_]\w*)\s*(?:\[(\d+)\])?\s*", q)
        if bits:
            outputs[(bits.group(1), int(bits.group(2)) if bits.group(2) else None)] = instance
    return outputs


def module_text(text, name):
    start = text.find(f"\nmodule {name} (")
    if start < 0:
        raise CaseError(f"no module {name} in the netlist")
    return text[start:text.index("\nendmodule", start)]


# Cells of a module as (kind, name, parameters, pins)
def cells(module):
    found = []
    for kind, parameters, name, pins in re.findall(
            r"^  (\w+|\\\S+) (?:#\((.*?)\n  \) )?(\\\S+ |\S+) \((.*?)\n  \);", module,
            re.MULTILINE | re.DOTALL):
        settings = dict(re.findall(r"^\s+\.(\w+)\((.*?)\),?$", parameters, re.MULTILINE))
        connections = dict(re.findall(r"^\s+\.(\w+)\((.*?)\s*\),?$", pins, re.MULTILINE))
        found.append((kind, name.strip(), settings, connections))
    return found


# A LUT4 passes a valid input when its output is low whenever that input is
# low and can be high otherwise
def passes_valid(parameters, pin):
    table = re.fullmatch(r"16'h([0-9a-fA-F]{4})", parameters.get("INIT", ""))
    if not table:
        return False
    value = int(table.group(1), 16)
    position = "ABCD".index(pin)
    low = [value >> entry & 1 for entry in range(16) if not entry >> position & 1]
    high = [value >> entry & 1 for entry in range(16) if entry >> position & 1]
    return not any(low) and any(high)


# Bits of a connection as (net, index), index None for a scalar or a whole
# vector, so that a whole-vector read never matches a bit
def net_bit(connection):
    bit = re.fullmatch(r"(\\\S+|[A-Za-z_]\w*)\s*(?:\[(\d+)\])?", connection.strip())
    if not bit:
        return None
    return bit.group(1), int(bit.group(2)) if bit.group(2) is not None else None


# Reads of the named nets in the statements of a module, counted per bit
def reads(module, names):
    statements = module[module.index(");\n") + 3:]
    counts = {}
    pattern = (r"(?<![\w.$\\])(" + "|".join(re.escape(name) for name in names)
               + r")(?![\w$])(\s*\[(\d+)(:\d+)?\])?")
    for line in statements.split("\n"):
        if re.match(r"\s*(?:input|output|wire)\b", line):
            continue
        for name, _, index, span in re.findall(pattern, line):
            bit = (name, int(index) if index and not span else None)
            counts[bit] = counts.get(bit, 0) + 1
    return counts


# Each sequencer copy registers the head of the crossing. Inside the copy,
# every data and parity-error bit of the head must load flip-flop inputs
# only, and the valid bit exactly one LUT4 that masks it and loads one
# flip-flop, the valid register. These flip-flops are returned as
# (flip-flop, port, bit), and any other load stops the run.
def copy_head_registers(module, lane):
    if not re.search(r"^  input \[31:0\] ctrl_in_data;$", module, re.MULTILINE):
        raise CaseError(f"sequencer copy {lane} has no 32-bit ctrl_in_data input")
    loads = {}
    for kind, name, parameters, pins in cells(module):
        for pin, connection in pins.items():
            if pin not in ("Q", "Z", "S0", "S1", "COUT"):
                loads.setdefault(net_bit(connection), []).append((kind, name, parameters, pin, pins))

    registers = []
    for (port, index), count in sorted(reads(module, HEAD_PORTS).items(), key=lambda read: str(read[0])):
        label = f"{port}[{index}]" if index is not None else port
        found = loads.get((port, index), [])
        if len(found) != count:
            raise CaseError(f"{label} is read outside the cells of sequencer copy {lane}")
        for kind, name, parameters, pin, pins in found:
            if port == "ctrl_in_valid" and kind == "LUT4" and passes_valid(parameters, pin):
                masked = net_bit(pins["Z"])
                target = loads.get(masked, [])
                uses = reads(module, [masked[0]])
                whole = masked[1] is not None and (masked[0], None) in uses
                if (uses.get(masked) == 2 and not whole and len(target) == 1
                        and target[0][0] == "TRELLIS_FF" and target[0][3] == "DI"):
                    registers.append((target[0][1], port, index))
                    continue
            elif kind == "TRELLIS_FF" and pin == "DI":
                registers.append((name, port, index))
                continue
            raise CaseError(f"{label} of sequencer copy {lane} is not registered by a flip-flop")

    for port in HEAD_PORTS:
        if not any(register[1] == port for register in registers):
            raise CaseError(f"sequencer copy {lane} has no register of {port}")
    if sum(register[1] == "ctrl_in_valid" for register in registers) != 1:
        raise CaseError(f"sequencer copy {lane} registers ctrl_in_valid more than once")
    return registers


# The copies read the head of the crossing, registered in each of them, and
# the table staging reads its data bits directly. The three copies must
# read the same bits, and every data bit that is not a constant must be the
# output of a flip-flop of the crossing. The load forces the data into the
# crossing and the whole head into the registers of every copy.
def head_registers(text, body):
    declared_widths = widths(body)
    connections = {}
    lanes = []
    for match in re.finditer(r"^  (\\\S+|\w+) +" + SEQUENCER_COPY + r"  \((.*?)\n  \);", body,
                             re.MULTILINE | re.DOTALL):
        lanes.append((int(match.group(2)), match.group(1)))
        for port in HEAD_PORTS:
            found = re.search(r"\." + port + r"\((.*?)\),?\n", match.group(3))
            if not found:
                raise CaseError(f"sequencer copy {match.group(2)} has no port {port}")
            connections.setdefault(port, []).append(expand(found.group(1), declared_widths))
    if sorted(lane for lane, _ in lanes) != [0, 1, 2]:
        raise CaseError("three sequencer copies expected in the netlist, found lanes "
                        + (", ".join(str(lane) for lane, _ in sorted(lanes)) or "none"))
    for port, bits in connections.items():
        if any(read != bits[0] for read in bits):
            raise CaseError(f"the sequencer copies read {port} from different bits")
    if len(connections["ctrl_in_data"][0]) != 32 or len(connections["ctrl_in_valid"][0]) != 1:
        raise CaseError("the head of the crossing is not 32 data bits and a valid bit")

    registers = flip_flops(body)
    data = []
    for bit in connections["ctrl_in_data"][0]:
        if isinstance(bit, str):
            data.append(("constant", bit))
        elif bit in registers:
            data.append(registers[bit])
        else:
            raise CaseError(f"ctrl_in_data bit {bit[0]}[{bit[1]}] is not driven by a flip-flop")

    registers_of = {}
    copies = {}
    for lane, kind in sorted(lanes):
        if kind not in registers_of:
            registers_of[kind] = copy_head_registers(module_text(text, kind), lane)
        copies[rf"\sequencer.lane[{lane}].sequencer"] = registers_of[kind]
    return {"data": data, "valid": connections["ctrl_in_valid"][0][0], "copies": copies}


def plant(netlist, planted):
    text = netlist.read_text()
    site = re.search(r"\n  MULT18X18D (?:#\((?:(?!\n  \) ).)*\n  \) )?(" + re.escape(PLANT_UNIT)
                     + r"\S+)  \((.*?)\n  \);", text, re.DOTALL)
    if not site:
        raise CaseError(f"no multiplier under {PLANT_UNIT} to plant a fault in")
    ports = site.group(2)
    low = re.search(r"\.A0\(([^)]*)\)", ports)
    high = re.search(r"\.A17\(([^)]*)\)", ports)
    if not low or not high or low.group(1) == high.group(1):
        raise CaseError(f"{site.group(1)} has no distinct A0 and A17")
    swapped = ports.replace(low.group(0), ".A0(@)").replace(high.group(0), f".A17({low.group(1)})")
    swapped = swapped.replace(".A0(@)", f".A0({high.group(1)})")
    planted.write_text(text[:site.start(2)] + swapped + text[site.end(2):])
    return f"A0 and A17 of {site.group(1)} swapped"


# ===========================================================================
# Verilator models
# ===========================================================================
# Verilator takes a comparison with z as a tristate and cannot build it. The
# models of this project give an unconnected pin its default that way, and
# the TRELLIS_IO pad of the cell library tests its enable that way. The
# copies written here drop the test, which is exact only where every such
# pin is connected, so the netlist is checked for that first. The pad is
# replaced by one that reads T alone, and it is compiled ahead of the cell
# library, whose own TRELLIS_IO Verilator then reports as a duplicate and
# ignores.
DEFAULTED_PINS = {
    "DP16KD.v": (2, ["CEA", "OCEA", "WEA", "RSTA", "CSA0", "CSA1", "CSA2",
                     "CEB", "OCEB", "WEB", "RSTB", "CSB0", "CSB1", "CSB2"]),
    "MULT18X18D.v": (6, ["SIGNEDA", "SIGNEDB", "SOURCEA", "SOURCEB"]),
}

PAD = """`timescale 1ns / 1ps
module TRELLIS_IO (
    inout  B,
    input  I,
    input  T,
    output O
);
    parameter DIR = "INPUT";
    generate
        if (DIR == "INPUT") begin : g_input
            assign B = 1'bz;
            assign O = B;
        end else if (DIR == "OUTPUT") begin : g_output
            assign B = T ? 1'bz : I;
            assign O = 1'bx;
        end else begin : g_bidir
            assign B = T ? 1'bz : I;
            assign O = B;
        end
    endgenerate
endmodule
"""


def verilator_models(folder, body):
    for cell, (_, pins) in DEFAULTED_PINS.items():
        kind = cell[:-2]
        instances = re.findall(r"^  " + kind + r" (?:#\((.*?)\) )?\S+  \((.*?)\n  \);", body,
                               re.MULTILINE | re.DOTALL)
        if not instances:
            raise CaseError(f"no {kind} in the netlist")
        for parameters, ports in instances:
            connected = set(re.findall(r"\.(\w+)\(", ports))
            missing = [pin for pin in pins if pin not in connected]
            if missing:
                raise CaseError(f"a {kind} leaves {', '.join(missing)} unconnected")
            # A register of the multiplier needs its clock and enable lines
            # connected, because the copy reads an open pin as low, which
            # leaves an open reset released
            if kind == "MULT18X18D":
                settings = dict(re.findall(r"\.(REG_\w+)\(\"(\w+)\"\)", parameters or ""))
                for register in ("INPUTA", "INPUTB", "INPUTC", "PIPELINE", "OUTPUT"):
                    if settings.get(f"REG_{register}_CLK", "NONE") == "NONE":
                        continue
                    lines = [settings[f"REG_{register}_CLK"],
                             settings.get(f"REG_{register}_CE", "CE0")]
                    open_lines = [line for line in lines if line not in connected]
                    if open_lines:
                        raise CaseError(f"a MULT18X18D register leaves {', '.join(open_lines)} "
                                        "unconnected")

    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for path in sorted((ROOT / "sim" / "ecp5").glob("*.v")):
        text = path.read_text()
        if path.name in DEFAULTED_PINS:
            text, count = re.subn(r"(\w+) === 1'bz \? 1'b[01] : \1\b", r"\1", text)
            if count != DEFAULTED_PINS[path.name][0]:
                raise CaseError(f"{path.name} has {count} pin defaults, "
                                f"{DEFAULTED_PINS[path.name][0]} expected")
        if "1'bz" in text and path.name in DEFAULTED_PINS:
            raise CaseError(f"{path.name} still compares with z")
        files.append(folder / path.name)
        files[-1].write_text(text)
    pad = folder / "trellis_io.v"
    pad.write_text(PAD)
    return [pad], files


# ===========================================================================
# Wrapper
# ===========================================================================
def net(name):
    return f"inner.{name} " if name.startswith("\\") else f"inner.{name}"


def vote(names):
    a, b, c = names
    return f"({a} & {b}) | ({b} & {c}) | ({a} & {c})"


def vote_bits(name):
    return vote([f"{net(name)}[{bit}]" for bit in range(3)])


def cell_output(scope, cell):
    return f"{net(scope)}.{cell} .Q" if cell.startswith("\\") else f"{net(scope)}.{cell}.Q"


def head_valid(heads):
    crossing = heads["valid"]
    terms = [f"1'b{crossing}" if isinstance(crossing, str)
             else f"{net(crossing[0])}" + ("" if crossing[1] is None else f"[{crossing[1]}]")]
    for copy, registers in heads["copies"].items():
        terms += [cell_output(copy, cell) for cell, port, _ in registers if port == "ctrl_in_valid"]
    return "(" + " | ".join(terms) + ")"


# Icarus evaluates the right-hand side of a force once, when the force is
# executed, so every bit is forced again to a constant for each message
def forces(heads):
    targets = []
    mask = value = 0
    for position, bit in enumerate(heads["data"]):
        index = 31 - position
        if isinstance(bit, tuple):
            mask |= 1 << index
            value |= (bit[1] == "1") << index
        else:
            targets.append((f"{net(bit)}.Q", f"message[{index}]"))
    for copy, registers in heads["copies"].items():
        for cell, port, index in registers:
            source = {"ctrl_in_valid": "valid", "ctrl_in_parity_error": None}.get(port, f"message[{index}]")
            targets.append((cell_output(copy, cell), source))

    placed = []
    released = []
    for target, source in targets:
        if source:
            placed.append(f"            if ({source}) force {target} = 1'b1; else force {target} = 1'b0;")
        else:
            placed.append(f"            force {target} = 1'b0;")
        released.append(f"            release {target};")
    return "\n".join(placed), "\n".join(released), mask, value


def backdoor_text(heads):
    placed, released, mask, value = forces(heads)
    valid = head_valid(heads)
    takes = [net(rf"\sequencer.lane[{lane}].ctrl_in_take_copy") for lane in range(3)]
    regfile_valid = vote_bits(r"\registers.core_valid_copy")
    return f"""
    // =======================================================================
    // Take-table load
    // =======================================================================
    // The multiplexer that the RTL puts in front of the ctrl to core crossing
    // is not synthesized. Each message is therefore forced into the head
    // registers of the three sequencer copies, and its data into the data
    // register of the crossing, which the table staging reads. It is held
    // until the voted take has been seen at a core clock edge. A released
    // register keeps the forced value until its next load, so the load ends
    // with the head empty.
    wire regfile_valid = {regfile_valid};
    wire table_take    = {vote(takes)};

    reg        backdoor_active = 1'b0;
    reg        backdoor_valid  = 1'b0;
    reg        backdoor_taken  = 1'b0;
    integer    ctrl_edges      = 0;
    integer    placed_edge     = -2;

    always @(posedge inner.clk_core)
        backdoor_taken <= backdoor_valid & table_take;

    always @(posedge inner.clk_ctrl)
        ctrl_edges <= ctrl_edges + 1;

    // A message of the register file would meet the forced head
    always @(posedge inner.clk_ctrl)
        if (backdoor_active && regfile_valid !== 1'b0)
            $fatal(1, "engine_top: a register-file message met the table load");

    task automatic place(input valid, input [31:0] message);
        begin
{placed}
        end
    endtask

    // The seed table takes a word only every few core cycles, and neither
    // the sequencer nor the core glue waits for it, so a faster load drops
    // words. Messages are therefore placed no closer than two ctrl cycles
    // apart, the pace at which the RTL load writes the crossing.
    task automatic backdoor_send(input [31:0] message);
        begin
            if ((message & 32'h{mask:08x}) != 32'h{value:08x})
                $fatal(1, "engine_top: message %h differs from the constant head bits", message);
            while (ctrl_edges - placed_edge < 2)
                @(negedge inner.clk_ctrl);
            @(negedge inner.clk_core);
            place(1'b1, message);
            placed_edge = ctrl_edges;
            backdoor_valid = 1'b1;
            @(negedge inner.clk_core);
            while (!backdoor_taken)
                @(negedge inner.clk_core);
            place(1'b0, message);
            backdoor_valid = 1'b0;
        end
    endtask

    task automatic load_table(input string path);
        integer    file;
        integer    words;
        integer    quiet;
        reg [47:0] word;
        begin
            file = $fopen(path, "r");
            if (file == 0)
                $fatal(1, "engine_top: cannot read take table %s", path);
            wait (reset_ctrl.rst === 1'b0 && reset_core.rst === 1'b0);

            // Crossing empty for 16 core cycles
            quiet = 0;
            while (quiet < 16) begin
                @(negedge inner.clk_core);
                quiet = (regfile_valid === 1'b0 && {valid} === 1'b0) ? quiet + 1 : 0;
            end

            backdoor_active = 1'b1;
            place(1'b0, 32'd0);
            backdoor_send({{4'd1, 2'd0, 26'd0}});
            words = 0;
            while ($fscanf(file, "%h", word) == 1) begin
                backdoor_send({{4'd2, 2'd0, 13'd0, words[12:0]}});
                backdoor_send({{4'd15, 2'd0, 10'd0, word[47:32]}});
                backdoor_send({{4'd15, 2'd0, 10'd0, word[31:16]}});
                backdoor_send({{4'd15, 2'd0, 10'd0, word[15:0]}});
                words = words + 1;
            end
            $fclose(file);
            backdoor_send({{4'd3, 2'd0, 13'd0, words[12:0]}});
            @(negedge inner.clk_core);
{released}
            backdoor_active = 1'b0;
        end
    endtask

"""


# The testbench names the back-door task even when it loads over SPI
SPI_ONLY_TEXT = """
    // =======================================================================
    // Take-table load
    // =======================================================================
    task automatic load_table(input string path);
        $fatal(1, "engine_top: this netlist run loads the take table over SPI");
    endtask

"""


def wrapper_text(heads, fanouts):
    table_section = SPI_ONLY_TEXT if heads is None else backdoor_text(heads)
    status_take = vote_bits(r"\registers.status_take_copy")
    scopes = []
    for domain in DOMAINS:
        reset = vote_bits("\\reset_" + domain + ".rst_copy")
        scopes.append(f"""        if (1) begin : reset_{domain}
            wire rst = {reset};
            if (1) begin : sync0 reg [2:0] chain = 3'd0; end
            if (1) begin : sync1 reg [2:0] chain = 3'd0; end
            if (1) begin : sync2 reg [2:0] chain = 3'd0; end
            always @(sync0.chain or sync1.chain or sync2.chain)
                if ({{sync0.chain, sync1.chain, sync2.chain}} !== 9'd0)
                    $fatal(1, "engine_top: a forced reset of {domain} cannot reach the netlist");
        end""")
    for name in fanouts:
        scopes.append(f"""        if (1) begin : {name}
            wire rst = inner.{name}.rst;
        end""")
    return f"""
    // =======================================================================
    // Reset blocks
    // =======================================================================
    // The testbench names the synchronizer chains and voted reset of each
    // domain, and the local reset of some units. A netlist cell cannot be
    // forced through these copies, so only cases without a domain reset can
    // run, and a force stops the simulation.
    generate
{chr(10).join(scopes)}
    endgenerate
{table_section}    // =======================================================================
    // Slot states
    // =======================================================================
    wire status_take = {status_take};

    reg [2:0] slot_state [0:3];

    initial begin : slot_state_reset
        integer slot;
        for (slot = 0; slot < 4; slot = slot + 1)
            slot_state[slot] = 3'd0;
    end

    always @(posedge inner.clk_ctrl)
        if (inner.status_valid && status_take && !inner.status_parity_error &&
            inner.status_data[31:28] == 4'd1) begin
            slot_state[0] <= inner.status_data[2:0];
            slot_state[1] <= inner.status_data[5:3];
            slot_state[2] <= inner.status_data[8:6];
            slot_state[3] <= inner.status_data[11:9];
        end
"""


# ===========================================================================
# Run
# ===========================================================================
TOOLS = {"verilator": ("yosys", "verilator"), "icarus": ("yosys", "iverilog", "vvp")}


def compile_bench(simulator, folder, netlist, wrapper, body, jobs):
    library = library_files()
    links = TB_MODELS + [TOP_BENCH / "tb_top.sv"]
    if simulator == "icarus":
        binary = folder / "tb_top.vvp"
        run(["iverilog", "-g2012", "-s", "tb_top", f"-Ptb_top.LOG2N={LOG2N}", f"-I{TOP_BENCH}",
             f"-I{LIBRARY}", f"-I{ROOT / 'sim' / 'ecp5'}", "-DTB_HOOKS", "-DTB_NETLIST", "-o", binary,
             wrapper, netlist] + library + model_files({}) + links,
            folder / "compile.log", COMPILE_TIMEOUT)
        return ["vvp", "-n", binary]

    pads, models = verilator_models(folder / "models", body)
    binary = folder / "tb_top"
    # The flat netlist makes C++ functions that the compiler takes an hour
    # over at its default level. Split, they build in minutes with the
    # evaluation code at -O2, which runs five to seven times faster than at
    # -O0 and matters for the SPI load. The constructors stay at -O0.
    run(["verilator", "--binary", "--timing", "-j", str(jobs), "--output-split-cfuncs", "2000",
         "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O0 OPT_GLOBAL=-O1", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "--timescale", "1ns/1ps", "--top-module", "tb_top", f"-GLOG2N={LOG2N}",
         f"-I{TOP_BENCH}", f"-I{LIBRARY}", "-DTB_HOOKS", "-DTB_NETLIST", "-Mdir", folder / "obj", "-o", binary]
        + pads + [wrapper, netlist] + library + models + links,
        folder / "compile.log", COMPILE_TIMEOUT)
    duplicates = re.findall(r"MODDUP: (\S+?):\d+:\d+: Duplicate declaration of module: '(\w+)'",
                            (folder / "compile.log").read_text())
    if duplicates != [(str(LIBRARY / "common_sim.vh"), "TRELLIS_IO")]:
        raise CaseError(f"the pad model did not replace the library's TRELLIS_IO alone: {duplicates}")
    return [binary]


# ---------------------------------------------------------------------------
# Table load in the case log
# ---------------------------------------------------------------------------
def table_error(log, table):
    if not log.exists():
        return f"no case log {log}"
    text = log.read_text()
    backdoor = re.search(r" table backdoor$", text, re.MULTILINE)
    if table == "backdoor":
        return None if backdoor else "the log holds no back-door table load"
    if not re.search(rf" table loaded {TABLE_WORDS}$", text, re.MULTILINE):
        return "the log holds no complete table load over SPI"
    if backdoor:
        return "the table was loaded through the back door"
    return None


def smoke(build, model, planted, simulator, timeout, jobs, table):
    for tool in TOOLS[simulator]:
        if shutil.which(tool) is None:
            raise CaseError(f"{tool} is not installed")
    if not model.exists():
        raise CaseError(f"model {model} is missing, build it with make -C model")

    tables = build / "tables"
    tables.mkdir(parents=True, exist_ok=True)
    run([sys.executable, ROOT / "tools" / "gen_twiddle.py", "--out", tables], build / "tables.log", 300)
    run([sys.executable, ROOT / "tools" / "gen_phase_table.py", "--out", tables],
        build / "phase_tables.log", 300)
    netlist, synthesis = synthesize(build / "synth", tables)

    folder = build / (("planted-" if planted else "clean-") + simulator
                      + ("-spi" if table == "spi" else ""))
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    text = netlist.read_text()
    body = top_module(text)
    missing = [name for name in READ_NETS if not declared(body, name)]
    if missing:
        raise CaseError(f"the netlist has no net {', '.join(missing)}")
    heads = head_registers(text, body) if table == "backdoor" else None
    fanouts = re.findall(r"^  rst_fanout \\?(\w+)\s+\(", body, re.MULTILINE)
    site = None
    if planted:
        site = plant(netlist, folder / "netlist.v")
        netlist = folder / "netlist.v"

    wrapper = folder / "engine_top_wrapper.v"
    write_wrapper(wrapper, "engine_top", "engine_top_netlist",
                  port_declarations(netlist, "engine_top_netlist"), {"LOG2N": LOG2N},
                  extra=wrapper_text(heads, fanouts))
    started = time.time()
    command = compile_bench(simulator, folder, netlist, wrapper, body, jobs)
    compile_time = time.time() - started

    case = folder / "normal"
    run([sys.executable, COMPARE, "prepare", "--model", model, "--case", "normal", "--dir", case,
         "--log2n", str(LOG2N), "--seed", "1"], folder / "prepare.log", 600)
    arguments = ["+case=normal", f"+dir={case}", "+seed=1", f"+table={table}"]
    if table == "spi":
        arguments.append(f"+limit_ms={SPI_LIMIT_MS}")
    started = time.time()
    try:
        run(command + arguments, case / "sim.log", timeout)
    except CaseError as error:
        # The scoreboard reads what the run left, and fails a run without its end
        print(f"simulation: {error}")
    simulation = time.time() - started

    result = subprocess.run([sys.executable, str(COMPARE), "check", "--model", str(model),
                             "--log2n", str(LOG2N), str(case)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (folder / "score.txt").write_text(result.stdout)
    print(result.stdout.strip())
    exact = result.returncode == 0 and re.search(r"^1 passed, 0 failed$", result.stdout, re.MULTILINE)
    load = table_error(case / "tb_log.txt", table)
    if load:
        print(f"table: {load}")
    cells = {kind: len(re.findall(r"^  " + kind + r" ", body, re.MULTILINE))
             for kind in ("LUT4", "TRELLIS_FF", "DP16KD", "MULT18X18D")}
    summary = (", ".join(f"{kind} {count}" for kind, count in cells.items())
               + f"; {simulator}, synthesis {synthesis:.0f} s (0 when reused), "
               f"compile {compile_time:.0f} s, netlist run {simulation:.0f} s, table {table}")
    if not planted:
        return bool(exact) and not load, summary

    # The planted netlist must run to its end and then differ from the model
    log = case / "tb_log.txt"
    ended = log.exists() and log.read_text().rstrip().endswith(" end")
    caught = ended and not load and not exact and " differ" in result.stdout
    return caught, summary + f" [planted: {site}, {'caught' if caught else 'not caught'}]"


def main():
    parser = argparse.ArgumentParser(description="Whole-engine netlist smoke test against the model")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "netlist-engine")
    parser.add_argument("--model", type=pathlib.Path, default=ROOT / "build" / "model" / "csar_model")
    parser.add_argument("--plant", action="store_true",
                        help="swap two multiplier inputs, the scoreboard must then fail")
    parser.add_argument("--simulator", choices=sorted(TOOLS), default="verilator")
    parser.add_argument("--table", choices=["backdoor", "spi"], default="backdoor",
                        help="take-table load: forced into the crossing, or over the SPI port")
    parser.add_argument("--timeout", type=int, default=SIMULATION_TIMEOUT, help="seconds")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs of Verilator")
    args = parser.parse_args()

    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        passed, detail = smoke(build, args.model.resolve(), args.plant, args.simulator,
                               args.timeout, args.jobs, args.table)
    except CaseError as error:
        passed, detail = False, str(error)
    name = ("engine_n64_normal" + ("_spi" if args.table == "spi" else "")
            + ("_planted" if args.plant else ""))
    print(f"{'ok  ' if passed else 'FAIL'} {name} {time.time() - started:8.0f} s  {detail}")
    print(f"{int(passed)} passed, {int(not passed)} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
