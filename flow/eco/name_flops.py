#!/usr/bin/env python3
"""Copies a netlist with each spare flop that a metal-only change took named after the register of the sources
that it stands for (the summary of flow/eco/spare_splice.py lists them), so that an equivalence proof pairs the
two by name. The copy differs from the netlist in those instance names alone, and is read by the proofs only.
"""

import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--summary", required=True, help="summary of spare_splice.py")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    registers = json.loads(Path(args.summary).read_text()).get("registers", {})
    if not registers:
        sys.exit(f"name_flops: {args.summary} names no register")
    text = Path(args.netlist).read_text()
    for spare, register in sorted(registers.items()):
        pattern = re.compile(r"(\n\s*SDFH\w+\s+)" + re.escape(spare) + r"(\s*\()")
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{register}$_DFF_P_ {match.group(2)}", text)
        if count != 1:
            sys.exit(f"name_flops: spare flop {spare} found {count} times in {args.netlist}")
        print(f"name_flops: {spare} named {register}")
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
