"""Holds the core clock's insertion delay and skew across the hierarchy to the specification's 595 ps and 100 ps.

Run as: python3 tools/check_clock_tree.py --corner slow=ARRIVALS.tsv --corner fast=ARRIVALS.tsv [--pending signoff/pending]
The arrivals are those that tools/flat_timing.py writes from a flat run of the chip at that corner.
"""

import argparse
import sys

from pending import Verdicts

MAX_INSERTION_PS = 595.0
MAX_SKEW_PS = 100.0
COLUMNS = ["pin", "level", "kind", "late_ps", "early_ps"]


def read_arrivals(path):
    """Rows of pin, level, kind and late arrival."""
    rows = []
    with open(path) as handle:
        lines = [(number, line.rstrip("\n")) for number, line in enumerate(handle, 1) if not line.startswith("#")]
    if not lines or lines[0][1].split("\t") != COLUMNS:
        raise ValueError(f"{path}: the header is not {COLUMNS}")
    for number, line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ValueError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        if fields[2] not in ("register", "macro"):
            raise ValueError(f"{path}:{number}: kind {fields[2]} is neither register nor macro")
        try:
            late, early = float(fields[3]), float(fields[4])
        except ValueError:
            raise ValueError(f"{path}:{number}: arrival not a number: {fields[3:]}") from None
        if any(abs(time) == float("inf") or time != time or abs(time) > 1e6 for time in (late, early)):
            raise ValueError(f"{path}:{number}: {fields[0]} has no arrival")
        rows.append((fields[0], fields[1], fields[2], late))
    if not any(kind == "register" for _, _, kind, _ in rows):
        raise ValueError(f"{path}: no register")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=FILE")
    parser.add_argument("--pending")
    arguments = parser.parse_args()
    verdicts = Verdicts(arguments.pending, "clock_tree.")

    for entry in arguments.corner:
        corner, _, path = entry.partition("=")
        try:
            rows = read_arrivals(path)
        except (OSError, ValueError) as error:
            verdicts.fail(f"{corner}: {error}")
            continue

        # Insertion counts every clock pin, skew only the registers
        # The macro clock pins are tapped early on purpose and stay out of the skew. Both use the late arrival, with its derate.
        registers = [(late, pin) for pin, _, kind, late in rows if kind == "register"]
        latest, latest_pin = max((late, pin) for pin, _, _, late in rows)
        earliest, earliest_pin = min(registers)
        register_latest, register_latest_pin = max(registers)
        skew = register_latest - earliest
        verdicts.check(f"{corner}.insertion", latest <= MAX_INSERTION_PS,
                       f"{corner} insertion {latest:.1f} ps against {MAX_INSERTION_PS:.0f} ps, at {latest_pin}")
        verdicts.check(f"{corner}.skew", skew <= MAX_SKEW_PS,
                       f"{corner} skew {skew:.1f} ps against {MAX_SKEW_PS:.0f} ps, {register_latest_pin} against {earliest_pin}")

        levels = {}
        for pin, level, kind, late in rows:
            levels.setdefault((level, kind), []).append(late)
        for (level, kind), times in sorted(levels.items()):
            print(f"  {corner} {level} {kind}s: {len(times)}, {min(times):.1f} to {max(times):.1f} ps, "
                  f"mean {sum(times) / len(times):.1f} ps")

    sys.exit(verdicts.finish())


if __name__ == "__main__":
    main()
