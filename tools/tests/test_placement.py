# ---------------------------------------------------------------------------
# test_placement.py : copy separation rules on small placed designs
# ---------------------------------------------------------------------------
import json
import os
import shutil
import subprocess
import sys
import tempfile

import placement

TOOL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "placement.py")


def design(sites, registers):
    cells = {}
    netnames = {}
    for index, (name, bel) in enumerate(sites):
        cells[name] = {"type": "TRELLIS_COMB", "connections": {"F": [100 + index]},
                       "attributes": {"NEXTPNR_BEL": bel}}
    for index, (name, net, bel) in enumerate(registers):
        bit = 1000 + index
        cells[name] = {"type": "TRELLIS_FF", "connections": {"Q": [bit]},
                       "attributes": {"NEXTPNR_BEL": bel}}
        netnames[net] = {"bits": [bit]}
    return {"modules": {"engine_top": {"attributes": {"top": "00000000000000000000000000000001"},
                                       "cells": cells, "netnames": netnames}}}


# Three sequencer copies in bands X10-19, X20-29, X30-39, and one register
# bit whose copies sit in three tiles. The net on Q has another index than
# the cell name, as synthesis leaves it.
CONTROL = [
    ("sequencer.lane[0].state_LUT4_Z", "X12/Y5/SLICEA.K0"),
    ("sequencer.lane[0].next_LUT4_Z", "X19/Y9/SLICEB.K1"),
    ("sequencer.lane[1].state_LUT4_Z", "X21/Y5/SLICEA.K0"),
    ("sequencer.lane[1].next_LUT4_Z", "X29/Y9/SLICEC.K0"),
    ("sequencer.lane[2].state_LUT4_Z", "X30/Y5/SLICEA.K0"),
    ("sequencer.lane[2].next_LUT4_Z", "X39/Y9/SLICED.K1"),
]
REGISTERS = [
    ("pass12.u_control.u_copy_%s.q_TRELLIS_FF_Q_3" % letter, "pass12.u_control.copy_%s[4]" % letter,
     bel) for letter, bel in (("a", "X50/Y40/SLICEA.FF0"), ("b", "X51/Y40/SLICEA.FF0"),
                              ("c", "X50/Y41/SLICEA.FF1"))
]


