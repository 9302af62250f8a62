#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pnr_summary.py : clocks, utilization and image size of a run
# ---------------------------------------------------------------------------
import argparse
import json
import os
import re
import sys

# Clock targets of the specification, by the net names of the top level
TARGETS = [
    ("link_in", 100.0, ("clk_link_in", "lin_", "link_in")),
    ("sdram", 125.0, ("clk_sdram",)),
    ("core", 90.0, ("clk_core",)),
    ("link_out", 75.0, ("clk_link_out",)),
    ("ctrl", 50.0, ("clk_ctrl",)),
]
FLASH_SLOT_BITS = 16 * 1024 * 1024
RESOURCES = [
    ("LUT4", "TRELLIS_COMB", 83640),
    ("flip-flop", "TRELLIS_FF", 83640),
    ("EBR", "DP16KD", 208),
    ("MULT18X18D", "MULT18X18D", 156),
    ("I/O", "TRELLIS_IO", None),
    ("PLL", "EHXPLLL", 4),
]


HOLD_ROW = re.compile(r"^  (\S+)\s+(-?\d+\.\d+)\s+(\d+)\s+(\d+)\s+(.+)$")
HOLD_CHECK = re.compile(r"^  (ok|FAIL)\s+hold\s+(.*)$")


def hold_rows(path, failures):
    """Worst hold slack per clock from the path report, and its agreement with nextpnr."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        failures.append("hold not reported")
        return ["no path report (%s)" % error]
    if "Hold" not in lines:
        failures.append("hold not reported")
        return ["the path report has no hold section"]
    rows = []
    worst = None
    for line in lines[lines.index("Hold") + 2:]:
        match = HOLD_ROW.match(line)
        if not match:
            break
        clock, slack, negative, endpoints, arrival = match.groups()
        worst = float(slack) if worst is None else min(worst, float(slack))
        rows.append("%-26s worst %7.3f ns  %5s of %6s endpoints negative  (clock %s)"
                    % (clock, float(slack), negative, endpoints, arrival))
    check = [HOLD_CHECK.match(line) for line in lines if HOLD_CHECK.match(line)]
    if not rows or not check:
        failures.append("hold not reported")
        return rows + ["the path report has no hold rows or no hold check"]
    rows.append("against nextpnr: %s, %s" % (check[0].group(1), check[0].group(2)))
    if worst < 0 or check[0].group(1) != "ok":
        failures.append("hold")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--bitstream", required=True)
    parser.add_argument("--paths", required=True, help="output of timing_paths.py")
    parser.add_argument("--utilization")
    args = parser.parse_args()

    failures = []
    with open(args.report) as handle:
        report = json.load(handle)
    if "fmax" not in report or "utilization" not in report:
        sys.exit("pnr_summary: report lacks its fmax or utilization section")

    print("Clocks")
    for domain, target, names in TARGETS:
        found = [(net, value) for net, value in report["fmax"].items()
                 if any(name in net for name in names)]
        if not found:
            print("  %-9s %6.1f MHz target  NOT FOUND in report" % (domain, target))
            failures.append("clock %s not reported" % domain)
            continue
        for net, value in found:
            achieved = value.get("achieved")
            state = "met" if achieved is not None and achieved >= target else "MISSED"
            if state != "met":
                failures.append("clock %s %.1f MHz" % (net, achieved or 0.0))
            print("  %-9s %6.1f MHz target  %7.1f MHz achieved  %-6s (%s)" % (
                domain, target, achieved or 0.0, state, net))
    known = {net for net in report["fmax"]
             for _, _, names in TARGETS if any(name in net for name in names)}
    for net, value in report["fmax"].items():
        if net not in known:
            print("  other     %7.1f MHz achieved, constraint %.1f MHz (%s)" % (
                value.get("achieved", 0.0), value.get("constraint", 0.0), net))

    print("Utilization")
    for label, bel, capacity in RESOURCES:
        entry = report["utilization"].get(bel)
        if entry is None:
            print("  %-11s not in report" % label)
            continue
        print("  %-11s %6d of %6d  %5.1f %%" % (label, entry["used"], entry["available"],
                                                100.0 * entry["used"] / entry["available"]))

    print("Hold")
    for line in hold_rows(args.paths, failures):
        print("  " + line)

    print("Image")
    size = os.path.getsize(args.bitstream) * 8
    state = "fits" if size <= FLASH_SLOT_BITS else "DOES NOT FIT"
    if size > FLASH_SLOT_BITS:
        failures.append("image %d bits" % size)
    print("  compressed %d bits against the %d-bit flash slot: %s" % (size, FLASH_SLOT_BITS,
                                                                    state))
    print("%d passed, %d failed" % (len(TARGETS) + 2 - len(failures), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
