#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_cases.py  Test inputs of check_crossings.py --selftest
# -----------------------------------------------------------------------------
import json
from pathlib import Path

HERE = Path(__file__).resolve().parent
HEADER = ("# written by make_cases.py\n"
          "# source_clock\tsink_clock\tsource_cell\tnet\tsink_cell\tsink_port"
          "\troute_ns\tpath_max_ns\tpath_min_ns\tlevels\tsink_kind")
END = "# end 1200 cells 1500 nets 0 unresolved"


def path(source, sink, source_cell, net, sink_cell, port, route, latest, earliest,
         levels=0, kind="clocked"):
    return "\t".join([source, sink, source_cell, net, sink_cell, port, f"{route:.3f}",
                      f"{latest:.3f}", f"{earliest:.3f}", str(levels), kind])


def write(name, rows, end=END):
    text = HEADER + "\n" + "".join(row + "\n" for row in rows)
    (HERE / f"{name}.tsv").write_text(text + (end + "\n" if end else ""))


# =============================================================================
# One good design of two tiles
# =============================================================================
good = []
for tile in (0, 1):
    for bit, latest in enumerate((1.9, 2.4, 3.1)):
        good.append(path("link_clk_left", "dp_clk", f"tiles[{tile}].fifo.write_gray_TRELLIS_FF_Q_{bit}",
                         f"tiles[{tile}].fifo.write_gray[{bit}]",
                         f"tiles[{tile}].fifo.write_gray_meta_TRELLIS_FF_Q_{bit}", "M",
                         latest - 0.4, latest, latest))
    good.append(path("link_clk_left", "dp_clk", f"tiles[{tile}].events.request_seen_TRELLIS_FF_Q",
                     f"tiles[{tile}].events.request_seen",
                     f"tiles[{tile}].events.acknowledge_meta_TRELLIS_FF_Q", "M", 0.8, 1.2, 1.2))
    for bit in range(3):
        good.append(path("link_clk_left", "dp_clk", f"tiles[{tile}].events.frames_hold_TRELLIS_FF_Q_{bit}",
                         f"tiles[{tile}].events.frames_hold[{bit}]",
                         f"tiles[{tile}].events.counts_dp_TRELLIS_FF_Q_{bit}", "M",
                         8.0 + bit / 2, 8.4 + bit / 2, 8.4 + bit / 2, levels=2 if bit == 2 else 0))
    good.append(path("dp_clk", "link_clk_left", f"tiles[{tile}].read_busy_TRELLIS_FF_Q",
                     f"tiles[{tile}].read_busy", f"tiles[{tile}].dp_reset_in_link_TRELLIS_FF_Q_1",
                     "M", 1.6, 2.0, 2.0))
good.append(path("reg_clk", "dp_clk", "registers.regs.soft_reset_TRELLIS_FF_Q",
                 "clocks.reset_dp.async_reset", "clocks.reset_dp.chain_TRELLIS_FF_Q", "LSR",
                 2.1, 3.0, 2.5, 1, "async_reset"))
good.append(path("dp_clk", "async", "registers.monitor.link_pll_rst_TRELLIS_FF_Q", "link_pll_rst",
                 "clocks.pll_link_left", "RST", 4.2, 4.6, 4.6, 0, "async"))
write("good", good)

# =============================================================================
# Bad inputs, each with one fault
# =============================================================================
write("unlisted", good + [path("link_clk_left", "dp_clk", "tiles[0].aligned_TRELLIS_FF_Q",
                               "tiles[0].aligned", "tiles[0].stray_TRELLIS_FF_Q", "M",
                               1.0, 1.4, 1.4)])

rows = list(good)
rows[1] = rows[1].replace("\t2.400\t2.400\t", "\t10.500\t2.400\t")
write("gray_skew", rows)

write("held_late", [row.replace("\t8.900\t8.900\t", "\t18.000\t8.900\t")
                    if "tiles[1].events.counts_dp_TRELLIS_FF_Q_1" in row else row
                    for row in good])

