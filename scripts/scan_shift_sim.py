#!/usr/bin/env python3
# Scan shift through every chain of a gate netlist, in Verilator

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The kit's Verilog flops take their clock and data through the delayed nets
# of $setuphold, which Verilator leaves undriven, so nothing would shift.
# The cell models are therefore written from the Liberty functions.
CELL_LIBERTY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_VERILOG = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_FILES = ["RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

CLOCKS = ("clk", "apb_clk")
HELD_HIGH = ("rst_n", "apb_rst_n", "scan_en", "test_mode")
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
HALF_PERIOD_NS = 20

# The pattern opens with a single 1 among zeros and goes on with random bits.
MARKER_ZEROS = 16
RANDOM_BITS = 224

# read_liberty leaves out the clock gate, which has a statetable.
CLOCK_GATE_MODEL = """\
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def run(command, log, **options):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, **options)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            chains.append({"index": int(words[1]), "in": words[2], "out": words[3], "length": int(words[4]), "flops": []})
        elif words:
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain dump is inconsistent for chain {chain['index']}")
    return chains


def read_report(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"chain (\d+) clock (\S+) length (\d+)", line)
        if found:
            lengths[int(found.group(1))] = int(found.group(3))
    if not lengths:
        fail(f"no chains found in {path}")
    return lengths


def read_netlist(path):
    text = Path(path).read_text(errors="replace")
    header = re.search(r"^module\s+(\S+)\s*\(", text, re.M)
    if not header:
        fail(f"no module in {path}")
    ports = {}
    for direction, msb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", text, re.M):
        ports[name] = (direction, int(msb) + 1 if msb else 1)
    flops = set()
    for name in re.findall(r"^\s*sg13g2_sdf\w+\s+(\\\S+|\S+)\s*\(", text, re.M):
        flops.add(name.lstrip("\\"))
    return header.group(1), ports, flops


def testbench(top, ports, cycles, pattern_file, output_file):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name in CLOCKS:
            lines.append(f"  logic {name} = 1'b0;")
            lines.append(f"  always #{HALF_PERIOD_NS} {name} = ~{name};")
        elif name in HELD_HIGH:
            lines.append(f"  wire {vector}{name} = '1;")
        elif name != SCAN_IN:
            lines.append(f"  wire {vector}{name} = '0;")
        connections.append(f".{name}({name})")
    width = ports[SCAN_IN][1]
    lines += [
        f"  logic [{width - 1}:0] {SCAN_IN};",
        f"  logic [{width - 1}:0] pattern [{cycles}];",
        "  integer out;",
        "",
        f"  {top} dut ({', '.join(connections)});",
        "",
        "  // Scan inputs change on the falling edge and scan outputs are read there.",
        "  initial begin",
        f'    $readmemh("{pattern_file}", pattern);',
        f'    out = $fopen("{output_file}", "w");',
        f"    {SCAN_IN} = pattern[0];",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        f"      @(negedge {CLOCKS[0]});",
        f'      $fdisplay(out, "%h", {SCAN_OUT});',
        f"      if (cycle + 1 < {cycles})",
        f"        {SCAN_IN} = pattern[cycle + 1];",
        "    end",
        "    $fclose(out);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate netlist.")
    parser.add_argument("netlist", help="gate netlist (Verilog)")
    parser.add_argument("--odb", required=True, help="database of the same stage, for the chain order")
    parser.add_argument("--report", help="the flow's scan_chains.txt, whose lengths must agree")
    parser.add_argument("--work", default=str(ROOT / "build/checks/scan"), help="build folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    for path in [args.netlist, args.odb, CELL_LIBERTY] + [SRAM_VERILOG / name for name in SRAM_FILES]:
        if not Path(path).is_file():
            fail(f"missing {path}")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Chain order from the database
    chain_file = work / "chains.txt"
    chain_file.unlink(missing_ok=True)
    environment = dict(os.environ, ODB=str(Path(args.odb).resolve()), CHAINS=str(chain_file))
    run(["openroad", "-exit", "-no_init", "-no_splash", str(ROOT / "scripts/scan_chains.tcl")], work / "chains.log", env=environment)
    chains = read_chains(chain_file)
    if not chains:
        fail("no chains traced")

    if args.report:
        reported = read_report(args.report)
        traced = {chain["index"]: chain["length"] for chain in chains}
        if reported != traced:
            fail(f"chain lengths in {args.report} {reported} differ from the database {traced}")

    # Netlist against the database
    top, ports, netlist_flops = read_netlist(args.netlist)
    for name in CLOCKS + HELD_HIGH + (SCAN_IN, SCAN_OUT):
        if name not in ports:
            fail(f"port {name} missing from {args.netlist}")
    chained = {name for chain in chains for name in chain["flops"]}
    if netlist_flops != chained:
        fail(f"scan flops differ between netlist and database: {len(netlist_flops - chained)} only in the netlist, "
             f"{len(chained - netlist_flops)} only in the database")
    if ports[SCAN_IN][1] != len(chains) or ports[SCAN_OUT][1] != len(chains):
        fail(f"{len(chains)} chains but {ports[SCAN_IN][1]} scan inputs and {ports[SCAN_OUT][1]} scan outputs")

    # Pattern per chain, then zeros until the longest chain has emptied
    generator = random.Random(args.seed)
    head = [0] * MARKER_ZEROS + [1] + [0] * MARKER_ZEROS
    patterns = [head + [generator.randint(0, 1) for _ in range(RANDOM_BITS)] for _ in chains]
    pattern_length = len(patterns[0])
    cycles = max(chain["length"] for chain in chains) + pattern_length + 8
    columns = [pattern + [0] * (cycles - pattern_length) for pattern in patterns]
    words = [sum(columns[chain][cycle] << chain for chain in range(len(chains))) for cycle in range(cycles)]
    digits = (len(chains) + 3) // 4
    (work / "pattern.hex").write_text("".join(f"{word:0{digits}x}\n" for word in words))

    # Cell models and testbench
    models = work / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {models}"],
        work / "cells.log")
    (work / "clock_gate.v").write_text(CLOCK_GATE_MODEL)
    output_file = work / "scan_out.hex"
    output_file.unlink(missing_ok=True)
    (work / "scan_shift_tb.sv").write_text(testbench(top, ports, cycles, work / "pattern.hex", output_file))

    # Build and run
    objects = work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_shift_tb", "+define+FUNCTIONAL", "--x-initial", "unique",
               str(work / "scan_shift_tb.sv"), str(Path(args.netlist).resolve()), str(models), str(work / "clock_gate.v")]
    command += [str(SRAM_VERILOG / name) for name in SRAM_FILES]
    command += ["--Mdir", str(objects), "-o", "sim"]
    run(command, work / "build.log")
    built = time.time()
    run([str(objects / "sim"), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"], work / "sim.log")
    if not output_file.is_file():
        fail("the simulation wrote no scan outputs")
    samples = [int(line, 16) for line in output_file.read_text().split()]
    if len(samples) != cycles:
        fail(f"{len(samples)} scan output samples for {cycles} shifts")

    # Each pattern must come out after exactly the chain's length in shifts:
    # the bit shifted in at cycle k is read after edge k + length - 1.
    failures = 0
    for chain in chains:
        index = chain["index"]
        observed = [(sample >> index) & 1 for sample in samples]
        driven = columns[index]
        delays = [delay for delay in range(1, cycles - pattern_length + 2)
                  if all(observed[cycle + delay - 1] == driven[cycle] for cycle in range(cycles - delay + 1))]
        if delays == [chain["length"]]:
            verdict = "ok"
        else:
            failures += 1
            verdict = "FAIL, " + (f"came out after {', '.join(map(str, delays))} shifts" if delays else "never came out")
        print(f"chain {index}  {chain['in']:<12} {chain['out']:<12} {chain['length']:>5} flops  {verdict}")

    print(f"{cycles} shifts at {2 * HALF_PERIOD_NS} ns, build {built - started:.0f} s, run {time.time() - built:.0f} s")
    if failures:
        fail(f"{failures} of {len(chains)} chains")
    print("SCAN PASS")


if __name__ == "__main__":
    main()
