"""Compare the rolled-in sources with release 1.2.1's patched copy, file by file.

Release 1.2.1 built its patched copy from its own sources and the two patches of its eco/ folder.
This check takes that copy, built from the release commit, and the project's sources as they stand,
in the folders that the patches touched (rtl, tb, model, tests) and the design file. Every file of
the copy must exist here with the same bytes, and every file here must be in the copy. Test
vectors (*.hex) stayed out of the copy, which read them from the release's own tests/cases, so they
are compared with the release's checkout instead. Files named with --new are the project's own
additions since the release, and are listed, not compared.
"""

import argparse
import hashlib
import sys
from pathlib import Path

FOLDERS = ["rtl", "tb", "model", "tests"]
FILES = ["design.json"]
SKIPPED_PARTS = {"__pycache__"}


def listing(root):
    root = Path(root)
    found = {}
    for name in FILES:
        if (root / name).is_file():
            found[name] = root / name
    for folder in FOLDERS:
        base = root / folder
        if not base.is_dir():
            continue
        for path in sorted(base.rglob("*")):
            if path.is_file() and not SKIPPED_PARTS & set(path.parts) and path.suffix != ".pyc":
                found[path.relative_to(root).as_posix()] = path
    return found


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="release 1.2.1's patched copy")
    parser.add_argument("--release", required=True, help="release 1.2.1's checkout (for the vectors)")
    parser.add_argument("--tree", default=".", help="the sources to check")
    parser.add_argument("--new", action="append", default=[], help="a file added since the release")
    args = parser.parse_args()

    copy = listing(args.copy)
    release = listing(args.release)
    here = listing(args.tree)
    if not copy:
        sys.exit(f"FAIL: no files in the patched copy {args.copy}")

    # The patched copy holds no vectors: they come from the release's checkout.
    reference = {name: path for name, path in copy.items() if not name.endswith(".hex")}
    vectors = {name: path for name, path in release.items() if name.endswith(".hex")}
    if not vectors:
        sys.exit(f"FAIL: no test vectors in the release's checkout {args.release}")
    reference.update(vectors)

    problems = []
    equal = 0
    for name in sorted(reference):
        if name not in here:
            problems.append(f"{name}: in release 1.2.1's patched copy, missing here")
        elif digest(reference[name]) != digest(here[name]):
            problems.append(f"{name}: differs from release 1.2.1's patched copy")
        else:
            equal += 1
    added = []
    for name in sorted(set(here) - set(reference)):
        if name in args.new:
            added.append(name)
        else:
            problems.append(f"{name}: here, not in release 1.2.1's patched copy")
    for name in args.new:
        if name not in here:
            problems.append(f"{name}: named as added, missing here")

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS: {equal} files equal release 1.2.1's patched copy "
          f"({len(vectors)} vectors from its checkout)"
          + (f"; added since: {', '.join(added)}" if added else ""))


if __name__ == "__main__":
    main()
