# ---------------------------------------------------------------------------
# test_mutate.py : planted-fault draw and runner
# ---------------------------------------------------------------------------
import contextlib
import io
import json
import os
import shutil
import subprocess
import tempfile

import mutate
import postvoter_check
import tmr_check

CASES = os.path.join(mutate.ROOT, "tests", "cases")
WAIVERS = os.path.join(mutate.ROOT, "flow", "postvoter_waivers.tsv")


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


def test_flow_operators():
    assert mutate.op_synth_flatten("synth_ecp5 -nowidelut -top engine_top") == \
        "setattr -mod -unset keep_hierarchy; setattr -unset keep_hierarchy; " \
        "synth_ecp5 -nowidelut -top engine_top"
    assert mutate.op_synth_flatten("hierarchy -top engine_top") is None
    row = "^sdram\\.core\\.checked$\twaived\tSDRAM controller\tQualifier."
    assert mutate.op_waiver_retarget(row) == row.replace("^sdram", "^movers")
    assert mutate.op_waiver_retarget("^(sdram_to_core\\.x|link\\.y)$\topen\tu\tr") == \
        "^(link\\.x|link\\.y)$\topen\tu\tr"
    assert mutate.op_waiver_retarget("^formatter\\.x$\topen\tu\tr") is None
    assert mutate.op_waiver_index("^a\\.b\\[\\d+\\]\\.c\\[\\d\\]$\topen\tu\tr") == \
        "^a\\.b\\[0\\]\\.c\\[\\d\\]$\topen\tu\tr"
    assert mutate.op_waiver_index(row) is None
    assert mutate.op_waiver_alternative("^a\\.(b|c\\(|[|x]|(d|e))$\topen\tu\tr") == \
        "^a\\.(b|c\\(|[|x])$\topen\tu\tr"
    assert mutate.op_waiver_alternative("^a\\.(b)\\.(c|d)$\topen\tu\tr") == \
        "^a\\.(b)\\.(c)$\topen\tu\tr"
    assert mutate.op_waiver_alternative(row) is None
    assert mutate.op_waiver_index("# ^a\\.b\\[\\d+\\]") is None
    assert mutate.op_vlt_rule('lint_off -file "sim/ecp5/*"') == \
        'lint_off -rule WIDTH -file "sim/ecp5/*"'
    assert mutate.op_vlt_rule('lint_off -rule MULTIDRIVEN -file "*" -match "*ddr*"') == \
        'lint_off -rule WIDTH -file "*" -match "*ddr*"'
    assert mutate.op_vlt_rule('lint_off -rule WIDTH -file "x.v"') == \
        'lint_off -rule UNUSED -file "x.v"'
    assert mutate.op_vlt_rule("`verilator_config") is None


def planted_waivers(operator, line_number):
    lines = open(WAIVERS).read().split("\n")
    planted = mutate.OPERATORS[operator](lines[line_number])
    if planted is None:
        return None
    lines[line_number] = planted
    handle = tempfile.NamedTemporaryFile("w", suffix=".tsv", delete=False)
    with handle:
        handle.write("\n".join(lines))
    return handle.name


def test_waiver_faults_still_parse():
    # A planted voter table must load, or its row would count a parse error
    lines = open(WAIVERS).read().split("\n")
    planted = 0
    for number, text in enumerate(lines):
        if not text.strip() or text.startswith("#"):
            continue
        for operator in ("waiver-retarget", "waiver-index", "waiver-alternative"):
            path = planted_waivers(operator, number)
            if path is None:
                continue
            try:
                postvoter_check.load_waivers(path)
            finally:
                os.unlink(path)
            planted += 1
    assert planted >= 40, planted


def test_waiver_faults_fail_the_voter_check():
    lines = open(WAIVERS).read().split("\n")
    number = next(index for index, text in enumerate(lines) if text.startswith("^sdram\\.phy\\.(("))
    netlist = os.path.join(CASES, "postvoter", "voted.json")
    for operator, status in (("waiver-retarget", 1), ("waiver-alternative", 1),
                             ("waiver-index", 0)):
        path = planted_waivers(operator, number)
        output = io.StringIO()
        try:
            with contextlib.redirect_stdout(output):
                result = postvoter_check.main(["--netlist", netlist, "--waivers", path])
        finally:
            os.unlink(path)
        assert result == status, (operator, output.getvalue())
    with contextlib.redirect_stdout(io.StringIO()):
        assert postvoter_check.main(["--netlist", netlist, "--waivers", WAIVERS]) == 0


def test_flatten_fault_merges_kept_copies():
    # The clean script keeps three live copies, and the planted one leaves none
    folder = tempfile.mkdtemp()
    case = os.path.join(CASES, "mutate")
    script = open(os.path.join(case, "kept_copies.tcl")).read().split("\n")
    index = next(number for number, text in enumerate(script) if text.startswith("synth_ecp5"))
    verdicts = []
    for name, lines in (("clean", script),
                        ("planted", script[:index] + [mutate.op_synth_flatten(script[index])]
                         + script[index + 1:])):
        out = os.path.join(folder, name)
        os.makedirs(out)
        with open(os.path.join(out, "kept_copies.tcl"), "w") as handle:
            handle.write("\n".join(lines))
        subprocess.run(["yosys", "-q", "-c", os.path.join(out, "kept_copies.tcl")],
                       env=dict(os.environ, CASE_DIR=case, OUT=out), check=True,
                       stdout=subprocess.DEVNULL, timeout=120)
        with open(os.path.join(out, "kept_copies.json")) as handle:
            netlist = json.load(handle)
        top = tmr_check.resolve_top(netlist, "kept_copies")
        with contextlib.redirect_stdout(io.StringIO()):
            verdicts.append(tmr_check.check(netlist, top, ("hold_copy",), {"hold_copy"}, 3))
    shutil.rmtree(folder)
    assert verdicts == [True, False], verdicts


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



