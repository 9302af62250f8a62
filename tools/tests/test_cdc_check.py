# ---------------------------------------------------------------------------
# test_cdc_check.py : crossing check on a routed log and doctored copies
# ---------------------------------------------------------------------------
import contextlib
import io
import os
import re
import shutil
import tempfile

import cdc_check

CASE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "cases", "cdc",
                    "routed_8e5ac95_s1.log")

# The first routed run had fabric read capture on two clocks of its own and
# routed the board reset pin into every domain. Those pairs are gone.
GONE = ["<async> -> clk_capture_a", "<async> -> clk_capture_b", "<async> -> clk_core",
        "<async> -> clk_link_in", "<async> -> clk_link_out", "<async> -> clk_sdram",
        "clk_capture_a -> clk_sdram", "clk_capture_b -> clk_sdram"]
CTRL_LINK_IN = "Max delay posedge $glbnet$clk_ctrl      -> posedge $glbnet$clk_link_in  : 3.55 ns"
LINK_IN_SDRAM = "Max delay posedge $glbnet$clk_link_in   -> posedge $glbnet$clk_sdram    : 2.24 ns"
LAST_LINE = "Info: Max delay posedge $glbnet$clk_sdram     -> <async>"

# A pad into its own I/O-cell register, one net, and the same through a LUT
PIN_PATH = """Info: Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_sdram':
Info:       type curr  total name
Info:     source  0.00  0.00 Source rst_n$tr_io.O
Info:    routing  0.95  0.95 Net rst_n$TRELLIS_IO_IN (0,44) -> (0,44)
Info:                          Sink rst_n$tr_io$IOL.DI
Info:      setup  0.32  1.27 Source rst_n$tr_io$IOL.DI
Info: 0.32 ns logic, 0.95 ns routing

"""
FABRIC_PATH = PIN_PATH.replace("""Info:                          Sink rst_n$tr_io$IOL.DI
""", """Info:                          Sink board.gate_LUT4_Z.A
Info:      logic  0.18  1.13 Source board.gate_LUT4_Z.F
Info:    routing  0.14  1.27 Net board.gate (1,44) -> (0,44)
Info:                          Sink rst_n$tr_io$IOL.DI
""")
PIN_LINE = "Info: Max delay <async>                      -> posedge $glbnet$clk_sdram   : 1.27 ns\n"


def run(text=None, table=None):
    folder = tempfile.mkdtemp(prefix="cdc_case_")
    try:
        log = CASE
        if text is not None:
            log = os.path.join(folder, "nextpnr.log")
            with open(log, "w") as handle:
                handle.write(text)
        argv = ["--log", log]
        if table is not None:
            argv += ["--table", os.path.join(folder, "crossings.tsv")]
            with open(argv[-1], "w") as handle:
                handle.write(table)
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            status = cdc_check.main(argv)
    finally:
        shutil.rmtree(folder)
    failures = re.findall(r"^FAIL  ([^:]+):", output.getvalue(), re.M)
    return status, failures, output.getvalue()


def case_text():
    with open(CASE) as handle:
        return handle.read()


def passing_text():
    """The routed excerpt without the pairs that the I/O-cell registers removed."""
    lines = case_text().splitlines(keepends=True)
    kept = []
    for line in lines:
        match = cdc_check.MAX_DELAY.match(line.rstrip("\n"))
        if match:
            pair = "%s -> %s" % (cdc_check.clock_net(match.group("from"))[0],
                                 cdc_check.clock_net(match.group("to"))[0])
            if pair in GONE:
                continue
        kept.append(line)
    text = "".join(kept)
    assert text.count(CTRL_LINK_IN) == 1 and text.count(LINK_IN_SDRAM) == 1
    return text


def routed_part(text):
    mark = "Info: Routing complete.\n"
    head, tail = text.split(mark)
    return head, mark, tail


def test_fabric_capture_run():
    status, failures, output = run()
    assert status == 1 and failures == GONE, failures
    assert "pair not in the crossing table" in output


def test_passing_copy():
    status, failures, output = run(passing_text())
    assert status == 0 and not failures, output
    assert "16 crossings" in output and "16 Max delay lines" in output


def test_placement_report_ignored():
    # The same pairs before routing are slower, and only the routed figures count
    head, mark, tail = routed_part(passing_text())
    assert "clk_link_in  : 4.53 ns" in head
    status, failures, _ = run(head + mark + tail)
    assert status == 0 and not failures


def test_pin_path_is_no_crossing():
    head, mark, tail = routed_part(passing_text())
    tail = tail.replace(LAST_LINE, PIN_LINE + LAST_LINE, 1) + PIN_PATH
    status, failures, output = run(head + mark + tail)
    assert status == 0 and not failures, output
    assert "pin path into or out of an I/O-cell register" in output


