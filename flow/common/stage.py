#!/usr/bin/env python3
# Stages are compared by content, never by file date, so that a new checkout
# over an old build folder redoes exactly the stages whose inputs changed.

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def settings_dict(pairs):
    settings = {}
    for pair in pairs:
        name, separator, value = pair.partition("=")
        if not separator:
            sys.exit(f"stage.py: setting '{pair}' has no '='")
        settings[name] = value
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", help="build folder of the level")
    parser.add_argument("name", help="stage name, also the stamp and log name")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--set", nargs="*", default=[], dest="settings",
                        help="NAME=VALUE pairs passed to the command's environment")
    parser.add_argument("--outputs", nargs="*", default=[],
                        help="files written by the command, relative to the build folder")
    if "--" not in sys.argv:
        sys.exit("stage.py: no command given after '--'")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.name}: missing inputs: {' '.join(missing)}")

    stamp_path = os.path.join(args.directory, f"{args.name}.stamp")
    outputs = [os.path.join(args.directory, path) for path in args.outputs]
    wanted = {
        "inputs": {path: digest(path) for path in args.inputs},
        "settings": settings_dict(args.settings),
        "command": command,
    }

    reasons = []
    try:
        with open(stamp_path) as handle:
            stamp = json.load(handle)
    except (OSError, ValueError):
        stamp = None
        reasons.append("no stamp")
    if stamp is not None:
        for key in ("settings", "command"):
            if stamp.get(key) != wanted[key]:
                reasons.append(f"{key} changed")
        old_inputs = stamp.get("inputs", {})
        for path, sha in wanted["inputs"].items():
            if old_inputs.get(path) != sha:
                reasons.append(f"{path} changed")
        for path in set(old_inputs) - set(wanted["inputs"]):
            reasons.append(f"{path} dropped")
        old_outputs = stamp.get("outputs", {})
        for path in outputs:
            if not os.path.isfile(path):
                reasons.append(f"{path} missing")
            elif old_outputs.get(path) != digest(path):
                reasons.append(f"{path} modified")

    if not reasons:
        print(f"{args.name}: up to date ({stamp.get('seconds', 0):.0f} s at its last run)")
        return 0

    print(f"{args.name}: running, because {', '.join(reasons[:4])}"
          + (f" and {len(reasons) - 4} more" if len(reasons) > 4 else ""))
    if os.path.exists(stamp_path):
        os.remove(stamp_path)
    os.makedirs(os.path.join(args.directory, "logs"), exist_ok=True)
    log_path = os.path.join(args.directory, "logs", f"{args.name}.log")
    environment = dict(os.environ, **wanted["settings"])

    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, errors="replace")
        for line in process.stdout:
            log.write(line)
            if os.environ.get("VERBOSE"):
                sys.stdout.write(line)
        status = process.wait()
    seconds = time.time() - start

    if status != 0:
        with open(log_path) as handle:
            tail = handle.readlines()[-20:]
        sys.stdout.write("".join(tail))
        print(f"{args.name}: failed after {seconds:.0f} s, log in {log_path}")
        return status
    absent = [path for path in outputs if not os.path.isfile(path)]
    if absent:
        print(f"{args.name}: finished but did not write {' '.join(absent)}")
        return 1

    wanted["outputs"] = {path: digest(path) for path in outputs}
    wanted["seconds"] = round(seconds, 1)
    with open(stamp_path, "w") as handle:
        json.dump(wanted, handle, indent=1)
    print(f"{args.name}: done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
