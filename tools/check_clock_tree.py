"""Holds the core clock's insertion delay and skew across the hierarchy to the specification's 595 ps and 100 ps.

Run as: python3 tools/check_clock_tree.py TOP.tsv --level enping_group=GROUP.tsv --level enping_packer=PACKER.tsv
"""

import argparse
import sys

MAX_INSERTION_PS = 595.0
MAX_SKEW_PS = 100.0
CORNERS = {"slow_ps": "SS", "fast_ps": "FF"}


def read_arrivals(path):
    """Rows of pin, kind and the arrival at each corner."""
    rows = []
    with open(path) as handle:
        lines = [(number, line.rstrip("\n")) for number, line in enumerate(handle, 1) if not line.startswith("#")]
    if not lines or lines[0][1].split("\t") != ["pin", "kind", *CORNERS]:
        raise ValueError(f"{path}: the header is not {['pin', 'kind', *CORNERS]}")
    for number, line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: {len(fields)} fields, expected 4")
        try:
            times = dict(zip(CORNERS, (float(value) for value in fields[2:])))
        except ValueError:
            raise ValueError(f"{path}:{number}: arrival not a number: {fields[2:]}") from None
        if any(abs(time) == float("inf") or time != time for time in times.values()):
            raise ValueError(f"{path}:{number}: {fields[0]} has no arrival")
        rows.append((fields[0], fields[1], times))
    if not any(kind == "register" for _, kind, _ in rows):
        raise ValueError(f"{path}: no register")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("--level", action="append", default=[], metavar="NAME=FILE")
    arguments = parser.parse_args()

    try:
        top = read_arrivals(arguments.top)
        levels = {}
        for entry in arguments.level:
            name, _, path = entry.partition("=")
            levels[name] = read_arrivals(path)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

    # Every register of the chip
    # A register inside a partition is reached at the top's arrival on the partition's clk pin plus its own arrival inside the partition. That arrival includes the driving cell that the partition's constraints put on clk, a few ps that the sum counts twice, so the check errs on the safe side.
    arrivals = {corner: [] for corner in CORNERS}
    for pin, kind, times in top:
        if kind == "register":
            for corner in CORNERS:
                arrivals[corner].append((times[corner], pin))
            continue
        if kind not in levels:
            print(f"FAIL {pin}: no arrivals given for {kind}")
            sys.exit(1)
        instance = pin.rsplit("/", 1)[0]
        for inner, inner_kind, inner_times in levels[kind]:
            if inner_kind != "register":
                print(f"FAIL {kind}: {inner} is a {inner_kind} clock pin, and nesting is not handled")
                sys.exit(1)
            for corner in CORNERS:
                arrivals[corner].append((times[corner] + inner_times[corner], f"{instance}/{inner}"))
    unused = set(levels) - {kind for _, kind, _ in top}
    if unused:
        print(f"FAIL the top has no instance of {sorted(unused)}")
        sys.exit(1)

    failures = 0
    for corner, name in CORNERS.items():
        latest, latest_pin = max(arrivals[corner])
        earliest, earliest_pin = min(arrivals[corner])
        skew = latest - earliest
        for label, value, limit, detail in (
                ("insertion", latest, MAX_INSERTION_PS, f"at {latest_pin}"),
                ("skew", skew, MAX_SKEW_PS, f"{latest_pin} against {earliest_pin}")):
            verdict = "PASS" if value <= limit else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} {name} {label} {value:.1f} ps against {limit:.0f} ps, {detail}")
    partitions = sum(kind != "register" for _, kind, _ in top)
    print(f"{len(arrivals['slow_ps'])} registers in the top and its {partitions} partition instances")
    sys.exit(1 if failures else 0)


main()
