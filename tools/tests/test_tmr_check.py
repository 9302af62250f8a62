# ---------------------------------------------------------------------------
# test_tmr_check.py : live copy count on small hierarchical netlists
# ---------------------------------------------------------------------------
import contextlib
import copy
import io

import tmr_check


def copy_module(flops):
    cells = {"state_reg[%d]" % bit: {"type": "TRELLIS_FF", "port_directions": {"Q": "output"},
                                     "connections": {"DI": [10 + bit], "Q": [20 + bit]}}
             for bit in range(flops)}
    cells["next_LUT4_Z"] = {"type": "LUT4", "port_directions": {"Z": "output"},
                            "connections": {"A": [20], "Z": [10]}}
    state = [20 + bit for bit in range(flops)]
    return {"ports": {"state": {"direction": "output", "bits": state}}, "cells": cells}


def netlist():
    top = {"attributes": {"top": "00000000000000000000000000000001"}, "cells": {}, "ports": {}}
    for lane in range(3):
        top["cells"]["sequencer.lane[%d].sequencer" % lane] = {
            "type": "ctl_sequencer_copy", "port_directions": {"state": "output"},
            "connections": {"state": [100 + 10 * lane, 101 + 10 * lane]}}
    for letter, bit in zip("abc", (200, 201, 202)):
        top["cells"]["pass12.u_control.u_copy_%s" % letter] = {
            "type": "fft_tmr_reg", "port_directions": {"q": "output"},
            "connections": {"q": [bit]}}
    top["cells"]["sequencer.vote_LUT4_Z"] = {
        "type": "LUT4", "port_directions": {"Z": "output"},
        "connections": {"A": [100], "B": [110], "C": [120], "D": [101], "Z": [300]}}
    top["cells"]["sequencer.vote_LUT4_Z_1"] = {
        "type": "LUT4", "port_directions": {"Z": "output"},
        "connections": {"A": [111], "B": [121], "C": [200], "D": [201], "Z": [301]}}
    top["cells"]["pass12.vote_LUT4_Z"] = {
        "type": "LUT4", "port_directions": {"Z": "output"},
        "connections": {"A": [202], "Z": [302]}}
    register = {"ports": {"q": {"direction": "output", "bits": [2]}},
                "cells": {"q_reg": {"type": "TRELLIS_FF", "port_directions": {"Q": "output"},
                                    "connections": {"DI": [3], "Q": [2]}}}}
    return {"modules": {"engine_top": top, "ctl_sequencer_copy": copy_module(2),
                        "fft_tmr_reg": register}}


def run(design):
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        top = tmr_check.resolve_top(design, None)
        passed = tmr_check.check(design, top, ("ctl_sequencer_copy", "fft_tmr_reg"),
                                 {"ctl_sequencer_copy", "fft_tmr_reg"}, 3)
    return passed, output.getvalue()


def test_three_live_copies_pass():
    passed, text = run(netlist())
    assert passed, text
    assert "ok   ctl_sequencer_copy       instances    3  groups    1  short 0" in text


def test_removed_copy_fails():
    design = netlist()
    del design["modules"]["engine_top"]["cells"]["sequencer.lane[2].sequencer"]
    passed, text = run(design)
    assert not passed, text
    assert "engine_top/sequencer.*.sequencer: 2 instances, 2 live" in text


def test_removed_register_copy_fails():
    design = netlist()
    del design["modules"]["engine_top"]["cells"]["pass12.u_control.u_copy_b"]
    passed, text = run(design)
    assert not passed, text
    assert "FAIL fft_tmr_reg" in text


def test_copy_without_load_fails():
    design = netlist()
    cells = design["modules"]["engine_top"]["cells"]
    cells["sequencer.vote_LUT4_Z"]["connections"]["B"] = [0]
    cells["sequencer.vote_LUT4_Z_1"]["connections"]["A"] = [0]
    passed, text = run(design)
    assert not passed, text
    assert "sequencer.lane[1].sequencer: no load on state 2 bits" in text


def test_copy_without_flip_flops_fails():
    design = copy.deepcopy(netlist())
    design["modules"]["fft_tmr_reg"]["cells"] = {}
    passed, text = run(design)
    assert not passed, text
    assert "0 flip-flops" in text


def test_absent_required_module_fails():
    design = netlist()
    for letter in "abc":
        del design["modules"]["engine_top"]["cells"]["pass12.u_control.u_copy_%s" % letter]
    passed, text = run(design)
    assert not passed, text
    assert "FAIL fft_tmr_reg              required but absent" in text
