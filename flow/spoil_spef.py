#!/usr/bin/env python3
"""Copies a SPEF with every capacitance or every coupling multiplied, or with most nets left out, for timing checks that must fail."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--capacitance", type=float, default=1.0, help="factor on every capacitance")
    parser.add_argument("--coupling", type=float, default=1.0, help="factor on the coupling capacitances alone")
    parser.add_argument("--keep-every", type=int, default=1, help="keeps one net in this many")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    nets = kept = scaled = 0
    section = None
    keep = True
    # A net's total grows with its couplings, so with --coupling each net is held until its end.
    held = None
    added = 0.0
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
                    if args.coupling != 1.0 and keep:
                        held = [line]
                        added = 0.0
                        continue
            elif section == "*CAP" and len(words) in (3, 4):
                factor = args.capacitance
                if len(words) == 4:
                    factor *= args.coupling
                    added += float(words[-1]) * args.capacitance * (args.coupling - 1.0)
                words[-1] = f"{float(words[-1]) * factor:g}"
                line = " ".join(words) + "\n"
                scaled += 1
            if not keep:
                continue
            if held is None:
                target.write(line)
                continue
            held.append(line)
            if section == "*END":
                name, total = held[0].split()[1:3]
                held[0] = f"*D_NET {name} {float(total) + added:g}\n"
                target.writelines(held)
                held = None
        if held:
            sys.exit(f"{args.source} ends inside {held[0].split()[1]}")
    print(f"kept {kept} of {nets} nets, scaled {scaled} capacitances by {args.capacitance:g}"
          + (f" and the couplings by a further {args.coupling:g}" if args.coupling != 1.0 else ""))
    return 0 if nets else 1


if __name__ == "__main__":
    sys.exit(main())
