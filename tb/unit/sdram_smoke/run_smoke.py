#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_smoke.py : build and run the SDRAM controller smoke test
# ---------------------------------------------------------------------------
import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]

RTL = ["sdram_controller.v", "sdram_core.v", "sdram_control.v", "sdram_copy.v", "sdram_sched.v",
       "sdram_walk.v", "tile_addr.v", "tmr_vote.v", "sdram_phy.v", "sdram_io_reg.v", "sdram_pad.v",
       "sdram_clock_out.v", "rst_fanout.v"]

# name: parameters, plusargs, whether the run must pass
RUNS = {
    "full":       ({"LOG2N": 6}, [], True),
    "efficiency": ({"LOG2N": 8, "FULL": 0}, [], True),
    "reload":     ({"LOG2N": 6, "FULL": 0, "REFRESH_INTERVAL": 12}, [], True),
    "upsets":     ({"LOG2N": 6}, ["+upsets=23"], True),
    "double":     ({"LOG2N": 6}, ["+upsets=23", "+double"], False),
    "corrupt":    ({"LOG2N": 6}, ["+corrupt=700"], False),
    "short_rfc":  ({"LOG2N": 6, "FULL": 0, "T_RFC": 5}, [], False),
    "early_read": ({"LOG2N": 6, "FULL": 0, "READ_LATENCY": 10}, [], False),
    "late_read":  ({"LOG2N": 6, "FULL": 0, "READ_LATENCY": 12}, [], False),
    "late_clock": ({"LOG2N": 6, "FULL": 0, "FORWARD_PHASE_B": 5.333}, [], False),
    "early_clock": ({"LOG2N": 6, "FULL": 0, "FORWARD_PHASE_A": 1.333}, [], False),
}


def run_one(name, model, build):
    parameters, plusargs, must_pass = RUNS[name]
    folder = build / name
    folder.mkdir(parents=True, exist_ok=True)
    binary = folder / "smoke.vvp"
    command = ["iverilog", "-g2005", "-o", str(binary), "-I", str(HERE), "-s", "sdram_smoke_tb"]
    command += [f"-Psdram_smoke_tb.{key}={value}" for key, value in parameters.items()]
    command += [str(HERE / "sdram_smoke_tb.v"), str(model)] + [str(ROOT / "rtl" / name) for name in RTL]
    build_result = subprocess.run(command, capture_output=True, text=True)
    if build_result.returncode != 0:
        return name, False, "build failed: " + build_result.stderr.strip().splitlines()[-1]

    log = folder / "run.log"
    with open(log, "w") as out:
        subprocess.run(["vvp", "-n", str(binary)] + plusargs, stdout=out, stderr=subprocess.STDOUT,
                       timeout=3600)
    text = log.read_text()
    verdict = re.findall(r"^sdram_smoke: (\d) passed, (\d) failed", text, re.MULTILINE)
    if len(verdict) != 1:
        return name, False, f"no verdict in {log}"
    passed = verdict[0] == ("1", "0")
    for line in text.splitlines():
        if "efficiency" in line or "refreshes" in line:
            print(f"  {name}: {line.strip()}")
    if passed != must_pass:
        return name, False, f"{'failed' if must_pass else 'passed on a bad input'}, see {log}"
    return name, True, "failed as it must" if not must_pass else "passed"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "sdram" / "smoke"))
    parser.add_argument("--model", default=str(ROOT / "sim" / "sdram" / "sdr_sdram.v"))
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    args = parser.parse_args()

    model = pathlib.Path(args.model)
    if not model.exists():
        print(f"FAIL: device model {model} is missing")
        print("sdram_smoke: 0 passed, 1 failed")
        sys.exit(1)

    build = pathlib.Path(args.build)
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(args.runs)) as pool:
        results = list(pool.map(lambda name: run_one(name, model, build), args.runs))

    failed = 0
    for name, ok, note in results:
        print(f"{'PASS' if ok else 'FAIL'}: {name}, {note}")
        failed += not ok
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
