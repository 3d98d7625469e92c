#!/usr/bin/env python3
"""Scan chains of a flat netlist: trace them, or break a copy by a pattern.

trace: follow each chain from scan_in[i] through the registers' SCD pins,
across buffers, delay cells and inverters, to scan_out[i], and write the lengths as
plusargs for the shift bench, with the count of scan registers. Anything that does not fit (a chain that ends
elsewhere, a register on no chain or on two) is listed and fails the trace,
unless --lenient, which still writes the lengths that were followed.

break: write a copy of the netlist with one SCD pin cut, inverted or two
swapped, the registers being named by chain and position in a pattern file:
    cut CHAIN POSITION
    invert CHAIN POSITION
    swap CHAIN POSITION CHAIN POSITION
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
INVERTERS = re.compile(r"^sg13g2_inv_\w*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def net_name(text):
    return text.strip()


def read_netlist(path):
    text = open(path).read()
    instances = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in KEYWORDS:
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        instances[name] = (master, pins, match.start(3), match.end(3))
        for pin, net in pins.items():
            if net:
                loads.setdefault(net, []).append((name, pin))
    aliases = {}
    for match in ASSIGN.finditer(text):
        target, source = net_name(match.group(1)), net_name(match.group(2))
        aliases.setdefault(source, []).append(target)
    return text, instances, loads, aliases


def is_register(instances, name):
    return "SCD" in instances[name][1]


def successors(instances, loads, aliases, net):
    """SCD pins and nets reached from a net through buffers, delay cells and
    inverters, each with the number of inversions on the way, modulo 2."""
    registers, ports = [], []
    seen = set()
    frontier = [(net, 0)]
    while frontier:
        current, inverted = frontier.pop()
        if (current, inverted) in seen:
            continue
        seen.add((current, inverted))
        for port in [current] + aliases.get(current, []):
            ports.append((port, inverted))
        for name, pin in loads.get(current, []):
            master, pins = instances[name][0], instances[name][1]
            if pin == "SCD":
                registers.append((name, inverted))
            elif pin == "A" and PASS_CELLS.match(master) and pins.get("X"):
                frontier.append((pins["X"], inverted))
            elif pin == "A" and INVERTERS.match(master) and pins.get("Y"):
                frontier.append((pins["Y"], 1 - inverted))
    return registers, ports


def trace(instances, loads, aliases, count, in_port, out_port):
    chains, problems = [], []
    owner = {}
    for index in range(count):
        chain = []
        net = f"{in_port}[{index}]"
        end = None
        while True:
            registers, ports = successors(instances, loads, aliases, net)
            if len(registers) > 1:
                names = ", ".join(name for name, _ in registers[:4])
                problems.append(f"chain {index}: {net} feeds {len(registers)} SCD pins ({names})")
            if not registers:
                end = ports
                break
            register, inverted = registers[0]
            if inverted:
                problems.append(f"chain {index}: {net} reaches {register} through an odd number of inverters")
            if register in owner:
                problems.append(f"chain {index}: {register} is already on chain {owner[register]}")
                break
            owner[register] = index
            chain.append(register)
            net = instances[register][1].get("Q", "")
            if not net:
                problems.append(f"chain {index}: {register} has no Q net")
                break
        wanted = f"{out_port}[{index}]"
        if end is not None and (wanted, 1) in end and (wanted, 0) not in end:
            problems.append(f"chain {index}: reaches {wanted} through an odd number of inverters")
        elif end is not None and (wanted, 0) not in end:
            reached = [port for port, _ in end if port.startswith(out_port + "[")]
            where = ", ".join(reached) if reached else "no port"
            last = chain[-1] if chain else in_port
            problems.append(f"chain {index}: ends after {last} at {where}, not {wanted}")
        chains.append(chain)
    lost = [name for name in instances if is_register(instances, name) and name not in owner]
    if lost:
        problems.append(f"{len(lost)} scan registers on no chain, such as {', '.join(lost[:4])}")
    return chains, problems


def command_trace(args):
    _, instances, loads, aliases = read_netlist(args.netlist)
    chains, problems = trace(instances, loads, aliases, args.chains, args.in_port, args.out_port)
    for index, chain in enumerate(chains):
        print(f"chain {index}: {len(chain)} registers")
    for problem in problems:
        print(f"problem: {problem}")
    with open(args.plusargs, "w") as out:
        for index, chain in enumerate(chains):
            out.write(f"+length{index}={len(chain)}\n")
        out.write(f"+registers={sum(1 for name in instances if is_register(instances, name))}\n")
    if not any(chains):
        print("no chain found")
        return 1
    if problems and not args.lenient:
        return 1
    return 0


def command_break(args):
    text, instances, loads, aliases = read_netlist(args.netlist)
    chains, _ = trace(instances, loads, aliases, args.chains, args.in_port, args.out_port)
    edits = {}
    inverters = []
    for line in open(args.pattern):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        numbers = [int(word) for word in words[1:]]
        targets = [chains[numbers[i]][numbers[i + 1]] for i in range(0, len(numbers), 2)]
        if words[0] == "cut" and len(targets) == 1:
            edits[targets[0]] = ""
        elif words[0] == "invert" and len(targets) == 1:
            source = instances[targets[0]][1]["SCD"]
            edits[targets[0]] = "scan_case_inverted"
            inverters.append(f" sg13g2_inv_1 scan_case_inverter (.A({source}{' ' if source.startswith(chr(92)) else ''}),"
                             f" .Y(scan_case_inverted));\n")
        elif words[0] == "swap" and len(targets) == 2:
            first, second = targets
            edits[first] = instances[second][1]["SCD"]
            edits[second] = instances[first][1]["SCD"]
        else:
            sys.exit(f"{args.pattern}: cannot read '{line.strip()}'")
        for name in targets:
            print(f"{words[0]}: {name} (SCD on {instances[name][1]['SCD']})")
    pieces = []
    position = 0
    for name in sorted(edits, key=lambda name: instances[name][2]):
        start, end = instances[name][2], instances[name][3]
        body = text[start:end]
        new_net = edits[name]
        new_body, count = re.subn(r"\.SCD\s*\(\s*(\\\S+\s|[^()]*?)\s*\)",
                                  lambda match: f".SCD({new_net}{' ' if new_net.startswith(chr(92)) else ''})", body)
        if count != 1:
            sys.exit(f"{name}: no single SCD connection to change")
        pieces.append(text[position:start])
        pieces.append(new_body)
        position = end
    pieces.append(text[position:])
    result = "".join(pieces)
    if inverters:
        header = re.search(r"module\s+\w+\s*\(.*?\);", result, re.S)
        end = result.rindex("endmodule")
        result = (result[:header.end()] + "\n wire scan_case_inverted;" + result[header.end():end]
                  + "".join(inverters) + result[end:])
    with open(args.out, "w") as out:
        out.write(result)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--chains", type=int, default=5)
    parser.add_argument("--in-port", default="scan_in")
    parser.add_argument("--out-port", default="scan_out")
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("netlist")
    tracing.add_argument("plusargs")
    tracing.add_argument("--lenient", action="store_true")
    breaking = commands.add_parser("break")
    breaking.add_argument("netlist")
    breaking.add_argument("pattern")
    breaking.add_argument("out")
    args = parser.parse_args()
    return command_trace(args) if args.command == "trace" else command_break(args)


if __name__ == "__main__":
    sys.exit(main())
