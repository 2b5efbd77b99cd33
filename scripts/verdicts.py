#!/usr/bin/env python3
import json
import sys

failed = False
for folder in sys.argv[1:]:
    try:
        with open(f"{folder}/report.json") as file:
            report = json.load(file)
        name = report["name"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError):
        name = folder
        verdict = "ERROR (no readable report.json)"
    print(f"{name}: SIGNOFF {verdict}")
    failed = failed or verdict not in ("PASS", "OPEN")

sys.exit(1 if failed else 0)
