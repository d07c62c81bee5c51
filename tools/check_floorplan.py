"""Holds a placed partition and its flow settings to the floorplan and scan targets.

Run as: openroad -python -no_init -exit tools/check_floorplan.py --block NAME --odb FILE --settings FILE
"""

import argparse
import re
import sys

import odb

# Targets of the specification for each partition
TARGETS = {
    "enping_group": {
        "utilization": 0.50,
        "chains": 8,
        "pins": [
            ("west", r"wrk_(valid|sop|eop|bytes|chan|crc24_err|data)"),
            ("east", r"stb_(valid|sop|eop|bytes|chan|crc24_err|data)"),
            ("north", r"out_.*|ring_out.*"),
            ("south", r"(wrk|stb)_lane_up.*|ring_in.*|ring_clk|ring_rst_n|clk|rst_n|scan_.*|test_mode"),
        ],
        "central": r"out_.*|ring_out.*",
        "banks": {"u_buffer_wrk": ("west", {"MY", "R180"}), "u_buffer_stb": ("east", {"R0", "MX"}),
                  "u_queue_wrk": ("west", {"MY", "R180"}), "u_queue_stb": ("east", {"R0", "MX"})},
        "channel": (6.0, 8.0),
    },
    "enping_packer": {
        "utilization": 0.48,
        "chains": 16,
        "pins": [
            ("south", r"in\d_.*|ring_in.*|ring_clk|ring_rst_n|clk|rst_n|scan_.*|test_mode"),
            ("north", r"eg_.*|ring_out.*"),
        ],
        "central": None,
        "banks": {},
        "channel": (6.0, 8.0),
    },
}
LAYERS = ("M2", "M6")
PIN_LAYER = "M6"
STRAP_LAYER = "M5"
UTILIZATION_MARGIN = (-0.02, 0.05)

failures = []
listed = set()
listed_failed = set()


