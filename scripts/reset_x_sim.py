#!/usr/bin/env python3
# Four-state reset check of a gate netlist in Icarus: no control output unknown after reset

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELL_VERILOG = KIT / "sg13g2_stdcell/verilog"
SRAM_VERILOG = KIT / "sg13g2_sram/verilog"
SRAM_FILES = ["RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# Clock, its reset, half period and phase (ns). The two clocks are
# asynchronous, so the APB clock is started off the core clock's edges.
DOMAINS = [
    ("clk", "rst_n", 4.235, 0.0),
    ("apb_clk", "apb_rst_n", 10.0, 3.1),
]
RESET_CYCLES = 4
CHECK_CYCLES = 50

CONTROL_OUTPUTS = ["in_ready", "out_valid", "out_sof", "out_eol", "apb_pready", "apb_pslverr", "scan_out"]
LOW_IN_RESET = {"rst_n": ["in_ready", "out_valid"], "apb_rst_n": ["apb_pready"]}

# An upstream in reset holds its handshakes and selects low and leaves its
# payload unknown. Test mode and scan stay off.
LOW_INPUTS = ["in_valid", "out_ready", "apb_psel", "apb_penable", "scan_en", "test_mode"]

# The kit's flop models update Q in the same time step as the clock edge,
# so a flop whose clock comes through more tree buffers than its driver's
# takes the new value. A copy of the netlist in the build folder uses these
# models instead, which are built from the kit's own primitives and add
# 0.1 ns to Q. The kit's file supplies every other cell.
DELAYED = "delayed_"
FLOP_MODEL = """\
module {prefix}{name} (Q, CLK, D, RESET_B{scan_ports});
  output Q;
  input CLK, D, RESET_B{scan_ports};
  reg notifier;
  wire data, clear, state;
  {select}
  not (clear, RESET_B);
  ihp_dff_r (state, notifier, CLK, data, clear, 1'b0);
  buf #(0.1) (Q, state);
endmodule
"""


def fail(message):
    print(f"RESET X FAIL: {message}")
    sys.exit(1)


def flop_models(masters):
    models = ["`timescale 1ns/10ps"]
    for name in sorted(masters):
        if name.startswith("sg13g2_sdfrbpq_"):
            models.append(FLOP_MODEL.format(prefix=DELAYED, name=name, scan_ports=", SCD, SCE", select="ihp_mux2 (data, D, SCD, SCE);"))
        elif name.startswith("sg13g2_dfrbpq_"):
            models.append(FLOP_MODEL.format(prefix=DELAYED, name=name, scan_ports="", select="buf (data, D);"))
        else:
            fail(f"no delayed model for flop {name}")
    return "\n".join(models)


def read_netlist(path):
    text = Path(path).read_text(errors="replace")
    header = re.search(r"^module\s+(\S+)\s*\(", text, re.M)
    if not header:
        fail(f"no module in {path}")
    ports = {}
    for direction, msb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", text, re.M):
        ports[name] = (direction, int(msb) + 1 if msb else 1)
    flops = set(re.findall(r"^\s*(sg13g2_s?df\w+)\s", text, re.M))
    delayed = re.sub(r"^(\s*)(sg13g2_s?df\w+\s)", rf"\1{DELAYED}\2", text, flags=re.M)
    return header.group(1), ports, flops, delayed


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


def testbench(top, ports):
    lines = ["`timescale 1ns/10ps", "module reset_x_tb;"]
    clocks = {clock for clock, _, _, _ in DOMAINS}
    resets = {reset for _, reset, _, _ in DOMAINS}
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name in clocks or name in resets:
            lines.append(f"  logic {name} = 1'b0;")
        elif name in LOW_INPUTS:
            lines.append(f"  wire {vector}{name} = '0;")
        else:
            lines.append(f"  wire {vector}{name} = 'x;")
    lines += [
        "  integer released = 0;",
        "  integer samples = 0;",
        "",
        f"  {top} dut ({', '.join(f'.{name}({name})' for name in ports)});",
        "",
    ]

    checked = [bit for name in CONTROL_OUTPUTS for bit in bits(name, ports[name][1])]
    for clock, reset, half_period, phase in DOMAINS:
        lines += [
            f"  // {clock}",
            "  initial begin",
            f"    #{phase};",
            f"    forever #{half_period} {clock} = ~{clock};",
            "  end",
            "",
            "  initial begin",
            f"    repeat ({RESET_CYCLES}) @(posedge {clock});",
            f"    #{half_period / 2};",
            f"    {reset} = 1'b1;",
            f'    $display("RELEASE {reset} %0.2f", $realtime);',
            "    released = released + 1;",
            "  end",
            "",
            f"  always @(negedge {clock}) begin",
            f"    if ({reset} === 1'b0) begin",
        ]
        for name in LOW_IN_RESET[reset]:
            lines.append(f'      if ({name} !== 1\'b0) $display("NOT_LOW_IN_RESET {name} %b %0.2f", {name}, $realtime);')
        lines += [
            "    end",
            f"    if (released == {len(DOMAINS)}) begin",
            "      samples = samples + 1;",
        ]
        for bit in checked:
            lines.append(f'      if ($isunknown({bit})) $display("UNKNOWN {bit} %b %0.2f", {bit}, $realtime);')
        lines += ["    end", "  end", ""]

    # Checks run for the set number of cycles of the slowest clock.
    slowest = max(DOMAINS, key=lambda domain: domain[2])[0]
    lines += [
        "  initial begin",
        f"    wait (released == {len(DOMAINS)});",
        f"    repeat ({CHECK_CYCLES}) @(posedge {slowest});",
        '    $display("DONE %0d samples %0.2f", samples, $realtime);',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of a gate netlist is unknown after reset.")
    parser.add_argument("netlist", help="gate netlist (Verilog)")
    parser.add_argument("--work", default=str(ROOT / "build/checks/reset"), help="build folder")
    args = parser.parse_args()

    sources = [CELL_VERILOG / "sg13g2_stdcell.v", CELL_VERILOG / "sg13g2_udp.v"] + [SRAM_VERILOG / name for name in SRAM_FILES]
    for path in [Path(args.netlist)] + sources:
        if not path.is_file():
            fail(f"missing {path}")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    top, ports, flops, delayed = read_netlist(args.netlist)
    needed = [clock for clock, _, _, _ in DOMAINS] + [reset for _, reset, _, _ in DOMAINS] + CONTROL_OUTPUTS + LOW_INPUTS
    for name in needed:
        if name not in ports:
            fail(f"port {name} missing from {args.netlist}")
    (work / "flops.v").write_text(flop_models(flops))
    (work / "netlist.v").write_text(delayed)
    (work / "reset_x_tb.sv").write_text(testbench(top, ports))

    image = work / "reset_x.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(image), "-s", "reset_x_tb",
               str(work / "reset_x_tb.sv"), str(work / "flops.v"), str(work / "netlist.v")]
    command += [str(SRAM_VERILOG / name) for name in SRAM_FILES]
    command += [str(CELL_VERILOG / "sg13g2_stdcell.v"), str(CELL_VERILOG / "sg13g2_udp.v")]
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    build_log = (work / "build.log").read_text(errors="replace")
    errors = [line for line in build_log.splitlines() if "error" in line.lower() and "sorry" not in line]
    if result.returncode != 0 or errors or not image.is_file():
        print("\n".join(errors[:15]))
        fail(f"iverilog exited with {result.returncode}, see {work / 'build.log'}")
    built = time.time()

    with open(work / "sim.log", "w") as log:
        result = subprocess.run(["vvp", "-n", str(image)], stdout=log, stderr=subprocess.STDOUT)
    output = (work / "sim.log").read_text(errors="replace").splitlines()
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}, see {work / 'sim.log'}")

    # Results
    releases = [line.split() for line in output if line.startswith("RELEASE ")]
    done = [line.split() for line in output if line.startswith("DONE ")]
    if len(releases) != len(DOMAINS) or len(done) != 1 or int(done[0][1]) == 0:
        fail(f"the simulation did not run to its end, see {work / 'sim.log'}")
    for _, name, at in releases:
        print(f"{name} released at {float(at):.2f} ns after {RESET_CYCLES} cycles")

    problems = {}
    for line in output:
        words = line.split()
        if words and words[0] in ("UNKNOWN", "NOT_LOW_IN_RESET"):
            key = (words[0], words[1])
            first, count, value = problems.get(key, (float(words[3]), 0, words[2]))
            problems[key] = (first, count + 1, value)
    for (kind, name), (first, count, value) in sorted(problems.items(), key=lambda item: item[1][0]):
        what = "unknown after reset" if kind == "UNKNOWN" else "not low during its reset"
        print(f"  {name:<14} {what}: {value} at {first:.2f} ns, {count} samples")

    end = float(done[0][3])
    print(f"{len(CONTROL_OUTPUTS)} control outputs sampled {done[0][1]} times up to {end:.0f} ns, "
          f"build {built - started:.0f} s, run {time.time() - built:.0f} s")
    if problems:
        fail(f"{len(problems)} output bits misbehave")
    print("RESET X PASS")


if __name__ == "__main__":
    main()
