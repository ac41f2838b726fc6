#!/usr/bin/env python3
import re
import sys


def stub(netlist):
    text = open(netlist).read()
    match = re.search(r"^module (\w+)\b(.*?;)(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise SystemExit(f"partition_stubs: no module in {netlist}")
    name, header, body = match.groups()
    ports = re.findall(r"^\s*(?:input|output|inout)\b[^;]*;", body, re.M)
    if not ports:
        raise SystemExit(f"partition_stubs: {name} in {netlist} declares no ports")
    return "\n".join([f"module {name}{header}"] + ports + ["endmodule", ""])


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: partition_stubs.py TOP_NETLIST PARTITION_NETLIST...")
    parts = [open(sys.argv[1]).read()]
    parts += [stub(netlist) for netlist in sys.argv[2:]]
    sys.stdout.write("\n".join(parts))


if __name__ == "__main__":
    main()
