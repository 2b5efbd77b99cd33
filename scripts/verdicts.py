#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--checks", help="file holding the exit status of make checks")
parser.add_argument("folders", nargs="+")
arguments = parser.parse_args()

failed = False
for folder in arguments.folders:
    try:
        with open(f"{folder}/report.json") as file:
            report = json.load(file)
        name = report["name"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError):
        name = folder
        verdict = "ERROR (no readable report.json)"
    print(f"{name} ({folder}): SIGNOFF {verdict}")
    failed = failed or verdict not in ("PASS", "OPEN")

# project checks
if arguments.checks:
    try:
        with open(arguments.checks) as file:
            status = int(file.read().strip())
    except (OSError, ValueError):
        status = None
    if status == 0:
        print("project checks: PASS")
    else:
        print("project checks: FAIL" if status is not None else "project checks: ERROR (no status)")
        failed = True

sys.exit(1 if failed else 0)
