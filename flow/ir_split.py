#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import json
import os
import pathlib
import subprocess
import tomllib

# Ohms a square from the kit's OpenRCX rules (kilohms a micron at the minimum width, times that
# width), and ohms a cut from its RC settings.
SHEET = {
    "M1": 0.5632, "M2": 0.5348, "M3": 0.5632, "M4": 0.4329, "M5": 0.4558,
    "M6": 0.3801, "M7": 0.4003, "M8": 0.3379, "M9": 0.3558,
    "V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2, "V8": 6.3,
}

# Each step takes more layers as ideal, from the bumps down.
STEPS = [
    ("as drawn", []),
    ("M8, M9 ideal", ["M8", "V8", "M9"]),
    ("and M7", ["M8", "V8", "M9", "V7", "M7"]),
    ("and M6", ["M8", "V8", "M9", "V7", "M7", "V6", "M6"]),
    ("and M5 with the tile pins", ["M8", "V8", "M9", "V7", "M7", "V6", "M6", "V5", "M5"]),
]
PARTS = ["bumps into M9 and M8", "M7", "M6", "M5 and the block pins", "M4 and below"]


def read_voltages(path):
    with open(path) as handle:
        return {(row["Instance"], row["Terminal"]): float(row["Voltage"]) for row in csv.DictReader(handle)}


def main():
    parser = argparse.ArgumentParser(description="Splits a level's static drop by metal layer.")
    parser.add_argument("--config", required=True, help="the sign-off configuration with [power] sources")
    parser.add_argument("--powers", required=True, help="instance powers, a TSV with the watts in the last column")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--run", required=True, help="the command that runs an OpenROAD script")
    parser.add_argument("--out", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=REPORT",
                        help="a hardened block's power, from the power_mw figure of its own sign-off report")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    config = tomllib.loads(pathlib.Path(args.config).read_text())
    sources = config["power"]["sources"]
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # The memories' assumed power comes on top of their views' own, as the specification's
    # limits give it, and each hardened block draws what its own run reported.
    extra_mw = {}
    for include in [config["include"]] if isinstance(config.get("include"), str) else config.get("include", []):
        extra_mw.update(tomllib.loads(pathlib.Path(include).read_text()).get("power", {}).get("macro_mw", {}))
    for entry in args.block:
        master, report = entry.split("=", 1)
        extra_mw[master] = json.loads(pathlib.Path(report).read_text())["figures"]["power_mw"]
    powers = out / "powers.tsv"
    with open(args.powers) as source, open(powers, "w") as target:
        rows = csv.DictReader(source, delimiter="\t")
        target.write("instance\twatts\n")
        for row in rows:
            watts = float(row["total_w"]) + extra_mw.get(row["cell"], 0.0) / 1000
            target.write(f"{row['instance']}\t{watts}\n")

    def solve(net, index):
        name = f"{net}_{index}"
        env = dict(os.environ, IN=args.odb, NET=net, VOLTS=str(args.volts), POWERS=str(powers),
                   SHEET=" ".join(f"{k} {v}" for k, v in SHEET.items()), SHORTED=" ".join(STEPS[index][1]),
                   SOURCES=" ".join(f"{layer} {x} {y}" for layer, x, y in sources[net]), BUMP_POINT="1.6",
                   OUT=str(out / f"{name}.csv"))
        with open(out / f"{name}.log", "w") as log:
            result = subprocess.run(args.run.split() + ["flow/ir_split.tcl"], env=env, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode or not (out / f"{name}.csv").exists():
            raise SystemExit(f"drop analysis {name} failed: {out / name}.log")
        return read_voltages(out / f"{name}.csv")

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for net in ("VDD", "VSS"):
            for index in range(len(STEPS)):
                jobs[net, index] = pool.submit(solve, net, index)
    voltages = {key: job.result() for key, job in jobs.items()}

    lines = ["net,step,worst_mV,worst_at,at_baseline_worst_mV"]
    report = []
    for net in ("VDD", "VSS"):
        drops = [{key: (args.volts - v if net == "VDD" else v) for key, v in voltages[net, i].items()} for i in range(len(STEPS))]
        worst_key = max(drops[0], key=drops[0].get)
        at_worst = [d[worst_key] * 1000 for d in drops]
        for index, (label, _) in enumerate(STEPS):
            key = max(drops[index], key=drops[index].get)
            lines.append(f"{net},{label},{drops[index][key] * 1000:.2f},{key[0]},{at_worst[index]:.2f}")
        report.append(f"{net}: worst {at_worst[0]:.2f} mV ({at_worst[0] / args.volts / 10:.2f}%) at {worst_key[0]}")
        for index, part in enumerate(PARTS):
            share = at_worst[index] - (at_worst[index + 1] if index + 1 < len(at_worst) else 0)
            report.append(f"  {part:24s} {share:6.2f} mV")
    (out / "split.csv").write_text("\n".join(lines) + "\n")
    (out / "split.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
