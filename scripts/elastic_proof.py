#!/usr/bin/env python3
"""Prove the elastic buffer equal, or not, to a copy with one change."""

import argparse
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
SOURCES = ["aldan_pkg.sv", "sync_cell.sv", "clock_gate.sv", "elastic_buffer.sv"]

# The kit's latch-based clock gate, as the proof reads it: the enable passes while
# the clock is low, and the output is the clock while the latched enable is high.
GATE_CELL = """
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
"""

INVERTED_SYNC = """
// sync_cell whose second stage loads the complement, with the same reset
module sync_cell_inverted (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      q <= 1'b0;
    end else begin
      first_stage <= d;
      q <= !first_stage;
    end
  end

endmodule
"""

# Each change is a list of (file, text, replacement), and every text must occur exactly once.
CHANGES = {
    # the survivor: u_overflow_sync.q inverted where it is read
    "overflow_sync_output": [
        ("elastic_buffer.sv", "    .q     (overflow_toggle_core)\n", "    .q     (overflow_q)\n"),
        ("elastic_buffer.sv", "  logic       overflow_toggle_core;\n",
         "  logic       overflow_toggle_core;\n  logic       overflow_q;\n\n"
         "  assign overflow_toggle_core = !overflow_q;\n"),
    ],
    # the survivor read as a register change: q loads the complement and keeps its reset
    "overflow_sync_register": [
        ("elastic_buffer.sv", "  sync_cell u_overflow_sync (", "  sync_cell_inverted u_overflow_sync ("),
        ("sync_cell.sv", "endmodule\n", "endmodule\n" + INVERTED_SYNC),
    ],
    # visible: the write side flags at 10 unread entries instead of 11
    "overflow_limit": [
        ("elastic_buffer.sv", "(unread_lane > 4'd10)", "(unread_lane > 4'd9)"),
    ],
    # visible: the acknowledgement synchronizer's output inverted where it is read
    "ack_sync_output": [
        ("elastic_buffer.sv", "    .q     (ack_core)\n", "    .q     (ack_q)\n"),
        ("elastic_buffer.sv", "  logic       ack_core;\n",
         "  logic       ack_core;\n  logic       ack_q;\n\n  assign ack_core = !ack_q;\n"),
    ],
}

VERDICTS = {
    "Networks are equivalent": "equivalent",
    "Networks are NOT EQUIVALENT": "different",
}


def prepare(work, name):
    shutil.rmtree(work, ignore_errors=True)
    for side in ("original", "changed"):
        (work / side).mkdir(parents=True)
        for source in SOURCES:
            shutil.copy(ROOT / "rtl" / source, work / side / source)
        (work / side / "gate_cell.sv").write_text(GATE_CELL)
    for file_name, text, replacement in CHANGES[name]:
        path = work / "changed" / file_name
        content = path.read_text()
        if content.count(text) != 1:
            raise RuntimeError(f"{name}: {text.strip()!r} occurs {content.count(text)} times in {file_name}")
        path.write_text(content.replace(text, replacement))
    shutil.copy(ROOT / "scripts" / "elastic_miter.ys", work / "elastic_miter.ys")


def prove(work):
    with open(work / "yosys.log", "w") as log:
        subprocess.run(["yosys", "-q", "-s", "elastic_miter.ys"], cwd=work, stdout=log,
                       stderr=subprocess.STDOUT, timeout=300, check=True)
    with open(work / "abc.log", "w") as log:
        subprocess.run(["yosys-abc", "-c", "read_aiger miter.aig; print_stats; dprove -v"], cwd=work,
                       stdout=log, stderr=subprocess.STDOUT, timeout=900, check=True)
    text = (work / "abc.log").read_text()
    for line, verdict in VERDICTS.items():
        if line in text:
            return verdict
    return "undecided"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for the copies and logs")
    parser.add_argument("jobs", nargs="+", help="CHANGE:equivalent or CHANGE:different")
    args = parser.parse_args()

    misses = 0
    for job in args.jobs:
        name, _, expected = job.partition(":")
        if name not in CHANGES or expected not in VERDICTS.values():
            print(f"elastic proof: no change {name!r} with verdict {expected!r}")
            misses += 1
            continue
        work = pathlib.Path(args.work).resolve() / name
        start = time.monotonic()
        try:
            prepare(work, name)
            verdict = prove(work)
        except (RuntimeError, OSError, subprocess.SubprocessError) as error:
            verdict = f"not run ({error})"
        seconds = time.monotonic() - start
        status = "pass" if verdict == expected else "FAIL"
        print(f"elastic proof {name}: {verdict}, expected {expected}, {seconds:.1f} s, {status}")
        if verdict != expected:
            misses += 1

    print(f"{len(args.jobs) - misses} passed, {misses} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
