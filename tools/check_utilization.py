"""Holds a partition's starting utilization, cells and macros over the core at the first placement, to the specification's target.

Run as: openroad -python -no_init -exit tools/check_utilization.py --block NAME (--odb FILE | --def FILE --lef FILE ...) [--pending FILE]
"""

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pending import Verdicts

TARGETS = {"enping_group": 0.50, "enping_packer": 0.48}
TOLERANCE = 0.01
PHYSICAL = ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER")


def load(arguments):
    for path in [arguments.odb or arguments.def_file, *arguments.lef]:
        if not os.path.isfile(path):
            raise ValueError(f"{path} does not exist")
    database = odb.dbDatabase.create()
    if arguments.odb:
        odb.read_db(database, arguments.odb)
    else:
        for path in arguments.lef:
            odb.read_lef(database, path)
        odb.read_def(database.getTech(), arguments.def_file)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError("no design in the input")
    return chip.getBlock()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, choices=sorted(TARGETS))
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pending")
    arguments = parser.parse_args()
    # Each block judges its own row only, so that a row of the other block is not taken for one never judged.
    verdicts = Verdicts(arguments.pending, f"utilization.{arguments.block}")

    try:
        block = load(arguments)
    except (OSError, ValueError) as error:
        verdicts.fail(str(error))
        sys.exit(verdicts.finish())

    # Well taps and end caps stay out, because the targets were derived without them
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units ** 2
    cells = macros = physical = 0.0
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units ** 2
        if not inst.isPlaced():
            unplaced.append(inst.getName())
        if master.isBlock():
            macros += area
        elif str(master.getType()).startswith(PHYSICAL):
            physical += area
        else:
            cells += area

    if core_area <= 0 or cells == 0:
        verdicts.fail(f"{arguments.block}: core of {core_area:.0f} um2 with {cells:.0f} um2 of cells")
        sys.exit(verdicts.finish())
    if unplaced:
        verdicts.fail(f"{arguments.block}: {len(unplaced)} instances are not placed, such as {unplaced[:3]}")
        sys.exit(verdicts.finish())

    target = TARGETS[arguments.block]
    utilization = (cells + macros) / core_area
    verdicts.check("", abs(utilization - target) <= TOLERANCE,
                   f"{arguments.block}: utilization {100 * utilization:.1f}% against {100 * target:.0f}% "
                   f"(within {100 * TOLERANCE:.0f} points), cells {cells:.0f} um2, macros {macros:.0f} um2, "
                   f"core {core_area:.0f} um2, taps and end caps {physical:.0f} um2 left out")
    sys.exit(verdicts.finish())


main()
