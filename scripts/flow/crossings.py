# -----------------------------------------------------------------------------
# crossings.py  Delays of every clock-crossing path
# -----------------------------------------------------------------------------
# Run with --post-route. CROSSINGS_OUT names the output file. Nextpnr does not
# time paths between clocks, so their delays are collected here from the
# routed nets and judged later by check_crossings.py. Run alone on a Yosys
# JSON netlist, it writes the same paths with no route delay, for the checks
# that need no layout.
import json
import os
import sys

# Arc delays of the speed-8 slice in the Trellis timing database, in ns.
# Every logic level is charged the largest slice arc (CCU2C A to F1) on the
# longest path and nothing on the shortest, so a skew through logic is over-
# rather than under-estimated.
CLOCK_TO_Q_NS = 0.40
LUT_RAM_READ_NS = 0.72
LOGIC_LEVEL_NS = 0.50

# =============================================================================
# Cell roles
# =============================================================================
# For each sequential cell type, the clock port of every data port. A port
# not listed for its type is combinational, and a type not listed at all is
# a clockless sink such as a PLL or clock divider.
FF_PORTS = {"DI": "CLK", "M": "CLK", "CE": "CLK", "LSR": "CLK", "Q": "CLK"}
LUT_RAM_WRITE = ("WD0", "WD1", "WAD0", "WAD1", "WAD2", "WAD3", "WRE")
DDR_PORTS = {"IDDRX1F": ("Q", "RST"), "IDDRX2F": ("Q", "RST", "ALIGNWD"),
             "ODDRX1F": ("D", "RST"), "ODDRX2F": ("D", "RST")}

CLOCK_PORTS = {"CLK", "WCK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3",
               "ECLK", "SCLK", "CLKI", "CLKFB", "ECLKI"}
COMBINATIONAL = {"TRELLIS_COMB", "TRELLIS_RAMW", "CCU2C", "LUT4", "PFUMX", "L6MUX21",
                 "MULTIPLIER_LOGIC", "TRELLIS_DPR16X4"}
# A tristate buffer of the synthesized netlist becomes part of its pad
PADS = {"TRELLIS_IO", "$_TBUF_"}
MULTIPLIERS = {"MULT18X18D", "ALU54B"}


def text(value):
    return value.as_string() if hasattr(value, "as_string") else str(value)


def pairs(mapping):
    for item in mapping:
        if hasattr(item, "first"):
            yield item.first, item.second
        else:
            yield item


def port_clock(cell_type, port, params):
    """Clock port of one data port, or None if the port is combinational."""
    if cell_type == "TRELLIS_FF":
        return FF_PORTS.get(port)
    if cell_type == "TRELLIS_COMB":
        if params.get("MODE") == "DPRAM" and port in LUT_RAM_WRITE:
            return "WCK"
        return None
    if cell_type == "TRELLIS_DPR16X4":
        return "WCK" if port.startswith(("DI", "WAD", "WRE")) else None
    if cell_type == "DP16KD":
        # At 36 bits the block is one write port (A) and one read port (B),
        # and the data pins of both letters belong to their own side.
        if params.get("DATA_WIDTH_A") == 36:
            if port.startswith("DI"):
                return "CLKA"
            if port.startswith("DO"):
                return "CLKB"
        if port.startswith(("DIA", "ADA", "CSA", "DOA")) or port in ("CEA", "OCEA", "WEA", "RSTA"):
            return "CLKA"
        if port.startswith(("DIB", "ADB", "CSB", "DOB")) or port in ("CEB", "OCEB", "WEB", "RSTB"):
            return "CLKB"
        return None
    if cell_type in MULTIPLIERS:
        return "CLK0"
    if cell_type in ("IOLOGIC", "SIOLOGIC"):
        if port.startswith(("TXDATA", "TSDATA", "RXDATA")) or port in ("CE", "LSR", "INFF"):
            return "CLK"
        return None
    if cell_type in DDR_PORTS:
        return "SCLK" if port.startswith(DDR_PORTS[cell_type]) else None
    return None


def lut_ram(cell_type, params):
    return cell_type == "TRELLIS_DPR16X4" or (cell_type == "TRELLIS_COMB" and params.get("MODE") == "DPRAM")


