#!/usr/bin/env python3
"""Write a copy of a patterns file with one expected scan_out bit flipped, and
print where the testbench must report it."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patterns")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--pattern", type=int, default=1)
    parser.add_argument("--chain", type=int, default=20)
    parser.add_argument("--from-cycle", type=int, default=100, help="the first known bit from this cycle on")
    args = parser.parse_args()

    current = None
    flipped = None
    with open(args.patterns) as source, open(args.output, "w") as out:
        for line in source:
            words = line.split()
            if words[:1] == ["pattern"]:
                current = int(words[1])
            if flipped is None and current == args.pattern and words[:2] == ["so", str(args.chain)]:
                bits = list(words[2])
                for cycle in range(args.from_cycle, len(bits)):
                    if bits[cycle] in "01":
                        flipped = (cycle, bits[cycle])
                        bits[cycle] = "1" if bits[cycle] == "0" else "0"
                        break
                line = f"so {args.chain} {''.join(bits)}\n"
            out.write(line)
    if flipped is None:
        sys.exit(f"flip_expected: FAIL no known bit in so {args.chain} of pattern {args.pattern} "
                 f"from cycle {args.from_cycle}")
    print(f"pattern {args.pattern} cycle {flipped[0]} port scan_out[{args.chain}]")
    print(f"flip_expected: scan_out[{args.chain}] of pattern {args.pattern} in unload cycle {flipped[0]}: "
          f"{flipped[1]} written as {'1' if flipped[1] == '0' else '0'} in {args.output}", file=sys.stderr)


if __name__ == "__main__":
    main()
