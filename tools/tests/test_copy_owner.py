# ---------------------------------------------------------------------------
# test_copy_owner.py : copy groups and domains of the placement hooks
# ---------------------------------------------------------------------------
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import copy_owner  # noqa: E402


class Net:
    def __init__(self, name):
        self.name = name


class Port:
    def __init__(self, net):
        self.net = net


class Cell:
    def __init__(self, name, clock):
        self.name = name
        self.type = "TRELLIS_FF"
        self.params = {}
        self.ports = {"CLK": Port(Net(clock))}


def cells():
    names = [("board.copy[%d].filter.reset_TRELLIS_FF_Q" % index, "clk_sdram") for index in range(19)]
    names += [("sequencer.lane[%d].state_TRELLIS_FF_Q" % lane, "clk_core") for lane in range(3)]
    return {name: Cell(name, clock) for name, clock in names}


def test_board_filters_one_group_per_domain():
    assert copy_owner.control_copy("board.copy[0].filter.reset_TRELLIS_FF_Q") == ("board.copy[0-2].", 0)
    assert copy_owner.control_copy("board.copy[4].filter.reset_TRELLIS_FF_Q") == ("board.copy[3-5].", 1)
    assert copy_owner.control_copy("board.copy[17].filter.reset_TRELLIS_FF_Q") == ("board.copy[15-17].", 2)
    assert copy_owner.control_copy("board.copy[18].filter.reset_TRELLIS_FF_Q") is None
    assert copy_owner.control_copy("sequencer.lane[2].state_TRELLIS_FF_Q") == ("sequencer.", 2)
    assert copy_owner.control_copy("transmitter.data_lane[3].ddr") is None


def test_owners_of_every_grouped_filter():
    owner = copy_owner.control_owners(cells(), "test")
    for index in range(18):
        assert owner["board.copy[%d].filter.reset_TRELLIS_FF_Q" % index] == ("clk_sdram", index % 3)
    assert "board.copy[18].filter.reset_TRELLIS_FF_Q" not in owner
    assert owner["sequencer.lane[1].state_TRELLIS_FF_Q"] == ("clk_core", 1)
    assert len(owner) == 21


def test_fourth_copy_of_a_unit_fails():
    design = cells()
    design["sequencer.lane[3].state_TRELLIS_FF_Q"] = Cell("sequencer.lane[3].state_TRELLIS_FF_Q", "clk_core")
    try:
        copy_owner.control_owners(design, "test")
    except ValueError as error:
        assert "lane[3] of sequencer" in str(error)
    else:
        raise AssertionError("a fourth sequencer copy was accepted")