# =============================================================================
# Routed netlist
# =============================================================================
# cells[name] = (type, params, {port: (direction, net)}) and
# nets[name] = (driver (cell, port) or None, [(cell, port, route ns)])
def read_context(context):
    cells = {}
    for name, cell in context.cells:
        params = {key: text(value) for key, value in pairs(cell.params)
                  if key in ("MODE", "SRMODE", "DATA_WIDTH_A")}
        if "DATA_WIDTH_A" in params:
            width = params["DATA_WIDTH_A"].strip()
            params["DATA_WIDTH_A"] = int(width, 2) if set(width) <= {"0", "1"} else int(width)
        ports = {}
        for port, info in pairs(cell.ports):
            if info.net is not None:
                ports[port] = (str(info.type).split(".")[-1], info.net.name)
        cell_type = cell.type
        # a multiplier without a clock is plain logic
        if cell_type in MULTIPLIERS and not any(port.startswith("CLK") for port in ports):
            cell_type = "MULTIPLIER_LOGIC"
        cells[name] = (cell_type, params, ports)

    nets = {}
    for name, net in context.nets:
        driver = (net.driver.cell.name, net.driver.port) if net.driver.cell is not None else None
        users = []
        for user in net.users:
            users.append((user.cell.name, user.port,
                          context.getDelayNS(context.getNetinfoRouteDelay(net, user))))
        nets[name] = (driver, users)
    return cells, nets


# =============================================================================
# Synthesized netlist
# =============================================================================
# Nets take the shortest public name of their bit, as in nextpnr, and every
# bit of a bus port is a port of its own (DO[2] becomes DO2). An I/O cell is
# renamed after its pad, because nextpnr packs it into the pad's IOLOGIC.
DIRECTIONS = {"input": "PORT_IN", "output": "PORT_OUT", "inout": "PORT_INOUT"}
PAD_CELLS = {"DELAYF", "DELAYG", "IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F"}


def number(value):
    """A Yosys parameter or attribute, written in binary or decimal."""
    value = str(value).strip() or "0"
    return int(value, 2) if set(value) <= {"0", "1"} else int(value)


