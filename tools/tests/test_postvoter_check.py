# ---------------------------------------------------------------------------
# test_postvoter_check.py : single registers after a voter
# ---------------------------------------------------------------------------
import contextlib
import io
import json
import os
import re
import tempfile

import postvoter_check

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
CASE = os.path.join(ROOT, "tests", "cases", "postvoter")
WAIVERS = os.path.join(ROOT, "flow", "postvoter_waivers.tsv")


def run(netlist, waivers=WAIVERS):
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        status = postvoter_check.main(["--netlist", netlist, "--waivers", waivers])
    return status, output.getvalue()


def rewritten(name, change):
    with open(os.path.join(CASE, name)) as handle:
        data = json.load(handle)
    change(data["modules"]["engine_top"])
    handle = tempfile.NamedTemporaryFile("w", suffix=".json", delete=False)
    with handle:
        json.dump(data, handle)
    return handle.name


def test_voted_triple_passes():
    status, text = run(os.path.join(CASE, "voted.json"))
    assert status == 0, text
    assert "2 voters, 4 registers fed by a voter, 3 of them copies voted" in text, text
    assert re.search(r"SDRAM controller.*\s1\s+sdram\.phy\.cs_reg\.g_stages\.stage\s+"
                     r"\(SDRAM command", text), text


def test_single_register_fails():
    status, text = run(os.path.join(CASE, "single.json"))
    assert status == 1, text
    assert re.search(r"^\s+top-level glue\s+1\s+port\.hold$", text, re.M), text
    assert "FAIL, 1 registers in 1 groups not waived" in text, text


def test_unvoted_copies_fail():
    # Three copies whose consumer reads only one of them are single registers
    def drop_vote(module):
        vote = module["cells"].pop("port.vote.y_LUT4_Z")
        module["cells"]["sdram.phy.cs_reg"]["connections"]["d"] = vote["connections"]["A"]
    path = rewritten("voted.json", drop_vote)
    try:
        status, text = run(path)
    finally:
        os.unlink(path)
    assert status == 1 and "FAIL, 3 registers in 3 groups" in text, text


def test_majority_of_unrelated_registers_is_no_voter():
    # An adder carry has the majority table, and its registers are no copies
    def rename(module):
        for letter in "abc":
            cell = module["cells"].pop("ctl.copy_%s.state_TRELLIS_FF_Q" % letter)
            module["cells"]["ctl.sum_%s_TRELLIS_FF_Q" % letter] = cell
        for letter in "abc":
            module["netnames"].pop("ctl.vote.%s" % letter)
    path = rewritten("single.json", rename)
    try:
        status, text = run(path)
    finally:
        os.unlink(path)
    assert status == 2 and "no voter found" in text, text


def test_missing_waiver_table_fails():
    status, text = run(os.path.join(CASE, "voted.json"), os.path.join(CASE, "none.tsv"))
    assert status == 2 and "waiver table" in text, text


def test_missing_netlist_fails():
    status, text = run(os.path.join(CASE, "none.json"))
    assert status == 2 and "FAIL" in text, text
