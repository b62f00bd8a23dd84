#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOP_SIGNALS = {"fire": 1, "rows": 5, "c_need": 4, "old_valid": 8, "undo": 8}
FREE_SIGNALS = {"free_sum": 8, "used": 4}


def replace_once(text, pattern, replacement, where):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
    if count != 1:
        raise SystemExit(f"probe: no match for {pattern!r} in {where}")
    return result


def port(name, width):
    return f"output logic [{width - 1}:0] eco_probe_{name}" if width > 1 else f"output logic eco_probe_{name}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", help="folder with a copy of the sources, edited in place")
    args = parser.parse_args()
    folder = Path(args.rtl)

    top = folder / "ren.sv"
    text = top.read_text()
    ports = [port(name, width) for name, width in {**TOP_SIGNALS, **FREE_SIGNALS}.items()]
    text = replace_once(text, r"(output logic \[8:0\]\s+scan_out)\n", r"\1,\n  " + ",\n  ".join(ports) + "\n", top)
    text = replace_once(text, r"(ren_free u_free \(\n)",
                        r"\1" + "".join(f"    .probe_{name} (eco_probe_{name}),\n" for name in FREE_SIGNALS), top)
    assigns = "".join(f"  assign eco_probe_{name} = {name};\n" for name in TOP_SIGNALS)
    text = replace_once(text, r"\nendmodule\s*$", "\n" + assigns + "\nendmodule\n", top)
    top.write_text(text)

    # the A0 sum lives inside the free count register and the B0 sum has a name of its own
    free = folder / "ren_free.sv"
    text = free.read_text()
    ports = [port(name, width).replace("eco_probe_", "probe_") for name, width in FREE_SIGNALS.items()]
    text = replace_once(text, r"(module ren_free\s+import ren_pkg::\*;\s*\(\n)", r"\1  " + ",\n  ".join(ports) + ",\n", free)
    if "logic [7:0] free_sum;" in text:
        body = "  assign probe_free_sum = free_sum;\n"
    else:
        body = ("  always_comb begin\n    probe_free_sum = {4'd0, pick_count};\n"
                "    for (int s = 0; s < NUM_SEGS; s++) begin\n      for (int b = 0; b < 3; b++) begin\n"
                "        probe_free_sum = probe_free_sum + {4'd0, byte_count[s][b]};\n      end\n    end\n  end\n")
    body += "  assign probe_used = used;\n"
    text = replace_once(text, r"\nendmodule\s*$", "\n" + body + "\nendmodule\n", free)
    free.write_text(text)

    # the reserve term of B0, which gates fire
    rename = folder / "ren_rename.sv"
    text = rename.read_text()
    if "logic reserve_ok;" in text:
        text = replace_once(text, r"(module ren_rename\s+import ren_pkg::\*;\s*\(\n)", r"\1  output logic probe_reserve_ok,\n", rename)
        text = replace_once(text, r"\nendmodule\s*$", "\n  assign probe_reserve_ok = reserve_ok;\n\nendmodule\n", rename)
        rename.write_text(text)
        top = folder / "ren.sv"
        text = top.read_text()
        text = replace_once(text, r"(output logic \[3:0\] eco_probe_used)\n", r"\1,\n  output logic eco_probe_reserve_ok\n", top)
        text = replace_once(text, r"(ren_rename u_rename \(\n)", r"\1    .probe_reserve_ok (eco_probe_reserve_ok),\n", top)
        top.write_text(text)


if __name__ == "__main__":
    sys.exit(main())
