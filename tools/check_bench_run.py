"""Runs one run of the top's testbench outside the sign-off bench and judges it by its last line.

Run as: python3 tools/check_bench_run.py --binary BENCH --run NAME --plusargs "+test=NAME" [--pending signoff/pending]
The run passes when its last line is BENCH PASS and no line says BENCH FAIL. A crash, a time-out or a missing binary fails.
"""

import argparse
import os
import subprocess
import sys

from pending import Verdicts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--seconds", type=int, default=300)
    parser.add_argument("--pending")
    arguments = parser.parse_args()
    verdicts = Verdicts(arguments.pending, "bench.")

    if not os.path.exists(arguments.binary):
        verdicts.fail(f"{arguments.run}: no testbench binary at {arguments.binary}")
        return verdicts.finish()
    command = [arguments.binary, "+verilator+seed+1", *arguments.plusargs.split(), "+period_ns=0.889"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.seconds)
    except subprocess.TimeoutExpired:
        verdicts.fail(f"{arguments.run}: no end after {arguments.seconds} s")
        return verdicts.finish()
    with open(arguments.log, "w") as handle:
        handle.write(result.stdout + result.stderr)

    # Verilator's own report ("- ...") follows the bench's last line.
    lines = [line.strip() for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    errors = [line for line in lines if line.startswith("ERROR")]
    passed = result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS" and not failures
    if passed:
        summary = "BENCH PASS"
    elif failures:
        summary = failures[0]
    else:
        summary = f"exit status {result.returncode}, last line: {lines[-1] if lines else 'none'}"
    verdicts.check(arguments.run, passed, f"{arguments.run}: {summary}")
    for line in errors[:8]:
        print(f"  {line}")
    return verdicts.finish()


if __name__ == "__main__":
    sys.exit(main())
