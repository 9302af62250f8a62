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

# The first routed run misses only the read-capture bounds
CAPTURE_A = "Max delay <async>                       -> posedge $glbnet$clk_capture_a: 3.00 ns"
CAPTURE_B = "Max delay <async>                       -> posedge $glbnet$clk_capture_b: 5.54 ns"
CTRL_LINK_IN = "Max delay posedge $glbnet$clk_ctrl      -> posedge $glbnet$clk_link_in  : 3.55 ns"
LINK_IN_SDRAM = "Max delay posedge $glbnet$clk_link_in   -> posedge $glbnet$clk_sdram    : 2.24 ns"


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
    """The routed excerpt with both capture paths inside their bound."""
    text = case_text()
    assert text.count(CAPTURE_A) == 1 and text.count(CAPTURE_B) == 1
    return text.replace(CAPTURE_A, CAPTURE_A.replace("3.00", "2.30")).replace(
        CAPTURE_B, CAPTURE_B.replace("5.54", "2.35"))


def routed_part(text):
    mark = "Info: Routing complete.\n"
    head, tail = text.split(mark)
    return head, mark, tail


def test_first_routed_run():
    status, failures, _ = run()
    assert status == 1
    assert failures == ["<async> -> clk_capture_a", "<async> -> clk_capture_b"], failures


def test_passing_copy():
    status, failures, output = run(passing_text())
    assert status == 0 and not failures, output
    assert "25 crossings" in output and "24 Max delay lines" in output


def test_placement_report_ignored():
    # The same pairs before routing are slower, and only the routed figures count
    head, mark, tail = routed_part(passing_text())
    assert "clk_capture_b: 7.56 ns" in head
    status, failures, _ = run(head + mark + tail)
    assert status == 0 and not failures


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
