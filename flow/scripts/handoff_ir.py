#!/usr/bin/env python3
# Juazeiro-PSD IR reports of the functional and shift modes

import argparse
import csv
import heapq
import json
import os
import re
import sys

PLACES = 10


def fail(message):
    print(f"HANDOFF FAIL: {message}", flush=True)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    with open(path) as file:
        return file.read()


def find(pattern, text, source):
    match = re.search(pattern, text, re.M)
    if match is None:
        fail(f"no line matching '{pattern}' in {source}")
    return match.groups() if len(match.groups()) > 1 else match.group(1)


# list the worst places of a rail, the cell pins furthest from its supply voltage
# Filler cells sit on the rails beside the cells and would fill the list, so they are left out.
def worst_places(path, supply):
    read(path)
    with open(path, newline="") as file:
        rows = csv.DictReader(file)
        if rows.fieldnames is None or "Voltage" not in rows.fieldnames:
            fail(f"{path} has no Voltage column")
        cells = (row for row in rows if not row["Instance"].startswith("FILLER_"))
        places = heapq.nlargest(PLACES, cells, key=lambda row: abs(supply - float(row["Voltage"])))
    if not places:
        fail(f"{path} holds no cell pin")
    lines = [f"  {'instance':<52} {'pin':<5} {'layer':<7} {'x um':>9} {'y um':>9} {'drop mV':>8}"]
    for row in places:
        lines.append(f"  {row['Instance']:<52} {row['Terminal']:<5} {row['Layer']:<7} "
                     f"{float(row['X location']):9.1f} {float(row['Y location']):9.1f} "
                     f"{abs(supply - float(row['Voltage'])) * 1000:8.2f}")
    return lines


parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="sign-off run folder")
parser.add_argument("--checks", required=True, help="project checks folder")
parser.add_argument("--out", required=True, help="folder of the reports")
args = parser.parse_args()

# report the functional mode from sign-off's power and ir groups
report_path = f"{args.signoff}/report.json"
report = json.loads(read(report_path))
checks = report.get("checks", {})
if "power" not in checks or "ir" not in checks:
    fail(f"{report_path} has no power or ir group")
power_items = {item["name"]: item["text"] for item in checks["power"]["items"]}
if "total" not in power_items:
    fail(f"{report_path} has no total power item")
figures = report.get("figures", {})
lines = [f"Static IR drop of {report.get('top')}, functional mode",
         "",
         f"Sign-off run {args.signoff}",
         f"signoff {report.get('version')}, verdict {report.get('verdict')}",
         "Drop from the ir group (static, each core rail), power from the power group:",
         f"{power_items['total']}.",
         "",
         "Power (mW)"]
for name in ("power", "internal_power", "switching_power", "leakage_power", "clock_power", "sequential_power",
             "combinational_power", "macro_power", "pad_power"):
    key = f"{name}_mw"
    if key not in figures:
        fail(f"{report_path} has no figure {key}")
    lines.append(f"  {name.replace('_', ' '):<22} {figures[key]:9.3f}")

lines += ["", "Drop per rail",
          f"  {'rail':<5} {'core power mW':>13} {'worst mV':>9} {'average mV':>11} {'worst %':>8} {'limit %':>8}  worst place"]
rails = {}
for rail in ("VDD", "VSS"):
    log_path = f"{args.signoff}/ir/{rail}.log"
    log = read(log_path)
    total = float(find(r"^Total power\s*:\s*(\S+) W", log, log_path))
    supply = float(find(r"^Supply voltage\s*:\s*(\S+) V", log, log_path))
    worst = float(find(r"^Worstcase IR drop\s*:\s*(\S+) V", log, log_path))
    average = float(find(r"^Average IR drop\s*:\s*(\S+) V", log, log_path))
    item = next((item["text"] for item in checks["ir"]["items"] if item["name"] == f"drop/{rail}"), None)
    if item is None:
        fail(f"{report_path} has no ir item drop/{rail}")
    percent, limit, place = find(r"^([\d.]+) % \(at most ([\d.]+)\), [\d.]+ mV at (.*)$", item, f"ir item drop/{rail}")
    rails[rail] = supply
    lines.append(f"  {rail:<5} {total * 1000:13.2f} {worst * 1000:9.2f} {average * 1000:11.2f} "
                 f"{float(percent):8.3f} {float(limit):8.2f}  {place}")
for rail, supply in rails.items():
    lines += ["", f"Worst places on {rail}"] + worst_places(f"{args.signoff}/ir/{rail}.voltage.csv", supply)
lines += ["", "Notes of the ir group"] + [f"  {note}" for note in checks["ir"].get("notes", [])]
with open(f"{args.out}/ir_func.rpt", "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"Handoff: wrote {args.out}/ir_func.rpt", flush=True)

# report the shift mode from the project's shift IR check
log_path = f"{args.checks}/shift_ir.log"
log = read(log_path)
verdict = find(r"^(PASS|FAIL) shift_ir:", log, log_path)
power = float(find(r"shift power ([\d.]+) mW", log, log_path))
core_power = float(find(r"\(([\d.]+) mW without the pads\)", log, log_path))
limit = float(find(r"\(limit ([\d.]+)%\)", log, log_path))
lines = [f"Static IR drop of {report.get('top')}, shift mode",
         "",
         f"Project check shift_ir, {log_path}",
         "Every scan flop toggles each test clock cycle at 20 MHz, static drop of each core rail",
         f"fed at its six supply pads. Verdict {verdict}.",
         "",
         "Power (mW)",
         f"  {'total':<22} {power:9.3f}",
         f"  {'without the pads':<22} {core_power:9.3f}",
         "",
         "Drop per rail",
         f"  {'rail':<5} {'worst mV':>9} {'worst %':>8} {'limit %':>8}  worst place"]
places = []
for rail in ("VDD", "VSS"):
    drop, percent, supply, place = find(rf"{rail}: worst static drop ([\d.]+) mV, ([\d.]+)% of ([\d.]+) V, at (.*)$",
                                        log, log_path)
    lines.append(f"  {rail:<5} {float(drop):9.2f} {float(percent):8.2f} {limit:8.2f}  {place}")
    level = float(supply) if rail == "VDD" else 0.0
    places += ["", f"Worst places on {rail}"] + worst_places(f"{args.checks}/shift_ir/{rail}.voltage.csv", level)
lines += places + ["", "Log of the check"] + [f"  {line}" for line in log.splitlines()]
with open(f"{args.out}/ir_shift.rpt", "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"Handoff: wrote {args.out}/ir_shift.rpt", flush=True)
