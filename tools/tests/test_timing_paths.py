# ---------------------------------------------------------------------------
# test_timing_paths.py : path report on the two-clock case
# ---------------------------------------------------------------------------
import contextlib
import io
import json
import os
import re
import shutil
import subprocess
import tempfile

import timing_paths

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "cases")
CASE = os.path.join(CASES, "timing")
HOLD_CASE = os.path.join(CASES, "hold")

# Two nets of a routed whole-device run and the delay that nextpnr's critical
# path report gave for one sink of each
WHOLE_DEVICE_NETS = [
    ("X109/Y19/Q2;X109/Y19/0_0_Q2_SLICE->0_0_Q2;1;X110/Y19/H02E0001;"
     "X109/Y19/0_0_Q2->1_0_H02E0001;1;X112/Y19/H02E0101;"
     "X111/Y19/-1_0_H02E0001->1_0_H02E0101;1;X112/Y19/H00L0100;"
     "X112/Y19/0_0_H02E0101->0_0_H00L0100;1;X112/Y19/D7;X112/Y19/0_0_H00L0100->0_0_D7;1;"
     "X112/Y19/B7_SLICE;X112/Y19/0_0_D7->0_0_B7_SLICE;1;X109/Y19/Q2_SLICE;;1",
     "X112/Y19/B7_SLICE", 0.720),
    ("X118/Y19/B4;X118/Y19/0_0_V02N0501->0_0_B4;1;X118/Y19/C4_SLICE;"
     "X118/Y19/0_0_B4->0_0_C4_SLICE;1;X118/Y20/A2;X118/Y20/0_0_F7->0_0_A2;1;"
     "X118/Y20/D2_SLICE;X118/Y20/0_0_A2->0_0_D2_SLICE;1;"
     "X118/Y19/V02N0501;X118/Y20/0_0_F7->0_-1_V02N0501;1;X118/Y18/B7;"
     "X118/Y18/0_1_V02N0501->0_0_B7;1;X118/Y18/D7_SLICE;X118/Y18/0_0_B7->0_0_D7_SLICE;1;"
     "X117/Y20/C2;X117/Y20/1_0_H01W0000->0_0_C2;1;X117/Y20/C2_SLICE;"
     "X117/Y20/0_0_C2->0_0_C2_SLICE;1;"
     "X118/Y20/H01W0000;X118/Y20/0_0_F7->0_0_H01W0000;1;X116/Y20/H02W0201;"
     "X117/Y20/1_0_H01W0000->-1_0_H02W0201;1;X115/Y20/D0;X115/Y20/1_0_H02W0201->0_0_D0;1;"
     "X115/Y20/D0_SLICE;X115/Y20/0_0_D0->0_0_D0_SLICE;1;X118/Y20/F7;"
     "X118/Y20/0_0_F7_SLICE->0_0_F7;1;X118/Y20/A4;X118/Y20/0_0_F7->0_0_A4;1;X118/Y20/D4_SLICE;"
     "X118/Y20/0_0_A4->0_0_D4_SLICE;1;X118/Y20/F7_SLICE;;1",
     "X118/Y18/D7_SLICE", 0.708),
]


def run(folder=CASE, extra=()):
    argv = ["--netlist", os.path.join(folder, "routed.json"),
            "--report", os.path.join(folder, "report.json"),
            "--log", os.path.join(folder, "nextpnr.log")] + list(extra)
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        status = timing_paths.main(argv)
    return status, output.getvalue()


@contextlib.contextmanager
def copy_of_case():
    folder = tempfile.mkdtemp(prefix="timing_case_")
    try:
        for name in ("routed.json", "report.json", "nextpnr.log"):
            shutil.copy(os.path.join(CASE, name), folder)
        yield folder
    finally:
        shutil.rmtree(folder)


def edit_json(folder, name, change):
    path = os.path.join(folder, name)
    with open(path) as handle:
        data = json.load(handle)
    change(data)
    with open(path, "w") as handle:
        json.dump(data, handle)


def reroute(folder, net, old, new):
    def change(netlist):
        attributes = netlist["modules"]["top"]["netnames"][net]["attributes"]
        assert old in attributes["ROUTING"]
        attributes["ROUTING"] = attributes["ROUTING"].replace(old, new)
    edit_json(folder, "routed.json", change)


