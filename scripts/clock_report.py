#!/usr/bin/env python3
"""Clock insertion delay and skew of core_clk and apb_clk at the slow, typical and fast corners."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CLOCKS = ("core_clk", "apb_clk")
CORNERS = ("slow", "typical", "fast")

SINKS = re.compile(r"^sinks (\w+) (\d+) (\d+)$", re.MULTILINE)
LATENCY = re.compile(r"^Clock (\w+)\s*\nrise -> rise\s*\n.*?^\s*(-?[\d.]+)\s+(-?[\d.]+) latency\s*\n\s*(-?[\d.]+) skew",
                     re.MULTILINE | re.DOTALL)
PATH_SKEW = re.compile(r"^Clock (\w+)\s*\n(?:(?!^Clock ).)*?^\s*(-?[\d.]+)\s+setup skew", re.MULTILINE | re.DOTALL)
IDEAL_DELAY = re.compile(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay \(ideal\)", re.MULTILINE)
HOLD_SKEW = re.compile(r"^Clock (\w+)\s*\n(?:(?!^Clock ).)*?^\s*(-?[\d.]+)\s+hold skew", re.MULTILINE | re.DOTALL)


def fail(message):
    print(f"clock report: FAIL, {message}")
    sys.exit(1)


def run_corner(arguments, corner, work):
    report = work / f"clock_{corner}.rpt"
    report.unlink(missing_ok=True)
    environment = dict(os.environ, FLOW_HOME=FLOW_HOME, CLOCK_CORNER=corner, CLOCK_REPORT=str(report),
                       CLOCK_DATABASE=str(arguments.database.resolve()), CLOCK_SDC=str(arguments.sdc.resolve()))
    if arguments.spef:
        spef = arguments.spef[0] if len(arguments.spef) == 1 else arguments.spef[CORNERS.index(corner)]
        environment["CLOCK_SPEF"] = str(spef.resolve())
    log = work / f"clock_{corner}.log"
    with log.open("w") as output:
        result = subprocess.run(["taskset", "-c", arguments.cores, "openroad", "-no_init", "-exit", "-threads", "3",
                                 str(PROJECT / "scripts/clock_report.tcl")],
                                env=environment, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"OpenROAD stopped at the {corner} corner, see {log}")
    if not report.exists():
        fail(f"no report at the {corner} corner, see {log}")
    return report.read_text()


def parse(text, corner):
    tree = re.search(r"^tree (built|none)$", text, re.MULTILINE)
    sinks = {clock: (int(total), int(macros)) for clock, total, macros in SINKS.findall(text)}
    latency = {clock: (float(low), float(high), float(spread)) for clock, low, high, spread in LATENCY.findall(text)}
    setup_skew = {clock: float(skew) for clock, skew in PATH_SKEW.findall(text)}
    hold_skew = {clock: float(skew) for clock, skew in HOLD_SKEW.findall(text)}
    if not tree:
        fail(f"the {corner} report does not say whether a tree is built")
    for clock in CLOCKS:
        if sinks.get(clock, (0, 0))[0] == 0:
            fail(f"{clock} has no register or macro clock pins at the {corner} corner")
    if tree.group(1) == "none":
        ideal = [float(delay) for delay in IDEAL_DELAY.findall(text)]
        if len(ideal) < 2 * len(CLOCKS) or any(ideal) or "(propagated)" in text:
            fail(f"the {corner} paths do not show ideal clocks without latency")
        zero = {clock: (0.0, 0.0, 0.0) for clock in CLOCKS}
        return "none (ideal clocks)", sinks, zero, dict.fromkeys(CLOCKS, 0.0), dict.fromkeys(CLOCKS, 0.0)
    for clock in CLOCKS:
        if clock not in latency:
            fail(f"no insertion delay of {clock} in the {corner} report")
        if clock not in setup_skew or clock not in hold_skew:
            fail(f"no skew of {clock} in the {corner} report")
    return tree.group(1), sinks, latency, setup_skew, hold_skew


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", type=Path, help="database after clock tree synthesis")
    parser.add_argument("--sdc", type=Path, default=PROJECT / "constraints/func.sdc")
    parser.add_argument("--spef", type=Path, nargs="+", metavar="SPEF",
                        help="extracted parasitics, one file for every corner or one for each corner (slow, typical, fast); without them, estimated from placement")
    parser.add_argument("--work", type=Path, default=PROJECT / "build/dft_clock")
    parser.add_argument("--cores", default="12-14")
    arguments = parser.parse_args()
    if arguments.spef and len(arguments.spef) not in (1, len(CORNERS)):
        fail(f"--spef takes one file for every corner or one for each of {', '.join(CORNERS)}")

    for path in [arguments.database, arguments.sdc] + list(arguments.spef or []):
        if not path.exists():
            fail(f"{path} does not exist")
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    rows = []
    trees = set()
    for corner in CORNERS:
        tree, sinks, latency, setup_skew, hold_skew = parse(run_corner(arguments, corner, work), corner)
        trees.add(tree)
        for clock in CLOCKS:
            low, high, spread = latency[clock]
            rows.append((clock, corner, sinks[clock][0], sinks[clock][1], low, high, spread,
                         setup_skew[clock], hold_skew[clock]))

    lines = [f"clock tree: {' '.join(sorted(trees))}, database {arguments.database}",
             "| clock | corner | sinks | macro pins | insertion min (ps) | insertion max (ps) "
             "| spread (ps) | setup skew (ps) | hold skew (ps) |",
             "|---|---|---|---|---|---|---|---|---|"]
    for row in rows:
        lines.append("| {} | {} | {} | {} | {:.1f} | {:.1f} | {:.1f} | {:.1f} | {:.1f} |".format(*row))
    text = "\n".join(lines)
    print(text)
    (work / "clock_report.txt").write_text(text + "\n")


if __name__ == "__main__":
    main()
