#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

# Each probe is a register or cell found by its instance name in the routed top, and the pin whose net the
# testbench watches. The RTL names are the same signals one level up.
PROBES = {
    "CLOCK_MUX_OUTPUT": ("u_clock_mux.u_scan_bypass.u_or.u_join", "Y", "u_clock_mux.u_scan_bypass.u_or.u_join.Y"),
    "WINDOW_NET": ("u_core_ctrl.u_switch.window$", "Q", "u_core_ctrl.u_switch.window"),
    "FRONT_CLOCK": ("u_adc_port.valid_q$", "CLK", "u_adc_port.clk"),
    "MERGE_CLOCK": ("u_symbol_merge.sym_valid$", "CLK", "u_symbol_merge.clk"),
}
SELECT_REGISTER = "u_core_ctrl.u_switch.band_select$"
SELECT_SYNC = "u_clock_mux.u_plc_sync.meta$"
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")


def cells(netlist):
    for match in INSTANCE.finditer(netlist):
        kind, name, pins = match.groups()
        if kind in ("module", "wire", "input", "output", "assign"):
            continue
        yield kind, name.lstrip("\\"), {pin: net.lstrip("\\").strip() for pin, net in PIN.findall(pins)}


def pin_net(found, prefix, pin):
    hits = [pins[pin] for kind, name, pins in found if name.startswith(prefix) and pin in pins]
    if len(hits) != 1:
        sys.exit(f"{len(hits)} cells {prefix}* with a pin {pin}")
    return hits[0]


def buffer_chain(found, net):
    """The net and every net that buffers drive from it."""
    loads = {}
    for kind, name, pins in found:
        if BUFFER.fullmatch(kind) and "A" in pins and "X" in pins:
            loads.setdefault(pins["A"], []).append(pins["X"])
    chain = {net}
    todo = [net]
    while todo:
        for driven in loads.get(todo.pop(), []):
            if driven not in chain:
                chain.add(driven)
                todo.append(driven)
    return chain


def select_net(found):
    """The band select net at the gate in front of the clk_plc synchronizer.

    The select register's output passes buffers on its way to the mux. Of the nets on that buffer chain, the
    one that feeds the input cone of the synchronizer's first flop is the one the mux sees.
    """
    drivers = {}
    for kind, name, pins in found:
        for pin, net in pins.items():
            if pin in ("Y", "X", "Q", "Q_N"):
                drivers[net] = (kind, pins)
    chain = buffer_chain(found, pin_net(found, SELECT_REGISTER, "Q"))

    cone = [pin_net(found, SELECT_SYNC, "D")]
    for depth in range(4):
        hits = [net for net in cone if net in chain]
        if hits:
            return hits[0]
        nets = []
        for net in cone:
            kind, pins = drivers.get(net, ("", {}))
            nets += [value for pin, value in pins.items() if pin not in ("Y", "X", "Q", "Q_N")]
        cone = nets
    sys.exit("the band select does not reach the clk_plc synchronizer within four gates")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="routed top; without it the RTL names are written")
    parser.add_argument("--output", required=True)
    parser.add_argument("--only", nargs="+", help="write these macros alone")
    arguments = parser.parse_args()

    lines = []
    if arguments.netlist:
        with open(arguments.netlist) as handle:
            found = list(cells(handle.read()))
        for macro, (prefix, pin, _) in PROBES.items():
            lines.append((macro, pin_net(found, prefix, pin)))
        lines.append(("SELECT_NET", select_net(found)))
        lines = [(macro, net if re.fullmatch(r"\w+", net) else "\\" + net + " ") for macro, net in lines]
    else:
        lines = [(macro, rtl) for macro, (_, _, rtl) in PROBES.items()]
        lines.append(("SELECT_NET", "u_clock_mux.select"))
        lines.append(("BRIDGE_ACCESS", "u_core_ctrl"))

    if arguments.only:
        lines = [(macro, net) for macro, net in lines if macro in arguments.only]
    with open(arguments.output, "w") as handle:
        for macro, net in lines:
            handle.write(f"`define {macro} dut.{net}\n")
            print(f"{macro.lower()}: {net.strip()}")


if __name__ == "__main__":
    main()
