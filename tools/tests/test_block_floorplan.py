# ---------------------------------------------------------------------------
# test_block_floorplan.py : multiplier and block RAM groups on small grids
# ---------------------------------------------------------------------------
import json
import os
import subprocess
import sys
import tempfile

import block_floorplan

TOOL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "block_floorplan.py")

# Two rows of three DSP blocks, at X4, X13 and X22 of rows Y10 and Y34
BELS = ["X%d/Y%d/MULT18_%d" % (origin + offset, row, offset)
        for row in (10, 34) for origin in (4, 13, 22) for offset in (0, 1, 4, 5)]


def group(prefix, count):
    return ["%sg_product[%d].block" % (prefix, index) for index in range(count)]


def test_blocks_and_pairs():
    pairs = block_floorplan.dsp_blocks(BELS)
    assert len(pairs) == 12
    assert pairs[0] == ((4, 10), (4.5, 10), ["X4/Y10/MULT18_0", "X5/Y10/MULT18_1"])
    assert pairs[1] == ((4, 10), (8.5, 10), ["X8/Y10/MULT18_4", "X9/Y10/MULT18_5"])


def test_groups_stay_whole_and_rows_capped():
    names = group("u_range.u_mult.", 4) + group("u_azimuth.u_mult.", 4) + \
        group("u_phase.g_weight.", 2) + group("u_inverse.u_mult.", 4)
    groups = block_floorplan.multiplier_groups(names)
    # Every group wants the first block of the top row
    centres = {key: ((6.5, 10.0), 100) for key in groups}
    binding = block_floorplan.assign(groups, centres, block_floorplan.dsp_blocks(BELS))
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
    groups = block_floorplan.multiplier_groups(group("u_range.u_mult.", 4) + group("u_azimuth.u_mult.", 4))
    centres = {"u_range.u_mult.": ((25.0, 34.0), 10), "u_azimuth.u_mult.": ((7.0, 10.0), 10)}
    binding = block_floorplan.assign(groups, centres, block_floorplan.dsp_blocks(BELS))
    assert binding["u_range.u_mult.g_product[0].block"] == "X22/Y34/MULT18_0"
    assert binding["u_azimuth.u_mult.g_product[3].block"] == "X9/Y10/MULT18_5"


def test_too_many_multipliers_fail():
    names = []
    for index in range(5):
        names += group("u_stage%d.u_mult." % index, 4)
    groups = block_floorplan.multiplier_groups(names)
    centres = {key: ((6.5, 10.0), 1) for key in groups}
    try:
        block_floorplan.assign(groups, centres, block_floorplan.dsp_blocks(BELS))
    except ValueError as error:
        assert "20 multipliers do not fit 24 sites at 70 % per row" in str(error)
    else:
        raise AssertionError("20 multipliers were fitted into 16 sites")


def test_bad_names_fail():
    for names, message in ((["u_mult.product_rr"], "is not a g_product[N].block"),
                           (group("u_mult.", 3), "has 3 multipliers")):
        try:
            groups = block_floorplan.multiplier_groups(names)
            block_floorplan.assign(groups, {key: ((0.0, 0.0), 1) for key in groups},
                                 block_floorplan.dsp_blocks(BELS))
        except ValueError as error:
            assert message in str(error), error
        else:
            raise AssertionError("%s was accepted" % names)
    try:
        block_floorplan.dsp_blocks(BELS[:-1])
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
        result = subprocess.run([sys.executable, TOOL, "--json", path, "--out", out,
                                 "--kinds", "MULT18X18D"], capture_output=True, text=True)
        assert result.returncode == 0, result.stdout + result.stderr
        with open(out) as handle:
            assert handle.read() == ("MULT18X18D\tu_range.u_mult.\t12.00\t40.00\t2\t"
                                     "u_range.u_mult.g_product[0].block,u_range.u_mult.g_product[1].block\n")

        # The design holds no block RAM, so the default kinds fail
        result = subprocess.run([sys.executable, TOOL, "--json", path, "--out", out],
                                capture_output=True, text=True)
        assert result.returncode == 2
        assert "block_floorplan: FAIL, no DP16KD in the design" in result.stdout

        with open(path, "w") as handle:
            json.dump(design(unplaced=True), handle)
        result = subprocess.run([sys.executable, TOOL, "--json", path, "--out", out,
                                 "--kinds", "MULT18X18D"], capture_output=True, text=True)
        assert result.returncode == 2
        assert "block_floorplan: FAIL, cell u_range.sum1 is not placed" in result.stdout


