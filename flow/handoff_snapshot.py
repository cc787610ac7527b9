import argparse
import hashlib
import os
import shutil
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Copies the routed layouts aside, so that every view is made from one set.")
    parser.add_argument("sources", nargs="+")
    parser.add_argument("--root", required=True, help="folder the sources lie under")
    parser.add_argument("--dest", required=True)
    parser.add_argument("-o", "--output", required=True, help="sum file: sha256, bytes and path of each source")
    args = parser.parse_args()

    for path in args.sources:
        if not os.path.isfile(path):
            sys.exit(f"{path} is missing: build the layouts first")
    lines = [f"{sha256(path)}  {os.path.getsize(path)}  {path}" for path in args.sources]
    copies = [os.path.join(args.dest, os.path.relpath(path, args.root)) for path in args.sources]

    # The sum and the copies stay untouched while the layouts are unchanged, so nothing is remade.
    if os.path.isfile(args.output) and all(os.path.isfile(copy) for copy in copies):
        with open(args.output) as old:
            if old.read().splitlines() == lines:
                print(f"{args.output}: layouts unchanged")
                return

    # A layout rewritten while the set is copied would mix two runs, so each copy and then every
    # source is summed again.
    staging = args.dest + ".new"
    shutil.rmtree(staging, ignore_errors=True)
    for path, line in zip(args.sources, lines):
        copy = os.path.join(staging, os.path.relpath(path, args.root))
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(path, copy)
        if sha256(copy) != line.split()[0]:
            shutil.rmtree(staging)
            sys.exit(f"{path} changed while it was copied: run again once the layouts are built")
    changed = [path for path, line in zip(args.sources, lines) if sha256(path) != line.split()[0]]
    if changed:
        shutil.rmtree(staging)
        sys.exit(f"{' '.join(changed)} changed while the layouts were copied: run again once they are built")
    shutil.rmtree(args.dest, ignore_errors=True)
    os.rename(staging, args.dest)
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{args.output}: {len(lines)} files copied to {args.dest}")


if __name__ == "__main__":
    main()