def hops(column, row, wire, step, count, axis):
    """Span-6 wires from (column, row) out and back again."""
    text = ""
    for number in range(2 * count):
        sign = 1 if number < count else -1
        name = {(1, "x"): "H06E0303", (-1, "x"): "H06W0303",
                (1, "y"): "V06S0303", (-1, "y"): "V06N0303"}[(sign, axis)]
        move = (sign * step, 0) if axis == "x" else (0, sign * step)
        text += "X%d/Y%d/%s;X%d/Y%d/0_0_%s->%d_%d_%s;1;" % (
            column + move[0], row + move[1], name, column, row, wire, move[0], move[1], name)
        column, row, wire = column + move[0], row + move[1], name
    return text, wire


def clock_row(text):
    match = re.search(r"^\s+\$glbnet\$clk_core\s+(\S+) MHz\s+(\S+) ns\s+(\S+)\s+(\S+)\s+(\d+)"
                      r"\s+(\d+)$", text, re.M)
    assert match, text
    return match.groups()


def test_route_delay_matches_nextpnr():
    routing = timing_paths.Routing(timing_paths.find_trellis(None))
    for text, wire, expected in WHOLE_DEVICE_NETS:
        delays, routed = routing.tree("net", text)
        assert routed and abs(delays[wire] - expected) < 0.0005, (wire, delays[wire])


def test_unrouted_port_clock_is_ideal():
    class Unit:
        cells = {"count": {"type": "TRELLIS_FF", "ports": {"CLK": "clk"}}}
        routing = {"clk": " "}
        driver = {}
    routing = timing_paths.Routing.__new__(timing_paths.Routing)
    assert timing_paths.ClockTree(Unit, routing).arrival("count", "CLK") == 0.0

    # A clock driven inside the design must be routed
    Unit.driver = {"clk": ("divider", "Q")}
    try:
        timing_paths.ClockTree(Unit, routing).arrival("count", "CLK")
    except timing_paths.TimingError as error:
        assert "ROUTING of net clk does not parse" in str(error), error
    else:
        raise AssertionError("an unrouted internal clock was accepted")


def test_failing_paths_and_unit_pairs():
    status, text = run()
    assert status == 0, text
    assert clock_row(text) == ("175.0", "5.714", "-1.10", "-1.2", "2", "5")
    assert re.search(r"\$glbnet\$clk_core\s+1\s+-1\.10\s+core\.table -> sequencer$", text, re.M)
    assert re.search(r"\$glbnet\$clk_core\s+1\s+-0\.14\s+core\.table -> core$", text, re.M)
    assert re.search(r"^\s+1\s+-1\.10\s+6\.82\s+3\s+28%\s+core\.table\.ram -> "
                     r"sequencer\.state_TRELLIS_FF_Q\.M$", text, re.M)
    assert "core.table:ram 0.71> core:pick_LUT4_Z 0.85> sequencer:carry$CCU2_COMB0 0.00> " \
           "carry$CCU2_COMB1 0.33> state_TRELLIS_FF_Q" in text
    assert "5 endpoints against the detailed report, 0 differ" in text
    assert re.search(r"^\s+\$glbnet\$clk_core\s+0\.711\s+0\s+5\s+global, taken as zero$", text,
                     re.M), text
    assert "3 passed, 0 failed" in text


def test_cross_domain_path_left_out():
    status, text = run()
    assert status == 0
    assert "registers" not in text.split("Failing endpoints")[1]


def test_period_from_command_line():
    status, text = run(extra=["--period", "clk_core=8"])
    assert status == 0, text
    assert clock_row(text) == ("125.0", "8.000", "1.18", "0.0", "0", "5")


