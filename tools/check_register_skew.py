"""Holds the core clock's register skew inside a partition to the specification's 35 ps, at SS and FF.

The register skew at a corner is the latest minus the earliest late arrival of clk, with its derate, over the partition's
register clock pins. The macro clock pins are tapped early on purpose and are left out. Each corner is timed in OpenSTA in a
session of its own, on the partition's final netlist and parasitics, with its functional constraints and propagated clocks.
The item fails when either corner is over the limit.

Run as: python3 tools/check_register_skew.py --block enping_group --netlist NETLIST --corner slow=SPEF --corner fast=SPEF
  --out DIR [--sdc SDC] [--pending signoff/pending]
"""

import argparse
import os
import re
import subprocess
import sys

from check_clock_tree import read_arrivals
from pending import Verdicts

MAX_SKEW_PS = 35.0
# Taps and fillers have no Liberty view and no signal pin, so the link may leave them as black boxes
PHYSICAL_CELL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(SL|L|R)$")


def time_corner(arguments, corner, spef):
    """Register and macro clock arrivals of one corner, from a fresh OpenSTA session."""
    out = os.path.join(arguments.out, corner)
    os.makedirs(out, exist_ok=True)
    for name in ("report.txt", "clock_arrivals.tsv"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    environment = dict(os.environ, SKEW_BLOCK=arguments.block, SKEW_CORNER=corner, SKEW_OUT=out,
                       SKEW_NETLIST=arguments.netlist, SKEW_SPEF=spef, SKEW_SDC=arguments.sdc)
    log = os.path.join(out, "sta.log")
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_init", "-exit", "-threads", arguments.threads, "tools/register_skew.tcl"],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    lines = open(log).read().splitlines()
    errors = [line.strip() for line in lines if line.startswith("Error")]
    if status != 0 or errors:
        raise ValueError(f"sta stopped with status {status}: {errors[-1] if errors else 'see ' + log}")
    black_boxes = [found for line in lines if (found := re.search(r"module (\S+) not found\. Creating black box for (\S+)\.\s*$", line))]
    logic = [f"{found[2]} ({found[1]})" for found in black_boxes if not PHYSICAL_CELL.match(found[1])]
    if logic:
        raise ValueError(f"{len(logic)} instances have no timing view and were left as black boxes, such as {', '.join(logic[:3])}")

    # Report of the run
    drivers = []
    count = None
    with open(os.path.join(out, "report.txt")) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if count is not None:
                raise ValueError(f"report.txt:{number}: text after the last line")
            if len(fields) == 2 and fields[0] in ("unannotated", "partial"):
                drivers.append(fields[1])
            elif len(fields) == 3 and fields[:2] == ["clock", "pins"] and fields[2].isdigit():
                count = int(fields[2])
            else:
                raise ValueError(f"report.txt:{number}: line not understood: {line.strip()[:60]}")
    if count is None:
        raise ValueError("report.txt has no clock pin count, so the run stopped early")
    if drivers:
        raise ValueError(f"{len(drivers)} drivers without parasitics or with parasitics on part of their net, "
                         f"such as {', '.join(drivers[:3])}")
    rows = read_arrivals(os.path.join(out, "clock_arrivals.tsv"))
    if len(rows) != count:
        raise ValueError(f"clock_arrivals.tsv has {len(rows)} rows, the run wrote {count}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, choices=("enping_group", "enping_packer"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=SPEF", help="slow or fast, and its parasitics")
    parser.add_argument("--sdc", help="default: the block's functional constraints")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="2")
    parser.add_argument("--pending")
    arguments = parser.parse_args()
    arguments.sdc = arguments.sdc or f"constraints/{arguments.block}.func.sdc"
    block = arguments.block
    verdicts = Verdicts(arguments.pending, f"{block}.register_skew")

    corners = {name: path for name, _, path in (entry.partition("=") for entry in arguments.corner)}
    unknown = sorted(set(corners) - {"slow", "fast"})
    if unknown:
        parser.error(f"corners are slow and fast, not {' '.join(unknown)}")
    missing = [path for path in [arguments.netlist, arguments.sdc, *corners.values()] if not os.path.isfile(path)]
    if missing:
        verdicts.fail(f"{block}: inputs missing: {' '.join(missing)}")
        sys.exit(verdicts.finish())

    # Spread of the register arrivals at each corner
    skews = {}
    for corner, spef in corners.items():
        try:
            rows = time_corner(arguments, corner, spef)
        except (OSError, ValueError) as error:
            verdicts.fail(f"{block} at {corner}: {error}")
            continue
        registers = sorted((late, pin) for pin, _, kind, late in rows if kind == "register")
        macros = [late for _, _, kind, late in rows if kind == "macro"]
        skews[corner] = (registers[-1][0] - registers[0][0], registers[-1][1], registers[0][1])
        print(f"  {block} at {corner}: {len(registers)} register clock pins, {registers[0][0]:.1f} to {registers[-1][0]:.1f} ps"
              + (f"; macro clock pins, left out: {len(macros)}, {min(macros):.1f} to {max(macros):.1f} ps" if macros else ""))
    if len(skews) < len(corners):
        sys.exit(verdicts.finish())

    worst = max(skews, key=lambda corner: skews[corner][0])
    figures = " and ".join(f"{skews[corner][0]:.1f} ps at {corner}" for corner in corners)
    verdicts.check("", skews[worst][0] <= MAX_SKEW_PS,
                   f"{block} register skew {figures} against {MAX_SKEW_PS:.0f} ps, "
                   f"{skews[worst][1]} against {skews[worst][2]} at {worst}")
    sys.exit(verdicts.finish())


if __name__ == "__main__":
    main()
