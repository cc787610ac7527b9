"""Compare the endpoints under exceptions of the 1.1 top and the ECO top.

Each line of a list is a group and an endpoint pin. The ECO may add only the endpoints given with
--new and may drop none; anything else fails, with the names.
"""
import argparse
import sys


def read(path):
    lines = {line.strip() for line in open(path) if line.strip()}
    if not lines:
        sys.exit(f"{path}: no endpoint listed")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--new", action="append", default=[], help="group and endpoint that the ECO adds")
    args = parser.parse_args()
    before = read(args.before)
    after = read(args.after)
    expected = set(args.new)
    added = after - before
    dropped = before - after
    faults = [f"FAIL  added, not expected: {line}" for line in sorted(added - expected)]
    faults += [f"FAIL  expected, not added: {line}" for line in sorted(expected - added)]
    faults += [f"FAIL  dropped: {line}" for line in sorted(dropped)]
    print(f"endpoints under exceptions: {len(before)} in release 1.1, {len(after)} with the ECO")
    for line in sorted(added & expected):
        print(f"added as the ECO requires: {line}")
    if faults:
        print("\n".join(faults))
        sys.exit(1)
    print("pass: the ECO adds exactly the expected endpoints under exceptions")


if __name__ == "__main__":
    main()
