# ---------------------------------------------------------------------------
# test_unit_usage.py : per-unit logic count on small netlists
# ---------------------------------------------------------------------------
import contextlib
import io
import json
import os
import tempfile

import unit_usage


def netlist(extra=None):
    cells = {}
    for index, (_, _, _, _, prefixes) in enumerate(unit_usage.UNITS):
        cells["%s.lut_%d" % (prefixes[0], index)] = {"type": "LUT4"}
    cells["pass12.u_range.carry"] = {"type": "CCU2C"}
    cells["pass12.u_range.ram"] = {"type": "TRELLIS_DPR16X4"}
    cells["sequencer.copy[0]"] = {"type": "copy_module"}
    cells["glue_net_LUT4_Z"] = {"type": "LUT4"}
    cells["scope"] = {"type": "$scopeinfo"}
    cells.update(extra or {})
    return {"modules": {
        "engine_top": {"cells": cells},
        "copy_module": {"cells": {"a": {"type": "TRELLIS_FF"}, "b": {"type": "LUT4"}}},
        "LUT4": {"cells": {}},
    }}


def run(data):
    with tempfile.NamedTemporaryFile("w", suffix=".json", delete=False) as handle:
        json.dump(data, handle)
    output = io.StringIO()
    try:
        with contextlib.redirect_stdout(output):
            import sys
            saved = sys.argv
            sys.argv = ["unit_usage.py", "--netlist", handle.name]
            try:
                status = unit_usage.main()
            finally:
                sys.argv = saved
    finally:
        os.unlink(handle.name)
    return status, output.getvalue()


def test_counts():
    per_unit, other = unit_usage.usage(netlist())
    transform = per_unit[3]
    assert unit_usage.lut_equivalent(transform) == 1 + 2 + 6
    sequencer = per_unit[6]
    assert sequencer["TRELLIS_FF"] == 1 and sequencer["LUT4"] == 2
    assert other["LUT4"] == 1


def test_report():
    status, output = run(netlist())
    assert status == 0, output
    assert output.splitlines()[-1].split()[:2] == ["Total", str(len(unit_usage.UNITS) + 2 + 6 + 1 + 1)]


def test_unknown_type_fails():
    status, output = run(netlist({"odd": {"type": "MYSTERY"}}))
    assert status == 1 and "unknown type MYSTERY" in output, output


def test_missing_unit_fails():
    data = netlist()
    data["modules"]["engine_top"]["cells"] = {
        name: body for name, body in data["modules"]["engine_top"]["cells"].items()
        if not name.startswith("movers.")}
    status, output = run(data)
    assert status == 1 and "Transpose tile buffers" in output, output
