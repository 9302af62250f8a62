# ---------------------------------------------------------------------------
# test_design_settings.py : nextpnr settings written into a small design
# ---------------------------------------------------------------------------
import json
import os
import subprocess
import sys
import tempfile

TOOL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "design_settings.py")

DESIGN = {"modules": {"engine_top": {"attributes": {"top": "00000000000000000000000000000001"}, "cells": {}},
                      "tmr_vote": {"attributes": {}, "cells": {}}}}


def run(design, *settings):
    with tempfile.TemporaryDirectory() as folder:
        source, target = os.path.join(folder, "in.json"), os.path.join(folder, "out.json")
        with open(source, "w") as handle:
            json.dump(design, handle)
        result = subprocess.run([sys.executable, TOOL, "--json", source, "--out", target] + list(settings),
                                capture_output=True, text=True)
        written = json.load(open(target)) if os.path.exists(target) else None
    return result, written


def test_settings_on_top_module():
    result, written = run(DESIGN, "router2/currCongWeightMult=0.5", "router2/histCongWeight=1.0")
    assert result.returncode == 0, result.stderr
    settings = written["modules"]["engine_top"]["settings"]
    assert settings == {"router2/currCongWeightMult": "0.5", "router2/histCongWeight": "1.0"}
    assert "settings" not in written["modules"]["tmr_vote"]


def test_bad_setting_fails():
    for item in ["router2/currCongWeightMult", "router2/currCongWeightMult=half", "=0.5"]:
        result, written = run(DESIGN, item)
        assert result.returncode != 0 and written is None, item


def test_no_top_fails():
    design = json.loads(json.dumps(DESIGN))
    design["modules"]["engine_top"]["attributes"]["top"] = "00000000000000000000000000000000"
    result, written = run(design, "router2/currCongWeightMult=0.5")
    assert result.returncode != 0 and "0 top modules" in result.stderr
