#!/usr/bin/env python3
"""Lists the compare points that an equivalence report found different, one name a line."""

import argparse
import json

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--report", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--suspects", required=True, help="cells that the check names as the likely cause")
args = parser.parse_args()

report = json.load(open(args.report))
if report.get("verdict") != "NOT-EQUIVALENT":
    raise SystemExit(f"differing: the report's verdict is {report.get('verdict')}, not a difference")
names = sorted({item["candidate"] for item in report["diagnosis"]["failing"]})
names += sorted({item["candidate"] for item in report["comparison"]["differences"]} - set(names))
if not names:
    raise SystemExit("differing: the report lists no failing point")
open(args.out, "w").write("\n".join(names) + "\n")
suspects = [item["cell"] for item in report["diagnosis"].get("suspects", [])]
open(args.suspects, "w").write("\n".join(suspects) + ("\n" if suspects else ""))
print(f"differing: {len(suspects)} suspect cells; {len(names)} points of {report['diagnosis']['failing_found']} found")