def read_json(path):
    with open(path) as handle:
        design = json.load(handle)
    tops = [module for module in design["modules"].values()
            if number(module.get("attributes", {}).get("top", "0"))]
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top modules, expected one")
    module = tops[0]

    names = {}
    for name, net in module["netnames"].items():
        bits = net["bits"]
        for index, bit in enumerate(bits):
            if not isinstance(bit, int):
                continue
            label = name if len(bits) == 1 else f"{name}[{index}]"
            rank = (bool(net.get("hide_name")), len(label), label)
            if bit not in names or rank < names[bit][0]:
                names[bit] = (rank, label)

    def net_name(bit):
        return names[bit][1] if bit in names else f"$bit{bit}"

    pads = {}
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            if isinstance(bit, int):
                pads[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"

    cells = {}
    nets = {}
    for name, cell in module["cells"].items():
        cell_type = cell["type"]
        if cell_type.startswith("$scopeinfo"):
            continue
        params = {key: str(value).strip() for key, value in cell.get("parameters", {}).items()
                  if key in ("MODE", "SRMODE")}
        if "DATA_WIDTH_A" in cell.get("parameters", {}):
            params["DATA_WIDTH_A"] = number(cell["parameters"]["DATA_WIDTH_A"])
        ports = {}
        for port, bits in cell["connections"].items():
            direction = DIRECTIONS.get(cell.get("port_directions", {}).get(port), "PORT_IN")
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                label = port if len(bits) == 1 else f"{port}{index}"
                ports[label] = (direction, net_name(bit))
                _, users = nets.setdefault(net_name(bit), (None, []))
                if direction == "PORT_OUT":
                    nets[net_name(bit)] = ((name, label), users)
                else:
                    users.append((name, label, 0.0))
        if cell_type in MULTIPLIERS and not any(port.startswith("CLK") for port in ports):
            cell_type = "MULTIPLIER_LOGIC"
        cells[name] = (cell_type, params, ports)
    for bit in pads:
        nets.setdefault(net_name(bit), (None, []))

    # Pad names pass through delay lines and tristate buffers to the I/O
    # registers behind them
    pad_of = {net_name(bit): pad for bit, pad in pads.items()}
    for _ in range(2):
        for cell_type, params, ports in cells.values():
            if cell_type in ("DELAYF", "DELAYG", "$_TBUF_"):
                outer = [ports[port][1] for port in ("A", "Y", "Z") if port in ports]
                known = [pad_of[net] for net in outer if net in pad_of]
                for net in outer:
                    if known:
                        pad_of.setdefault(net, known[0])
    renamed = {}
    for name, (cell_type, params, ports) in cells.items():
        if cell_type in PAD_CELLS:
            pad = next((pad_of[ports[port][1]] for port in ("A", "D", "Q", "Z")
                        if port in ports and ports[port][1] in pad_of), None)
            if pad is not None:
                renamed[name] = f"{pad}$tr_io$IOL"
    if renamed:
        cells = {renamed.get(name, name): cell for name, cell in cells.items()}
        nets = {net: ((renamed.get(driver[0], driver[0]), driver[1]) if driver else None,
                      [(renamed.get(cell, cell), port, delay) for cell, port, delay in users])
                for net, (driver, users) in nets.items()}
    return cells, nets


# =============================================================================
# Crossing paths
# =============================================================================
# arrival[net][clock] = (max ns, min ns, logic levels, source cell), taken at
# the driver pin of the net. A PLL lock output is launched by no clock.
ASYNC_SOURCES = {("EHXPLLL", "LOCK"), ("EHXPLLL", "INTLOCK")}


def write_paths(handle, cells, nets):
    # Clock nets and their names. A global buffer passes its input's name on.
    clock_nets = set()
    for cell_type, params, ports in cells.values():
        for port, (direction, net) in ports.items():
            if port in CLOCK_PORTS and direction == "PORT_IN":
                clock_nets.add(net)

    def clock_name(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = nets.get(net, (None, []))[0]
            if driver is None or cells[driver[0]][0] != "DCCA":
                break
            net = cells[driver[0]][2].get("CLKI", ("", net))[1]
        return net

    def cell_clock(name, port):
        cell_type, params, ports = cells[name]
        clock_port = port_clock(cell_type, port, params)
        if clock_port is None:
            return None
        if cell_type in MULTIPLIERS:
            for candidate in ("CLK0", "CLK1", "CLK2", "CLK3"):
                if candidate in ports:
                    return clock_name(ports[candidate][1])
            return None
        if clock_port not in ports:
            return None
        return clock_name(ports[clock_port][1])

    route = {}
    for net, (driver, users) in nets.items():
        for cell_name, port, delay in users:
            route[(net, cell_name, port)] = delay

    def combinational_input(cell_name, port):
        cell_type, params, ports = cells[cell_name]
        return cell_type in COMBINATIONAL and port_clock(cell_type, port, params) is None

    def driven_by_logic(net):
        driver = nets[net][0]
        return driver is not None and cells[driver[0]][0] in COMBINATIONAL

    # Launch clocks
    arrival = {}
    for net, (driver, users) in nets.items():
        if driver is None or net in clock_nets:
            continue
        cell_name, port = driver
        cell_type, params, ports = cells[cell_name]
        clock = cell_clock(cell_name, port)
        if clock is not None:
            delay = LUT_RAM_READ_NS if cell_type == "TRELLIS_COMB" else CLOCK_TO_Q_NS
            arrival[net] = {clock: (delay, delay, 0, cell_name)}
        elif (cell_type, port) in ASYNC_SOURCES:
            arrival[net] = {"async": (0.0, 0.0, 0, cell_name)}
        elif lut_ram(cell_type, params) and "WCK" in ports:
            # a LUT RAM read port carries its write clock as well as its address
            clock = clock_name(ports["WCK"][1])
            arrival[net] = {clock: (LUT_RAM_READ_NS, LUT_RAM_READ_NS, 0, cell_name)}

    # Logic outputs in topological order. An output waits only for the inputs
    # that reach it and that other logic drives, so two slice halves feeding
    # each other's wide-function mux are not a loop. Whatever is left waiting
    # is a real combinational loop.
    def output_inputs(cell_name, out_port):
        cell_type, params, ports = cells[cell_name]
        inputs = [port for port, (direction, net) in ports.items()
                  if direction == "PORT_IN" and net not in clock_nets
                  and combinational_input(cell_name, port)]
        if cell_type == "TRELLIS_COMB" and out_port in ("F", "FCO"):
            return [port for port in inputs if port in ("A", "B", "C", "D", "FCI")]
        return inputs

    pending = {}
    waiting_on = {}
    for name, (cell_type, params, ports) in cells.items():
        if cell_type not in COMBINATIONAL:
            continue
        for out_port, (direction, net) in ports.items():
            if direction != "PORT_OUT":
                continue
            inputs = output_inputs(name, out_port)
            pending[(name, out_port)] = sum(1 for port in inputs if driven_by_logic(ports[port][1]))
            for port in inputs:
                waiting_on.setdefault((name, port), []).append(out_port)

    queue = [key for key, count in pending.items() if count == 0]
    while queue:
        name, out_port = queue.pop()
        cell_type, params, ports = cells[name]
        merged = {}
        for port in output_inputs(name, out_port):
            net = ports[port][1]
            delay = route.get((net, name, port), 0.0)
            for clock, (latest, earliest, levels, source) in arrival.get(net, {}).items():
                value = (latest + delay + LOGIC_LEVEL_NS, earliest + delay, levels + 1, source)
                old = merged.get(clock)
                if old is not None:
                    value = (max(old[0], value[0]), min(old[1], value[1]), max(old[2], value[2]),
                             value[3] if value[0] > old[0] else old[3])
                merged[clock] = value
        net = ports[out_port][1]
        if net not in clock_nets and merged:
            combined = dict(arrival.get(net, {}))
            for clock, value in merged.items():
                old = combined.get(clock)
                if old is not None:
                    value = (max(old[0], value[0]), min(old[1], value[1]), max(old[2], value[2]),
                             value[3] if value[0] > old[0] else old[3])
                combined[clock] = value
            arrival[net] = combined
        for user, user_port, delay in nets[net][1]:
            for waiting in waiting_on.get((user, user_port), []):
                pending[(user, waiting)] -= 1
                if pending[(user, waiting)] == 0:
                    queue.append((user, waiting))

    unresolved = sorted(f"{name}.{port}" for (name, port), count in pending.items() if count > 0)

    # One line per sink pin and launch clock where the two clocks differ. A
    # sink with no clock (PLL, divider, edge clock stop, delay line, clock
    # select) is written as "async". Pins are left to the interface budgets.
    handle.write("# source_clock\tsink_clock\tsource_cell\tnet\tsink_cell\tsink_port"
                 "\troute_ns\tpath_max_ns\tpath_min_ns\tlevels\tsink_kind\n")
    for net, launches in sorted(arrival.items()):
        for cell_name, port, delay in nets[net][1]:
            cell_type, params, ports = cells[cell_name]
            # logic that drives a clock net is a clock select, and its data
            # inputs end there
            clock_select = cell_type in COMBINATIONAL and any(
                direction == "PORT_OUT" and out_net in clock_nets
                for direction, out_net in ports.values())
            if combinational_input(cell_name, port) and not clock_select:
                continue
            if cell_type in PADS:
                continue
            sink_clock = None if clock_select else cell_clock(cell_name, port)
            if clock_select:
                kind = "clock_select"
            elif sink_clock is None:
                kind = "async"
            elif cell_type == "TRELLIS_FF" and port == "LSR" and params.get("SRMODE") == "ASYNC":
                kind = "async_reset"
            else:
                kind = "clocked"
            for clock, (latest, earliest, levels, source) in sorted(launches.items()):
                if clock == sink_clock:
                    continue
                handle.write(f"{clock}\t{sink_clock or 'async'}\t{source}\t{net}\t{cell_name}\t{port}"
                             f"\t{delay:.3f}\t{latest + delay:.3f}\t{earliest + delay:.3f}"
                             f"\t{levels}\t{kind}\n")
    for name in unresolved:
        handle.write(f"# unresolved logic output {name}\n")
    handle.write(f"# end {len(cells)} cells {len(nets)} nets {len(unresolved)} unresolved\n")


# =============================================================================
# Main
# =============================================================================
if "ctx" in globals():
    routed_cells, routed_nets = read_context(ctx)  # noqa: F821
    with open(os.environ["CROSSINGS_OUT"], "w") as output:
        write_paths(output, routed_cells, routed_nets)
elif __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: crossings.py NETLIST.json OUTPUT.tsv")
    netlist_cells, netlist_nets = read_json(sys.argv[1])
    with open(sys.argv[2], "w") as output:
        write_paths(output, netlist_cells, netlist_nets)
