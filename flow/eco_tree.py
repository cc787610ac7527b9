"""Build the patched copy of the design that the target-freeze ECO is made from.

The copy holds the release's RTL, bench, model and test scripts with every patch of eco/ applied in
name order. Its design file lists the copy's sources by paths from the project's root, since the
sign-off command and the simulator run from there; test vectors stay in tests/cases.
"""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "model", "tests", "design.json"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the copy")
    parser.add_argument("--design", required=True, help="design file to write for the copy")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    tree = Path(args.out)
    if tree.exists():
        shutil.rmtree(tree)
    tree.mkdir(parents=True)
    for name in COPIED:
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, tree / name, ignore=shutil.ignore_patterns("*.hex", "__pycache__"))
        else:
            shutil.copy2(source, tree / name)

    for patch in sorted(args.patches):
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(tree), "-i", str(Path(patch).resolve())],
                                capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0:
            sys.stderr.write(result.stderr)
            sys.exit(f"eco_tree: {patch} does not apply cleanly")
        rejects = list(tree.rglob("*.rej")) + list(tree.rglob("*.orig"))
        if rejects:
            sys.exit(f"eco_tree: {patch} left {rejects[0]}")

    design = json.loads((tree / "design.json").read_text())
    prefix = tree.as_posix() + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    Path(args.design).write_text(json.dumps(design, indent=1) + "\n")


if __name__ == "__main__":
    main()
