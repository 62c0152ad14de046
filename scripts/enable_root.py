#!/usr/bin/env python3
# ============================================================================
# enable_root.py    Root net of the clamp enable buffer tree
# ============================================================================

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "gate"))
import netlist  # noqa: E402
from gate_probes import output_bits  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Print the common node of the cells that drive the clamp enables, "
                                                 "as a bench expression of the enable.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--clamps", default="u_iso_*")
    parser.add_argument("--enable-pin", default="B")
    parser.add_argument("--buffers", default="sg13g2_buf_*")
    parser.add_argument("--inverters", default="sg13g2_inv_*")
    options = parser.parse_args()

    try:
        top = netlist.top_module(netlist.read_netlist(options.netlist))
        models = netlist.read_models(options.models)
        driver = {}
        for cell in top.instances:
            for bit in output_bits(models, cell):
                driver[str(bit)] = cell
        roots = set()
        for cell in top.instances:
            if not fnmatch.fnmatchcase(cell.name, options.clamps):
                continue
            # Repair may split the enable's inverter into several, so the walk
            # goes back through inverters too and keeps the polarity.
            net = cell.pins[options.enable_pin][0]
            inverted = False
            while str(net) in driver:
                master = driver[str(net)].master
                if fnmatch.fnmatchcase(master, options.inverters):
                    inverted = not inverted
                elif not fnmatch.fnmatchcase(master, options.buffers):
                    break
                inputs = [bits[0] for pin, bits in driver[str(net)].pins.items()
                          if netlist.pin_direction(models, driver[str(net)], pin) == "input"]
                net = inputs[0]
            roots.add(("~" if inverted else "") + "dut." + net.text())
    except (netlist.NetlistError, OSError, KeyError, IndexError) as error:
        print(f"enable_root: {error}", file=sys.stderr)
        return 2
    if len(roots) != 1:
        print(f"enable_root: the clamp enables have {len(roots)} roots: {sorted(roots)}", file=sys.stderr)
        return 1
    print(roots.pop())
    return 0


if __name__ == "__main__":
    sys.exit(main())