# The 19 board reset filters, copy k of domain d at X60 + 10k, Y10 + 5d, and
# the output start-up's own filter at X60/Y50
def board_filters():
    return [("board.copy[%d].filter.reset_LUT4_Z" % index,
             "X%d/Y%d/SLICEA.K0" % ((60 + 10 * (index % 3), 10 + 5 * (index // 3)) if index < 18
                                   else (60, 50)))
            for index in range(19)]


def test_separate_copies_pass():
    lines, failures = placement.check(design(CONTROL, REGISTERS))
    assert failures == 0, lines
    assert "placement: rule 1 1 groups, rule 2 1 register bits, 0 bits sharing a tile" in lines
    assert "placement: spread sequencer. 19.0 tiles" in lines


def test_rule_1_overlap_fails():
    moved = CONTROL[:3] + [("sequencer.lane[1].next_LUT4_Z", "X15/Y9/SLICEC.K0")] + CONTROL[4:]
    lines, failures = placement.check(design(moved, REGISTERS))
    assert failures == 1, lines
    assert any("copies 0 and 1 FAIL, overlapping" in line for line in lines)


def test_rule_1_missing_copy_fails():
    lines, failures = placement.check(design(CONTROL[:4], REGISTERS))
    assert failures == 1, lines
    assert any("fewer than three placed copies" in line for line in lines)


def test_board_filters_grouped_by_domain():
    lines, failures = placement.check(design(CONTROL + board_filters(), REGISTERS))
    assert failures == 0, lines
    assert "placement: rule 1 7 groups, rule 2 1 register bits, 0 bits sharing a tile" in lines
    assert any(line.startswith("placement: rule 1 board.copy[15-17]. copies 1 and 2 apart")
               for line in lines), lines


def test_board_filter_overlap_fails():
    # Copy 1 of the sdram filters moves onto its copy 0
    filters = board_filters()
    filters[4] = (filters[4][0], "X60/Y15/SLICEB.K0")
    lines, failures = placement.check(design(CONTROL + filters, REGISTERS))
    assert failures == 1, lines
    assert any("rule 1 board.copy[3-5]. copies 0 and 1 FAIL, overlapping" in line for line in lines)


def test_fourth_copy_outside_the_board_filters_fails():
    extra = [("sequencer.lane[3].state_LUT4_Z", "X40/Y5/SLICEA.K0")]
    try:
        placement.check(design(CONTROL + extra, REGISTERS))
    except ValueError as error:
        assert "lane[3] of sequencer" in str(error)
    else:
        raise AssertionError("a fourth sequencer copy was accepted")


def test_rule_2_shared_tile_fails():
    # Copy c moves into the tile of copy a, another slice of the same tile
    shared = REGISTERS[:2] + [REGISTERS[2][:2] + ("X50/Y40/SLICED.FF1",)]
    lines, failures = placement.check(design(CONTROL, shared))
    assert failures == 1, lines
    assert any("rule 2 pass12.u_control.u_copy_*.q_TRELLIS_FF_Q_3 share a tile" in line
               for line in lines)


def test_register_copy_missing_fails():
    lines, failures = placement.check(design(CONTROL, REGISTERS[:2]))
    assert failures == 1, lines
    assert any("has 2 placed copies" in line for line in lines)


def test_command_line_status_and_picture():
    folder = tempfile.mkdtemp(prefix="placement_case_")
    try:
        command_line(folder)
    finally:
        shutil.rmtree(folder)


def command_line(folder):
    good = os.path.join(folder, "good.json")
    bad = os.path.join(folder, "bad.json")
    regions = os.path.join(folder, "regions.tsv")
    picture = os.path.join(folder, "placement.png")
    with open(good, "w") as handle:
        json.dump(design(CONTROL, REGISTERS), handle)
    with open(bad, "w") as handle:
        json.dump(design(CONTROL[:5] + [("sequencer.lane[2].next_LUT4_Z", "X25/Y9/SLICED.K1")],
                         REGISTERS), handle)
    with open(regions, "w") as handle:
        handle.write("# domain\tcopy\tx0\ty0\tx1\ty1\n")
        for copy in range(3):
            handle.write("clk_core\t%d\t%d\t2\t%d\t20\n" % (copy, 10 + 10 * copy, 19 + 10 * copy))
    command = [sys.executable, TOOL, "--png", picture, "--regions", regions, "--json"]
    assert subprocess.run(command + [good], capture_output=True).returncode == 0
    with open(picture, "rb") as handle:
        assert handle.read(8) == b"\x89PNG\r\n\x1a\n"
    assert subprocess.run(command + [bad], capture_output=True).returncode == 1
    missing = subprocess.run(command + [os.path.join(folder, "absent.json")], capture_output=True)
    assert missing.returncode == 2

    # Bels from a placement dump take the place of the design's own
    dump = os.path.join(folder, "placement.tsv")
    with open(dump, "w") as handle:
        for name, bel in CONTROL[:5] + [("sequencer.lane[2].next_LUT4_Z", "X25/Y9/SLICED.K1")]:
            handle.write("%s\tTRELLIS_COMB\t%s\n" % (name, bel))
        for name, _, bel in REGISTERS:
            handle.write("%s\tTRELLIS_FF\t%s\n" % (name, bel))
    moved = subprocess.run(command + [good, "--placement", dump], capture_output=True, text=True)
    assert moved.returncode == 1, moved.stdout
    assert "copies 1 and 2 FAIL, overlapping" in moved.stdout
    with open(dump, "a") as handle:
        handle.write("broken line\n")
    assert subprocess.run(command + [good, "--placement", dump], capture_output=True).returncode == 2
