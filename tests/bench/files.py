import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--replace", nargs=2, metavar=("RTL", "CASE"))
parser.add_argument("--run", help="plusargs that must be one of the bench's runs")
args = parser.parse_args()

with open("design.json") as handle:
    design = json.load(handle)
bench = design["bench"]
files = list(design["files"])

if args.replace:
    old, new = args.replace
    if old not in files:
        sys.exit(f"{old} is not in the RTL list of design.json")
    files[files.index(old)] = new

if args.run and args.run not in bench["plusargs"]:
    sys.exit(f"'{args.run}' is not one of the bench runs in design.json")

files += bench["files"]
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit("missing: " + " ".join(missing))

includes = dict.fromkeys(design["inc"] + bench["inc"])
print(" ".join([f"-I{folder}" for folder in includes] + ["--top-module", bench["top"]] + files))
