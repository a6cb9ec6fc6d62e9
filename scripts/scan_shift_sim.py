#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a placed or routed netlist."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
CHAINS = 16

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
# An output port joined to an internal net: write_verilog gives it as an assign
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.MULTILINE)


def fail(message):
    print(f"scan shift: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_chains(path):
    chains = {}
    chain = None
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain":
            chain = int(fields[1])
            chains[chain] = {"clock": fields[2], "length": int(fields[3]), "flops": []}
        elif chain is None:
            fail(f"{path} lists a flop before its first chain")
        else:
            chains[chain]["flops"].append(plain(fields[0]))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} describes chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for chain, entry in chains.items():
        if entry["length"] != len(entry["flops"]):
            fail(f"chain {chain} claims {entry['length']} flops and lists {len(entry['flops'])}")
    return chains


def write_netlist(database, netlist):
    script = netlist.with_suffix(".tcl")
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not netlist.exists():
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail(f"could not write the netlist of {database}")


def trace_chains(text, chains):
    """The description must follow the netlist: scan_in, each QN to the next SI, scan_out."""

    def source(net):
        while net in drivers:
            net = drivers[net]
        return net

    flops = {}
    drivers = {}
    for cell, name, body in INSTANCE.findall(text):
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        if cell.startswith("SDFH"):
            flops[plain(name)] = pins
        if cell.startswith(("BUF", "HB")) and "A" in pins and "Y" in pins:
            drivers[pins["Y"]] = pins["A"]
    for port, net in ASSIGN.findall(text):
        drivers[plain(port)] = plain(net)
    scanned = set()
    for chain, entry in chains.items():
        order = entry["flops"]
        for flop in order:
            if flop not in flops:
                fail(f"chain {chain}: {flop} is no scan flop of the netlist")
            if flop in scanned:
                fail(f"chain {chain}: {flop} stands in two chains")
            scanned.add(flop)
        first = flops[order[0]].get("SI", "")
        if source(first) != f"scan_in[{chain}]":
            fail(f"chain {chain}: the first SI ({first}) is not fed from scan_in[{chain}]")
        for previous, flop in zip(order, order[1:]):
            if source(flops[flop].get("SI", "")) != flops[previous].get("QN"):
                fail(f"chain {chain}: {flop} does not follow {previous}")
        if source(f"scan_out[{chain}]") != flops[order[-1]].get("QN"):
            fail(f"chain {chain}: scan_out[{chain}] is not driven from {order[-1]}")
    unscanned = sorted(set(flops) - scanned)
    if unscanned:
        fail(f"{len(unscanned)} scan flops in no chain, such as {unscanned[0]}")
    return len(flops)


def simulation_netlist(text):
    """Cell names of the kit's models, which exist for one flavour only."""
    text = re.sub(r"\bSDFH(x\d)_ASAP7_75t_\w+", r"SDFH\1_delayed", text)
    return re.sub(r"\b(\w+)_ASAP7_75t_(SL|L|R)\b", r"\1_ASAP7_75t_R", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="netlist (.v) or database (.odb)")
    parser.add_argument("--chains", type=Path, required=True, help="chain description of the stitch step")
    parser.add_argument("--work", type=Path, default=PROJECT / "build/dft_sim")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    for path in (arguments.design, arguments.chains, CELL_MODELS):
        if not path.exists():
            fail(f"{path} does not exist")

    # netlist and chains
    chains = read_chains(arguments.chains)
    netlist = arguments.design.resolve()
    if netlist.suffix == ".odb":
        netlist = work / "design.v"
        write_netlist(arguments.design.resolve(), netlist)
    text = netlist.read_text()
    flop_count = trace_chains(text, chains)
    lengths = [chains[chain]["length"] for chain in range(CHAINS)]
    print(f"scan shift: {flop_count} scan flops, chain lengths {' '.join(map(str, lengths))}")

    # simulation
    (work / "netlist.v").write_text(simulation_netlist(text))
    (work / "lengths.hex").write_text("".join(f"{length:x}\n" for length in lengths))
    sources = [PROJECT / "tb/scan_shift_tb.sv", PROJECT / "tb/scan_flop_cells.sv", work / "netlist.v"]
    sources += sorted((PROJECT / "macros").glob("*.sv"))
    sources += sorted(CELL_MODELS.glob("asap7sc7p5t_*.v")) + [CELL_MODELS / "empty.v"]
    compile_log = work / "compile.log"
    with compile_log.open("w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(work / "scan.vvp")]
                                + [str(source) for source in sources], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the netlist did not compile, see {compile_log}")
    result = subprocess.run(["vvp", "-n", str(work / "scan.vvp"), f"+lengths={work / 'lengths.hex'}"],
                            capture_output=True, text=True)
    (work / "simulation.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("scan shift:")]
    print("\n".join(lines))
    if result.returncode != 0 or not lines or not lines[-1].startswith("scan shift: PASS"):
        sys.exit(1)


if __name__ == "__main__":
    main()
