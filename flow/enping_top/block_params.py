"""Drops the parameter lists that synthesis writes on the hardened partitions' instances.

Run as: python3 flow/enping_top/block_params.py NETLIST MODULE.PARAMETER=VALUE ...
"""

import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+) #\((.*?)\n\s*\) (\S+) \(", re.MULTILINE | re.DOTALL)
PARAMETER = re.compile(r"\.(\w+)\((\d+)'(s?)b([01]+)\)")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: block_params.py NETLIST MODULE.PARAMETER=VALUE ...")
    path = sys.argv[1]
    expected = {}
    for argument in sys.argv[2:]:
        name, value = argument.split("=")
        module, parameter = name.split(".")
        expected.setdefault(module, {})[parameter] = int(value)

    text = open(path).read()
    errors = []
    dropped = 0

    def drop(match):
        nonlocal dropped
        indent, module, parameters, instance = match.groups()
        if module not in expected:
            errors.append(f"{instance}: {module} has parameters and is not a hardened partition")
            return match.group(0)
        # The readers of OpenROAD and OpenSTA stop at a parameter list. Each value is held to the expected one first, so that an override in the RTL stops the flow instead of being lost.
        found = {name: int(bits, 2) for name, _, _, bits in PARAMETER.findall(parameters)}
        if found != expected[module]:
            errors.append(f"{instance}: {module} parameters {found}, expected {expected[module]}")
            return match.group(0)
        dropped += 1
        return f"{indent}{module} {instance} ("

    text = INSTANCE.sub(drop, text)
    if errors:
        for error in errors:
            print(f"block_params: {error}")
        sys.exit(1)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"block_params: parameter lists dropped from {dropped} instances")


main()
