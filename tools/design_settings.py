#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# design_settings.py : add nextpnr settings to a synthesized design
# ---------------------------------------------------------------------------
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--json", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("settings", nargs="+", help="NAME=VALUE, as nextpnr writes them (router2/histCongWeight=2.0)")
args = parser.parse_args()

with open(args.json) as handle:
    design = json.load(handle)

# nextpnr reads the top module's settings before it places and routes
def is_top(module):
    value = str(module.get("attributes", {}).get("top", "0"))
    return set(value) <= {"0", "1"} and int(value, 2) == 1


tops = [name for name, module in design["modules"].items() if is_top(module)]
if len(tops) != 1:
    sys.exit("design_settings: %d top modules in %s" % (len(tops), args.json))
top = design["modules"][tops[0]]
settings = top.setdefault("settings", {})
for item in args.settings:
    name, equals, value = item.partition("=")
    if not equals or not name or not value:
        sys.exit("design_settings: %s is not NAME=VALUE" % item)
    try:
        float(value)
    except ValueError:
        sys.exit("design_settings: %s is not a number" % item)
    settings[name] = value
    print("design_settings: %s %s = %s" % (tops[0], name, value))

with open(args.out, "w") as handle:
    json.dump(design, handle)
