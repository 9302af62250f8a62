#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pincheck.py : pin and bank plan check of engine_top
# ---------------------------------------------------------------------------
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F"
PACKAGE = "CABGA554"

# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------
SIDE_VOLTAGE = {"top": 3.3, "bottom": 3.3, "left": 2.5, "right": 2.5}
STANDARD_VOLTAGE = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5}
DIFFERENTIAL = {"LVDS"}

# name pattern, sides, signalling
PORT_CLASSES = [
    (r"clk_osc|rst_n|spi_sck|spi_cs_n|spi_mosi|spi_miso|irq|fault", {"left"}, "single"),
    (r"lin_clk|lin_frame|lin_data", {"left"}, "lvds"),
    (r"lout_clk|lout_frame|lout_data", {"right"}, "lvds"),
    (r"sd_clk_a|sd_cke|sd_cs_n|sd_ras_n|sd_cas_n|sd_we_n|sd_ba|sd_a|sd_dq_a", {"top"}, "single"),
    (r"sd_clk_b|sd_dq_b", {"top", "bottom"}, "single"),
]

# Ports driven or sampled by I/O-cell registers or DDR cells
REGISTERED_PORTS = r"sd_\w+|lin_\w+|lout_\w+"

# lin_clk must reach ECLKSYNCB, which only the PCLKT pins of its side can do
CLOCK_PORTS = {"clk_osc": "left", "lin_clk": "left"}
FREQUENCIES = {"clk_osc": 25.0, "lin_clk": 200.0}

# master SPI configuration from one flash, single bit
CONFIG_FUNCTIONS = {"CSSPIN", "MOSI", "MISO"}

IOBUF_KEYS = {"IO_TYPE", "DRIVE", "SLEWRATE", "PULLMODE", "DIFFRESISTOR",
              "HYSTERESIS", "OPENDRAIN", "CLAMP", "TERMINATION"}
SYSCONFIG_KEYS = {"MASTER_SPI_PORT", "SLAVE_SPI_PORT", "MCCLK_FREQ",
                  "CONFIG_IOVOLTAGE", "COMPRESS_CONFIG"}
COMPLEMENT = {"A": "B", "C": "D"}


class Failure(Exception):
    pass


# ---------------------------------------------------------------------------
# Device database
# ---------------------------------------------------------------------------
class Pin:
    def __init__(self, name, row, col, pio, bank, side, functions):
        self.name = name
        self.row = row
        self.col = col
        self.pio = pio
        self.bank = bank
        self.side = side
        self.functions = functions


