#!/usr/bin/env python3
"""Lane-count variant of the design sources"""

import argparse
import json
import pathlib
import shutil
import sys

DEFAULT_LINE = "    parameter int LANES = 2\n"


def fail(message):
    print(f"lanes_variant: FAIL ({message})")
    sys.exit(1)


parser = argparse.ArgumentParser(
    description="Copy the RTL of design.json to OUT with another LANES default, "
    "and write OUT/design.json, which names the copies")
parser.add_argument("--lanes", type=int, required=True, choices=[2, 4])
parser.add_argument("--out", required=True, help="folder under the project root")
args = parser.parse_args()

root = pathlib.Path(__file__).resolve().parent.parent
out = root / args.out
design = json.loads((root / "design.json").read_text())

# copy the RTL files that design.json names
if out.exists():
    shutil.rmtree(out)
(out / "rtl").mkdir(parents=True)
copies = []
for name in design["files"]:
    source = root / name
    if not source.is_file():
        fail(f"missing source {name}")
    if source.parent.name != "rtl":
        fail(f"{name} is not in rtl/")
    shutil.copy(source, out / name)
    copies.append(str(pathlib.Path(args.out) / name))

# set the lane count in the copy of the top
top = out / "rtl" / f"{design['top']}.sv"
text = top.read_text()
if text.count(DEFAULT_LINE) != 1:
    fail(f"the LANES default line is not found exactly once in {top.name}")
top.write_text(text.replace(DEFAULT_LINE, f"    parameter int LANES = {args.lanes}\n"))
print(f"lanes_variant: {len(copies)} files in {args.out}, LANES = {args.lanes}")

# the variant's design.json names the copies
design["files"] = copies
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"lanes_variant: wrote {args.out}/design.json")
