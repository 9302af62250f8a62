# ---------------------------------------------------------------------------
# test_heatmap_summary.py : router2 heatmap summary on small maps
# ---------------------------------------------------------------------------
import os
import subprocess
import sys
import tempfile

TOOL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "heatmap_summary.py")


def write_maps(folder, iteration, grid, nets):
    prefix = os.path.join(folder, "heatmap")
    with open("%s_congestion_by_coordinate_%d.csv" % (prefix, iteration), "w") as handle:
        for column in grid:
            handle.write("".join("%d," % value for value in column) + "\n")
    with open("%s_congestion_by_net_%d.csv" % (prefix, iteration), "w") as handle:
        for name, count in nets:
            handle.write("%s,%d\n" % (name, count))
    return prefix


def run(prefix, iterations, *extra):
    return subprocess.run([sys.executable, TOOL, "--prefix", prefix, "--iterations", iterations,
                           "--window", "2"] + list(extra), capture_output=True, text=True)


# Overuse in two corners of an 8 x 8 grid, the larger at X5-6/Y1-2
GRID = [[0] * 8 for _ in range(8)]
GRID[5][1], GRID[6][2], GRID[1][6] = 7, 5, 3
NETS = [("registers.lane[1].registers.entry_next_LUT4_Z_21_D[0]", 6),
        ("registers.lane[0].registers.core_data[2]", 4),
        ("pass12.u_phase_2d.u_table.raw_a[23]", 3),
        ("$glbnet$clk_core", 2)]


def test_windows_and_owners():
    with tempfile.TemporaryDirectory() as folder:
        prefix = write_maps(folder, 4, GRID, NETS)
        result = run(prefix, "4")
        assert result.returncode == 0, result.stderr
        lines = result.stdout.splitlines()
        assert lines[0] == "iteration 4: overuse 15"
        assert lines[1].split()[:3] == ["window", "X5-6", "Y1-2"] and " 12 " in lines[1]
        owners = [line.split() for line in lines if line.strip().startswith("owner")]
        assert owners[0][1:3] == ["registers.lane.registers", "10"]
        assert owners[1][1:3] == ["pass12.u_phase_2d.u_table", "3"]
        assert owners[2][1] == "glbnet$clk_core"


def test_missing_iteration_fails():
    with tempfile.TemporaryDirectory() as folder:
        prefix = write_maps(folder, 4, GRID, NETS)
        result = run(prefix, "4,9")
        assert result.returncode == 1
        assert "iteration 9 has no heatmap" in result.stderr


def test_unparsed_net_line_fails():
    with tempfile.TemporaryDirectory() as folder:
        prefix = write_maps(folder, 4, GRID, NETS + [("link.staging.at_fourth", 1)])
        with open("%s_congestion_by_net_4.csv" % prefix, "a") as handle:
            handle.write("link.staging.at_fourth\n")
        result = run(prefix, "4")
        assert result.returncode == 1
        assert "unparsed line" in result.stderr


def test_empty_map_fails():
    with tempfile.TemporaryDirectory() as folder:
        prefix = write_maps(folder, 4, [], NETS)
        result = run(prefix, "4")
        assert result.returncode != 0
