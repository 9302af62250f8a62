# ---------------------------------------------------------------------------
# test_copy_owner.py : copy groups and keys of the placement hooks
# ---------------------------------------------------------------------------
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import copy_owner  # noqa: E402


class Net:
    def __init__(self, name):
        self.name = name
        self.driver = None


class Port:
    def __init__(self, net):
        self.net = net


class Cell:
    def __init__(self, name, kind, clock=None):
        self.name = name
        self.type = kind
        self.params = {}
        self.ports = {"CLK": Port(Net(clock))} if clock else {}


# Board reset filters and a sequencer
def board_cells():
    names = [("board.copy[%d].filter.reset_TRELLIS_FF_Q" % index, "clk_sdram") for index in range(19)]
    names += [("sequencer.lane[%d].state_TRELLIS_FF_Q" % lane, "clk_core") for lane in range(3)]
    return {name: Cell(name, "TRELLIS_FF", clock) for name, clock in names}


# A queue and its write reset on two clocks, and a sequencer on the first
def queue_cells():
    result = {}
    for copy in range(3):
        for name, clock in (("queue.copy[%d].state" % copy, "clk_core"),
                            ("queue.write_reset.copy[%d].stage" % copy, "clk_sdram"),
                            ("sequencer.lane[%d].state" % copy, "clk_core")):
            result[name] = Cell(name, "TRELLIS_FF", clock)
    return result


def test_board_filters_one_group_per_domain():
    assert copy_owner.control_copy("board.copy[0].filter.reset_TRELLIS_FF_Q") == ("board.copy[0-2].", 0)
    assert copy_owner.control_copy("board.copy[4].filter.reset_TRELLIS_FF_Q") == ("board.copy[3-5].", 1)
    assert copy_owner.control_copy("board.copy[17].filter.reset_TRELLIS_FF_Q") == ("board.copy[15-17].", 2)
    assert copy_owner.control_copy("board.copy[18].filter.reset_TRELLIS_FF_Q") is None
    assert copy_owner.control_copy("sequencer.lane[2].state_TRELLIS_FF_Q") == ("sequencer.", 2)
    assert copy_owner.control_copy("transmitter.data_lane[3].ddr") is None


def test_owners_of_every_grouped_filter():
    owner = copy_owner.control_owners(board_cells(), "test")
    for index in range(18):
        assert owner["board.copy[%d].filter.reset_TRELLIS_FF_Q" % index] == ("clk_sdram", index % 3)
    assert "board.copy[18].filter.reset_TRELLIS_FF_Q" not in owner
    assert owner["sequencer.lane[1].state_TRELLIS_FF_Q"] == ("clk_core", 1)
    assert len(owner) == 21


def test_fourth_copy_of_a_unit_fails():
    design = board_cells()
    design["sequencer.lane[3].state_TRELLIS_FF_Q"] = Cell("sequencer.lane[3].state_TRELLIS_FF_Q",
                                                          "TRELLIS_FF", "clk_core")
    try:
        copy_owner.control_owners(design, "test")
    except ValueError as error:
        assert "lane[3] of sequencer" in str(error)
    else:
        raise AssertionError("a fourth sequencer copy was accepted")


def test_domain_scope_keys_by_clock():
    owner = copy_owner.control_owners(queue_cells(), "test")
    assert owner["queue.copy[1].state"] == ("clk_core", 1)
    assert owner["queue.write_reset.copy[1].stage"] == ("clk_sdram", 1)
    assert owner["sequencer.lane[2].state"] == ("clk_core", 2)


def test_unit_scope_keeps_resets_with_their_unit():
    owner = copy_owner.control_owners(queue_cells(), "test", "unit")
    assert owner["queue.copy[1].state"] == ("queue.", 1)
    assert owner["queue.write_reset.copy[1].stage"] == ("queue.", 1)
    assert owner["sequencer.lane[2].state"] == ("sequencer.", 2)


def test_unknown_scope_fails():
    try:
        copy_owner.control_owners(queue_cells(), "test", "die")
    except RuntimeError as error:
        assert "unknown region scope die" in str(error)
    else:
        raise AssertionError("an unknown scope was accepted")
