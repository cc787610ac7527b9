#!/usr/bin/env python3
import argparse
import pathlib


def read_chains(path):
    chains = []
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        chains.append({"flops": int(words[1]), "blocks": words[4:]})
    return chains


def main():
    parser = argparse.ArgumentParser(description="Expected scan chain lengths for the shift simulation.")
    parser.add_argument("chains", help="the stitch stage's chain list of the level")
    parser.add_argument("--block", help="the chain list of the blocks that the level's chains pass through")
    parser.add_argument("--lengthen", type=int, metavar="CHAIN", help="expect one flop more on CHAIN")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    block_chains = read_chains(args.block) if args.block else []
    lines = []
    for index, chain in enumerate(chains):
        length = chain["flops"]
        for label in chain["blocks"]:
            if not block_chains:
                raise SystemExit(f"chain {index} passes through {label}, but no block chain list was given")
            length += block_chains[int(label.split(":")[1])]["flops"]
        if index == args.lengthen:
            length += 1
        lines.append(f"{length:x}")
    pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"{args.output}: {len(lines)} chains, {min(int(x, 16) for x in lines)} to {max(int(x, 16) for x in lines)} flops")


if __name__ == "__main__":
    main()
