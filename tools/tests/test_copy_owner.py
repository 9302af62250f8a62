# ---------------------------------------------------------------------------
# test_copy_owner.py : copy keys of control cells by domain and by unit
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


# A queue and its write reset on two clocks, and a sequencer on the first
def cells():
    result = {}
    for copy in range(3):
        for name, clock in (("queue.copy[%d].state" % copy, "clk_core"),
                            ("queue.write_reset.copy[%d].stage" % copy, "clk_sdram"),
                            ("sequencer.lane[%d].state" % copy, "clk_core")):
            result[name] = Cell(name, "TRELLIS_FF", clock)
    return result


def test_domain_scope_keys_by_clock():
    owner = copy_owner.control_owners(cells(), "test")
    assert owner["queue.copy[1].state"] == ("clk_core", 1)
    assert owner["queue.write_reset.copy[1].stage"] == ("clk_sdram", 1)
    assert owner["sequencer.lane[2].state"] == ("clk_core", 2)


def test_unit_scope_keeps_resets_with_their_unit():
    owner = copy_owner.control_owners(cells(), "test", "unit")
    assert owner["queue.copy[1].state"] == ("queue.", 1)
    assert owner["queue.write_reset.copy[1].stage"] == ("queue.", 1)
    assert owner["sequencer.lane[2].state"] == ("sequencer.", 2)


def test_unknown_scope_fails():
    try:
        copy_owner.control_owners(cells(), "test", "die")
    except RuntimeError as error:
        assert "unknown region scope die" in str(error)
    else:
        raise AssertionError("an unknown scope was accepted")
