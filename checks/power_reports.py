#!/usr/bin/env python3
# ============================================================================
# power_reports.py  Idle, partial and full load power reports
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys

LOADS = [("idle", "idle", 0.15), ("partial", "partial", 0.55), ("full", "workload", None)]
ANNOTATION_MIN = 95.0
GATING_TARGET = 95.0
SECTIONS = ["1 Layout", "2 Activity", "3 Standard-cell power", "4 Units", "5 SRAMs", "6 Against full load",
            "7 Clock gating"]
SOURCES = ["checks/power.mk", "checks/power_delays.tcl", "checks/power_measure.tcl", "checks/power_reports.py",
           "checks/power_clock_lead.sv", "checks/saif_pins.py", "checks/clock_gating.py", "tb/d2d_tb.sv",
           "constraints/d2d.sdc", "flow/settings.tcl", "flow/views_layout.tcl", "tests/cases"]

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--database", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--delays", choices=["layout", "none"], required=True)
parser.add_argument("--period", type=float, default=6.25)
arguments = parser.parse_args()

problems = []


class Missing(Exception):
    pass


def text_of(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Missing(f"{path} missing or empty")
    with open(path) as handle:
        return handle.read()


def milliwatts(watts):
    return round(1000.0 * watts, 6) + 0.0


def percent(part, whole):
    return round(100.0 * part / whole, 3) + 0.0


# ----------------------------------------------------------------------------
# Inputs of one case
# ----------------------------------------------------------------------------
def read_figures(case):
    figures = {"groups": {}, "units": {}, "srams": {}}
    for line in text_of(f"{arguments.folder}/{case}.figures").splitlines():
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "group":
            figures["groups"][words[1]] = [float(value) for value in words[2:6]]
        elif key == "unit":
            figures["units"][words[1]] = [float(value) for value in words[2:6]]
        elif key == "sram":
            figures["srams"][words[1]] = [float(value) for value in words[2:6]]
        elif key == "pins":
            figures["pins"] = (int(words[1]), int(words[2]))
        else:
            figures[key] = " ".join(words[1:])

    absent = [name for name in ("case", "spef", "saif", "pins") if name not in figures]
    absent += [f"group {name}" for name in ("total", "register", "combinational", "clock", "macro", "pad")
               if name not in figures["groups"]]
    if not figures["units"]:
        absent.append("units")
    if not figures["srams"]:
        absent.append("SRAMs")
    if absent:
        raise Missing(f"{case}.figures lacks {', '.join(absent)}")
    if figures["case"] != case:
        raise Missing(f"{case}.figures holds case {figures['case']}")

    annotated, pins = figures["pins"]
    figures["annotation"] = 100.0 * annotated / pins if pins else 0.0
    if figures["annotation"] < ANNOTATION_MIN:
        raise Missing(f"{case}: {figures['annotation']:.1f}% of pins annotated, at least {ANNOTATION_MIN:.0f}% needed")

    total = figures["groups"]["total"][3]
    parts = sum(values[3] for values in figures["units"].values()) + sum(
        values[3] for values in figures["srams"].values())
    if total <= 0.0 or abs(parts - total) > 0.005 * total:
        raise Missing(f"{case}: units and SRAMs add up to {milliwatts(parts):.3f} mW of "
                      f"{milliwatts(total):.3f} mW")
    return figures


def read_simulation(case):
    log = text_of(f"{arguments.folder}/activity/{case}.log")
    match = re.search(rf"^case {re.escape(case)}: (\d+) cycles", log, re.M)
    if not match:
        raise Missing(f"{case}: simulation log has no cycle count")
    if not re.search(r"^BENCH PASS", log, re.M):
        raise Missing(f"{case}: the testbench did not pass on the netlist")
    simulation = {"cycles": int(match.group(1))}
    if arguments.delays == "layout":
        delays = {}
        for line in text_of(f"{arguments.folder}/activity/{case}.delays").splitlines():
            words = line.split()
            delays[words[0]] = [int(value) for value in words[1:]]
        absent = [name for name in ("sdf_cells", "sdf_paths", "sdf_wires", "sdf_errors", "timing_violations")
                  if name not in delays]
        if absent:
            raise Missing(f"{case}: delay annotation lacks {', '.join(absent)}")
        matched, cells = delays["sdf_cells"]
        if delays["sdf_errors"][0] or matched < cells:
            raise Missing(f"{case}: SDF {matched} of {cells} cells matched, {delays['sdf_errors'][0]} errors")
        simulation["delays"] = delays
    return simulation


def read_gating():
    text = text_of(f"{arguments.folder}/gating.txt")
    match = re.search(r"^(PASS|FAIL) check-gating: ([0-9.]+)% of (\d+) flip-flops behind a clock gate \((\d+) gated\)",
                      text, re.M)
    if not match:
        raise Missing("gating.txt has no gating figure")
    return float(match.group(2)), int(match.group(3)), int(match.group(4))


def read_latency():
    return float(text_of(f"{arguments.folder}/clock_latency.txt").split()[0])


# ----------------------------------------------------------------------------
# Provenance
# ----------------------------------------------------------------------------
def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def provenance():
    commit = git("rev-parse", "--short", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--", *SOURCES).splitlines()]
    digest = hashlib.md5()
    with open(arguments.database, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return commit, changed, digest.hexdigest()


# ----------------------------------------------------------------------------
# One report
# ----------------------------------------------------------------------------
def cell_split(figures):
    groups = figures["groups"]
    split = [("clock network", sum(groups["clock"][0:2])),
             ("registers", sum(groups["register"][0:2])),
             ("combinational", sum(groups["combinational"][0:2])),
             ("leakage", sum(groups[name][2] for name in ("clock", "register", "combinational")))]
    return split, sum(value for _, value in split)


def write_report(load, case, limit, figures, simulation, full_cells, gating, latency, origin):
    commit, changed, digest = origin
    split, cells = cell_split(figures)
    macro = figures["groups"]["macro"][3]
    annotated, pins = figures["pins"]
    lines = []

    def add(text=""):
        lines.append(text)

    def title(text):
        add()
        add(text)
        add("-" * len(text))

    heading = f"Power at {load} load (bench case {case})"
    add(heading)
    add("=" * len(heading))

    title(SECTIONS[0])
    add(f"database         {arguments.database} (md5 {digest})")
    add(f"scripts          commit {commit}" + (f", with local changes in {', '.join(changed)}" if changed else ""))
    add(f"corner           {arguments.corner} (typical Liberty of the cells and the SRAMs)")
    add(f"parasitics       {arguments.spef} (extraction of the final layout)")
    add(f"layout DEF       {figures['def']}")

    title(SECTIONS[1])
    period = arguments.period
    add(f"source           simulation of the final netlist, testbench case {case}, "
        f"{simulation['cycles']} cycles at {period:.2f} ns, testbench passed")
    if arguments.delays == "layout":
        delays = simulation["delays"]
        add(f"delays           SDF of the final layout at {arguments.corner}, register clock latency "
            f"{latency:.3f} ns")
        add(f"SDF annotation   {delays['sdf_cells'][0]} of {delays['sdf_cells'][1]} cells, "
            f"{delays['sdf_paths'][1]} of {delays['sdf_paths'][0]} cell arcs, "
            f"{delays['sdf_wires'][1]} of {delays['sdf_wires'][0]} wire delays")
        add(f"timing checks    {delays['timing_violations'][0]} violations, reported only")
        add("glitches         counted, through the cell and wire delays")
    else:
        add("delays           none, every cell switches at zero delay")
        add("glitches         left out: glitch power is not in these figures")
    add(f"activity file    {figures['saif']} (scope {figures['scope']})")
    add(f"annotated pins   {annotated} of {pins} ({figures['annotation']:.1f}%)")

    title(SECTIONS[2])
    add("Standard-cell power is the block total less the SRAMs.")
    add()
    add(f"{'part':24s} {'mW':>10s} {'share':>8s}")
    for name, value in split:
        add(f"{name:24s} {milliwatts(value):10.3f} {percent(value, cells):7.1f}%")
    add(f"{'standard cells':24s} {milliwatts(cells):10.3f} {100.0:7.1f}%")
    add(f"{'SRAMs':24s} {milliwatts(macro):10.3f}")
    add(f"{'block total':24s} {milliwatts(figures['groups']['total'][3]):10.3f}")

    title(SECTIONS[3])
    add("Each unit holds the cells named after it. The clock tree holds the tree's buffers and")
    add("inverters, layout_buffers the repair and port buffers of the layout flow.")
    add()
    add(f"{'unit':24s} {'mW':>10s} {'share':>8s}")
    for unit, values in sorted(figures["units"].items(), key=lambda item: -item[1][3]):
        add(f"{unit:24s} {milliwatts(values[3]):10.3f} {percent(values[3], cells):7.1f}%")

    title(SECTIONS[4])
    srams = figures["srams"]
    add(f"{len(srams)} SRAMs take {milliwatts(macro):.3f} mW, "
        f"{milliwatts(sum(values[2] for values in srams.values())):.3f} mW of it leakage.")
    add()
    add(f"{'instance':68s} {'mW':>10s}")
    for name, values in sorted(srams.items()):
        add(f"{name:68s} {milliwatts(values[3]):10.3f}")

    title(SECTIONS[5])
    verdicts = []
    if limit is None:
        add(f"full load is the reference: {milliwatts(cells):.3f} mW of standard-cell power")
    else:
        ratio = cells / full_cells
        verdict = "PASS" if ratio <= limit else "FAIL"
        verdicts.append(verdict)
        add(f"{verdict} {load} load {100.0 * ratio:.1f}% of full load ({milliwatts(cells):.3f} of "
            f"{milliwatts(full_cells):.3f} mW standard-cell power), limit {100.0 * limit:.0f}%")

    title(SECTIONS[6])
    share, flops, gated = gating
    verdict = "PASS" if share >= GATING_TARGET else "FAIL"
    add(f"{verdict} {share:.2f}% of {flops} flip-flops behind a clock gate ({gated} gated), "
        f"target at least {GATING_TARGET:.0f}%")

    path = f"{arguments.folder}/power_{load}.rpt"
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path, verdicts


def check_sections(path):
    text = text_of(path)
    absent = [section for section in SECTIONS if f"\n{section}\n" not in text]
    if absent:
        raise Missing(f"{path} lacks {', '.join(absent)}")


# ----------------------------------------------------------------------------
# All loads
# ----------------------------------------------------------------------------
try:
    figures = {case: read_figures(case) for _, case, _ in LOADS}
    simulations = {case: read_simulation(case) for _, case, _ in LOADS}
    gating = read_gating()
    latency = read_latency() if arguments.delays == "layout" else 0.0
    origin = provenance()
except (Missing, OSError, ValueError, IndexError, subprocess.CalledProcessError) as error:
    print(f"FAIL power: {error}")
    sys.exit(1)

full_cells = cell_split(figures["workload"])[1]
failed = []
for load, case, limit in LOADS:
    path, verdicts = write_report(load, case, limit, figures[case], simulations[case], full_cells, gating,
                                  latency, origin)
    try:
        check_sections(path)
    except Missing as error:
        print(f"FAIL power: {error}")
        sys.exit(1)
    split, cells = cell_split(figures[case])
    summary = f"{load:8s} {milliwatts(cells):9.3f} mW standard cells"
    if limit is not None:
        summary += f", {100.0 * cells / full_cells:5.1f}% of full load (limit {100.0 * limit:.0f}%)"
    print(f"{summary}   {path}")
    failed += [f"{load} load" for verdict in verdicts if verdict == "FAIL"]

if gating[0] < GATING_TARGET:
    failed.append("clock gating")
if failed:
    print(f"FAIL power: {', '.join(failed)} beyond the limit")
    sys.exit(1)
print(f"PASS power: idle and partial load within their limits, {gating[0]:.2f}% of flip-flops gated")