# One row of six EBR sites at X4 to X14 and one of six at X4 to X14 of Y46
EBRS = ["X%d/Y%d/EBR%d" % (4 + 2 * index, row, index % 4) for row in (22, 46) for index in range(6)]


def test_memory_stays_in_one_run():
    names = ["u_table.u_ram.memory.0.%d" % index for index in range(4)] + \
        ["u_sine.u_ram.memory.0.0", "u_sine.u_ram.memory.1.0"] + ["u_store.store.0.0"]
    groups = block_floorplan.memory_groups(names)
    assert groups["u_table.u_ram.memory"][3] == "u_table.u_ram.memory.0.3"
    centres = {"u_table.u_ram.memory": ((12.0, 24.0), 50), "u_sine.u_ram.memory": ((12.0, 24.0), 10),
               "u_store.store": ((4.0, 46.0), 5)}
    binding = block_floorplan.assign_memories(groups, centres, block_floorplan.memory_sites(EBRS))
    # The largest memory takes the four sites nearest its centre, the next
    # one the nearest free pair, still on the same row
    assert [binding["u_table.u_ram.memory.0.%d" % index] for index in range(4)] == \
        ["X8/Y22/EBR2", "X10/Y22/EBR3", "X12/Y22/EBR0", "X14/Y22/EBR1"]
    assert [binding["u_sine.u_ram.memory.%d.0" % index] for index in range(2)] == \
        ["X4/Y22/EBR0", "X6/Y22/EBR1"]
    assert binding["u_store.store.0.0"] == "X4/Y46/EBR0"


def test_memory_split_when_no_run_is_free():
    names = ["u_a.memory.0.%d" % index for index in range(5)] + ["u_b.memory.0.%d" % index for index in range(5)]
    groups = block_floorplan.memory_groups(names)
    centres = {key: ((4.0, 22.0), 1) for key in groups}
    binding = block_floorplan.assign_memories(groups, centres, block_floorplan.memory_sites(EBRS[:6] + EBRS[6:10]))
    assert len(set(binding.values())) == 10
    assert sorted(binding[name].split("/")[1] for name in groups["u_b.memory"]) == ["Y22", "Y46", "Y46", "Y46", "Y46"]


def test_memory_bad_input_fails():
    for call, message in ((lambda: block_floorplan.memory_groups(["u_ram.block"]), "is not a NAME.ROW.COLUMN"),
                          (lambda: block_floorplan.memory_sites(["X4/Y22/SLICEA.K0"]), "is not an EBR bel"),
                          (lambda: block_floorplan.assign_memories(
                              block_floorplan.memory_groups(["u_a.m.0.%d" % index for index in range(13)]),
                              {"u_a.m": ((0.0, 0.0), 1)}, block_floorplan.memory_sites(EBRS)),
                           "13 block RAMs do not fit 12 sites")):
        try:
            call()
        except ValueError as error:
            assert message in str(error), error
        else:
            raise AssertionError("%s was accepted" % message)


def test_small_memories_left_out():
    module = {"attributes": {"top": "00000000000000000000000000000001"}, "cells": {}}
    cells = module["cells"]
    for index in range(3):
        cells["u_table.memory.0.%d" % index] = {"type": "DP16KD", "connections": {"DOA0": [10 + index]},
                                                "attributes": {"NEXTPNR_BEL": "X%d/Y22/EBR%d" % (4 + 2 * index, index)}}
        cells["u_table.sum%d" % index] = {"type": "TRELLIS_COMB", "connections": {"A": [10 + index]},
                                          "attributes": {"NEXTPNR_BEL": "X%d/Y24/SLICEA.K0" % (4 + 2 * index)}}
    cells["u_slot.memory.0.0"] = {"type": "DP16KD", "connections": {"DOA0": [20]},
                                  "attributes": {"NEXTPNR_BEL": "X40/Y46/EBR0"}}
    cells["u_slot.load"] = {"type": "TRELLIS_FF", "connections": {"DI": [20]},
                            "attributes": {"NEXTPNR_BEL": "X41/Y46/SLICEA.FF0"}}
    design = {"modules": {"engine_top": module}}
    groups, centres, kinds = block_floorplan.group_centres(design, kinds=("DP16KD",))
    assert sorted(groups) == ["u_slot.memory", "u_table.memory"]
    assert centres["u_table.memory"] == ((6.0, 24.0), 3)
    groups, centres, kinds = block_floorplan.group_centres(design, kinds=("DP16KD",), smallest_memory=2)
    assert sorted(groups) == ["u_table.memory"] and kinds["u_table.memory"] == "DP16KD"
