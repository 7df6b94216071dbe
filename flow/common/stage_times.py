#!/usr/bin/env python3
# Wall time of every stage of the given build folders, from the stamps that
# stage.py writes, as a table for the run records.

import argparse
import datetime
import glob
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--default-threads", default="4",
                        help="thread count of stages that take it from make's default")
    args = parser.parse_args()

    rows = []
    for folder in args.folders:
        stamps = glob.glob(os.path.join(folder, "*.stamp"))
        if not stamps:
            sys.exit(f"stage_times.py: no stamps in {folder}")
        for path in stamps:
            with open(path) as handle:
                stamp = json.load(handle)
            if "seconds" not in stamp:
                sys.exit(f"stage_times.py: {path} has no wall time")
            end = os.path.getmtime(path)
            threads = stamp["settings"].get("THREADS", f"{args.default_threads} (default)")
            name = os.path.basename(path)[:-len(".stamp")]
            rows.append((end - stamp["seconds"], end, folder, name, stamp["seconds"], threads))

    rows.sort()
    header = ("Folder", "Stage", "Start (UTC)", "End (UTC)", "Minutes", "Threads")
    table = [header]
    for start, end, folder, name, seconds, threads in rows:
        clock = lambda t: datetime.datetime.fromtimestamp(t, datetime.timezone.utc).strftime("%H:%M")
        table.append((folder, name, clock(start), clock(end), f"{seconds / 60:.1f}", str(threads)))
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(table):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)


if __name__ == "__main__":
    main()
