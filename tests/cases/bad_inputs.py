#!/usr/bin/env python3
# Bad inputs that the project's own checks must reject

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
WORK = ROOT / "build/checks/bad"
KLAYOUT_PYTHON = os.environ.get("PYTHON_EXE", "python3")

BROKEN_CHAIN = 3
CUT_RESET_FLOP = "u_out_port.out_valid$"


def default_stage():
    final = ROOT / "build/diver_dbn/7_finish"
    return final if final.with_suffix(".odb").is_file() else ROOT / "build/diver_dbn/ci/5_cts"


def run(command, log, environment=None):
    result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    Path(log).write_text(result.stdout)
    return result.returncode, result.stdout


def instance(text, name):
    """Span of one instance's connection list in a netlist."""
    found = re.search(r"(?:^|\s)\\?" + re.escape(name) + r"\S*\s+\((.*?)\);", text, re.S)
    if not found:
        raise SystemExit(f"no instance {name} in the netlist")
    return found.span(1)


def reconnect(text, name, pin, net):
    start, end = instance(text, name)
    body, count = re.subn(r"\." + pin + r"\([^)]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"{name} has {count} {pin} pins")
    return text[:start] + body + text[end:]


def scan_case(stage):
    # One chain cut in the middle: its scan input is tied low.
    chains = WORK / "chains.txt"
    environment = dict(os.environ, ODB=str(stage.with_suffix(".odb")), CHAINS=str(chains))
    subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(ROOT / "scripts/scan_chains.tcl")],
                   env=environment, stdout=subprocess.DEVNULL, check=True)
    order, current = [], None
    for line in chains.read_text().splitlines():
        if line.startswith("chain "):
            current = int(line.split()[1])
        elif current == BROKEN_CHAIN:
            order.append(line.strip().replace("\\", ""))
    victim = order[len(order) // 2]
    netlist = WORK / "scan_broken.v"
    netlist.write_text(reconnect(stage.with_suffix(".v").read_text(), victim, "SCD", "1'b0"))

    code, output = run([sys.executable, str(ROOT / "scripts/scan_shift_sim.py"), str(netlist),
                        "--odb", str(stage.with_suffix(".odb")), "--work", str(WORK / "scan")], WORK / "scan.log")
    failed = [line.split()[1] for line in output.splitlines() if line.startswith("chain ") and "FAIL" in line]
    return code != 0 and failed == [str(BROKEN_CHAIN)], f"SCD of {victim} tied low, chains failing: {failed}"


def reset_case(stage):
    # The out_valid register no longer sees the core reset.
    netlist = WORK / "reset_cut.v"
    netlist.write_text(reconnect(stage.with_suffix(".v").read_text(), CUT_RESET_FLOP, "RESET_B", "1'b1"))
    code, output = run([sys.executable, str(ROOT / "scripts/reset_x_sim.py"), str(netlist),
                        "--work", str(WORK / "reset")], WORK / "reset.log")
    flagged = [line.split()[0] for line in output.splitlines() if "unknown after reset" in line]
    return code != 0 and "out_valid" in flagged, f"RESET_B of {CUT_RESET_FLOP}* tied high, unknown: {flagged}"


def topmetal2_case(stage):
    layouts = WORK / "topmetal2"
    drawn = subprocess.run([KLAYOUT_PYTHON, str(Path(__file__).parent / "topmetal2_layout.py"), str(layouts)],
                           stdout=subprocess.PIPE, text=True, check=True)
    wanted = dict(line.split() for line in drawn.stdout.splitlines())

    check = str(ROOT / "scripts/check_topmetal2.py")
    clean_code, _ = run([KLAYOUT_PYTHON, check, str(layouts / "clean.gds")], WORK / "topmetal2_clean.log")
    code, output = run([KLAYOUT_PYTHON, check, str(layouts / "bad.gds")], WORK / "topmetal2_bad.log")
    counts = dict(re.findall(r"^(TopMetal2|TopVia2|TM2\.bR) .*: (\d+) ", output, re.M))
    return clean_code == 0 and code != 0 and counts == wanted, f"clean layout exit {clean_code}, bad layout {counts}"


def macro_edge_case(stage):
    # Two SRAMs that abut break NWell and Metal2 spacing between their own
    # shapes; alone, or at the floorplan's gap, they break nothing.
    layouts = WORK / "macro_edge"
    drawn = subprocess.run([KLAYOUT_PYTHON, str(Path(__file__).parent / "macro_edge_layout.py"), str(layouts)],
                           stdout=subprocess.PIPE, text=True, check=True)
    gap = drawn.stdout.strip()
    check = str(ROOT / "scripts/macro_edge_drc.py")
    results = {}
    for name in ("lone", "abutted", "stacked"):
        code, output = run([KLAYOUT_PYTHON, check, str(layouts / f"{name}.gds"), "--out", str(layouts / name),
                            "--jobs", "3", "--threads", "2"], WORK / f"macro_edge_{name}.log")
        rules = set(re.findall(r"^  (\S+): \d+ at", output, re.M))
        results[name] = (code, rules)
    bad_code, bad_rules = results["abutted"]
    rejected = (results["lone"][0] == 0 and results["stacked"][0] == 0 and bad_code != 0
                and {"NW.b", "M2.b"} <= bad_rules)
    return rejected, (f"lone exit {results['lone'][0]}, abutted exit {bad_code} with {sorted(bad_rules)}, "
                      f"{gap} um apart exit {results['stacked'][0]}")


def antenna_case(stage):
    # An SRAM input with a long Metal2 wire and no diode; a short wire passes.
    layouts = WORK / "antenna"
    subprocess.run([KLAYOUT_PYTHON, str(Path(__file__).parent / "antenna_layout.py"), str(layouts)], check=True)
    check = str(ROOT / "scripts/antenna_strict.py")
    results = {}
    for name in ("clean", "bad"):
        code, output = run([KLAYOUT_PYTHON, check, str(layouts / f"{name}.gds"), "--out", str(layouts / name),
                            "--threads", "4"], WORK / f"antenna_{name}.log")
        results[name] = (code, re.findall(r"^  failing: (Ant\.b_Metal2) ratio ([0-9.]+)", output, re.M))
    clean_code, _ = results["clean"]
    bad_code, bad_found = results["bad"]
    return clean_code == 0 and bad_code != 0 and len(bad_found) == 1, \
        f"clean layout exit {clean_code}, bad layout exit {bad_code} with {bad_found}"


def kit_update_case(stage):
    # The kit update given its own output as the installed kit
    first = WORK / "kit"
    code, _ = run([sys.executable, str(ROOT / "eco/kit_update.py"), "--out", str(first)], WORK / "kit_update.log")
    platform = first / "flow/platforms/ihp-sg13g2"
    again, output = run([sys.executable, str(ROOT / "eco/kit_update.py"), "--platform", str(platform),
                         "--rules", str(platform / "IHP_rcx_patterns.rules"), "--out", str(WORK / "kit_again")],
                        WORK / "kit_update_again.log")
    updated = len(re.findall(r"already updated", output))
    missing = len(re.findall(r"no cell sg13g2_", output))
    return code == 0 and again == 1 and updated == 5 and missing == 3, \
        f"installed kit exit {code}, own output exit {again} ({updated} files already updated, {missing} Liberty files without the banned cells)"


MOVE_MACRO = """
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
macro = next(inst for inst in db.getChip().getBlock().getInsts() if inst.getMaster().isBlock())
x, y = macro.getLocation()
macro.setPlacementStatus("PLACED")
macro.setLocation(x + 480, y)
odb.write_db(db, sys.argv[2])
"""


def instance_report_case(stage):
    # The signed-off database, which still holds every banned cell, with one
    # macro moved by a site
    script, moved = WORK / "move_macro.py", WORK / "macro_moved.odb"
    script.write_text(MOVE_MACRO)
    subprocess.run(["openroad", "-python", "-exit", str(script), str(stage.with_suffix(".odb")), str(moved)],
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, check=True)
    code, output = run(["openroad", "-python", "-exit", str(ROOT / "eco/instance_report.py"),
                        "--start", str(stage.with_suffix(".odb")), "--eco", str(moved),
                        "--out", str(WORK / "instance_report.txt")], WORK / "instance_report.log")
    moved.unlink()
    left = re.search(r"^Banned cells left: (\d+)", output, re.M)
    changed = re.findall(r"^  (.+?)\s+CHANGED$", output, re.M)
    return code == 1 and left is not None and int(left[1]) > 0 and changed == ["macro placement"], \
        f"exit {code}, banned cells left: {left[1] if left else 'not reported'}, changed: {changed}"


def scan_enable_case(stage):
    # scan_en arriving 39 ns into the 40 ns shift cycle leaves no time.
    environment = dict(os.environ, ODB=str(stage.with_suffix(".odb")), BUDGET_NS="39",
                       SPEF=str(stage) + "_CORNER.spef", OUT=str(WORK / "scan_enable_timing.txt"))
    code, output = run(["openroad", "-exit", "-no_init", "-no_splash", str(ROOT / "scripts/scan_enable_timing.tcl")],
                       WORK / "scan_enable_timing.log", environment)
    negative = re.findall(r"^(slow|fast)\s+setup\s+(-\d+\.\d+)", output, re.M)
    return code != 0 and len(negative) == 2, f"exit {code}, setup misses {negative}"


def unconstrained_case(stage):
    # Three flops with their D inputs on ports d and e: one port, both and
    # neither without an input delay, for OpenROAD's singular and plural
    # messages and for the clean design.
    expected = {"d": 1, "d e": 2, "": 0}
    counts = {}
    for free, count in expected.items():
        name = free.replace(" ", "_") or "none"
        code, output = run(["openroad", "-exit", "-no_init", "-no_splash", str(Path(__file__).parent / "unconstrained.tcl")],
                           WORK / f"unconstrained_{name}.log", dict(os.environ, FREE=free))
        found = re.findall(r"^unconstrained_endpoints (\d+)$", output, re.M)
        counts[free] = int(found[0]) if code == 0 and len(found) == 1 else f"exit {code}, {len(found)} count lines"
    detail = "; ".join(f"without input delay on {free or 'no port'}: {counts[free]}" for free in expected)
    return counts == expected, detail


CASES = {"scan": scan_case, "reset": reset_case, "topmetal2": topmetal2_case,
         "kit_update": kit_update_case, "instance_report": instance_report_case,
         "scan_enable": scan_enable_case, "unconstrained": unconstrained_case,
         "macro_edge": macro_edge_case, "antenna": antenna_case}
STAGELESS = {"topmetal2", "kit_update", "unconstrained", "macro_edge", "antenna"}


def main():
    global WORK
    parser = argparse.ArgumentParser(description="Run each check on an input that it must reject.")
    parser.add_argument("cases", nargs="*", help=", ".join(CASES))
    parser.add_argument("--stage", type=Path, help="netlist and database without suffix")
    parser.add_argument("--work", type=Path, default=WORK, help="folder for the bad inputs and logs")
    args = parser.parse_args()
    unknown = set(args.cases) - set(CASES)
    if unknown:
        parser.error(f"no case {', '.join(sorted(unknown))}")
    names = args.cases or list(CASES)
    stage = (args.stage or default_stage()).resolve()
    staged = [name for name in names if name not in STAGELESS]
    if staged and not stage.with_suffix(".odb").is_file():
        parser.error(f"no {stage.with_suffix('.odb')} for {', '.join(staged)}")
    WORK = args.work.resolve()
    WORK.mkdir(parents=True, exist_ok=True)

    missed = 0
    for name in names:
        rejected, detail = CASES[name](stage)
        print(f"{name:<10} {'rejected' if rejected else 'NOT REJECTED'}: {detail}")
        missed += not rejected
    if missed:
        print(f"BAD INPUTS FAIL: {missed} checks accepted a bad input")
        sys.exit(1)
    print("BAD INPUTS PASS")


if __name__ == "__main__":
    main()
