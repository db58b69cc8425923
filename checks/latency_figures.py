#!/usr/bin/env python3
# ============================================================================
# latency_figures.py  Worst latencies printed by the benches
# ============================================================================

import re
import sys

FIT_LIMIT = 450

folder = sys.argv[1]
cases = sys.argv[2:]
failures = []
worst_slack = None

record_pattern = re.compile(r'^latency: (\d+) records, worst (\d+) cycles from test pixel .*least slack (-?\d+)')
for case in cases:
    try:
        lines = open(f"{folder}/{case}.log").read().splitlines()
    except OSError:
        failures.append(f"{case}: no log")
        continue
    figures = [record_pattern.match(line) for line in lines]
    figures = [match for match in figures if match]
    if not figures:
        failures.append(f"{case}: no latency figure")
        continue
    records, worst, slack = (int(value) for value in figures[-1].groups())
    passed = "BENCH PASS" in lines
    print(f"{case:12s} {records:6d} records  worst {worst:5d} cycles from test pixel  least slack {slack:3d}  "
          f"{'bench pass' if passed else 'bench FAIL'}")
    if not passed or slack < 0 or records == 0:
        failures.append(f"{case}: slack {slack}, bench {'passes' if passed else 'fails'}")
    worst_slack = slack if worst_slack is None else min(worst_slack, slack)

fit = None
try:
    text = open(f"{folder}/peak_fitter.log").read()
    match = re.search(r'^FIGURE fit_complete_cycles (\d+)', text, re.M)
    if match:
        fit = int(match.group(1))
        print(f"{'peak fitter':12s} worst {fit} cycles from the last accumulation, bound {FIT_LIMIT}  "
              f"{'unit pass' if 'UNIT PASS' in text else 'unit FAIL'}")
        if fit > FIT_LIMIT or "UNIT PASS" not in text:
            failures.append(f"peak fitter: {fit} cycles")
    else:
        failures.append("peak fitter: no fit figure")
except OSError:
    failures.append("peak fitter: no log")

for failure in failures:
    print(f"missing or over: {failure}")
if failures:
    print(f"FAIL check-latency: {len(failures)} of {len(cases) + 1} figures missing or over their bound")
    sys.exit(1)
print(f"PASS check-latency: records within three lines plus 20 cycles (least slack {worst_slack}), "
      f"fits within {fit} of {FIT_LIMIT} cycles")
