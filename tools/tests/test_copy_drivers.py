# ---------------------------------------------------------------------------
# test_copy_drivers.py : loose copy distances on a small placed netlist
# ---------------------------------------------------------------------------
import contextlib
import io
import json
import os
import tempfile

import copy_drivers


def cell(kind, bel, outputs, inputs):
    connections = dict(outputs)
    connections.update(inputs)
    return {"type": kind, "attributes": {"NEXTPNR_BEL": bel},
            "port_directions": {port: "output" for port in outputs},
            "connections": connections}


def netlist():
    cells = {
        "unit.next_LUT4_Z": cell("TRELLIS_COMB", "X10/Y10/SLICEA.K0", {"F": [5]}, {"A": [1]}),
        "unit.u_copy_a.q_TRELLIS_FF_Q": cell("TRELLIS_FF", "X10/Y10/SLICEA.FF0", {"Q": [6]}, {"DI": [5]}),
        "unit.u_copy_b.q_TRELLIS_FF_Q": cell("TRELLIS_FF", "X40/Y10/SLICEB.FF0", {"Q": [7]}, {"M": [5]}),
        "unit.u_copy_c.q_TRELLIS_FF_Q": cell("TRELLIS_FF", "X12/Y11/SLICEB.FF0", {"Q": [8]}, {"M": [5]}),
        "other.state_TRELLIS_FF_Q": cell("TRELLIS_FF", "X90/Y90/SLICEA.FF0", {"Q": [9]}, {"M": [5]}),
    }
    return {"modules": {"engine_top": {"attributes": {"top": "1"}, "cells": cells}}}


def run(design):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "routed.json")
        with open(path, "w") as handle:
            json.dump(design, handle)
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            status = copy_drivers.main(["--netlist", path, "--depth", "1"])
        return status, output.getvalue()


def test_counts_loose_copies():
    total, groups = copy_drivers.loose_copies(netlist(), 1)
    assert total == 3
    assert sorted(groups["unit"]) == [3, 30]
    status, text = run(netlist())
    assert status == 0
    assert "more than 20 tiles          1" in text


def test_unplaced_netlist_fails():
    design = netlist()
    del design["modules"]["engine_top"]["cells"]["unit.next_LUT4_Z"]["attributes"]["NEXTPNR_BEL"]
    status, text = run(design)
    assert status == 1
    assert "no placed BEL" in text


def test_netlist_without_copies_fails():
    design = netlist()
    cells = design["modules"]["engine_top"]["cells"]
    for name in [name for name in cells if "u_copy_" in name]:
        del cells[name]
    status, text = run(design)
    assert status == 1
