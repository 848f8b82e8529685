#!/usr/bin/env python3
"""IDCODE that a STIL file's tap_idcode macro expects on tap_tdo."""

import argparse
import re
import sys


def strobes(path):
    """The tap_tdo strobes (H or L) of the tap_idcode macro, in order, and its annotated value."""
    text = open(path).read()
    match = re.search(r"^\s*tap_idcode \{(.*?)^\s*\}", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path} has no tap_idcode macro")
    body = match.group(1)
    note = re.search(r"0x([0-9A-F]{8}) least significant bit first", body)
    if not note:
        raise ValueError(f"the tap_idcode macro of {path} gives no IDCODE in its annotation")
    values = re.findall(r"tap_pins = [01P]{3}([HLX])", body)
    if not values:
        raise ValueError(f"the tap_idcode macro of {path} has no tap_tdo strobe")
    return "".join(values), int(note.group(1), 16)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stil")
    parser.add_argument("--expect", required=True, help="the IDCODE that the file must strobe, as 0x26A60001")
    parser.add_argument("--not", dest="absent", action="append", default=[],
                        help="an IDCODE that the file's strobes must not hold")
    args = parser.parse_args()

    try:
        sequence, annotated = strobes(args.stil)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    print(f"STIL IDCODE: {args.stil}, {len(sequence)} tap_tdo strobes, annotation 0x{annotated:08X}")

    # Look for each code as 32 strobes, least significant bit first
    def strobed(code):
        return "".join("H" if code >> bit & 1 else "L" for bit in range(32)) in sequence

    status = 0
    expected = int(args.expect, 16)
    if strobed(expected) and annotated == expected:
        print(f"PASS  tap_idcode strobes 0x{expected:08X}")
    else:
        print(f"FAIL  tap_idcode strobes {'' if strobed(expected) else 'no '}0x{expected:08X}, annotation 0x{annotated:08X}")
        status = 1
    for text in args.absent:
        code = int(text, 16)
        if strobed(code):
            print(f"FAIL  tap_idcode also strobes 0x{code:08X}")
            status = 1
        else:
            print(f"PASS  tap_idcode does not strobe 0x{code:08X}")
    return status


if __name__ == "__main__":
    sys.exit(main())
