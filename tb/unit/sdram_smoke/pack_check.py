#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pack_check.py : SDRAM pin registers placed in the I/O cells
# ---------------------------------------------------------------------------
import argparse
import json
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]

RTL = ["sdram_controller.v", "sdram_core.v", "sdram_control.v", "sdram_copy.v", "sdram_sched.v",
       "sdram_walk.v", "tile_addr.v", "tmr_vote.v", "sdram_phy.v", "sdram_io_reg.v", "sdram_pad.v",
       "sdram_clock_out.v", "rst_fanout.v"]

# Harness pins outside the SDRAM banks, free in the engine constraints
HARNESS = """
LOCATE COMP "clk"        SITE "H2";
LOCATE COMP "clk_forward_a" SITE "J3";
LOCATE COMP "clk_forward_b" SITE "K3";
LOCATE COMP "rst"        SITE "P1";
LOCATE COMP "status"     SITE "P2";
IOBUF PORT "clk"        IO_TYPE=LVCMOS25;
IOBUF PORT "clk_forward_a" IO_TYPE=LVCMOS25;
IOBUF PORT "clk_forward_b" IO_TYPE=LVCMOS25;
IOBUF PORT "rst"        IO_TYPE=LVCMOS25;
IOBUF PORT "status"     IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk"        125 MHZ;
FREQUENCY PORT "clk_forward_a" 125 MHZ;
FREQUENCY PORT "clk_forward_b" 125 MHZ;
"""


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"FAIL: {command[0]} returned {result.returncode}, see {log}")


def port_of(netnames, bit):
    for name, net in netnames.items():
        if bit in net["bits"] and re.match(r"^sd_", name):
            index = net["bits"].index(bit)
            return name if len(net["bits"]) == 1 else f"{name}[{index}]"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "sdram" / "pack"))
    parser.add_argument("--strip", action="store_true",
                        help="drop the I/O register attribute, which must make the check fail")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--reuse", action="store_true", help="check the routed design of the last run")
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    # Constraints: the engine's SDRAM pins plus the harness pins
    lpf = [line for line in (ROOT / "constraints" / "engine.lpf").read_text().splitlines()
           if re.search(r'"sd_', line)]
    if len(lpf) != 2 * 86:
        sys.exit(f"FAIL: engine.lpf holds {len(lpf)} SDRAM lines, 172 expected")
    (build / "pack.lpf").write_text("\n".join(lpf) + HARNESS)

    # Synthesis and place and route
    sources = " ".join(str(ROOT / "rtl" / name) for name in RTL) + " " + str(HERE / "sdram_pack_top.v")
    strip = "setattr -unset syn_useioff t:TRELLIS_FF; " if args.strip else ""
    if not args.reuse:
        run(["yosys", "-p", f"read_verilog {sources}; synth_ecp5 -nowidelut -top sdram_pack_top; {strip}"
             f"write_json {build}/pack.json"], build / "yosys.log")
        run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--placer", "static",
             "--seed", args.seed, "--json", str(build / "pack.json"), "--lpf", str(build / "pack.lpf"),
             "--write", str(build / "routed.json"), "--report", str(build / "report.json")],
            build / "nextpnr.log")

    # Every SDRAM pin and the register behind it
    design = json.loads((build / "routed.json").read_text())
    module = next(iter(design["modules"].values()))
    # The I/O logic cell of a pad sits at the same tile, PIOA with IOLOGICA
    input_register = {}
    for name, cell in module["cells"].items():
        bel = cell["attributes"].get("NEXTPNR_BEL", "")
        if cell["type"] in ("IOLOGIC", "SIOLOGIC") and bel:
            input_register[re.sub(r"S?IOLOGIC", "PIO", bel)] = \
                cell["parameters"].get("FF.INREGMODE", "").strip() == "FF"
    found = {}
    for name, cell in module["cells"].items():
        if cell["type"] != "TRELLIS_IO":
            continue
        pin = port_of(module["netnames"], cell["connections"]["B"][0])
        if pin is None:
            continue
        parameters = cell["parameters"]
        found[pin] = (parameters.get("DATAMUX_OREG", "").strip() == "IOLDO",
                      parameters.get("TRIMUX_TSREG", "").strip() == "IOLTO",
                      parameters.get("DATAMUX_ODDR", "").strip() == "IOLDO",
                      input_register.get(cell["attributes"].get("NEXTPNR_BEL", ""), False))

    expected = {"sd_clk_a": "ODDR", "sd_clk_b": "ODDR"}
    for pin in ["sd_cke", "sd_cs_n", "sd_ras_n", "sd_cas_n", "sd_we_n"]:
        expected[pin] = "OREG"
    expected.update({f"sd_ba[{i}]": "OREG" for i in range(2)})
    expected.update({f"sd_a[{i}]": "OREG" for i in range(13)})
    for channel in "ab":
        expected.update({f"sd_dq_{channel}[{i}]": "OREG+TSREG+IREG" for i in range(32)})

    bad = 0
    counts = {"OREG": 0, "TSREG": 0, "ODDR": 0, "IREG": 0}
    for pin, kind in sorted(expected.items()):
        if pin not in found:
            print(f"FAIL: {pin} has no I/O cell")
            bad += 1
            continue
        oreg, tsreg, oddr, ireg = found[pin]
        counts["OREG"] += oreg
        counts["TSREG"] += tsreg
        counts["ODDR"] += oddr
        counts["IREG"] += ireg
        ok = {"ODDR": oddr, "OREG": oreg, "OREG+TSREG+IREG": oreg and tsreg and ireg}[kind]
        if not ok:
            print(f"FAIL: {pin} lacks its {kind} in the I/O cell")
            bad += 1

    # The last report of each clock is the routed one
    routed = dict(re.findall(r"Max frequency for clock '(\S+)': ([0-9.]+) MHz", (build / "nextpnr.log").read_text()))
    for clock, mhz in routed.items():
        print(f"routed in context, clock {clock}: {mhz} MHz")
    print(f"pins {len(expected)}, output registers {counts['OREG']}, enable registers {counts['TSREG']}, "
          f"input registers {counts['IREG']}, clock outputs {counts['ODDR']}")
    if bad:
        print(f"pack_check: 0 passed, 1 failed ({bad} pins)")
        sys.exit(1)
    print("pack_check: 1 passed, 0 failed")


if __name__ == "__main__":
    main()
