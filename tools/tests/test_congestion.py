# ---------------------------------------------------------------------------
# test_congestion.py : wiring demand on small placed designs
# ---------------------------------------------------------------------------
import json
import os
import subprocess
import sys
import tempfile

import congestion

TOOL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "congestion.py")


def design(cells, nets):
    module = {"attributes": {"top": "00000000000000000000000000000001"}, "cells": {}, "netnames": {}}
    for name, kind, bel in cells:
        module["cells"][name] = {"type": kind, "attributes": {"NEXTPNR_BEL": bel},
                                 "port_directions": {}, "connections": {}}
    for index, (net, driver, sinks) in enumerate(nets):
        bit = 10 + index
        module["netnames"][net] = {"bits": [bit]}
        for cell, port, direction in [(driver, "F", "output")] + [(sink, "A%d" % index, "input")
                                                                 for sink in sinks]:
            module["cells"][cell]["port_directions"][port] = direction
            module["cells"][cell]["connections"][port] = [bit]
    return {"modules": {"engine_top": module}}


# A 3 x 2 net in the corner, a 1 x 6 net through it, a clock buffer whose net
# spans the grid, and a second unit whose net stays in its own corner
CELLS = [
    ("pass12.u_range.source", "TRELLIS_COMB", "X2/Y2/SLICEA.K0"),
    ("pass12.u_range.sink", "TRELLIS_COMB", "X4/Y3/SLICEB.K1"),
    ("movers.ingest.source", "TRELLIS_COMB", "X4/Y0/SLICEA.K0"),
    ("movers.ingest.sink", "TRELLIS_FF", "X4/Y5/SLICEA.FF0"),
    ("$gbuf$clk_core", "DCCA", "X0/Y0/TDCC0"),
    ("sequencer.lane[0].state", "TRELLIS_FF", "X9/Y9/SLICEC.FF1"),
    ("sequencer.lane[0].next", "TRELLIS_COMB", "X9/Y8/SLICEC.K0"),
]
NETS = [
    ("pass12.u_range.sum", "pass12.u_range.source", ["pass12.u_range.sink"]),
    ("movers.ingest.word", "movers.ingest.source", ["movers.ingest.sink"]),
    ("$glbnet$clk_core", "$gbuf$clk_core", ["pass12.u_range.sink", "sequencer.lane[0].state"]),
    ("sequencer.lane[0].next", "sequencer.lane[0].next", ["sequencer.lane[0].state"]),
]


def test_demand_sums_to_wire_length():
    _, _, nets, skipped, size = congestion.read_nets(design(CELLS, NETS))
    assert skipped == 1 and len(nets) == 3 and size == (10, 10)
    horizontal, vertical = congestion.demand(nets, size)
    # Every net spreads one track of its width and one of its height
    assert abs(horizontal.sum() - (3 + 1 + 1)) < 1e-9
    assert abs(vertical.sum() - (2 + 6 + 2)) < 1e-9
    assert abs(horizontal[4, 2] - (1 / 2 + 1 / 6)) < 1e-9 and abs(vertical[4, 2] - (1 / 3 + 1)) < 1e-9
    assert horizontal[0, 0] == 0 and vertical[9, 0] == 0


def test_hot_window_names_units():
    lines, total = congestion.report(design(CELLS, NETS), window_size=2, windows=1)
    hot = [line for line in lines if line.startswith("congestion: hot 1 ")]
    assert hot == ["congestion: hot 1 X3-4/Y2-3 mean 1.4 (H 0.6 V 0.8)"], lines
    assert "    nets by driver: pass12 59%, movers 41%" in lines, lines
    assert "    cells placed: pass12 1" in lines, lines
    assert total.shape == (10, 10)


def test_cross_count():
    assert congestion.cross_count(2) == 1.0
    assert congestion.cross_count(50) == 2.7933
    assert abs(congestion.cross_count(60) - (2.7933 + 0.2616)) < 1e-9


def run_tool(data, *extra):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "placed.json")
        with open(path, "w") as handle:
            json.dump(data, handle)
        return subprocess.run([sys.executable, TOOL, "--json", path] + list(extra),
                              capture_output=True, text=True)


def test_tool_runs():
    result = run_tool(design(CELLS, NETS), "--window", "2")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "congestion: grid 10 x 10, 3 nets over two or more tiles, 1 clock nets left out" \
        in result.stdout


def test_unplaced_cell_fails():
    data = design(CELLS, NETS)
    del data["modules"]["engine_top"]["cells"]["movers.ingest.sink"]["attributes"]["NEXTPNR_BEL"]
    result = run_tool(data)
    assert result.returncode == 2
    assert "congestion: FAIL, cell movers.ingest.sink is not placed" in result.stdout


def test_missing_direction_fails():
    data = design(CELLS, NETS)
    del data["modules"]["engine_top"]["cells"]["pass12.u_range.sink"]["port_directions"]["A0"]
    result = run_tool(data)
    assert result.returncode == 2
    assert "congestion: FAIL, cell pass12.u_range.sink port A0 has no direction" in result.stdout


def test_small_router_map_fails():
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "map.csv")
        with open(path, "w") as handle:
            handle.write("0,0,\n0,0,\n")
        try:
            congestion.report(design(CELLS, NETS), router_map=path)
        except ValueError as error:
            assert "smaller than the 10 x 10 placement" in str(error)
        else:
            raise AssertionError("a 2 x 2 router map was accepted")
