"""Compare two DEF files as text, comment lines left out."""

import argparse
import sys


def lines(path):
    with open(path) as stream:
        kept = [line for line in stream if not line.startswith("#")]
    if not any(line.startswith("DESIGN ") for line in kept):
        sys.exit(f"FAIL: {path} has no DESIGN line")
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("reference")
    args = parser.parse_args()

    ours = lines(args.def_file)
    theirs = lines(args.reference)
    for number, (line, other) in enumerate(zip(ours, theirs), 1):
        if line != other:
            print(f"line {number}: {line.strip()}")
            print(f"reference:  {other.strip()}")
            sys.exit(f"FAIL: {args.def_file} differs from {args.reference}")
    if len(ours) != len(theirs):
        sys.exit(f"FAIL: {len(ours)} lines against the reference's {len(theirs)}")
    print(f"pass  {len(ours)} lines of {args.def_file} equal to {args.reference}")


if __name__ == "__main__":
    main()
