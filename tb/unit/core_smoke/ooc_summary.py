#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ooc_summary.py : routed timing and use of the pass engines per seed
# ---------------------------------------------------------------------------
import re
import sys
from pathlib import Path

UNITS = {
    "pass12": {"clk": 120.0},
    "pass3": {"clk": 120.0, "out_clk": 100.0},
}

FREQUENCY = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
USE = re.compile(r"^Info:\s+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|MULT18X18D):\s+(\d+)/")


def read_seed(folder, unit, seed):
    log = folder / f"{unit}_seed{seed}.log"
    status = folder / f"{unit}_seed{seed}.status"
    if not log.exists() or not status.exists():
        return "missing", {}, {}
    code = status.read_text().strip()
    routed, use = {}, {}
    for line in log.read_text(errors="replace").splitlines():
        match = FREQUENCY.search(line)
        if match:
            routed[match.group(1)] = float(match.group(2))
        match = USE.search(line)
        if match and match.group(1) not in use:
            use[match.group(1)] = int(match.group(2))
    if code == "124":
        return "time-out", routed, use
    return ("routed" if code == "0" else f"exit {code}"), routed, use


def main(argv):
    folder = Path(argv[1])
    seeds = argv[2:]
    if not seeds:
        print("usage: ooc_summary.py FOLDER SEED ...")
        return 1
    failed = False
    for unit, clocks in UNITS.items():
        use_shown = False
        for seed in seeds:
            result, routed, use = read_seed(folder, unit, seed)
            parts = []
            for clock, target in clocks.items():
                value = routed.get(clock)
                if value is None:
                    parts.append(f"{clock} not reported")
                    failed = True
                else:
                    parts.append(f"{clock} {value:.1f} MHz ({'PASS' if value >= target else 'FAIL'} at {target:.0f})")
                    failed |= value < target
            failed |= result != "routed"
            print(f"{unit:7s} seed {seed}: {result:8s} " + ", ".join(parts))
            if use and not use_shown:
                print(f"{unit:7s} use: " + ", ".join(f"{key} {value}" for key, value in sorted(use.items())))
                use_shown = True
    print("ooc: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