write("level_slow", [row.replace("\t2.000\t2.000\t", "\t5.500\t2.000\t")
                     if "tiles[0].dp_reset_in_link" in row else row for row in good])

write("missing", [row for row in good if "pll_link_left" not in row])

write("wrong_clock", [row.replace("link_clk_left\tdp_clk", "reg_clk\tdp_clk", 1)
                      if "tiles[0].fifo.write_gray_meta_TRELLIS_FF_Q_0" in row else row
                      for row in good])

write("truncated", good, end=None)

rows = list(good)
rows[3] = "\t".join(rows[3].split("\t")[:10])
write("unparsed", rows)

rows = list(good)
fields = rows[4].split("\t")
fields[6] = "fast"
rows[4] = "\t".join(fields)
write("unparsed_number", rows)

write("loop", good, end="# end 1200 cells 1500 nets 3 unresolved")

write("held_alone", good + [path("link_clk_left", "dp_clk", "tiles[2].events.frames_hold_TRELLIS_FF_Q_0",
                                 "tiles[2].events.frames_hold[0]",
                                 "tiles[2].events.counts_dp_TRELLIS_FF_Q_0", "M", 8.0, 8.4, 8.4)])

write("level_logic", [row.replace("\t0\tclocked", "\t1\tclocked")
                      if "tiles[0].dp_reset_in_link" in row else row for row in good])

write("gray_logic", [row.replace("\t0\tclocked", "\t1\tclocked")
                     if "tiles[1].fifo.write_gray_meta_TRELLIS_FF_Q_2" in row else row for row in good])

write("handshake_logic", [row.replace("\t0\tclocked", "\t2\tclocked")
                          if "tiles[0].events.acknowledge_meta" in row else row for row in good])


# =============================================================================
# Synthesized netlists of the same design, as Yosys writes them
# =============================================================================
class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.netnames = {}
        self.next_bit = 2

    def net(self, name):
        if name not in self.netnames:
            self.netnames[name] = {"hide_name": 0, "bits": [self.next_bit], "attributes": {}}
            self.next_bit += 1
        return self.netnames[name]["bits"][0]

    def clock(self, name):
        self.ports[name] = {"direction": "input", "bits": [self.net(name)]}

    def cell(self, name, kind, inputs, outputs, parameters=None):
        self.cells[name] = {
            "hide_name": 0, "type": kind, "parameters": parameters or {}, "attributes": {},
            "port_directions": {**{port: "input" for port in inputs},
                                **{port: "output" for port in outputs}},
            "connections": {**{port: [self.net(net) if net not in ("0", "1") else net]
                               for port, net in inputs.items()},
                            **{port: [self.net(net)] for port, net in outputs.items()}}}

    def flop(self, cell, clock, data, output, asynchronous=False):
        parameters = {"GSR": "DISABLED", "REGSET": "RESET"}
        if asynchronous:
            parameters["SRMODE"] = "ASYNC"
            inputs = {"CLK": clock, "DI": "0", "LSR": data}
        else:
            inputs = {"CLK": clock, "DI": data, "LSR": "0"}
        self.cell(cell, "TRELLIS_FF", inputs, {"Q": output}, parameters)

    def lut(self, cell, inputs, output):
        ports = dict(zip("ABCD", inputs + ["0"] * (4 - len(inputs))))
        self.cell(cell, "LUT4", ports, {"Z": output}, {"INIT": "1110111011101110"})

    def write(self, name):
        module = {"attributes": {"top": "00000000000000000000000000000001"},
                  "ports": self.ports, "cells": self.cells, "netnames": self.netnames}
        design = {"creator": "make_cases.py", "modules": {"cases": module}}
        (HERE / f"{name}.json").write_text(json.dumps(design, indent=1) + "\n")


