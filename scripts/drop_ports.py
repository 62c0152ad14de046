#!/usr/bin/env python3
# ============================================================================
# drop_ports.py    Netlist copy without some output ports
# ============================================================================
"""Copy a flat Verilog netlist, turning the named output ports of its top
module into plain wires."""

import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(rf"module\s+\\?{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"ports not in the header of {top}: {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body_start = header.end()
    end = text.index("endmodule", body_start)
    body = text[body_start:end]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"no output declaration of {port}")
    return text[:header.start()] + f"module {top} ({kept});" + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.output, "w") as handle:
        handle.write(drop_ports(text, args.top, args.port))
    return 0


if __name__ == "__main__":
    sys.exit(main())
