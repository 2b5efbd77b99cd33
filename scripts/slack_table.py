#!/usr/bin/env python3
import json
import re
import sys

# slack per mode and corner in ps
report = json.load(open(sys.argv[1]))
rows = {}
for item in report["checks"]["slack"]["items"]:
    kind, mode, corner = item["name"].split("/")
    match = re.match(r"(-?[0-9.e-]+) ns", item["text"])
    if not match:
        continue
    value = float(match.group(1)) * 1000
    total = re.search(r"by ([0-9.e-]+) ns in all", item["text"])
    row = rows.setdefault((mode, corner), {})
    row[kind] = value
    row[kind + "_tns"] = -float(total.group(1)) * 1000 if total else 0.0
print(f"{report['name']}: {report['verdict']}")
print("| mode | corner | setup WNS | setup TNS | hold WNS | hold TNS | output setup | output hold |")
print("|---|---|---|---|---|---|---|---|")
for (mode, corner), row in rows.items():
    cells = [f"{row[key]:.1f}" if key in row else "" for key in
             ("setup", "setup_tns", "hold", "hold_tns", "output_setup", "output_hold")]
    print(f"| {mode} | {corner} | " + " | ".join(cells) + " |")
