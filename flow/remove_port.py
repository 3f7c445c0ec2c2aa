#!/usr/bin/env python3
"""Netlist port removal"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: remove_port.py NETLIST PORT OUTPUT")
    netlist, port, output = sys.argv[1:]
    with open(netlist) as text:
        content = text.read()

    # Drop the port from the module header and keep it as a wire
    header = re.search(r"module\s+\w+\s*\((.*?)\);", content, re.S)
    if not header or not re.search(rf"\b{re.escape(port)}\b", header.group(1)):
        sys.exit(f"remove_port: {port} is not a port of the first module in {netlist}")
    ports = [name.strip() for name in header.group(1).split(",") if name.strip() != port]
    content = content[:header.start(1)] + ",\n    ".join(ports) + content[header.end(1):]
    content, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};",
                             content, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"remove_port: no output declaration of {port} in {netlist}")
    with open(output, "w") as out:
        out.write(content)
    print(f"remove_port: {port} taken off {netlist} into {output}")


if __name__ == "__main__":
    main()
