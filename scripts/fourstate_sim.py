#!/usr/bin/env python3
"""Four-state Icarus simulation: no control output of gather_engine is X or Z after both resets."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        sys.exit(f"fourstate: FAIL, {command[0]} exited with {result.returncode}, see {log}")


def elaborate(rtl_dir, out):
    # Icarus cannot read some of the RTL's SystemVerilog, so Yosys elaborates it to plain Verilog first.
    # Only proc runs, so every register and mux keeps its X behaviour.
    design = json.loads((ROOT / "design.json").read_text())
    sources = [str(Path(rtl_dir) / Path(name).name) for name in design["files"]]
    models = sorted(str(path) for path in (ROOT / "macros").glob("*.sv")) + [str(ROOT / "sim" / "ICGx2_ASAP7_75t_L.sv")]
    netlist = out / "gather_engine_rtl.v"
    script = out / "elaborate.ys"
    script.write_text(
        f"read_verilog -sv -lib {' '.join(models)}\n"
        f"read_slang --top {design['top']} --compat vcs --ignore-timing --ignore-assertions {' '.join(sources)}\n"
        "proc\n"
        "opt_clean\n"
        f"write_verilog -noattr {netlist}\n"
    )
    run(["yosys", "-q", "-s", str(script)], out / "elaborate.log")
    return netlist


def cell_models(liberty, out):
    # The ICG has no Liberty function, so read_liberty leaves it out and sim/ supplies its model
    models = out / "cells.v"
    script = out / "cells.ys"
    script.write_text(
        f"read_liberty -ignore_miss_func -ignore_miss_dir {' '.join(str(Path(path).resolve()) for path in liberty)}\n"
        f"write_verilog -noattr {models}\n"
    )
    run(["yosys", "-q", "-s", str(script)], out / "cells.log")
    return [str(models)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="a synthesized or routed netlist; without it the RTL is elaborated")
    parser.add_argument("--cells", nargs="*", default=[],
                        help="Verilog models of the kit cells that the netlist uses, other than the clock gate")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files to build the cell models from")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL files that design.json names")
    parser.add_argument("--out", default=str(ROOT / "build" / "fourstate"))
    options = parser.parse_args()

    for tool in ("iverilog", "vvp", "yosys"):
        if shutil.which(tool) is None:
            sys.exit(f"fourstate: FAIL, {tool} is not on PATH")

    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if options.netlist:
        netlist = Path(options.netlist).resolve()
        if not netlist.is_file():
            sys.exit(f"fourstate: FAIL, no netlist at {netlist}")
    else:
        netlist = elaborate(options.rtl, out)

    cells = list(options.cells)
    if options.liberty:
        cells += cell_models(options.liberty, out)

    # The models and the netlist set no timescale, and Icarus would run them at its default of 1 s
    timescale = out / "timescale.v"
    timescale.write_text("`timescale 1ns / 1ps\n")

    sources = [str(timescale)] + sorted(str(path) for path in (ROOT / "macros").glob("*.sv"))
    sources += sorted(str(path) for path in (ROOT / "sim").glob("ICG*.sv"))
    sources += [*cells, str(netlist),
                str(ROOT / "tb" / "fourstate_tb.sv")]
    image = out / "fourstate.vvp"
    run(["iverilog", "-g2012", "-o", str(image), "-s", "fourstate_tb", *sources], out / "compile.log")

    log = out / "simulate.log"
    run(["vvp", "-n", str(image)], log)
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("FOURSTATE"):
            print(line)
    verdicts = [line for line in lines if line.startswith("FOURSTATE PASS") or line.startswith("FOURSTATE FAIL")]
    if not verdicts or verdicts[-1].startswith("FOURSTATE FAIL") or any("FOURSTATE FAIL" in line for line in lines):
        print(f"fourstate: FAIL, see {log}")
        return 1
    print("fourstate: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
