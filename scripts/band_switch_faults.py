#!/usr/bin/env python3

import argparse
import re
import sys

from band_switch_nets import cells

# Each fault changes one pin of one cell in a copy of the routed top, found by its instance name, or for
# the ready input by the net on its pin. The mux fault lets clk_plc through its output gate in both bands.
FAULTS = {
    "value": ("u_filter_bank.u_output_stage.out_i[10]$", "D", "1'b0"),
    "unknown": ("u_filter_bank.u_output_stage.out_q[3]$", "D", "1'bx"),
    "flush": ("u_core_ctrl.merge_flush$", "D", "1'b0"),
    "window": ("u_sym_land_controls.stage[0][1]$", "D", "1'b1"),
    "hold": ("u_symbol_merge.sym_index[0]$", "D", "\\u_adc_port.valid_q "),
    "select": ("u_core_ctrl.u_switch.band_select$", "D", "\\u_core_ctrl.u_switch.flush "),
    "guard": ("u_core_ctrl.guard[0]$", "D", "1'b1"),
    "mux": ("u_clock_mux.u_output.u_gate_a", "B", "1'b1"),
    "ready": None,
}


def instance_with(found, prefix=None, pin=None, net=None):
    hits = [name for kind, name, pins in found
            if (prefix is None or name.startswith(prefix)) and (net is None or pins.get(pin) == net)]
    if len(hits) != 1:
        sys.exit(f"{len(hits)} cells match {prefix or ''} {pin or ''} {net or ''}")
    return hits[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    found = list(cells(text))
    pins = {name: pin_map for kind, name, pin_map in found}

    if arguments.fault == "ready":
        # the input buffer of sym_ready is tied high, so the output register moves on without a take
        instance, pin, value = instance_with(found, pin="A", net="sym_ready"), "A", "1'b1"
    else:
        prefix, pin, value = FAULTS[arguments.fault]
        instance = instance_with(found, prefix=prefix)

    escaped = re.escape(instance if re.fullmatch(r"\w+", instance) else "\\" + instance)
    block = re.compile(r"(\s" + escaped + r"\s*\()(.*?)(\);)", re.S)
    match = block.search(text)
    changed, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda found_pin: f".{pin}({value})", match.group(2))
    if count != 1:
        sys.exit(f"pin {pin} of {instance} not found")
    text = text[:match.start(2)] + changed + text[match.end(2):]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"fault {arguments.fault}: {instance} .{pin}({value})")


if __name__ == "__main__":
    main()
