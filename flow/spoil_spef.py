#!/usr/bin/env python3
"""Copies a SPEF with every capacitance multiplied, or with most nets left out, for timing checks that must fail."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--capacitance", type=float, default=1.0, help="factor on every capacitance")
    parser.add_argument("--keep-every", type=int, default=1, help="keeps one net in this many")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    nets = kept = scaled = 0
    section = None
    keep = True
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            words = line.split()
            if words and words[0].startswith("*"):
                section = words[0]
                if section == "*D_NET":
                    keep = nets % args.keep_every == 0
                    nets += 1
                    kept += keep
                    if len(words) == 3:
                        line = f"*D_NET {words[1]} {float(words[2]) * args.capacitance:g}\n"
            elif section == "*CAP" and len(words) in (3, 4):
                words[-1] = f"{float(words[-1]) * args.capacitance:g}"
                line = " ".join(words) + "\n"
                scaled += 1
            if keep:
                target.write(line)
    print(f"kept {kept} of {nets} nets, scaled {scaled} capacitances by {args.capacitance:g}")
    return 0 if nets else 1


if __name__ == "__main__":
    sys.exit(main())