def test_table_row_anchors_on_its_pattern():
    folder = tempfile.mkdtemp()
    saved = mutate.TABLE, mutate.POOLS, mutate.ROOT
    os.makedirs(os.path.join(folder, "flow"))
    with open(os.path.join(folder, "flow", "waivers.tsv"), "w") as handle:
        handle.write("# comment\n^movers\\.held_valid$\topen\tTiles\tSingle valid bits.\n")
    mutate.TABLE = os.path.join(folder, "table.tsv")
    mutate.POOLS = os.path.join(folder, "pools.tsv")
    mutate.ROOT = folder
    with open(mutate.POOLS, "w") as handle:
        handle.write("file\toperators\tcheck\nflow/waivers.tsv\twaiver-retarget\tfalse\n")
    try:
        with contextlib.redirect_stdout(io.StringIO()):
            mutate.draw(1, 1, [], [])
        header, rows = mutate.read_tsv(mutate.TABLE)
        problem = mutate.plant(rows[0], folder)
        planted = open(os.path.join(folder, "flow", "waivers.tsv")).read()
    finally:
        mutate.TABLE, mutate.POOLS, mutate.ROOT = saved
    assert header == mutate.COLUMNS and len(rows) == 1, rows
    assert rows[0]["anchor"] == "^movers\\.held_valid$" and rows[0]["status"] == "drawn", rows
    assert problem is None and "^pass12\\.held_valid$\topen\tTiles" in planted, planted


# ===========================================================================
# Flow rows
# ===========================================================================
def test_waiver_row_that_does_not_parse_is_not_a_catch():
    root = tempfile.mkdtemp()
    names = ["tools/postvoter_check.py", "tools/unit_usage.py", "flow/postvoter_waivers.tsv"]
    for name in names:
        os.makedirs(os.path.dirname(os.path.join(root, name)), exist_ok=True)
        shutil.copy(os.path.join(mutate.ROOT, name), os.path.join(root, name))
    anchor = open(WAIVERS).read().split("\n")[-2]
    entry = {"id": "1", "file": "flow/postvoter_waivers.tsv", "anchor": anchor.split("\t")[0],
             "occurrence": "0", "operator": "broken", "check": "false", "status": "drawn"}
    saved = mutate.ROOT
    mutate.ROOT = root
    mutate.OPERATORS["broken"] = lambda line: "^(" + line
    try:
        caught, message = mutate.run_row(entry, names, timeout=60)
    finally:
        mutate.ROOT = saved
        del mutate.OPERATORS["broken"]
    assert not caught and "does not build" in message, message


def test_netlist_is_seeded_into_the_copy():
    root = tempfile.mkdtemp()
    with open(os.path.join(root, "unit.v"), "w") as handle:
        handle.write("total = first + second;\n")
    synth = os.path.join(root, "build", "synth")
    os.makedirs(synth)
    for name in ("engine.json", "inputs.sha"):
        with open(os.path.join(synth, name), "w") as handle:
            handle.write(name + "\n")
    check = "grep -q engine.json build/synth/engine.json && grep -q inputs build/synth/inputs.sha"
    saved = mutate.ROOT
    mutate.ROOT = root
    try:
        caught, message = mutate.run_row(row(check + " && exit 1"), ["unit.v"], timeout=30,
                                         netlist=os.path.join(synth, "engine.json"))
    finally:
        mutate.ROOT = saved
    assert caught, message


def test_run_keeps_to_files():
    folder = tempfile.mkdtemp()
    saved = mutate.TABLE, mutate.tracked_files, mutate.run_row
    mutate.TABLE = os.path.join(folder, "table.tsv")
    seen = []
    mutate.tracked_files = lambda: []
    mutate.run_row = lambda entry, files, timeout, netlist=None: (
        seen.append((entry["id"], netlist)) or (True, "row %s" % entry["id"]))
    try:
        mutate.write_table([dict(row("true"), id="1", file="a.v"),
                            dict(row("true"), id="2", file="flow/b.tsv"),
                            dict(row("true"), id="3", file="c.v", status="equivalent")])
        with contextlib.redirect_stdout(io.StringIO()):
            assert mutate.run(set(), 30, 1, skip={"flow/b.tsv"}) == 0
            assert seen == [("1", None)], seen
            seen.clear()
            assert mutate.run(set(), 30, 1, only={"flow/b.tsv"}) == 0
            assert seen == [("2", None)], seen
            assert mutate.run(set(), 30, 1, netlist=os.path.join(folder, "none.json")) == 1
    finally:
        mutate.TABLE, mutate.tracked_files, mutate.run_row = saved