def test_truncated_report_fails():
    with copy_of_case() as folder:
        path = os.path.join(folder, "report.json")
        with open(path) as handle:
            text = handle.read()
        with open(path, "w") as handle:
            handle.write(text[:len(text) // 2])
        status, output = run(folder)
    assert status == 2 and "does not parse" in output, output


def test_missing_detailed_section_fails():
    with copy_of_case() as folder:
        edit_json(folder, "report.json", lambda report: report.pop("detailed_net_timings"))
        status, output = run(folder)
    assert status == 2 and "lacks its detailed_net_timings" in output, output


def test_net_missing_from_report_fails():
    def drop(report):
        report["detailed_net_timings"] = [entry for entry in report["detailed_net_timings"]
                                          if entry["net"] != "ingest.sum"]
    with copy_of_case() as folder:
        edit_json(folder, "report.json", drop)
        status, output = run(folder)
    assert status == 2, output
    assert "core.total_TRELLIS_FF_Q.DI on net ingest.sum is missing" in output, output


def test_net_without_routing_fails():
    def unroute(netlist):
        netlist["modules"]["top"]["netnames"]["core.pick"]["attributes"].pop("ROUTING")
    with copy_of_case() as folder:
        edit_json(folder, "routed.json", unroute)
        status, output = run(folder)
    assert status == 2 and "net core.pick has no ROUTING" in output, output


def test_truncated_log_fails():
    with copy_of_case() as folder:
        path = os.path.join(folder, "nextpnr.log")
        with open(path) as handle:
            lines = handle.readlines()
        with open(path, "w") as handle:
            handle.writelines(lines[:20])
        status, output = run(folder)
    assert status == 2 and "ends early" in output, output


def test_missing_trellis_database_fails():
    status, output = run(extra=["--trellis-db", os.path.join(CASE, "no_database")])
    assert status == 2 and "Project Trellis database not found" in output, output


def test_calibration_fails_on_total():
    detour, wire = hops(21, 10, "H02E0001", 6, 4, "x")
    with copy_of_case() as folder:
        reroute(folder, "core.table_word", "X22/Y10/A2;X22/Y10/-1_0_H02E0001->0_0_A2;1;",
                detour + "X22/Y10/A2;X22/Y10/-1_0_%s->0_0_A2;1;" % wire)
        status, output = run(folder)
    assert status == 1, output
    assert re.search(r"FAIL\s+\$glbnet\$clk_core\s+nextpnr 6\.82 ns .* tool 7\.87 ns", output)
    assert re.search(r"FAIL\s+arrivals\s+5 endpoints .* 3 differ", output)


def test_calibration_fails_on_end_cell():
    detour, wire = hops(24, 11, "V02S0001", 6, 3, "y")
    with copy_of_case() as folder:
        reroute(folder, "core.pick", "X24/Y11/LSR0;X24/Y11/0_0_V02S0001->0_0_LSR0;1;",
                detour + "X24/Y11/LSR0;X24/Y11/0_0_%s->0_0_LSR0;1;" % wire)
        status, output = run(folder)
    assert status == 1, output
    assert "tool 6.98 ns to core.hold_TRELLIS_FF_Q, different end cell" in output, output


def test_log_from_another_run_fails():
    with copy_of_case() as folder:
        path = os.path.join(folder, "nextpnr.log")
        with open(path) as handle:
            text = handle.read()
        with open(path, "w") as handle:
            text = text.replace("routing  0.33  6.82", "routing  0.63  6.82")
            handle.write(text.replace("6.82", "7.12"))
        status, output = run(folder)
    assert status == 2 and "differs between log and report" in output, output


# A multiplier with only its output register is timed as a register on
# every data and control pin, and any other register setting is refused
def multiplier_cell(parameters):
    ports = {"CLK0": [1], "CE0": [2], "RST0": [3], "SIGNEDA": [4], "A0": [5], "B0": [6],
             "P0": [7], "C0": [8]}
    directions = {port: "output" if port == "P0" else "input" for port in ports}
    return {"type": "MULT18X18D", "ports": ports, "dirs": directions, "params": parameters}


def test_output_registered_multiplier():
    cell = multiplier_cell({"REG_OUTPUT_CLK": "CLK0"})
    roles = timing_paths.classify("mult", cell, timing_paths.Model())
    assert roles["CLK0"].role == "clock"
    assert roles["P0"].role == "launch" and abs(roles["P0"].value - 0.578) < 1e-9
    assert roles["A0"].role == "capture" and abs(roles["A0"].value - 2.635) < 1e-9
    assert roles["CE0"].role == "capture" and roles["SIGNEDA"].role == "capture"
    assert roles["C0"].role == "ignore"


def test_input_registered_multiplier_fails():
    for key in ("REG_INPUTA_CLK", "REG_PIPELINE_CLK"):
        cell = multiplier_cell({"REG_OUTPUT_CLK": "CLK0", key: "CLK0"})
        try:
            timing_paths.classify("mult", cell, timing_paths.Model())
        except timing_paths.TimingError as error:
            assert "no entry in the delay table" in str(error)
        else:
            raise AssertionError("a multiplier with %s was timed" % key)


# ===========================================================================
# Hold
# ===========================================================================
def edit_log(folder, change):
    path = os.path.join(folder, "nextpnr.log")
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(change(text))


def test_hold_count_differs_fails():
    with copy_of_case() as folder:
        edit_log(folder, lambda text: text + "\nInfo: 2 Hold/min time violations "
                                              "(showing 10 worst paths):\n")
        status, output = run(folder)
    assert status == 1, output
    assert re.search(r"FAIL\s+hold\s+nextpnr prints 2 violations .* tool finds 0, counts differ",
                     output), output


def test_unrouted_log_fails():
    with copy_of_case() as folder:
        edit_log(folder, lambda text: text.replace("Info: Routing complete.\n", ""))
        status, output = run(folder)
    assert status == 2 and "does not show routing complete" in output, output


def test_unparsed_hold_line_fails():
    with copy_of_case() as folder:
        edit_log(folder, lambda text: text + "\nWarning: Hold/min time violation for clock\n")
        status, output = run(folder)
    assert status == 2 and "hold line does not parse" in output, output


def place_and_route_hold_case(folder):
    """Route the hold case with its clock on fabric, as nextpnr then prints hold."""
    netlist = os.path.join(folder, "hold_skew.json")
    subprocess.run(["yosys", "-q", "-p", "read_verilog %s; synth_ecp5 -top hold_skew -json %s"
                    % (os.path.join(HOLD_CASE, "hold_skew.v"), netlist)],
                   check=True, env=dict(os.environ, TMPDIR=tempfile.gettempdir()))
    # nextpnr exits non-zero on the hold violations it reports
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
                    "--json", netlist, "--lpf", os.path.join(HOLD_CASE, "hold_skew.lpf"),
                    "--no-promote-globals", "--write", os.path.join(folder, "routed.json"),
                    "--report", os.path.join(folder, "report.json"), "--detailed-timing-report",
                    "-l", os.path.join(folder, "nextpnr.log")],
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    for name in ("routed.json", "report.json", "nextpnr.log"):
        assert os.path.isfile(os.path.join(folder, name)), "nextpnr wrote no %s" % name


def test_hold_against_nextpnr():
    folder = tempfile.mkdtemp(prefix="hold_case_")
    try:
        place_and_route_hold_case(folder)
        with open(os.path.join(folder, "nextpnr.log")) as handle:
            log = handle.read()
        count = int(re.search(r"^Info: (\d+) Hold/min time violations", log, re.M).group(1))
        printed = re.search(r"violation for clock '[^']+':\n(?:Info:.*\n)*?"
                            r"Info:\s+hold\s+\S+\s+(\S+)", log)
        assert count > 0 and printed, "nextpnr printed no hold violation"

        # The first path printed is the worst
        status, text = run(folder, ["--paths", "0"])
        assert status == 0, text
        assert re.search(r"ok\s+hold\s+nextpnr prints %d violations .* tool finds %d$"
                         % (count, count), text, re.M), text
        row = re.search(r"^\s+clk\$TRELLIS_IO_IN\s+(-?\d+\.\d+)\s+(\d+)\s+\d+\s+routed$",
                        text, re.M)
        assert row, text
        assert abs(float(row.group(1)) - float(printed.group(1))) < 0.006, \
            (row.group(1), printed.group(1))
        assert int(row.group(2)) == count

        # One violation fewer in the log is a disagreement
        edit_log(folder, lambda text: text.replace("Info: %d Hold/min" % count,
                                                   "Info: %d Hold/min" % (count - 1)))
        status, text = run(folder, ["--paths", "0"])
        assert status == 1 and re.search(r"FAIL\s+hold\s.*counts differ", text), text
    finally:
        shutil.rmtree(folder)
