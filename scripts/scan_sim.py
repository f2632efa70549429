#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist through every chain."""

import argparse
import json
import math
import os
import re
import shutil
import subprocess
import time
from pathlib import Path

CHAINS = 8
TESTBENCH = Path(__file__).resolve().parent.parent / "tb" / "scan_shift_tb.sv"
TOP = "scan_shift_tb"
SRAM_MACROS = [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
]
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(")


def plain(name):
    return name.replace("\\", "")


def read_instances(netlist):
    cells = {}
    for master, name, pins in INSTANCE.findall(Path(netlist).read_text()):
        cells[plain(name)] = (master, set(PIN.findall(pins)))
    return cells


def next_edge(time_point, parity):
    edge = math.floor(time_point) + 1
    if edge % 2 != parity:
        edge += 1
    return edge


def chain_delay(chain, cells):
    """Cycles from scan_in to scan_out, walked edge by edge.

    Time runs in half periods, with rising edges at even and falling edges at
    odd numbers. The bit is driven a quarter period after a rising edge, and
    scan_out is strobed just before the next rising edge."""
    time_point = 0.5
    for element in chain["elements"]:
        if "cell" in element:
            name = plain(element["cell"])
            if name not in cells:
                raise SystemExit(f"scan: chain element {name} is not in the netlist")
            master, pins = cells[name]
            if "CLK_N" in pins:
                time_point = next_edge(time_point, 1)
            elif "CLK" in pins:
                time_point = next_edge(time_point, 0)
            else:
                raise SystemExit(f"scan: {name} ({master}) has no clock pin")
        else:
            name = plain(element["lockup"])
            if name not in cells:
                raise SystemExit(f"scan: lock-up latch {name} is not in the netlist")
            master = cells[name][0]

            # A latch passes a bit that arrives while it is open and holds one
            # that arrives as it closes until it opens again.
            if re.match(r"sky130_fd_sc_hd__dlxtn_\d+$", master):
                open_parity = 1
            elif re.match(r"sky130_fd_sc_hd__dlxtp_\d+$", master):
                open_parity = 0
            else:
                raise SystemExit(f"scan: lock-up {name} is a {master}, not a latch")
            if math.floor(time_point) % 2 != open_parity:
                time_point = next_edge(time_point, open_parity)
    return math.floor(time_point / 2)


def describe_chains(chain_file, netlist):
    description = json.loads(Path(chain_file).read_text())
    cells = read_instances(netlist)
    chains = {}
    for chain in description["chains"]:
        index = int(re.fullmatch(r"scan_in\[(\d+)\]", chain["scan_in"]).group(1))
        if chain["scan_out"] != f"scan_out[{index}]" or index in chains:
            raise SystemExit(f"scan: chain {chain['scan_in']} is described wrongly or twice")
        flops = sum(1 for element in chain["elements"] if "cell" in element)
        if flops != chain["length"]:
            raise SystemExit(f"scan: chain {index} lists {flops} flops but gives length {chain['length']}")
        lockups = len(chain["elements"]) - flops
        chains[index] = (flops, lockups, chain_delay(chain, cells))
    if sorted(chains) != list(range(CHAINS)):
        raise SystemExit(f"scan: {chain_file} describes chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    # Every scan flop is on a chain, the tied-off spare flops (spare_*) aside. A
    # plain flop may be too, behind a scan multiplexer of its own, where a change
    # put a set flop in a scan flop's place.
    scan_flops = {name for name, (master, pins) in cells.items() if "SCD" in pins and not name.startswith("spare_")}
    described = {plain(element["cell"]) for chain in description["chains"] for element in chain["elements"]
                 if "cell" in element}
    missing = sorted(scan_flops - described)
    if missing:
        raise SystemExit(f"scan: {len(missing)} scan flops of the netlist are on no chain, such as {missing[0]}")
    return chains


def model_files(simulator, build):
    kit = Path(os.environ["PDK_ROOT"]) / "sky130A" / "libs.ref"
    cells = kit / "sky130_fd_sc_hd" / "verilog"
    files = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
    files += [kit / "sky130_sram_macros" / "verilog" / f"{macro}.v" for macro in SRAM_MACROS]
    for path in files:
        if not path.is_file():
            raise SystemExit(f"scan: no model {path}")
    if simulator != "icarus":
        return [str(path) for path in files]

    # Icarus cannot bind the SRAM array in the models' $display calls, which
    # come before its declaration, so it reads copies with the array declared first.
    copies = []
    for path in files[2:]:
        text = path.read_text()
        array = re.search(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.M)
        header = re.search(r"^\s*output \[DATA_WIDTH-1:0\] dout1;\n", text, re.M)
        if not array or not header:
            raise SystemExit(f"scan: {path} no longer has the layout this copy expects")
        text = text.replace(array.group(0), "")
        text = text.replace(header.group(0), header.group(0) + array.group(0))
        copy = build / path.name
        copy.write_text(text)
        copies.append(copy)
    return [str(path) for path in files[:2] + copies]


def build_commands(simulator, sources, build, threads, seed):
    defines = ["-DFUNCTIONAL", "-DUNIT_DELAY="]
    if simulator == "verilator":
        objects = build / "obj"
        build_command = [
            "verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
            "--x-initial", "unique", "--x-assign", "unique",
            "-Wno-fatal", "-Wno-lint", "-Wno-style",
            "-j", str(threads), "-CFLAGS", "-O0", *defines,
            "--top-module", TOP, "--Mdir", str(objects), "-o", TOP, *sources,
        ]
        run_command = [str(objects / TOP), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    else:
        image = build / f"{TOP}.vvp"
        build_command = ["iverilog", "-g2012", *defines, "-s", TOP, "-o", str(image), *sources]
        run_command = ["vvp", "-n", str(image)]
    return build_command, run_command


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    start = time.monotonic()
    for path in (arguments.netlist, arguments.chains, TESTBENCH):
        if not Path(path).is_file():
            raise SystemExit(f"scan: no file {path}")

    # The layout can be rebuilt while we run, so we work on copies.
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    netlist = build / "netlist.v"
    chain_file = build / "scan_chains.json"
    shutil.copyfile(arguments.netlist, netlist)
    shutil.copyfile(arguments.chains, chain_file)

    chains = describe_chains(chain_file, netlist)

    sources = model_files(arguments.simulator, build) + [str(netlist), str(TESTBENCH)]
    build_command, run_command = build_commands(arguments.simulator, sources, build, arguments.threads, arguments.seed)

    status = run(build_command, build / "build.log", arguments.timeout)
    if status != 0:
        print("\n".join(Path(build / "build.log").read_text(errors="replace").splitlines()[-20:]))
        raise SystemExit(f"scan: {arguments.simulator} build failed ({'time-out' if status is None else f'exit {status}'})")
    built = time.monotonic()

    plusargs = [f"+seed={arguments.seed}"]
    for index in range(CHAINS):
        flops, lockups, delay = chains[index]
        plusargs += [f"+delay{index}={delay}", f"+flops{index}={flops}", f"+lockups{index}={lockups}"]
    status = run(run_command + plusargs, build / "sim.log", arguments.timeout)
    lines = Path(build / "sim.log").read_text(errors="replace").splitlines()
    report = [line for line in lines if re.match(r"(chain \d|scan:|SCAN )", line)]
    print("\n".join(report))
    finished = time.monotonic()
    print(f"scan: build {built - start:.0f} s, simulation {finished - built:.0f} s, {arguments.simulator}")

    if status is None:
        raise SystemExit("scan: simulation timed out")
    if status != 0 or not report or report[-1] != "SCAN PASS":
        print("\n".join([line for line in lines if re.search(r"error|fatal", line, re.I)][:5]))
        raise SystemExit(f"scan: simulation failed (exit {status})")


if __name__ == "__main__":
    main()
