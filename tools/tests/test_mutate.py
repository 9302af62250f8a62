# ---------------------------------------------------------------------------
# test_mutate.py : planted-fault draw and runner
# ---------------------------------------------------------------------------
import os
import tempfile

import mutate


def row(check, anchor="total = first + second;", operator="plus-minus"):
    return {"id": "1", "file": "unit.v", "anchor": anchor, "occurrence": "0",
            "operator": operator, "check": check, "status": "drawn"}


def run_in_copy(entry):
    root = tempfile.mkdtemp()
    with open(os.path.join(root, "unit.v"), "w") as handle:
        handle.write("module unit;\n    total = first + second;\nendmodule\n")
    saved = mutate.ROOT
    mutate.ROOT = root
    try:
        return mutate.run_row(entry, ["unit.v"], timeout=30)
    finally:
        mutate.ROOT = saved


# ===========================================================================
# Operators
# ===========================================================================
def test_operators():
    assert mutate.op_plus_minus("a = b + c;") == "a = b - c;"
    assert mutate.op_compare("if (done_q == COLUMNS)") == "if (done_q != COLUMNS)"
    assert mutate.op_compare("count <= count + 1;") is None
    assert mutate.op_and_or("x = a | b;") == "x = a & b;"
    assert mutate.op_constant("x = y[3] + 7;") == "x = y[3] + 8;"
    assert mutate.op_lpf_frequency('FREQUENCY PORT "clk_osc" 25 MHZ;') == \
        'FREQUENCY PORT "clk_osc" 20 MHZ;'
    assert mutate.op_lpf_frequency('LOCATE COMP "irq" SITE "B14";') is None


# ===========================================================================
# Runner verdicts
# ===========================================================================
def test_failing_check_catches():
    caught, message = run_in_copy(row("grep -q 'first - second' unit.v && exit 1; exit 0"))
    assert caught, message


def test_passing_check_is_a_survivor():
    caught, message = run_in_copy(row("true"))
    assert not caught and "fault survived" in message, message


def test_missing_tool_is_not_a_catch():
    caught, message = run_in_copy(row("no_such_checker_tool"))
    assert not caught and "could not run" in message, message


def test_copy_that_does_not_build_is_not_a_catch():
    saved = mutate.BUILD_CHECKS
    mutate.BUILD_CHECKS = [("unit", "grep -q 'first - second' unit.v && exit 1; exit 0")]
    try:
        caught, message = run_in_copy(row("false"))
    finally:
        mutate.BUILD_CHECKS = saved
    assert not caught and "does not build" in message, message


def test_copy_that_builds_is_checked():
    saved = mutate.BUILD_CHECKS
    mutate.BUILD_CHECKS = [("unit", "grep -q 'first - second' unit.v")]
    try:
        caught, message = run_in_copy(row("false"))
    finally:
        mutate.BUILD_CHECKS = saved
    assert caught, message


def test_lost_anchor_is_not_a_catch():
    caught, message = run_in_copy(row("false", anchor="total = first * second;"))
    assert not caught and "anchor not found" in message, message


def test_timeout_is_not_a_catch():
    entry = row("sleep 5")
    root = tempfile.mkdtemp()
    with open(os.path.join(root, "unit.v"), "w") as handle:
        handle.write("total = first + second;\n")
    saved = mutate.ROOT
    mutate.ROOT = root
    try:
        caught, message = mutate.run_row(entry, ["unit.v"], timeout=1)
    finally:
        mutate.ROOT = saved
    assert not caught and "timed out" in message, message


# ===========================================================================
# Draw filters
# ===========================================================================
def test_draw_keeps_to_operator():
    folder = tempfile.mkdtemp()
    saved = mutate.TABLE, mutate.POOLS
    mutate.TABLE = os.path.join(folder, "table.tsv")
    mutate.POOLS = os.path.join(folder, "pools.tsv")
    with open(mutate.POOLS, "w") as handle:
        handle.write("file\toperators\tcheck\n")
        handle.write("constraints/engine.lpf\tlpf-site,lpf-iotype,lpf-frequency\tfalse\n")
    try:
        mutate.draw(2, 1, ["constraints/engine.lpf"], ["lpf-frequency"])
        _, rows = mutate.read_tsv(mutate.TABLE)
    finally:
        mutate.TABLE, mutate.POOLS = saved
    assert len(rows) == 2, rows
    assert all(entry["operator"] == "lpf-frequency" for entry in rows), rows
    assert all(entry["anchor"].startswith("FREQUENCY") for entry in rows), rows
