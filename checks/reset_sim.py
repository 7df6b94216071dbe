#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

# RTL files of each level, in package-first order
LEVELS = {
    "dts_tile": ["dts_pkg.sv", "common/*.sv", "tile/*.sv"],
    "dts_top": ["dts_pkg.sv", "common/*.sv", "tile/*.sv", "top/*.sv"],
}
ACCESSES = {"dts_tile": 0, "dts_top": 4}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--rtl", default="rtl", help="RTL folder")
    parser.add_argument("--work", required=True, help="scratch folder")
    args = parser.parse_args()
    label = f"reset {args.level}"
    os.makedirs(args.work, exist_ok=True)

    sources = []
    for pattern in LEVELS[args.level]:
        found = sorted(glob.glob(os.path.join(args.rtl, pattern)))
        if not found:
            print(f"error: no RTL matches {os.path.join(args.rtl, pattern)}")
            print(f"{label}: FAIL")
            return 1
        sources += found
    bench = os.path.join(HERE, "reset", f"{args.level}_reset_tb.sv")
    sources += [os.path.join(HERE, "reset", "icg_model.v"), bench]

    image = os.path.join(args.work, f"{args.level}_reset.vvp")
    build = subprocess.run(["iverilog", "-g2012", "-s", f"{args.level}_reset_tb", "-o", image] + sources,
                           capture_output=True, text=True)
    messages = build.stdout + build.stderr
    with open(os.path.join(args.work, f"{args.level}_iverilog.log"), "w") as log:
        log.write(messages)

    # Icarus approximates some constructs and says so with 'sorry'. Each
    # distinct one is listed, because a construct it cannot build stops it.
    limits = {}
    for line in messages.splitlines():
        match = re.match(r"(\S+:\d+): sorry: ([^(]*)", line)
        if match:
            place = os.path.relpath(match.group(1).rsplit(":", 1)[0]) + ":" + match.group(1).rsplit(":", 1)[1]
            limits.setdefault(match.group(2).strip(" ."), set()).add(place)
    for text, places in sorted(limits.items()):
        print(f"icarus: {text}, at {', '.join(sorted(places))}")
    if build.returncode != 0:
        for line in messages.splitlines():
            if "error" in line.lower():
                print(line)
        print(f"{label}: FAIL (iverilog could not build the RTL)")
        return 1

    run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True)
    with open(os.path.join(args.work, f"{args.level}_vvp.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("unknown:"):
            print(line)
    result = re.search(r"^RESET CHECK unknown=(\d+) seeds=(\d+) accesses=(\d+)$", run.stdout, re.M)
    if run.returncode != 0 or result is None:
        print(f"{label}: FAIL (the simulation did not finish)")
        return 1
    unknown, seeds, accesses = (int(value) for value in result.groups())
    summary = f"{unknown} unknown samples, {seeds} seeds, {accesses} APB accesses"
    if unknown or seeds == 0 or accesses != ACCESSES[args.level]:
        print(f"{label}: FAIL ({summary})")
        return 1
    print(f"{label}: PASS ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
