# ---------------------------------------------------------------------------
# test_coverage_report.py : line coverage report on small trace files
# ---------------------------------------------------------------------------
import contextlib
import io
import os
import shutil
import tempfile

import coverage_report

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "cases",
                     "coverage")

PROCEDURAL = "module a;\n  reg q;\n  always @(*) q = 1'b0;\nendmodule\n"
STRUCTURAL = "module b(input x, output y);\n  assign y = x;\nendmodule\n"


def record(path, counts):
    lines = ["SF:%s" % path] + ["DA:%d,%d" % (line, count) for line, count in counts.items()]
    return "\n".join(lines + ["end_of_record"]) + "\n"


def folder(runs, inventory, sources=None):
    root = tempfile.mkdtemp()
    rtl = os.path.join(root, "rtl")
    os.mkdir(rtl)
    for name, text in (sources or {"a.v": PROCEDURAL, "b.v": STRUCTURAL}).items():
        with open(os.path.join(rtl, name), "w") as handle:
            handle.write(text)
    paths = []
    for name, records in (("runs.info", runs), ("inventory.info", inventory)):
        paths.append(os.path.join(root, name))
        with open(paths[-1], "w") as handle:
            handle.write("TN:verilator_coverage\n")
            for source, counts in records.items():
                handle.write(record(os.path.join(rtl, source), counts))
    return rtl, paths[0], paths[1]


def outcome(rtl, runs, inventory, target=90.0):
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        try:
            result = coverage_report.report(runs, inventory, rtl, target)
        except coverage_report.ReportError as error:
            result = error
    return result, output.getvalue()


def test_coverage_met_and_missed():
    counts = {line: 1 for line in range(1, 20)}
    counts[20] = 0
    rtl, runs, inventory = folder({"a.v": counts}, {"a.v": {line: 0 for line in range(1, 21)}})
    result, text = outcome(rtl, runs, inventory)
    assert result is True, text
    assert "95.0 %" in text and "b.v" in text and "a.v: 20\n" in text
    result, text = outcome(rtl, runs, inventory, target=96.0)
    assert result is False, text


# Lines that only the inventory lists count as missed
def test_coverage_inventory_lines():
    rtl, runs, inventory = folder({"a.v": {1: 4, 2: 4}}, {"a.v": {1: 0, 2: 0, 30: 0, 31: 0}})
    result, text = outcome(rtl, runs, inventory)
    assert result is False and "50.0 %" in text, text
    assert "a.v (not built): 30-31" in text and "(2 lines not built count as missed)" in text, text


# Trace files as verilator_coverage writes them, branch records included.
# fft_delay.v is only in the inventory, as a transform length that the
# cases do not build.
def test_coverage_verilator_files():
    root = tempfile.mkdtemp()
    rtl = os.path.join(root, "rtl")
    os.mkdir(rtl)
    for name in ("cdc_sync.v", "fft_delay.v"):
        with open(os.path.join(rtl, name), "w") as handle:
            handle.write(PROCEDURAL)
    paths = []
    for name in ("runs.info", "inventory.info"):
        with open(os.path.join(CASES, name)) as handle:
            text = handle.read().replace("SF:RTL/", "SF:%s/" % rtl)
        paths.append(os.path.join(root, name))
        with open(paths[-1], "w") as handle:
            handle.write(text)
    result, text = outcome(rtl, paths[0], paths[1])
    assert result is False, text
    assert "10.8 % of 37 lines in 2 files (33 lines not built" in text, text
    assert "fft_delay.v (not built): 50-52, 66-70, 85-89, 100-102, 104-107, 115-117" in text, text
    shutil.rmtree(root)


def test_coverage_bad_inputs():
    good = {"a.v": {1: 1}}
    rtl, runs, inventory = folder(good, good)
    with open(runs, "a") as handle:
        handle.write("XX:12\n")
    result, _ = outcome(rtl, runs, inventory)
    assert isinstance(result, coverage_report.ReportError) and "unparsable" in str(result)

    rtl, runs, inventory = folder(good, {"gone.v": {1: 0}})
    result, _ = outcome(rtl, runs, inventory)
    assert isinstance(result, coverage_report.ReportError) and "gone.v" in str(result)

    rtl, runs, inventory = folder({"b.v": {2: 1}}, {})
    result, _ = outcome(rtl, runs, inventory)
    assert isinstance(result, coverage_report.ReportError) and "a.v has procedural" in str(result)

    rtl, runs, inventory = folder(good, good)
    os.remove(inventory)
    result, _ = outcome(rtl, runs, inventory)
    assert isinstance(result, coverage_report.ReportError) and "missing" in str(result)

    rtl, runs, inventory = folder(good, good)
    with open(runs, "w") as handle:
        handle.write("SF:%s\nDA:1,1\n" % os.path.join(rtl, "a.v"))
    result, _ = outcome(rtl, runs, inventory)
    assert isinstance(result, coverage_report.ReportError) and "end_of_record" in str(result)

    # Runs of sources outside the counted folder
    rtl, runs, inventory = folder({}, good)
    result, _ = outcome(rtl, runs, inventory)
    assert isinstance(result, coverage_report.ReportError) and "holds no line" in str(result)