def pio_letters(bits_path):
    inputs, outputs = set(), set()
    letter = None
    with open(bits_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                letter = None
                continue
            match = re.match(r"PIO([A-D])\.BASE_TYPE$", words[1]) if words[0] == ".config_enum" and len(words) > 1 else None
            if match:
                letter = match.group(1)
            elif words[0].startswith("."):
                letter = None
            elif letter and words[0] == "INPUT_LVDS":
                inputs.add(letter)
            elif letter and words[0] == "OUTPUT_LVDS":
                outputs.add(letter)
    return inputs, outputs


def tile_side(tile_type):
    for prefix, side in (("PICL", "left"), ("PICR", "right"), ("PICT", "top"),
                         ("PIOT", "top"), ("PICB", "bottom")):
        if prefix in tile_type:
            return side
    return None


class Device:
    def __init__(self, database, package):
        iodb_path = os.path.join(database, "iodb.json")
        tilegrid_path = os.path.join(database, "tilegrid.json")
        tiledata = os.path.join(os.path.dirname(database), "tiledata")
        for path in (iodb_path, tilegrid_path, tiledata):
            if not os.path.exists(path):
                raise Failure("missing %s" % path)
        with open(iodb_path) as handle:
            iodb = json.load(handle)
        if package not in iodb.get("packages", {}):
            raise Failure("package %s not in %s" % (package, iodb_path))

        metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
        max_row = max(m["row"] for m in iodb["pio_metadata"])
        max_col = max(m["col"] for m in iodb["pio_metadata"])

        self.pins = {}
        for name, location in iodb["packages"][package].items():
            key = (location["row"], location["col"], location["pio"])
            if key not in metadata:
                raise Failure("pin %s has no PIO metadata" % name)
            entry = metadata[key]
            if key[0] == 0:
                side = "top"
            elif key[0] == max_row:
                side = "bottom"
            elif key[1] == 0:
                side = "left"
            elif key[1] == max_col:
                side = "right"
            else:
                raise Failure("pin %s is on no edge" % name)
            functions = set(entry.get("function", "").split("/")) - {""}
            self.pins[name] = Pin(name, key[0], key[1], key[2], entry["bank"], side, functions)
        self.by_location = {(p.row, p.col, p.pio): p for p in self.pins.values()}

        self.bank_side = {}
        for pin in self.pins.values():
            if self.bank_side.setdefault(pin.bank, pin.side) != pin.side:
                raise Failure("bank %d spans two sides" % pin.bank)

        # LVDS-capable PIO letters per side, from the PIC tile settings
        with open(tilegrid_path) as handle:
            tile_types = {name.split(":")[-1] for name in json.load(handle)}
        self.lvds_inputs = {side: set() for side in SIDE_VOLTAGE}
        self.lvds_outputs = {side: set() for side in SIDE_VOLTAGE}
        for tile_type in sorted(tile_types):
            side = tile_side(tile_type)
            bits = os.path.join(tiledata, tile_type, "bits.db")
            if side is None:
                continue
            if not os.path.exists(bits):
                raise Failure("missing %s" % bits)
            inputs, outputs = pio_letters(bits)
            self.lvds_inputs[side] |= inputs
            self.lvds_outputs[side] |= outputs
        if not any(self.lvds_outputs.values()):
            raise Failure("no true LVDS output found in %s" % tiledata)

        # I/O logic that the bitstream database can configure, per PIC tile.
        # nextpnr writes the delay word of every I/O logic cell it uses, so a
        # site whose tile lacks that word cannot take an I/O register.
        self.pic_tiles = {}
        delay_letters = {}
        with open(tilegrid_path) as handle:
            names = list(json.load(handle))
        for name in names:
            match = re.match(r"\w+_R(\d+)C(\d+):(\w+)$", name)
            if not match or "PIC" not in match.group(3):
                continue
            tile_type = match.group(3)
            if tile_type not in delay_letters:
                bits = os.path.join(tiledata, tile_type, "bits.db")
                if not os.path.exists(bits):
                    raise Failure("missing %s" % bits)
                with open(bits) as handle:
                    delay_letters[tile_type] = set(re.findall(r"IOLOGIC([A-D])\.DELAY\.DEL_VALUE",
                                                              handle.read()))
            self.pic_tiles[(int(match.group(1)), int(match.group(2)))] = (
                tile_type, delay_letters[tile_type])
        if not self.pic_tiles:
            raise Failure("no PIC tile found in %s" % tilegrid_path)

    def io_logic_tile(self, pin):
        # The top row's I/O logic sits one row in, and PIO B of the top and
        # bottom rows has its logic in the next column's tile
        row = pin.row + 1 if pin.side == "top" else pin.row
        column = pin.col + 1 if pin.side in ("top", "bottom") and pin.pio == "B" else pin.col
        return self.pic_tiles.get((row, column))

    def complement(self, pin):
        letter = COMPLEMENT.get(pin.pio)
        return self.by_location.get((pin.row, pin.col, letter)) if letter else None

    def true_pair(self, pin):
        return pin.pio in self.lvds_outputs[pin.side] and self.complement(pin) is not None


# ---------------------------------------------------------------------------
# Top-level ports
# ---------------------------------------------------------------------------
def read_ports(yosys, sources, top):
    for source in sources:
        if not os.path.exists(source):
            raise Failure("missing %s" % source)
    with tempfile.TemporaryDirectory() as folder:
        netlist = os.path.join(folder, "ports.json")
        script = "read_verilog %s; hierarchy -top %s; write_json %s" % (
            " ".join(sources), top, netlist)
        try:
            result = subprocess.run([yosys, "-q", "-p", script], capture_output=True, text=True)
        except OSError as error:
            raise Failure("cannot run %s: %s" % (yosys, error))
        if result.returncode != 0 or not os.path.exists(netlist):
            message = (result.stderr or result.stdout).strip().splitlines()
            raise Failure("yosys failed: %s" % (message[-1] if message else "exit %d" % result.returncode))
        with open(netlist) as handle:
            modules = json.load(handle)["modules"]
    if top not in modules:
        raise Failure("module %s not found" % top)

    ports = {}
    for name, port in modules[top]["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        if width == 1 and offset == 0:
            ports[name] = (name, port["direction"])
        else:
            for index in range(offset, offset + width):
                ports["%s[%d]" % (name, index)] = (name, port["direction"])
    if not ports:
        raise Failure("module %s has no ports" % top)
    return ports


# ---------------------------------------------------------------------------
# Constraint file
# ---------------------------------------------------------------------------
STATEMENTS = [
    ("locate", re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"$')),
    ("iobuf", re.compile(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_]+=[A-Z0-9_.]+)+)$')),
    ("frequency", re.compile(r'FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9]+(?:\.[0-9]+)?)\s*(?i:MHZ)$')),
    ("bank", re.compile(r'BANK\s+([0-9]+)\s+VCCIO\s+([0-9]+(?:\.[0-9]+)?)\s*V$')),
    ("sysconfig", re.compile(r'SYSCONFIG((?:\s+[A-Z_]+=[A-Z0-9_.]+)+)$')),
]


class Constraints:
    def __init__(self, path):
        if not os.path.exists(path):
            raise Failure("missing %s" % path)
        self.locate = {}
        self.iobuf = {}
        self.frequency = {}
        self.bank = {}
        self.sysconfig = {}
        self.errors = []

        text = ""
        starts = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                code = line.split("#", 1)[0]
                starts.append((len(text), number))
                text += code.rstrip("\n") + " "

        def line_of(position):
            number = 1
            for start, line in starts:
                if start > position:
                    break
                number = line
            return number

        pieces = text.split(";")
        position = 0
        for index, piece in enumerate(pieces):
            statement = piece.strip()
            line = line_of(position + len(piece) - len(piece.lstrip()))
            position += len(piece) + 1
            if not statement:
                continue
            if index == len(pieces) - 1:
                self.errors.append("line %d: statement without ';': %s" % (line, statement))
            else:
                self.parse(statement, line)

    def parse(self, statement, line):
        for kind, pattern in STATEMENTS:
            match = pattern.match(statement)
            if not match:
                continue
            if kind == "locate":
                self.locate.setdefault(match.group(1), []).append((match.group(2), line))
            elif kind == "iobuf":
                attributes = dict(item.split("=") for item in match.group(2).split())
                unknown = sorted(set(attributes) - IOBUF_KEYS)
                if unknown:
                    self.errors.append("line %d: unknown IOBUF attribute %s" % (line, ", ".join(unknown)))
                self.iobuf.setdefault(match.group(1), []).append((attributes, line))
            elif kind == "frequency":
                self.frequency.setdefault(match.group(1), []).append((float(match.group(2)), line))
            elif kind == "bank":
                self.bank.setdefault(int(match.group(1)), []).append((float(match.group(2)), line))
            else:
                settings = dict(item.split("=") for item in match.group(1).split())
                unknown = sorted(set(settings) - SYSCONFIG_KEYS)
                if unknown:
                    self.errors.append("line %d: unknown SYSCONFIG key %s" % (line, ", ".join(unknown)))
                self.sysconfig.update(settings)
            return
        self.errors.append("line %d: unparsed statement: %s" % (line, statement))


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
def port_class(base):
    for pattern, sides, signalling in PORT_CLASSES:
        if re.fullmatch(pattern, base):
            return sides, signalling
    return None


def run_checks(device, ports, lpf):
    results = []

    def check(name, problems, summary):
        results.append((name, problems, summary))

    # Statements
    check("lpf syntax", lpf.errors, "every statement parsed")

    names = set(lpf.locate) | set(lpf.iobuf) | set(lpf.frequency)
    check("port names", ["%s is not a port of the top level" % n for n in sorted(names - set(ports))],
          "every constrained name is a port")

    problems = ["%s has no port class" % bit for bit, (base, _) in sorted(ports.items()) if port_class(base) is None]
    check("port classes", problems, "%d port bits classified" % len(ports))

    # Assignment
    problems = []
    for bit in sorted(ports):
        entries = lpf.locate.get(bit, [])
        if not entries:
            problems.append("%s has no LOCATE" % bit)
        elif len({pin for pin, _ in entries}) > 1:
            problems.append("%s located twice (lines %s)" % (bit, ", ".join(str(l) for _, l in entries)))
    check("pin assigned", problems, "%d port bits located" % len(ports))

    io_type = {}
    problems = []
    for bit in sorted(ports):
        types = [(a["IO_TYPE"], l) for a, l in lpf.iobuf.get(bit, []) if "IO_TYPE" in a]
        if not types:
            problems.append("%s has no IO_TYPE" % bit)
        elif len({t for t, _ in types}) > 1:
            problems.append("%s has two IO_TYPEs (lines %s)" % (bit, ", ".join(str(l) for _, l in types)))
        else:
            io_type[bit] = types[0][0]
    check("io type assigned", problems, "%d port bits typed" % len(io_type))

    placed = {}
    problems = []
    for bit in sorted(ports):
        entries = lpf.locate.get(bit, [])
        if not entries:
            continue
        pin, line = entries[0]
        if pin not in device.pins:
            problems.append("%s on %s (line %d), not a pin of %s" % (bit, pin, line, PACKAGE))
        else:
            placed[bit] = device.pins[pin]
    check("package pins", problems, "%d pins in %s" % (len(placed), PACKAGE))

    users = {}
    for bit, pin in placed.items():
        users.setdefault(pin.name, []).append(bit)
    problems = ["%s used by %s" % (pin, ", ".join(sorted(bits))) for pin, bits in sorted(users.items()) if len(bits) > 1]
    check("pin used once", problems, "%d distinct pins" % len(users))

    problems = []
    for bit, pin in sorted(placed.items()):
        if pin.functions & CONFIG_FUNCTIONS:
            problems.append("%s on %s, configuration pin %s of bank %d"
                            % (bit, pin.name, "/".join(sorted(pin.functions)), pin.bank))
    reserved = sorted(p.name for p in device.pins.values() if p.functions & CONFIG_FUNCTIONS)
    check("configuration pins", problems, "%s left to the flash" % ", ".join(reserved))

    # Banks and standards
    problems = []
    for bit, pin in sorted(placed.items()):
        rule = port_class(ports[bit][0])
        if rule and pin.side not in rule[0]:
            problems.append("%s on %s, bank %d (%s), expected %s" % (
                bit, pin.name, pin.bank, pin.side, " or ".join(sorted(rule[0]))))
    check("bank and side", problems, "every port on its side")

    problems = []
    for bit, standard in sorted(io_type.items()):
        base, direction = ports[bit]
        rule = port_class(base)
        if standard not in STANDARD_VOLTAGE:
            problems.append("%s has unknown IO_TYPE %s" % (bit, standard))
        elif rule and (standard in DIFFERENTIAL) != (rule[1] == "lvds"):
            problems.append("%s is %s, expected %s" % (bit, standard, "LVDS" if rule[1] == "lvds" else "LVCMOS"))
        elif standard in DIFFERENTIAL and direction == "inout":
            problems.append("%s is a bidirectional LVDS port" % bit)
        elif standard != "LVCMOS33" and any("DRIVE" in a for a, _ in lpf.iobuf[bit]):
            problems.append("%s sets DRIVE on %s, which nextpnr drops" % (bit, standard))
    check("io standard", problems, "every port has its signalling")

    problems = []
    for bank, entries in sorted(lpf.bank.items()):
        side = device.bank_side.get(bank)
        for volts, line in entries:
            if side is None:
                problems.append("line %d: bank %d is not bonded in %s" % (line, bank, PACKAGE))
            elif volts != SIDE_VOLTAGE[side]:
                problems.append("line %d: bank %d at %.1f V, plan %.1f V" % (line, bank, volts, SIDE_VOLTAGE[side]))
    if "CONFIG_IOVOLTAGE" in lpf.sysconfig:
        config_banks = {p.bank for p in device.pins.values() if p.functions & CONFIG_FUNCTIONS}
        for bank in sorted(config_banks):
            plan = SIDE_VOLTAGE[device.bank_side[bank]]
            if float(lpf.sysconfig["CONFIG_IOVOLTAGE"]) != plan:
                problems.append("CONFIG_IOVOLTAGE %s, bank %d plan %.1f V" % (lpf.sysconfig["CONFIG_IOVOLTAGE"], bank, plan))
    for bit, pin in sorted(placed.items()):
        standard = io_type.get(bit)
        if standard in STANDARD_VOLTAGE and STANDARD_VOLTAGE[standard] != SIDE_VOLTAGE[pin.side]:
            problems.append("%s is %s on %s in bank %d at %.1f V" % (
                bit, standard, pin.name, pin.bank, SIDE_VOLTAGE[pin.side]))
    check("bank voltage", problems, "3.3 V top and bottom, 2.5 V left and right")

    # LVDS pairs
    differential = {bit: pin for bit, pin in placed.items() if io_type.get(bit) in DIFFERENTIAL}
    problems = []
    for bit, pin in sorted(differential.items()):
        if not device.true_pair(pin):
            problems.append("%s on %s, PIO %s of bank %d is not the true side of an LVDS pair"
                            % (bit, pin.name, pin.pio, pin.bank))
        elif ports[bit][1] == "input" and pin.pio not in device.lvds_inputs[pin.side]:
            problems.append("%s on %s has no LVDS receiver" % (bit, pin.name))
    check("lvds pair", problems, "%d ports on true LVDS pairs" % len(differential))

    problems = []
    for bit, pin in sorted(differential.items()):
        if ports[bit][1] == "output" and pin.pio not in device.lvds_outputs[pin.side]:
            problems.append("%s on %s (%s), no true LVDS output there" % (bit, pin.name, pin.side))
    sides = sorted(s for s, letters in device.lvds_outputs.items() if letters)
    check("lvds output", problems, "LVDS outputs only %s" % " and ".join(sides))

    problems = []
    for bit, pin in sorted(differential.items()):
        other = device.complement(pin)
        if other and other.name in users:
            problems.append("%s also on %s, the complement of %s (%s)"
                            % (", ".join(users[other.name]), other.name, pin.name, bit))
    check("lvds complement", problems, "every complement pin free")

    # I/O registers
    problems = []
    registered = 0
    for bit, pin in sorted(placed.items()):
        if not re.fullmatch(REGISTERED_PORTS, ports[bit][0]):
            continue
        registered += 1
        tile = device.io_logic_tile(pin)
        if tile is None:
            problems.append("%s on %s, no I/O logic tile found" % (bit, pin.name))
        elif pin.pio not in tile[1]:
            problems.append("%s on %s, tile %s cannot be configured with I/O logic %s" % (
                bit, pin.name, tile[0], pin.pio))
    check("io register site", problems, "%d registered port bits on configurable I/O logic" % registered)

    # Clocks
    problems = []
    for bit, side in sorted(CLOCK_PORTS.items()):
        pin = placed.get(bit)
        if bit not in ports:
            problems.append("%s is not a port" % bit)
        elif pin is None:
            problems.append("%s has no pin" % bit)
        elif pin.side != side or not any(f.startswith("PCLKT") for f in pin.functions):
            problems.append("%s on %s (%s), not a PCLKT input of the %s side" % (
                bit, pin.name, "/".join(sorted(pin.functions)) or "plain I/O", side))
    check("clock pins", problems, ", ".join("%s on %s" % (b, placed[b].name) for b in sorted(CLOCK_PORTS) if b in placed))

    problems = []
    for bit, mhz in sorted(FREQUENCIES.items()):
        entries = lpf.frequency.get(bit, [])
        if not entries:
            problems.append("%s has no FREQUENCY" % bit)
        elif [value for value, _ in entries] != [mhz]:
            problems.append("%s at %s MHz, plan %g MHz" % (bit, ", ".join("%g" % v for v, _ in entries), mhz))
    check("frequency", problems, ", ".join("%s %g MHz" % item for item in sorted(FREQUENCIES.items())))

    return results


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constraints", "engine.lpf"))
    parser.add_argument("--top", nargs="+", default=[os.path.join(ROOT, "rtl", "engine_top.v")])
    parser.add_argument("--module", default="engine_top")
    parser.add_argument("--database", default=DATABASE)
    parser.add_argument("--yosys", default="yosys")
    arguments = parser.parse_args()

    results = []
    inputs = {}
    for name, load in (("device database", lambda: Device(arguments.database, PACKAGE)),
                       ("top-level ports", lambda: read_ports(arguments.yosys, arguments.top, arguments.module)),
                       ("constraint file", lambda: Constraints(arguments.lpf))):
        try:
            inputs[name] = load()
            results.append((name, [], "read"))
        except (Failure, OSError, ValueError, KeyError) as error:
            results.append((name, [str(error)], ""))

    if len(inputs) == 3:
        results += run_checks(inputs["device database"], inputs["top-level ports"], inputs["constraint file"])
    else:
        results.append(("plan checks", ["not run, an input is missing"], ""))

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
