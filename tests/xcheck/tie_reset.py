#!/usr/bin/env python3
"""Copy a netlist with the reset pins of the named registers tied inactive.

Each line of the pattern names a module and a register instance in it.
"""

import re
import sys


def main():
    netlist, pattern, out = sys.argv[1:4]
    text = open(netlist).read()
    for line in open(pattern):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2:
            sys.exit(f"{pattern}: expected a module and an instance: '{line.strip()}'")
        module, instance = words
        head = re.search(r"^module\s+" + re.escape(module) + r"\s*\(", text, re.M)
        if not head:
            sys.exit(f"no module {module} in {netlist}")
        end = text.index("endmodule", head.end())
        cell = re.compile(r"^\s*\w+\s+" + re.escape(instance) + r"\s*\((.*?)\);", re.M | re.S)
        match = cell.search(text, head.end(), end)
        if not match:
            sys.exit(f"no instance {instance} in module {module}")
        body, count = re.subn(r"\.RESET_B\s*\([^()]*\)", ".RESET_B(1'b1)", match.group(1))
        if count != 1:
            sys.exit(f"{module} {instance}: no single RESET_B pin")
        text = text[:match.start(1)] + body + text[match.end(1):]
        print(f"{module} {instance}: reset tied inactive")
    open(out, "w").write(text)


if __name__ == "__main__":
    main()
