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


def test_group_scope_keys_every_group():
    owner = copy_owner.control_owners(queue_cells(), "test", "group")
    assert owner["queue.copy[1].state"] == ("queue.", 1)
    assert owner["queue.write_reset.copy[1].stage"] == ("queue.write_reset.", 1)


DIE = (2, 2, 124, 93)


def apart(a, b):
    return a[2] < b[0] or b[2] < a[0] or a[3] < b[1] or b[3] < a[1]


def holds(box, point):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# Copies side by side in columns 10-19, 20-29 and 30-39, rows 5-7, in the
# order 2, 0, 1
def test_separate_copies_need_no_move():
    points = [(x, y, copy) for copy, start in ((2, 10), (0, 20), (1, 30))
              for x in range(start, start + 10) for y in range(5, 8)]
    boxes, moved = copy_owner.cut_bands(points, 0.5, 16, DIE)
    assert moved == 0
    assert boxes == {2: (10, 5, 19, 7), 0: (20, 5, 29, 7), 1: (30, 5, 39, 7)}


# Interleaved copies on rows 40-69, one stray cell of copy 1 at row 90
def test_interleaved_copies_get_disjoint_bands():
    points = [(10 + (y % 7), y, y % 3) for y in range(40, 70) for _ in range(4)]
    points.append((12, 90, 1))
    boxes, moved = copy_owner.cut_bands(points, 0.5, 16, DIE)
    assert moved > 0
    assert all(apart(boxes[a], boxes[b]) for a in range(3) for b in range(a + 1, 3))
    # Each band spans the unit on the axis it is not cut across
    for box in boxes.values():
        assert (box[0], box[2]) == (10, 16) or (box[1], box[3]) == (40, 90)
    cost = sum(min(abs(p[0] - min(max(p[0], boxes[p[2]][0]), boxes[p[2]][2])) +
                   abs(p[1] - min(max(p[1], boxes[p[2]][1]), boxes[p[2]][3])), 999)
               for p in points)
    assert cost == moved


# Three copies of 12 cells in one tile take bands beside it
def test_small_unit_reaches_past_its_tile():
    points = [(50, 20, copy) for copy in range(3) for _ in range(12)]
    boxes, moved = copy_owner.cut_bands(points, 0.5, 16, DIE)
    assert all(apart(boxes[a], boxes[b]) for a in range(3) for b in range(a + 1, 3))
    assert moved == 36


def test_no_room_fails():
    points = [(x, 5, copy) for copy in range(3) for x in range(3, 5) for _ in range(100)]
    try:
        copy_owner.cut_bands(points, 0.5, 16, (2, 2, 6, 6))
    except ValueError as error:
        assert "no three bands" in str(error)
    else:
        raise AssertionError("bands without room were accepted")