def test_fabric_path_into_pin_register():
    head, mark, tail = routed_part(passing_text())
    tail = tail.replace(LAST_LINE, PIN_LINE + LAST_LINE, 1) + FABRIC_PATH
    status, failures, output = run(head + mark + tail)
    assert status == 1 and failures == ["<async> -> clk_sdram"], failures
    assert "pair not in the crossing table" in output and "to   rst_n$tr_io$IOL.DI" in output


def test_over_bound():
    text = passing_text().replace(LINK_IN_SDRAM, LINK_IN_SDRAM.replace("2.24", "8.01"))
    status, failures, output = run(text)
    assert status == 1 and failures == ["clk_link_in -> clk_sdram"], failures
    assert "over by 0.01 ns" in output


def test_pair_not_in_table():
    head, mark, tail = routed_part(passing_text())
    extra = "Info: Max delay posedge $glbnet$clk_link_out  -> posedge $glbnet$clk_ctrl     : 1.20 ns\n"
    tail = tail.replace("Info: Max delay posedge $glbnet$clk_sdram     -> <async>", extra +
                        "Info: Max delay posedge $glbnet$clk_sdram     -> <async>")
    status, failures, output = run(head + mark + tail)
    assert status == 1 and failures == ["clk_link_out -> clk_ctrl"], failures
    assert "not in the crossing table" in output


def test_table_pair_without_line():
    head, mark, tail = routed_part(passing_text())
    tail = tail.replace("Info: " + CTRL_LINK_IN + "\n", "")
    status, failures, output = run(head + mark + tail)
    assert status == 1 and failures == ["clk_ctrl -> clk_link_in"], failures
    assert "no Max delay line" in output


def test_unparsed_line():
    head, mark, tail = routed_part(passing_text())
    tail = tail.replace(CTRL_LINK_IN, CTRL_LINK_IN.replace("3.55 ns", "3.55 ps"))
    status, failures, _ = run(head + mark + tail)
    assert status == 1 and "routed report" in failures, failures


def test_falling_edge():
    head, mark, tail = routed_part(passing_text())
    tail = tail.replace(CTRL_LINK_IN, CTRL_LINK_IN.replace("posedge $glbnet$clk_link_in", "negedge $glbnet$clk_link_in"))
    status, failures, output = run(head + mark + tail)
    assert status == 1 and "routed report" in failures, failures
    assert "falling-edge" in output


def test_placed_only():
    head, _, _ = routed_part(passing_text())
    status, failures, output = run(head)
    assert status == 1 and "routed report" in failures, failures
    assert "no routed timing report" in output


def test_empty_routed_report():
    head, mark, tail = routed_part(passing_text())
    tail = "".join(line + "\n" for line in tail.splitlines() if "Max delay" not in line)
    status, failures, _ = run(head + mark + tail)
    assert status == 1 and "routed report" in failures, failures


def test_missing_inputs():
    status, failures, _ = run(table="")
    assert status == 1 and "crossing table" in failures and "crossing delays" in failures
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        status = cdc_check.main(["--log", os.path.join(tempfile.gettempdir(), "no_such_cdc.log")])
    assert status == 1 and "FAIL  routed report" in output.getvalue()


def test_bad_table_line():
    with open(os.path.join(cdc_check.ROOT, "flow", "crossings.tsv")) as handle:
        table = handle.read()
    status, failures, _ = run(passing_text(), table.replace("\t8.00\t", "\teight\t", 1))
    assert status == 1 and "crossing table" in failures


def test_tightest_bound_of_pair():
    with open(os.path.join(cdc_check.ROOT, "flow", "crossings.tsv")) as handle:
        table = handle.read()
    table += "clk_link_in\tclk_sdram\t2.00\ttest\ta second crossing on the pair\n"
    status, failures, output = run(passing_text(), table)
    assert status == 1 and failures == ["clk_link_in -> clk_sdram"], failures
    assert "bound 2.00 ns (test)" in output


def test_last_routed_report_counts():
    # An earlier routed report in the same file, over its bound, is ignored
    head, mark, tail = routed_part(passing_text())
    early = tail.replace(LINK_IN_SDRAM, LINK_IN_SDRAM.replace("2.24", "9.50"))
    status, failures, _ = run(head + mark + early + mark + tail)
    assert status == 0 and not failures, failures
    status, failures, _ = run(head + mark + tail + mark + early)
    assert status == 1 and failures == ["clk_link_in -> clk_sdram"], failures
