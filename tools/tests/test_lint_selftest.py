# ---------------------------------------------------------------------------
# test_lint_selftest.py : lint self-test on planted and doctored inputs
# ---------------------------------------------------------------------------
import contextlib
import io
import os
import shutil
import sys
import tempfile

import lint_selftest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASE = os.path.join(ROOT, "tests", "cases", "lint", "two_clock_address.v")
REQUIRE = ["--require", "MULTIDRIVEN:write_address", "--require", "MULTIDRIVEN:write_count"]

# Waiver patterns for the DDR models. Verilator matches the pattern against
# the whole warning text, so the wide one hides every "address".
WIDE = 'lint_off -rule MULTIDRIVEN -file "*" -match "*ddr*"\n'
NARROW = 'lint_off -rule MULTIDRIVEN -file "*" -match "*.ddr*"\n'

WARNING = """%Warning-MULTIDRIVEN: a.v:14:23: Signal has multiple driving blocks with different clocking: 'top.write_address'
                      a.v:20:13: ... Location of first driving block
   20 |             write_address <= write_address + 8'd1;
%Warning-MULTIDRIVEN: a.v:15:23: Signal has multiple driving blocks with different clocking: 'write_count'
%Error: Exiting due to 2 warning(s)
"""


def verdict(argv):
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        status = lint_selftest.main(argv)
    return status, output.getvalue()


def lint_with(config_text):
    folder = tempfile.mkdtemp(prefix="lint_case_")
    try:
        config = os.path.join(folder, "lint.vlt")
        with open(config, "w") as handle:
            handle.write("`verilator_config\n" + config_text)
        return verdict(REQUIRE + ["--", "verilator", "--lint-only", "-Wall", "--top-module",
                                  "two_clock_address", config, CASE])
    finally:
        shutil.rmtree(folder)


def echo(text, status):
    script = "import sys; sys.stdout.write(%r); sys.exit(%d)" % (text, status)
    return REQUIRE + ["--", sys.executable, "-c", script]


def test_parse_names():
    warnings, exiting = lint_selftest.parse(WARNING)
    assert warnings == [("MULTIDRIVEN", "write_address"), ("MULTIDRIVEN", "write_count")]
    assert exiting == 2


def test_reported_passes():
    status, text = verdict(echo(WARNING, 1))
    assert status == 0, text


def test_narrow_waiver_passes():
    status, text = lint_with(NARROW)
    assert status == 0, text


def test_wide_waiver_fails():
    status, text = lint_with(WIDE)
    assert status == 1 and "write_address        NOT REPORTED" in text, text


def test_missing_tool_fails():
    status, text = verdict(REQUIRE + ["--", "no-such-verilator", "--lint-only"])
    assert status == 1 and "not installed" in text, text


def test_unparsed_line_fails():
    status, text = verdict(echo(WARNING.replace("%Error: Exiting", "%Error: cannot open a.v\n%Error: Exiting"), 1))
    assert status == 1 and "not understood" in text, text


def test_count_mismatch_fails():
    status, text = verdict(echo(WARNING.replace("due to 2", "due to 3"), 1))
    assert status == 1 and "counts 3 warnings" in text, text


def test_crash_fails():
    status, text = verdict(echo(WARNING, 139))
    assert status == 1 and "status 139" in text, text


def test_status_without_count_fails():
    status, text = verdict(echo("", 1))
    assert status == 1 and "without a warning count" in text, text
