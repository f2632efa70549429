#!/usr/bin/env python3
"""Faults planted by hand in the DAC format and clip logic, against the bench chains of sign-off."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Every fault is a list of (file, anchor, replacement) edits, made in order on the
# copy. "HIT" in a replacement becomes "fault == N". An anchor may contain the
# text of an earlier edit, and must appear exactly once when its edit is made.
PLUSARG = """  int fault;

  initial begin
    if (!$value$plusargs("fault=%d", fault)) fault = 0;
  end

"""

SETUP = [
    ("dac_output.sv", "  // bits below the rounding bit cannot change round_6\n",
     PLUSARG + "  // bits below the rounding bit cannot change round_6\n"),
    ("register_port.sv", "  // register map\n", PLUSARG + "  // register map\n"),
]

FAULTS = [
    ("format ignored, always two's complement", [
        ("dac_output.sv", "assign format_flip = {dac_offset_binary, 13'd0};",
         "assign format_flip = (HIT) ? 14'd0 : {dac_offset_binary, 13'd0};"),
    ]),
    ("format applied to the later sample only", [
        ("dac_output.sv", "dac_data <= {sample[1] ^ format_flip, sample[0] ^ format_flip};",
         "dac_data <= {sample[1] ^ format_flip, sample[0] ^ ((HIT) ? 14'd0 : format_flip)};"),
    ]),
    ("DAC register reset to 0", [
        ("dac_output.sv", "dac_data <= {14'h2000, 14'h2000};",
         "dac_data <= (HIT) ? '0 : {14'h2000, 14'h2000};"),
    ]),
    ("disabled output 0 in offset binary", [
        ("dac_output.sv", "dac_data <= {format_flip, format_flip};",
         "dac_data <= (HIT) ? '0 : {format_flip, format_flip};"),
    ]),
    ("negative limit not flagged", [
        ("dac_output.sv", "        sample[s] = 14'h2000;\n        limited[s] = 1'b1;",
         "        sample[s] = 14'h2000;\n        limited[s] = !(HIT);"),
    ]),
    ("8191 flagged", [
        ("dac_output.sv", "        sample[s] = rounded[13:0];\n        limited[s] = 1'b0;",
         "        sample[s] = rounded[13:0];\n        limited[s] = (HIT) && rounded[13:0] == 14'h1FFF;"),
    ]),
    ("8192 not flagged", [
        ("dac_output.sv", "        sample[s] = 14'h1FFF;\n        limited[s] = 1'b1;",
         "        sample[s] = 14'h1FFF;\n        limited[s] = !((HIT) && rounded == 18'd8192);"),
    ]),
    ("clip flag set with dac_enable clear", [
        ("dac_output.sv", "dac_clip <= dac_enable & (limited[0] | limited[1]);",
         "dac_clip <= (dac_enable | (HIT)) & (limited[0] | limited[1]);"),
    ]),
    ("clip flag one cycle late", [
        ("dac_output.sv", "  // bits below the rounding bit cannot change round_6\n",
         "  logic clip_late;\n\n"
         "  always_ff @(posedge clk or negedge rst_n) begin\n"
         "    if (!rst_n) clip_late <= 1'b0;\n"
         "    else clip_late <= dac_enable & (limited[0] | limited[1]);\n"
         "  end\n\n"
         "  // bits below the rounding bit cannot change round_6\n"),
        ("dac_output.sv", "dac_clip <= (dac_enable |",
         "dac_clip <= (HIT) ? clip_late : (dac_enable |"),
    ]),
    ("STATUS.dac_clip not sticky", [
        ("register_port.sv", "dac_clip <= (dac_clip & !dac_clip_clear) | dac_clip_event;",
         "dac_clip <= (dac_clip & !dac_clip_clear & !(HIT)) | dac_clip_event;"),
    ]),
    ("STATUS_CLEAR bit 19 ignored", [
        ("register_port.sv", "command_address == ADDR_STATUS_CLEAR && command_data[19];",
         "command_address == ADDR_STATUS_CLEAR && command_data[19] && !(HIT);"),
    ]),
    ("clear wins over a set in the same cycle", [
        ("register_port.sv", "      dac_clip <= (dac_clip & !dac_clip_clear",
         "      dac_clip <= (HIT) ? (dac_clip | dac_clip_event) & !dac_clip_clear :\n"
         "        (dac_clip & !dac_clip_clear"),
    ]),
    ("CONTROL bit 13 reset to 0", [
        ("register_port.sv", "      dac_offset_binary <= 1'b1;",
         "      dac_offset_binary <= !(HIT);"),
    ]),
    ("CONTROL bit 13 always reads 1", [
        ("register_port.sv", "read_value[13:0] = {dac_offset_binary, dac_enable,",
         "read_value[13:0] = {dac_offset_binary | (HIT), dac_enable,"),
    ]),
    ("STATUS bit 19 read from the clip pulse", [
        ("register_port.sv", "read_value[19:0] = {dac_clip, restart_sticky,",
         "read_value[19:0] = {(HIT) ? dac_clip_event : dac_clip, restart_sticky,"),
    ]),
    ("ID of release 1.2", [
        ("register_port.sv", "ADDR_ID: read_value = aldan_pkg::BLOCK_ID;",
         "ADDR_ID: read_value = (HIT) ? 32'h414C_4401 : aldan_pkg::BLOCK_ID;"),
    ]),
]


class CampaignError(Exception):
    pass


def relative(path):
    return os.path.relpath(os.path.abspath(path), ROOT)


def replace_once(text, anchor, replacement, where):
    count = text.count(anchor)
    if count != 1:
        raise CampaignError(f"{where}: anchor found {count} times, expected once:\n{anchor}")
    return text.replace(anchor, replacement)


def plant(source, target):
    texts = {}
    for name in sorted(os.listdir(source)):
        with open(os.path.join(source, name)) as handle:
            texts[name] = handle.read()

    for name, anchor, replacement in SETUP:
        texts[name] = replace_once(texts[name], anchor, replacement, f"{name}, fault plusarg")
    for number, (change, edits) in enumerate(FAULTS, start=1):
        for name, anchor, replacement in edits:
            replacement = replacement.replace("HIT", f"fault == {number}")
            texts[name] = replace_once(texts[name], anchor, replacement, f"{name}, fault {number} ({change})")

    for number in range(1, len(FAULTS) + 1):
        if not any(re.search(rf"\bfault == {number}\)", text) for text in texts.values()):
            raise CampaignError(f"fault {number} is not in the copy")

    # Files are rewritten only where they change, so that make keeps an
    # up-to-date bench.
    os.makedirs(target, exist_ok=True)
    for name in os.listdir(target):
        if name not in texts:
            os.remove(os.path.join(target, name))
    for name, text in texts.items():
        path = os.path.join(target, name)
        if os.path.exists(path) and open(path).read() == text:
            continue
        with open(path, "w") as handle:
            handle.write(text)


def bench_chains(design):
    with open(os.path.join(ROOT, design)) as handle:
        plusargs = json.load(handle)["bench"]["plusargs"]
    chains = []
    for entry in plusargs:
        words = dict(word.lstrip("+").split("=", 1) for word in entry.split())
        if "then" in words:
            chains.append((words["test"], words["then"]))
    if not chains:
        raise CampaignError(f"{design} has no bench run with +then")
    return chains


def bench_folder(bench_rtl, bench_tb):
    # the folder that the bench-run target derives from BENCH_RTL and BENCH_TB
    folder = "build/bench_run/" + bench_rtl.replace("/", "_")
    if bench_tb != "tb":
        folder += "_" + bench_tb.replace("/", "_")
    return folder


def build(make, bench_rtl, bench_tb, threads, chain):
    folder = bench_folder(bench_rtl, bench_tb)
    binary = os.path.join(ROOT, folder, "obj", "bench")
    command = [*make.split(), "--no-print-directory", "bench-run", f"BENCH_RTL={bench_rtl}",
               f"BENCH_TB={bench_tb}", f"THREADS={threads}", f"RUN={chain[0]}", f"ARGS=+then={chain[1]}"]
    print(" ".join(command), flush=True)
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="", flush=True)

    sources = [os.path.join(ROOT, bench_rtl, name) for name in os.listdir(os.path.join(ROOT, bench_rtl))]
    sources += [os.path.join(ROOT, bench_tb, name) for name in ("aldan_tb_pkg.sv", "aldan_scp_tb.sv")]
    if not os.path.exists(binary) or os.path.getmtime(binary) < max(map(os.path.getmtime, sources)):
        raise CampaignError(f"the bench was not built, see {folder}/build.log")
    return binary, result.returncode == 0


def judge(text, returncode, chain):
    """'passes', 'fails' (the bench ran and reported a failure) or 'did not run'."""
    lines = text.splitlines()
    started = any(line.startswith(f"run {chain[0]} then {chain[1]},") for line in lines)
    verdicts = [line for line in lines if re.match(r"BENCH (PASS|FAIL)$", line)]
    simulator_errors = [line for line in lines if "%Error" in line]
    if returncode is None or returncode < 0 or not started:
        return "did not run"
    if returncode == 0 and verdicts and verdicts[-1] == "BENCH PASS" and "BENCH FAIL" not in verdicts \
            and not simulator_errors:
        return "passes"
    if "BENCH FAIL" in verdicts or simulator_errors:
        return "fails"
    return "did not run"


def failing_runs(text, chain):
    # Errors before the progress line of the second run belong to the first.
    runs = []
    current = chain[0]
    first_error = ""
    for line in text.splitlines():
        if re.search(rf"cycle -?\d+: run {re.escape(chain[1])}$", line):
            current = chain[1]
        elif line.startswith("ERROR") or "%Error" in line:
            first_error = first_error or line
            if current not in runs:
                runs.append(current)
    return runs, first_error


def run_one(binary, logs, fault, chain, timeout):
    log = os.path.join(logs, f"fault{fault}_{chain[0]}_{chain[1]}.log")
    command = [binary, f"+test={chain[0]}", f"+then={chain[1]}", f"+fault={fault}", "+period_ns=12.5"]
    try:
        with open(log, "w") as handle:
            returncode = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        returncode = None
    except OSError as error:
        with open(log, "a") as handle:
            handle.write(f"could not start: {error}\n")
        returncode = None
    text = open(log, errors="replace").read()
    verdict = judge(text, returncode, chain)
    runs, first_error = failing_runs(text, chain)
    return fault, chain, verdict, runs, first_error, relative(log)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default="rtl")
    parser.add_argument("--bench-tb", default="tb")
    parser.add_argument("--design", default="design.json", help="design file whose bench runs name the chains")
    parser.add_argument("--out", default="build/change_faults")
    parser.add_argument("--table", default=None, help="table file (default OUT/table.txt)")
    parser.add_argument("--make", default="make")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for one run")
    parser.add_argument("--plant-only", action="store_true")
    arguments = parser.parse_args()

    started = time.time()
    out = os.path.join(ROOT, arguments.out)
    copy = os.path.join(out, "rtl")
    logs = os.path.join(out, "logs")
    table_path = os.path.join(ROOT, arguments.table or os.path.join(arguments.out, "table.txt"))

    try:
        plant(os.path.join(ROOT, arguments.source), copy)
        print(f"{len(FAULTS)} faults planted in {relative(copy)}", flush=True)
        if arguments.plant_only:
            return 0
        chains = bench_chains(arguments.design)
        binary, reference_passes = build(arguments.make, relative(copy), arguments.bench_tb, arguments.threads,
                                         chains[0])
    except CampaignError as error:
        print(f"change-faults: {error}", file=sys.stderr)
        return 2
    built = time.time()

    shutil.rmtree(logs, ignore_errors=True)
    os.makedirs(logs)
    jobs = [(fault, chain) for fault in range(len(FAULTS) + 1) for chain in chains]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        futures = [pool.submit(run_one, binary, logs, fault, chain, arguments.timeout) for fault, chain in jobs]
        for future in concurrent.futures.as_completed(futures):
            fault, chain, verdict, runs, first_error, log = future.result()
            results[fault, chain] = (verdict, runs, first_error, log)
            print(f"fault {fault:2d}  {chain[0]} then {chain[1]}: {verdict}", flush=True)

    # table
    names = ["none"] + [change for change, _ in FAULTS]
    headers = ["Fault", "Change"] + [f"{first} then {second}" for first, second in chains] + ["Result"]
    rows = []
    survivors = []
    broken = []
    for fault, name in enumerate(names):
        cells = []
        caught = False
        clean = True
        for chain in chains:
            verdict, runs, _, log = results[fault, chain]
            if verdict == "passes":
                cells.append("passes")
            elif verdict == "fails":
                cells.append("fails in " + ", ".join(runs) if runs else "fails")
                caught = True
                clean = False
            else:
                cells.append("did not run")
                broken.append(log)
                clean = False
        if any(cell == "did not run" for cell in cells):
            result = "did not run"
        elif fault == 0:
            result = "reference" if clean else "REFERENCE FAILS"
        else:
            result = "caught" if caught else "SURVIVOR"
            if not caught:
                survivors.append(f"fault {fault} ({name})")
        rows.append([str(fault), name] + cells + [result])

    widths = [max(len(row[column]) for row in [headers] + rows) for column in range(len(headers))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [headers] + rows]
    lines.append("")
    lines.append(f"bench {relative(binary)}, built from {relative(copy)} and {arguments.bench_tb}")
    lines.append(f"make bench-run of {chains[0][0]} then {chains[0][1]} without +fault: "
                 + ("passes" if reference_passes else "fails"))
    lines.append(f"build {built - started:.0f} s, {len(jobs)} runs {time.time() - built:.0f} s on "
                 f"{arguments.threads} threads")
    lines.append("")
    lines.append("first error of each failing run")
    for fault, chain in jobs:
        verdict, _, first_error, log = results[fault, chain]
        if verdict != "passes":
            lines.append(f"  {fault:2d} {chain[0]} then {chain[1]}: {first_error or verdict} ({log})")
    table = "\n".join(lines) + "\n"
    with open(table_path, "w") as handle:
        handle.write(table)
    print()
    print(table, end="")
    print(f"table in {relative(table_path)}")

    status = 0
    if broken:
        print(f"change-faults: {len(broken)} runs did not run: " + ", ".join(broken), file=sys.stderr)
        status = 2
    if rows[0][-1] != "reference" or not reference_passes:
        print("change-faults: the RTL fails a run", file=sys.stderr)
        status = status or 1
    for survivor in survivors:
        print(f"change-faults: survivor: {survivor} passes every run", file=sys.stderr)
        status = status or 1
    return status


if __name__ == "__main__":
    sys.exit(main())
