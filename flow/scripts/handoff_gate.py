#!/usr/bin/env python3
# Juazeiro-PSD hand-off inputs and their sign-off

import argparse
import hashlib
import json
import os
import re
import sys

# cells that only one of the two netlists holds: sign-off's export keeps the bond pads and
# leaves out the supply pads, which have no signal pin, and the flow's netlist does the reverse
PAD_ONLY = re.compile(r"^(bondpad_70x70|sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss))\s")

# the checks whose logs go into the hand-off
HANDED_CHECKS = ("shift_ir", "scan_shift", "mbist")


def step(message):
    print(f"Handoff: {message}", flush=True)


def fail(message):
    print(f"HANDOFF FAIL: {message}", flush=True)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def statements(path):
    with open(path) as file:
        parts = (" ".join(part.split()) for part in file.read().split(";"))
        return [part for part in parts if part and not PAD_ONLY.match(part)]


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--database", required=True)
parser.add_argument("--report", required=True, help="sign-off's report.json")
parser.add_argument("--netlist", required=True, help="the netlist that sign-off exported")
parser.add_argument("--simulated", required=True, help="the flow's netlist that the project checks simulated")
parser.add_argument("--checks", required=True, help="project checks folder")
parser.add_argument("--ignore-verdict", default="0")
parser.add_argument("--out", required=True)
args = parser.parse_args()
ignore = args.ignore_verdict == "1"

# find every input
for path in (args.gds, args.database, args.report, args.netlist, args.simulated, f"{args.checks}/summary.txt"):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")

# require sign-off and checks newer than the layout
for path in (args.report, f"{args.checks}/summary.txt"):
    if os.path.getmtime(path) <= os.path.getmtime(args.gds):
        fail(f"{path} is not newer than {args.gds}, run make signoff first")
step(f"sign-off report and project checks are newer than {args.gds}")

# match the layout with the files that sign-off read
with open(args.report) as file:
    report = json.load(file)
verdict = report.get("verdict")
inputs = report.get("inputs", {})
hashes = {}
# the GDS and the database are one layout's, in one folder; a run with a frozen start (an ECO)
# records the start's database too, so an input is found by its whole path where sign-off
# recorded it so, and only otherwise by its last two parts
if os.path.dirname(os.path.normpath(args.gds)) != os.path.dirname(os.path.normpath(args.database)):
    fail(f"{args.gds} and {args.database} are not in one folder")
for path in (args.gds, args.database):
    recorded = [value for key, value in inputs.items() if os.path.normpath(key) == os.path.normpath(path)]
    if not recorded:
        suffix = "/".join(path.split("/")[-2:])
        recorded = [value for key, value in inputs.items() if key.endswith(suffix)]
    if len(recorded) != 1:
        fail(f"{args.report} records {len(recorded)} inputs for {path}")
    hashes[path] = sha256(path)
    if hashes[path] != recorded[0]:
        fail(f"{path} is not the file that sign-off read (sha256 {hashes[path][:12]}, recorded {recorded[0][:12]})")
step(f"GDS and database are the files that sign-off read, verdict {verdict}")

# read the results of the checks whose logs are handed off
with open(f"{args.checks}/summary.txt") as file:
    summary = file.read()
results = dict(re.findall(r"^(\w+)\s.*\s(PASS|FAIL)\s+\d+ s$", summary, re.M))
missing = [name for name in HANDED_CHECKS if name not in results]
if missing:
    fail(f"{args.checks}/summary.txt has no result of {' '.join(missing)}")
failed = [name for name in HANDED_CHECKS if results[name] != "PASS"]
step("project checks " + ", ".join(f"{name} {results[name]}" for name in HANDED_CHECKS))

# compare the simulated netlist with the handed-off one
exported = statements(args.netlist)
simulated = statements(args.simulated)
if exported != simulated:
    first = next((index for index, pair in enumerate(zip(exported, simulated)) if pair[0] != pair[1]),
                 min(len(exported), len(simulated)))
    fail(f"{args.netlist} and {args.simulated} differ beyond the pad cells, at statement {first}")
step(f"the simulated netlist matches sign-off's in all {len(exported)} statements but the pad cells")

# refuse a layout that is not signed off
problems = []
if verdict not in ("PASS", "OPEN"):
    problems.append(f"sign-off verdict {verdict}")
if failed:
    problems.append(f"project checks failed: {' '.join(failed)}")
if problems and not ignore:
    fail("; ".join(problems) + " (HANDOFF_IGNORE_VERDICT=1 builds the views anyway, for trials only)")
if problems:
    banner = "*" * 78
    print(f"{banner}\n* HANDOFF_IGNORE_VERDICT=1: {'; '.join(problems)}.\n"
          f"* The views are built for a trial and are NOT a release.\n{banner}", flush=True)

# write the layout's checksums and its sign-off
os.makedirs(os.path.dirname(args.out), exist_ok=True)
with open(args.out, "w") as file:
    file.write(f"Hand-off of {report.get('top')}\n\n")
    file.write(f"sign-off run      {os.path.dirname(args.report)}\n")
    file.write(f"signoff version   {report.get('version')}\n")
    file.write(f"verdict           {verdict}\n")
    file.write(f"release run       {'yes' if report.get('release') else 'no'}\n")
    file.write(f"GDS sha256        {hashes[args.gds]}\n")
    file.write(f"database sha256   {hashes[args.database]}\n")
    file.write(f"project checks    {', '.join(f'{name} {results[name]}' for name in HANDED_CHECKS)}\n")
    if problems:
        file.write(f"\nNOT A RELEASE: built with HANDOFF_IGNORE_VERDICT=1 despite {'; '.join(problems)}.\n")
step(f"wrote {args.out}")
