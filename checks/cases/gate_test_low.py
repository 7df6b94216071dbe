#!/usr/bin/env python3
import os
import re
import subprocess
import sys

# The test enable of the first clock gate in the netlist is tied low, so the
# flops behind it stop shifting whenever the gate's functional enable is low.
# A database is first written out as a netlist.
source, target = sys.argv[1:3]
if source.endswith(".odb"):
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    environment = dict(os.environ, ODB=source, NETLIST=target)
    subprocess.run(["openroad", "-no_splash", "-exit", "checks/write_netlist.tcl"],
                   env=environment, check=True, stdout=subprocess.DEVNULL)
    source = target
with open(source) as handle:
    text = handle.read()
match = re.search(r"^\s*ICG\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
if match is None:
    sys.exit(f"no clock gate in {source}")
body = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", match.group(2))
with open(target, "w") as handle:
    handle.write(text[:match.start(2)] + body + text[match.end(2):])
print(f"tied SE of {match.group(1)} low in {target}")