def check(condition, message, item=None):
    if item in listed:
        print(("PASS " if condition else "MISS (listed) ") + message)
        if not condition:
            listed_failed.add(item)
        return
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def read_settings(path):
    """The plain 'set NAME VALUE' lines of a flow setup file."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match[1]] = match[2].strip("{}")
    return settings


def microns(value):
    return value / block.getDbUnitsPerMicron()


def side_of(bterm, die):
    box = bterm.getBPins()[0].getBoxes()[0]
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    return min(distances, key=distances.get), box


def clock_root(iterm):
    net = iterm.getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A" if re.match(r"(BUF|INV|HB|CKINV)", master) else None
        if pin is None:
            return None
        net = inst.findITerm(pin).getNet()
    return None


def reached(net):
    """Scan inputs and ports that a net reaches, through the buffers that repair and port buffering add."""
    scan_inputs, ports, waiting = [], [], [net]
    while waiting:
        net = waiting.pop()
        ports += [bterm.getName() for bterm in net.getBTerms()]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SI":
                scan_inputs.append(iterm)
            elif re.match(r"(BUF|HB)", iterm.getInst().getMaster().getName()):
                output = iterm.getInst().findITerm("Y").getNet()
                if output is not None:
                    waiting.append(output)
    return scan_inputs, ports


parser = argparse.ArgumentParser()
parser.add_argument("--block", required=True, choices=sorted(TARGETS))
parser.add_argument("--odb", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--pending", help="open items; rows floorplan.BLOCK.ITEM are known misses")
arguments = parser.parse_args()
target = TARGETS[arguments.block]
settings = read_settings(arguments.settings)
if arguments.pending:
    prefix = f"floorplan.{arguments.block}."
    listed = {line.split()[0][len(prefix):] for line in open(arguments.pending) if line.startswith(prefix) and ":" not in line.split()[0]}

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
die, core = block.getDieArea(), block.getCoreArea()
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]

# Settings of the flow
check(float(settings.get("core_utilization", 0)) == target["utilization"],
      f"core_utilization setting {settings.get('core_utilization')} is the target {target['utilization']}")
check((settings.get("min_routing_layer"), settings.get("max_routing_layer")) == LAYERS,
      f"routing layers {settings.get('min_routing_layer')} to {settings.get('max_routing_layer')} are {LAYERS[0]} to {LAYERS[1]}")
check(settings.get("pin_layer") == PIN_LAYER, f"pin layer {settings.get('pin_layer')} is {PIN_LAYER}")
chain_setting = settings.get("scan_chains", "").split()
chain_total = sum(int(count) for count in chain_setting[1::2])
check(chain_total == target["chains"], f"scan_chains setting gives {chain_total} chains, target {target['chains']}")

# Utilization over the core, cells, taps and macros together
core_area = microns(core.dx()) * microns(core.dy())
used = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight()) for inst in insts)
low, high = (target["utilization"] + margin for margin in UTILIZATION_MARGIN)
check(low <= used / core_area <= high, f"utilization {used / core_area:.3f} within {low:.2f} to {high:.2f}", "utilization")

# Supply grid ends on the pin layer
top_layers = {wire.getTechLayer().getName() for net in block.getNets() if net.isSpecial()
              for swire in net.getSWires() for wire in swire.getWires() if not wire.isVia()}
check(bool(top_layers) and max(int(name[1:]) for name in top_layers) <= int(LAYERS[1][1:]),
      f"supply straps on {sorted(top_layers)} stay at or below {LAYERS[1]}")

# Pin sides and layers
for bterm in block.getBTerms():
    name = bterm.getName()
    if not bterm.getBPins():
        check(False, f"pin {name} is placed")
        continue
    side, box = side_of(bterm, die)
    wanted = [edge for edge, pattern in target["pins"] if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))]
    if wanted and wanted[0] != side:
        check(False, f"pin {name} on the {side} edge, wanted {wanted[0]}")
    layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()
    if layer != PIN_LAYER:
        check(False, f"pin {name} on {layer}, wanted {PIN_LAYER}")
    if target["central"] and re.fullmatch(target["central"], re.sub(r"\[\d+\]$", "", name)):
        middle = (box.xMin() + box.xMax()) / 2 - die.xMin()
        if not die.dx() / 3 <= middle <= 2 * die.dx() / 3:
            check(False, f"pin {name} outside the central third of the north edge")
check(not any(message.startswith("pin ") for message in failures), "every pin is on its edge and layer")
clock = block.findBTerm("clk")
clock_x = (clock.getBPins()[0].getBoxes()[0].xMin() + clock.getBPins()[0].getBoxes()[0].xMax()) / 2
check(abs(microns(clock_x - (die.xMin() + die.xMax()) / 2)) <= 2.0, "clk pin at the centre of the south edge")

# Macros: bank side, orientation, alternation, pin channels and keep-outs
centre = (core.xMin() + core.xMax()) / 2
for copy, (side, orientations) in target["banks"].items():
    members = sorted((inst for inst in macros if inst.getName().startswith(copy + ".")), key=lambda inst: inst.getName())
    check(len(members) > 0, f"macros of {copy} are found")
    for index, inst in enumerate(members):
        box = inst.getBBox()
        on_side = box.xMax() <= centre if side == "west" else box.xMin() >= centre
        check(on_side and inst.getOrient() in orientations, f"{inst.getName()} {inst.getOrient()} in the {side} half")
    check(len({inst.getOrient() for inst in members}) == 2, f"{copy} alternates its flip about x")
# Vertical supply straps of each net, for the pin channels below
straps = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    straps[net.getName()] = [(wire.xMin(), wire.xMax(), wire.yMin(), wire.yMax()) for swire in net.getSWires()
                             for wire in swire.getWires()
                             if not wire.isVia() and wire.getTechLayer().getName() == STRAP_LAYER]
check(sorted(straps) == ["VDD", "VSS"], f"supply nets {sorted(straps)} are VDD and VSS")

low, high = target["channel"]
keepout = float(settings.get("macro_keepout", 0)) * block.getDbUnitsPerMicron()
for inst in macros:
    box = inst.getBBox()
    pins_east = inst.getOrient() in {"MY", "R180"}
    edge = box.xMax() if pins_east else box.xMin()
    limits = [core.xMax() if pins_east else core.xMin()]
    for other in macros:
        other_box = other.getBBox()
        if other is inst or other_box.yMax() <= box.yMin() or other_box.yMin() >= box.yMax():
            continue
        if pins_east and other_box.xMin() >= edge:
            limits.append(other_box.xMin())
        if not pins_east and other_box.xMax() <= edge:
            limits.append(other_box.xMax())
    gap = microns(min(limits) - edge) if pins_east else microns(edge - max(limits))
    if not inst.getName().startswith(("u_buffer", "u_queue")) or gap > 2 * high:
        continue
    check(low <= gap <= high, f"{inst.getName()} pin channel {gap:.2f} um within {low} to {high}")
    # The rails of a channel are fed only by the straps between the two keep-outs.
    west, east = (edge, min(limits)) if pins_east else (max(limits), edge)
    for name, boxes in sorted(straps.items()):
        fed = any(west + keepout <= x_min and x_max <= east - keepout and y_min < box.yMax() and y_max > box.yMin()
                  for x_min, x_max, y_min, y_max in boxes)
        check(fed, f"{inst.getName()} pin channel has a {STRAP_LAYER} {name} strap between the keep-outs")
intruders = 0
for inst in insts:
    if inst.getMaster().isBlock() or inst.getMaster().getName().startswith("TAPCELL"):
        continue
    box = inst.getBBox()
    for macro in macros:
        halo = macro.getBBox()
        if (box.xMin() < halo.xMax() + keepout and box.xMax() > halo.xMin() - keepout
                and box.yMin() < halo.yMax() + keepout and box.yMax() > halo.yMin() - keepout):
            intruders += 1
check(keepout > 0 or not macros, f"macro keep-out of {keepout / block.getDbUnitsPerMicron()} um is set")
check(intruders == 0, f"{intruders} cells inside the macro keep-outs")

# Scan chains: each from scan_in[i] to scan_out[i], one clock domain each, every scan flop on one chain
scan_flops = {inst.getName() for inst in insts if inst.getMaster().getName().startswith("SDFH")}
seen, chains = set(), 0
for index in range(target["chains"]):
    port = block.findBTerm(f"scan_in[{index}]")
    net = port.getNet() if port else None
    domains, length = set(), 0
    ends = False
    while net is not None:
        loads, ports = reached(net)
        ends = f"scan_out[{index}]" in ports
        if len(loads) != 1 or loads[0].getInst().getName() in seen:
            break
        inst = loads[0].getInst()
        seen.add(inst.getName())
        domains.add(clock_root(inst.findITerm("CLK")))
        length += 1
        net = inst.findITerm("QN").getNet()
    good = length > 0 and ends and len(domains) == 1 and None not in domains
    chains += good
    check(good, f"chain {index}: {length} flops, clocks {sorted(str(domain) for domain in domains)}, reaches scan_out[{index}]: {ends}")
check(chains == target["chains"], f"{chains} whole chains, target {target['chains']}")
check(seen == scan_flops, f"{len(scan_flops - seen)} scan flops on no chain")

# A listed miss that no longer fails must leave the list.
for item in sorted(listed - listed_failed):
    check(False, f"floorplan.{arguments.block}.{item} is listed as open but passes")

print(f"{len(failures)} failed" if failures else "floorplan and scan targets met, listed misses aside" if listed_failed else "floorplan and scan targets met")
sys.exit(1 if failures else 0)
