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


def run_changed(name, change):
    with open(os.path.join(CASE, name)) as handle:
        data = json.load(handle)
    change(data["modules"]["engine_top"])
    handle = tempfile.NamedTemporaryFile("w", suffix=".json", delete=False)
    with handle:
        json.dump(data, handle)
    try:
        return run(handle.name)
    finally:
        os.unlink(handle.name)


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
    assert "FAIL, 0 waived, 0 open, 1 failing registers" in text, text


def test_unvoted_copies_fail():
    # Three copies whose consumer reads only one of them: that one is a
    # single register, and the other two go nowhere
    def drop_vote(module):
        vote = module["cells"].pop("port.vote.y_LUT4_Z")
        module["cells"]["sdram.phy.cs_reg"]["connections"]["d"] = vote["connections"]["A"]
    status, text = run_changed("voted.json", drop_vote)
    assert status == 1 and "2 without a load" in text, text
    assert "0 waived, 0 open, 1 failing registers" in text, text


def test_majority_of_unrelated_registers_is_no_voter():
    # An adder carry has the majority table, and its registers are no copies
    def rename(module):
        for letter in "abc":
            cell = module["cells"].pop("ctl.copy_%s.state_TRELLIS_FF_Q" % letter)
            module["cells"]["ctl.sum_%s_TRELLIS_FF_Q" % letter] = cell
        for letter in "abc":
            module["netnames"].pop("ctl.vote.%s" % letter)
    status, text = run_changed("single.json", rename)
    assert status == 2 and "no voter found" in text, text


def test_missing_waiver_table_fails():
    status, text = run(os.path.join(CASE, "voted.json"), os.path.join(CASE, "none.tsv"))
    assert status == 2 and "waiver table" in text, text


def test_missing_netlist_fails():
    status, text = run(os.path.join(CASE, "none.json"))
    assert status == 2 and "FAIL" in text, text


def test_open_row_passes_and_is_listed():
    status, text = run(os.path.join(CASE, "single.json"), os.path.join(CASE, "open_waivers.tsv"))
    assert status == 0, text
    assert "Open, 1 registers in 1 groups" in text, text
    assert re.search(r"^\s+open\s+Top-level glue\s+1\s+port\.hold\s+\(Held port", text, re.M), text
    assert "pass, 0 waived, 1 open, 0 failing registers" in text, text


def run_table(lines):
    handle = tempfile.NamedTemporaryFile("w", suffix=".tsv", delete=False)
    with handle:
        handle.write("\n".join(lines) + "\n")
    try:
        return run(os.path.join(CASE, "single.json"), handle.name)
    finally:
        os.unlink(handle.name)


def test_bad_table_rows_stop_the_check():
    for row in ("^port\\.hold$\tpending\tTop-level glue\tunknown state",
                "^port\\.hold$\twaived\tTop-level glue",
                "^port\\.hold$\twaived\tTop-level glue\t "):
        status, text = run_table([row])
        assert status == 2 and "line 1" in text, (row, text)


def table_bits(function):
    """LUT4 INIT string, address bit i being pin A, B, C, D in turn."""
    return "".join(str(function(*[(address >> pin) & 1 for pin in range(4)]))
                   for address in reversed(range(16)))


def merged_vote(function):
    # Three unnamed copies after the vote, read together by one LUT
    def change(module):
        cells = module["cells"]
        hold = cells["port.hold_TRELLIS_FF_Q"]
        for index, bit in ((1, 20), (2, 21)):
            copy = json.loads(json.dumps(hold))
            copy["connections"]["Q"] = [bit]
            cells["port.hold_TRELLIS_FF_Q_%d" % index] = copy
        cells["port.use_LUT4_Z"] = {
            "type": "LUT4", "parameters": {"INIT": table_bits(function)},
            "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input",
                                "Z": "output"},
            "connections": {"A": [11], "B": [20], "C": [21], "D": [10], "Z": [22]}}
        cells["sdram.phy.cs_reg"]["connections"]["d"] = [22]
    return change


def test_vote_merged_with_logic_is_a_consumer_vote():
    def gated_majority(a, b, c, d):
        return d & (1 if a + b + c >= 2 else 0)
    status, text = run_changed("single.json", merged_vote(gated_majority))
    assert status == 0, text
    assert "3 registers fed by a voter, 3 of them copies voted" in text, text


def test_select_between_copies_is_no_vote():
    def select(a, b, c, d):
        return a if d else b
    status, text = run_changed("single.json", merged_vote(select))
    assert status == 1 and "3 failing registers" in text, text


def test_register_without_load():
    def unload(module):
        module["cells"]["sdram.phy.cs_reg"]["connections"]["d"] = [10]
    status, text = run_changed("single.json", unload)
    assert status == 0 and "1 without a load" in text, text


def test_register_on_a_port_is_loaded():
    def to_port(module):
        module["cells"]["sdram.phy.cs_reg"]["connections"]["d"] = [10]
        module["ports"]["q"]["bits"] = [11]
        module["netnames"]["q"]["bits"] = [11]
    status, text = run_changed("single.json", to_port)
    assert status == 1 and "1 failing registers" in text, text


def synchronizer(table, inputs=(30, 31, 32)):
    # Three first stages after the vote, each feeding the second stage of
    # its own copy, and the second stages read by one LUT
    def change(module):
        cells = module["cells"]
        hold = cells["port.hold_TRELLIS_FF_Q"]
        for index, (first, second) in enumerate(((11, 30), (20, 31), (21, 32))):
            if index:
                copy = json.loads(json.dumps(hold))
                copy["connections"]["Q"] = [first]
                cells["port.hold_TRELLIS_FF_Q_%d" % index] = copy
            stage = json.loads(json.dumps(hold))
            stage["connections"]["DI"] = [first]
            stage["connections"]["Q"] = [second]
            cells["port.copy_%s.stage_TRELLIS_FF_Q" % "abc"[index]] = stage
        cells["port.vote_LUT4_Z"] = {
            "type": "LUT4", "parameters": {"INIT": table_bits(table)},
            "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input",
                                "Z": "output"},
            "connections": {"A": [inputs[0]], "B": [inputs[1]], "C": [inputs[2]], "D": ["0"],
                            "Z": [22]}}
        cells["sdram.phy.cs_reg"]["connections"]["d"] = [22]
    return change


def test_first_synchronizer_stages_before_a_vote():
    def majority(a, b, c, d):
        return 1 if a + b + c >= 2 else 0
    status, text = run_changed("single.json", synchronizer(majority))
    assert status == 0, text
    assert "3 of them copies voted at the consumer" in text, text


def test_first_synchronizer_stages_without_a_vote():
    def first(a, b, c, d):
        return a
    status, text = run_changed("single.json", synchronizer(first, (30, "0", "0")))
    assert status == 1 and "3 failing registers" in text, text
