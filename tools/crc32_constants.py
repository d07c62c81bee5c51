#!/usr/bin/env python3
"""Print the CRC32 end-of-packet constants of rtl/enping_pkg.sv.

The ingress folds the whole 32-byte EOP word with the bytes above the byte
count zeroed. A good packet leaves the plain residue 0xDEBB20E3 in the
register after its last valid byte, and every zero byte after it moves the
register on by eight zero steps. Entry N is the register for an EOP word
that holds bytes 0 to N.
"""

POLY = 0xEDB88320
RESIDUE = 0xDEBB20E3
WORD_BYTES = 32


def zero_step(state):
    return (state >> 1) ^ (POLY if state & 1 else 0)


def eop_residue(last_byte):
    state = RESIDUE
    for _ in range((WORD_BYTES - 1 - last_byte) * 8):
        state = zero_step(state)
    return state


def main():
    values = [eop_residue(last_byte) for last_byte in range(WORD_BYTES)]
    lines = ",\n".join(f"    32'h{value:08X}" for value in values)
    print("  localparam logic [31:0] CRC32_EOP_RESIDUE [32] = '{")
    print(lines)
    print("  };")


if __name__ == "__main__":
    main()
