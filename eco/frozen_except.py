#!/usr/bin/env python3
# Writes the frozen placement's exceptions in the ECO sign-off configuration from the instance report

import argparse
import re
import sys
from pathlib import Path

HEADING = "Start cells moved or removed (the frozen placement's exceptions)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, help="instance report of the ECO")
    parser.add_argument("config", type=Path, help="ECO sign-off configuration to rewrite")
    args = parser.parse_args()

    lines = args.report.read_text().splitlines()
    if HEADING not in lines:
        sys.exit(f"{args.report}: no section '{HEADING}'")
    names = []
    for line in lines[lines.index(HEADING) + 1:]:
        if not line.startswith("  "):
            break
        names.append(line.strip())
    if not names:
        sys.exit(f"{args.report}: the ECO moved no start cell, so the list would be empty")

    text = args.config.read_text()
    found = re.search(r"^except = \[\n.*?^\]\n", text, re.S | re.M)
    if not found:
        sys.exit(f"{args.config}: no except list")
    # Escaped brackets in instance names need their backslash escaped in TOML
    quoted = ['"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"' for name in names]
    rows = [", ".join(quoted[i:i + 8]) + "," for i in range(0, len(quoted), 8)]
    block = "except = [\n" + "\n".join("  " + row for row in rows) + "\n]\n"
    args.config.write_text(text[:found.start()] + block + text[found.end():])
    print(f"{args.config}: {len(names)} exceptions from {args.report}")


if __name__ == "__main__":
    main()
