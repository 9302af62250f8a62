# ---------------------------------------------------------------------------
# test_dsp_floorplan.py : multiplier groups on a two-row DSP grid
# ---------------------------------------------------------------------------
import json
import os
import subprocess
import sys
import tempfile

import dsp_floorplan

TOOL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "dsp_floorplan.py")

# Two rows of three DSP blocks, at X4, X13 and X22 of rows Y10 and Y34
BELS = ["X%d/Y%d/MULT18_%d" % (origin + offset, row, offset)
        for row in (10, 34) for origin in (4, 13, 22) for offset in (0, 1, 4, 5)]


def group(prefix, count):
    return ["%sg_product[%d].block" % (prefix, index) for index in range(count)]


def test_blocks_and_pairs():
    pairs = dsp_floorplan.dsp_blocks(BELS)
    assert len(pairs) == 12
    assert pairs[0] == ((4, 10), (4.5, 10), ["X4/Y10/MULT18_0", "X5/Y10/MULT18_1"])
    assert pairs[1] == ((4, 10), (8.5, 10), ["X8/Y10/MULT18_4", "X9/Y10/MULT18_5"])


def test_groups_stay_whole_and_rows_capped():
    names = group("u_range.u_mult.", 4) + group("u_azimuth.u_mult.", 4) + \
        group("u_phase.g_weight.", 2) + group("u_inverse.u_mult.", 4)
    groups = dsp_floorplan.multiplier_groups(names)
    # Every group wants the first block of the top row
    centres = {key: ((6.5, 10.0), 100) for key in groups}
    binding = dsp_floorplan.assign(groups, centres, dsp_floorplan.dsp_blocks(BELS))
    assert sorted(binding) == sorted(names)
    for key, members in groups.items():
        blocks = {(int(binding[name].split("/")[0][1:]) - 4) // 9 for name in members}
        rows = {binding[name].split("/")[1] for name in members}
        assert len(blocks) == 1 and len(rows) == 1, (key, [binding[name] for name in members])
    # At 70 % a row of twelve multipliers takes eight
    per_row = {}
    for bel in binding.values():
        per_row[bel.split("/")[1]] = per_row.get(bel.split("/")[1], 0) + 1
    assert per_row == {"Y10": 8, "Y34": 6}, per_row


def test_group_goes_to_its_centre():
    groups = dsp_floorplan.multiplier_groups(group("u_range.u_mult.", 4) + group("u_azimuth.u_mult.", 4))
    centres = {"u_range.u_mult.": ((25.0, 34.0), 10), "u_azimuth.u_mult.": ((7.0, 10.0), 10)}
    binding = dsp_floorplan.assign(groups, centres, dsp_floorplan.dsp_blocks(BELS))
    assert binding["u_range.u_mult.g_product[0].block"] == "X22/Y34/MULT18_0"
    assert binding["u_azimuth.u_mult.g_product[3].block"] == "X9/Y10/MULT18_5"


def test_too_many_multipliers_fail():
    names = []
    for index in range(5):
        names += group("u_stage%d.u_mult." % index, 4)
    groups = dsp_floorplan.multiplier_groups(names)
    centres = {key: ((6.5, 10.0), 1) for key in groups}
    try:
        dsp_floorplan.assign(groups, centres, dsp_floorplan.dsp_blocks(BELS))
    except ValueError as error:
        assert "20 multipliers do not fit 24 sites at 70 % per row" in str(error)
    else:
        raise AssertionError("20 multipliers were fitted into 16 sites")


def test_bad_names_fail():
    for names, message in ((["u_mult.product_rr"], "is not a g_product[N].block"),
                           (group("u_mult.", 3), "has 3 multipliers")):
        try:
            groups = dsp_floorplan.multiplier_groups(names)
            dsp_floorplan.assign(groups, {key: ((0.0, 0.0), 1) for key in groups},
                                 dsp_floorplan.dsp_blocks(BELS))
        except ValueError as error:
            assert message in str(error), error
        else:
            raise AssertionError("%s was accepted" % names)
    try:
        dsp_floorplan.dsp_blocks(BELS[:-1])
    except ValueError as error:
        assert "DSP block X22/Y34 has multipliers [0, 1, 4]" in str(error)
    else:
        raise AssertionError("a block without MULT18_5 was accepted")


def design(unplaced=False):
    cells = {}
    for index, name in enumerate(group("u_range.u_mult.", 2)):
        cells[name] = {"type": "MULT18X18D", "attributes": {"NEXTPNR_BEL": "X%d/Y34/MULT18_%d" % (4 + index, index)},
                       "connections": {"P0": [100 + index]}}
    for index in range(2):
        cells["u_range.sum%d" % index] = {"type": "TRELLIS_COMB",
                                          "attributes": {"NEXTPNR_BEL": "X%d/Y40/SLICEA.K0" % (10 + 4 * index)},
                                          "connections": {"A": [100 + index]}}
    if unplaced:
        del cells["u_range.sum1"]["attributes"]["NEXTPNR_BEL"]
    return {"modules": {"engine_top": {"attributes": {"top": "00000000000000000000000000000001"},
                                       "cells": cells}}}


def test_tool_writes_centres():
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "free.json")
        out = os.path.join(folder, "groups.tsv")
        with open(path, "w") as handle:
            json.dump(design(), handle)
        result = subprocess.run([sys.executable, TOOL, "--json", path, "--out", out],
                                capture_output=True, text=True)
        assert result.returncode == 0, result.stdout + result.stderr
        with open(out) as handle:
            assert handle.read() == ("u_range.u_mult.\t12.00\t40.00\t2\t"
                                     "u_range.u_mult.g_product[0].block,u_range.u_mult.g_product[1].block\n")

        with open(path, "w") as handle:
            json.dump(design(unplaced=True), handle)
        result = subprocess.run([sys.executable, TOOL, "--json", path, "--out", out],
                                capture_output=True, text=True)
        assert result.returncode == 2
        assert "dsp_floorplan: FAIL, cell u_range.sum1 is not placed" in result.stdout
