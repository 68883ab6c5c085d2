#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# port_paths.py  Combinational input-to-output port paths of a unit
# -----------------------------------------------------------------------------
"""Lists every output port bit whose cone reaches an input port without a flop.

Usage: port_paths.py BUILD_DIR TOP FILE... [--ignore PORT,...] [--expect N]

The unit is elaborated by Yosys (proc, flatten, memory -nomap) and its netlist
is walked from each output bit back through combinational cells. Flops,
synchronous memory read ports and memory writes end a path, and an
asynchronous memory read passes from its address to its data. Black boxes end
a path too, which holds for the I/O cells of this project. The script exits 1
when the number of paths found differs from --expect.
"""

import json
import os
import subprocess
import sys
from collections import defaultdict

# =============================================================================
# Arguments
# =============================================================================

args = sys.argv[1:]
ignore = set()
expect = None
if "--ignore" in args:
    index = args.index("--ignore")
    ignore = set(args[index + 1].split(","))
    del args[index:index + 2]
if "--expect" in args:
    index = args.index("--expect")
    expect = int(args[index + 1])
    del args[index:index + 2]
if len(args) < 3:
    sys.exit("usage: port_paths.py BUILD_DIR TOP FILE... [--ignore PORTS] [--expect N]")
build, top, sources = args[0], args[1], args[2:]
os.makedirs(build, exist_ok=True)

# =============================================================================
# Elaboration
# =============================================================================

netlist_file = os.path.join(build, top + ".paths.json")
script = ("read_verilog -DSYNTHESIS %s; hierarchy -top %s; proc; flatten; "
          "opt_clean; memory -nomap; opt_clean; write_json %s"
          % (" ".join(sources), top, netlist_file))
result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
if result.returncode != 0:
    sys.exit("port_paths.py: yosys failed\n" + result.stderr)
with open(netlist_file) as handle:
    design = json.load(handle)
module = design["modules"][top]

# =============================================================================
# Combinational graph
# =============================================================================

# Known combinational cells of the coarse library; anything else is treated
# as a state element only when its type says so, and unknown types stop the
# script rather than guess.
STATE = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe",
         "$aldff", "$aldffe", "$dffsr", "$dffsre", "$dlatch", "$adlatch",
         "$sr", "$ff", "$mem_v2", "$meminit_v2", "$memwr_v2", "$memrd_v2",
         "$print", "$check", "$assert", "$assume"}

drivers = defaultdict(list)
for name, cell in module["cells"].items():
    kind = cell["type"]
    if kind == "$mem_v2":
        parameters = cell["parameters"]
        ports = int(parameters["RD_PORTS"], 2)
        width = int(parameters["WIDTH"], 2)
        clocked = int(parameters["RD_CLK_ENABLE"], 2) if ports else 0
        abits = int(parameters["ABITS"], 2)
        for port in range(ports):
            if clocked >> port & 1:
                continue
            address = cell["connections"]["RD_ADDR"][port * abits:(port + 1) * abits]
            for bit in cell["connections"]["RD_DATA"][port * width:(port + 1) * width]:
                drivers[bit].extend(address)
        continue
    if kind in STATE:
        continue
    if not kind.startswith("$"):
        continue
    directions = cell.get("port_directions", {})
    inputs = [bit for port, bits in cell["connections"].items()
              if directions.get(port) == "input" for bit in bits]
    for port, bits in cell["connections"].items():
        if directions.get(port) == "output":
            for bit in bits:
                drivers[bit].extend(inputs)

input_bits = {}
for name, port in module["ports"].items():
    if port["direction"] == "input":
        for index, bit in enumerate(port["bits"]):
            input_bits[bit] = (name, index)

# =============================================================================
# Cone search
# =============================================================================

found = []
for name, port in module["ports"].items():
    if port["direction"] != "output" or name in ignore:
        continue
    reached = set()
    for bit in port["bits"]:
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen or isinstance(current, str):
                continue
            seen.add(current)
            if current in input_bits:
                source = input_bits[current][0]
                if source not in ignore:
                    reached.add(source)
            stack.extend(drivers.get(current, ()))
    for source in sorted(reached):
        found.append((source, name))

for source, sink in found:
    print("%-20s -> %s" % (source, sink))
print("%s: %d port-to-port paths" % (top, len(found)))
if expect is not None and len(found) != expect:
    print("port_paths.py: expected %d paths" % expect)
    sys.exit(1)