def netlist(logic_in_level=False):
    design = Netlist()
    for clock in ("link_clk_left", "dp_clk", "reg_clk"):
        design.clock(clock)
    for tile in (0, 1):
        prefix = f"tiles[{tile}]"
        for bit in range(3):
            suffix = f"_{bit}" if bit else ""
            design.flop(f"{prefix}.fifo.write_gray_TRELLIS_FF_Q{suffix}", "link_clk_left",
                        f"{prefix}.fifo.write_next[{bit}]", f"{prefix}.fifo.write_gray[{bit}]")
            design.flop(f"{prefix}.fifo.write_gray_meta_TRELLIS_FF_Q{suffix}", "dp_clk",
                        f"{prefix}.fifo.write_gray[{bit}]", f"{prefix}.fifo.write_gray_meta[{bit}]")
            design.flop(f"{prefix}.events.frames_hold_TRELLIS_FF_Q{suffix}", "link_clk_left",
                        f"{prefix}.events.frames[{bit}]", f"{prefix}.events.frames_hold[{bit}]")
            design.lut(f"{prefix}.events.counts_next_LUT4_Z{suffix}",
                       [f"{prefix}.events.frames_hold[{bit}]", f"{prefix}.events.take"],
                       f"{prefix}.events.counts_next[{bit}]")
            design.flop(f"{prefix}.events.counts_dp_TRELLIS_FF_Q{suffix}", "dp_clk",
                        f"{prefix}.events.counts_next[{bit}]", f"{prefix}.events.counts_dp[{bit}]")
        design.flop(f"{prefix}.events.request_seen_TRELLIS_FF_Q", "link_clk_left",
                    f"{prefix}.events.request_meta", f"{prefix}.events.request_seen")
        design.flop(f"{prefix}.events.acknowledge_meta_TRELLIS_FF_Q", "dp_clk",
                    f"{prefix}.events.request_seen", f"{prefix}.events.acknowledge_meta")
        design.flop(f"{prefix}.events.take_TRELLIS_FF_Q", "dp_clk",
                    f"{prefix}.events.acknowledge_meta", f"{prefix}.events.take")
        design.flop(f"{prefix}.read_busy_TRELLIS_FF_Q", "dp_clk", f"{prefix}.read_next",
                    f"{prefix}.read_busy")
        busy = f"{prefix}.read_busy"
        if logic_in_level and tile == 0:
            design.flop(f"{prefix}.read_idle_TRELLIS_FF_Q", "dp_clk", f"{prefix}.idle_next",
                        f"{prefix}.read_idle")
            design.lut(f"{prefix}.busy_any_LUT4_Z", [busy, f"{prefix}.read_idle"], f"{prefix}.busy_any")
            busy = f"{prefix}.busy_any"
        design.flop(f"{prefix}.dp_reset_in_link_TRELLIS_FF_Q", "link_clk_left", busy,
                    f"{prefix}.dp_reset_in_link[0]")
    design.flop("registers.regs.soft_reset_TRELLIS_FF_Q", "reg_clk", "registers.regs.soft_next",
                "registers.regs.soft_reset")
    design.lut("clocks.reset_dp.async_reset_LUT4_Z", ["registers.regs.soft_reset", "clocks.lock_lost"],
               "clocks.reset_dp.async_reset")
    design.flop("clocks.reset_dp.chain_TRELLIS_FF_Q", "dp_clk", "clocks.reset_dp.async_reset",
                "clocks.reset_dp.chain[0]", asynchronous=True)
    design.flop("registers.monitor.link_pll_rst_TRELLIS_FF_Q", "dp_clk", "registers.monitor.rst_next",
                "link_pll_rst")
    design.cell("clocks.pll_link_left", "EHXPLLL", {"RST": "link_pll_rst"}, {})
    return design


netlist().write("good_netlist")
netlist(logic_in_level=True).write("netlist_logic")
(HERE / "netlist_cut.json").write_text(
    (HERE / "good_netlist.json").read_text()[:2000])

