#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# port_depth.py  Logic levels between a unit's ports and its flops
# -----------------------------------------------------------------------------
"""Reports the LUT levels behind every input port and in front of every
output port of a unit after synth_ecp5.

Usage: port_depth.py BUILD_DIR TOP FILE...

An input's depth is the longest run of LUT levels from the port to a flop,
block RAM or multiplier input, and an output's depth is the longest run from
such a cell to the port. Two units joined at a port add their depths, so a
sum of three or more levels across a boundary is worth a register.
"""

import json
import os
import subprocess
import sys
from collections import defaultdict
from functools import lru_cache

trace = None
if len(sys.argv) > 2 and sys.argv[1] == "--trace":
    trace = sys.argv[2]
    del sys.argv[1:3]
if len(sys.argv) < 4:
    sys.exit("usage: port_depth.py [--trace PORT] BUILD_DIR TOP FILE...")
build, top, sources = sys.argv[1], sys.argv[2], sys.argv[3:]
os.makedirs(build, exist_ok=True)
sys.setrecursionlimit(100000)

# =============================================================================
# Synthesis
# =============================================================================

netlist_file = os.path.join(build, top + ".depth.json")
script = ("read_verilog -DSYNTHESIS %s; synth_ecp5 -nowidelut -top %s; write_json %s"
          % (" ".join(sources), top, netlist_file))
result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
if result.returncode != 0:
    sys.exit("port_depth.py: yosys failed\n" + result.stderr)
with open(netlist_file) as handle:
    module = json.load(handle)["modules"][top]

# =============================================================================
# Graph of LUT-level arcs
# =============================================================================

# Cost of an arc in LUT levels. A carry chain step is cheap, entering one
# counts as a level, and the LUT RAM read counts as one.
ARCS = {
    "LUT4":            ({"A", "B", "C", "D"}, {"Z"}, 1.0),
    "PFUMX":           ({"ALUT", "BLUT", "C0"}, {"Z"}, 0.5),
    "L6MUX21":         ({"D0", "D1", "SD"}, {"Z"}, 0.5),
    "TRELLIS_DPR16X4": ({"RAD[0]", "RAD[1]", "RAD[2]", "RAD[3]"}, {"DO"}, 1.0),
}
STOPS = {"TRELLIS_FF", "DP16KD", "MULT18X18D", "ALU54B", "TRELLIS_IO", "DCCA"}

fanin = defaultdict(list)
stop_inputs = set()
warned = set()
for name, cell in module["cells"].items():
    kind = cell["type"]
    connections = cell["connections"]
    directions = cell.get("port_directions", {})
    if kind == "$scopeinfo":
        continue
    if kind in STOPS or kind not in ARCS and kind != "CCU2C":
        if kind not in STOPS and kind not in warned:
            warned.add(kind)
            print("port_depth.py: cell type %s treated as a flop" % kind, file=sys.stderr)
        for port, bits in connections.items():
            if directions.get(port) == "input":
                stop_inputs.update(b for b in bits if not isinstance(b, str))
        continue
    if kind == "CCU2C":
        carry_in = connections.get("CIN", [])
        data_in = [b for p in ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1")
                   for b in connections.get(p, [])]
        for port in ("S0", "S1", "COUT"):
            for bit in connections.get(port, []):
                fanin[bit].extend((b, 1.0) for b in data_in)
                fanin[bit].extend((b, 0.1) for b in carry_in)
        continue
    inputs, outputs, cost = ARCS[kind]
    if kind == "TRELLIS_DPR16X4":
        source = connections.get("RAD", [])
        for bit in connections.get("DO", []):
            fanin[bit].extend((b, cost) for b in source)
        for port in ("WAD", "DI", "WRE"):
            stop_inputs.update(b for b in connections.get(port, []) if not isinstance(b, str))
        continue
    for port in outputs:
        for bit in connections.get(port, []):
            fanin[bit].extend((b, cost) for p in inputs for b in connections.get(p, []))

fanout = defaultdict(list)
for bit, sources in fanin.items():
    for source, cost in sources:
        fanout[source].append((bit, cost))

ports = module["ports"]
output_bits = {b for p in ports.values() if p["direction"] == "output" for b in p["bits"]}


@lru_cache(maxsize=None)
def depth_back(bit):
    """Levels from any flop to this bit."""
    if isinstance(bit, str):
        return 0.0
    return max((cost + depth_back(source) for source, cost in fanin.get(bit, ())),
               default=0.0)


@lru_cache(maxsize=None)
def depth_forward(bit):
    """Levels from this bit to any flop input or output port."""
    if isinstance(bit, str):
        return 0.0
    return max((cost + depth_forward(sink) for sink, cost in fanout.get(bit, ())),
               default=0.0)


# =============================================================================
# Report
# =============================================================================

for name, port in sorted(ports.items()):
    if port["direction"] == "input":
        depth = max(depth_forward(b) for b in port["bits"])
    else:
        depth = max(depth_back(b) for b in port["bits"])
    print("%-6s %-22s %4.1f" % (port["direction"][:3], name, depth))

# Deepest chain of one input port, net by net
if trace:
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if bit not in names or name.count("$") < names[bit].count("$"):
                names[bit] = name
    bit = max(ports[trace]["bits"], key=depth_forward)
    while fanout.get(bit):
        print("  %5.1f  %s" % (depth_forward(bit), names.get(bit, bit)))
        bit = max(fanout[bit], key=lambda arc: arc[1] + depth_forward(arc[0]))[0]
    print("  %5.1f  %s" % (depth_forward(bit), names.get(bit, bit)))
