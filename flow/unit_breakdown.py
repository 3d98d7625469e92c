#!/usr/bin/env python3
"""Cells, registers and cell area of one unit of a synthesized netlist, by sub-block."""

import argparse
import fnmatch
import re
import sys


class BreakdownError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as source:
            return source.read()
    except (OSError, UnicodeDecodeError) as error:
        raise BreakdownError(f"cannot read {what} {path}: {getattr(error, 'strerror', None) or error}")


# Liberty

LIBERTY_TOKENS = re.compile(r"""
    (?P<space>\s+|/\*.*?\*/|\\[ \t]*\r?\n)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[{}();:,])
  | (?P<word>[^\s{}();:,"\\]+)
  | (?P<bad>.)
""", re.S | re.X)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []


def parse_liberty(path):
    text = read_text(path, "Liberty")
    tokens = []
    lines = []
    line = 1
    for match in LIBERTY_TOKENS.finditer(text):
        kind = match.lastgroup
        if kind == "bad":
            raise BreakdownError(f"{path}:{line}: unexpected character {match.group()!r}")
        if kind != "space":
            tokens.append(match.group())
            lines.append(line)
        line += match.group().count("\n")

    root = Group("", [])
    stack = [root]
    index = 0

    def unparsed():
        return BreakdownError(f"{path}: unparsed statement near '{' '.join(tokens[index:index + 6])}'")

    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise unparsed()
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if following == ":":
            # A simple attribute ends at its semicolon or, where that is left out, at the end of its line.
            end = index + 2
            while end < len(tokens) and tokens[end] != ";" and lines[end] == lines[index]:
                if tokens[end] in "{}":
                    raise unparsed()
                end += 1
            if end == index + 2:
                raise unparsed()
            stack[-1].attributes.setdefault(token, " ".join(tokens[index + 2:end]).strip('"'))
            index = end + 1 if end < len(tokens) and tokens[end] == ";" else end
        elif following == "(":
            end = index + 2
            while end < len(tokens) and tokens[end] != ")":
                end += 1
            if end == len(tokens):
                raise unparsed()
            args = [word.strip('"') for word in tokens[index + 2:end] if word != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                index += 1
            elif index < len(tokens) and tokens[index] == ";":
                index += 1
        else:
            raise unparsed()
    if len(stack) != 1:
        raise BreakdownError(f"{path}: ends inside group {stack[-1].kind}({', '.join(stack[-1].args)})")
    return root


def classify(cell):
    children = {child.kind for child in cell.children}
    if "memory" in children:
        return "macro"
    if "ff" in children or "ff_bank" in children:
        return "register"
    if "latch" in children or "latch_bank" in children:
        return "latch"
    if "clock_gating_integrated_cell" in cell.attributes:
        return "clock gate"
    functions = [pin.attributes["function"] for pin in cell.children
                 if pin.kind in ("pin", "bus") and pin.attributes.get("direction") == "output"
                 and "function" in pin.attributes]
    if len(functions) != 1:
        return "other"
    function = functions[0].replace(" ", "")
    names = re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function)
    if function in ("0", "1"):
        return "tie"
    if len(names) == 1 and function == names[0]:
        return "buffer"
    if len(names) == 1 and function.strip("()!") == names[0] and function.startswith("!"):
        return "inverter"
    if "^" in function:
        return "xor"
    negated = set(re.findall(r"!([A-Za-z_][A-Za-z0-9_]*)", function))
    plain = set(re.findall(r"(?<![!A-Za-z0-9_])([A-Za-z_][A-Za-z0-9_]*)", function))
    if negated & plain:
        return "mux"
    if re.search(r"[*&]", function) and re.search(r"[+|]", function):
        return "and-or"
    return "logic"


def read_liberty(paths):
    cells = {}
    for path in paths:
        root = parse_liberty(path)
        libraries = [group for group in root.children if group.kind == "library"]
        if not libraries:
            raise BreakdownError(f"{path}: no library group")
        found = 0
        for library in libraries:
            for cell in library.children:
                if cell.kind != "cell" or not cell.args:
                    continue
                name = cell.args[0]
                try:
                    area = float(cell.attributes["area"])
                except (KeyError, ValueError):
                    raise BreakdownError(f"{path}: cell {name} has no area")
                cells.setdefault(name, (area, classify(cell)))
                found += 1
        if not found:
            raise BreakdownError(f"{path}: no cells")
    return cells


# netlist

NETLIST_TOKENS = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>(?:\d+\s*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+(?:\.\d+)?)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[()\[\]{};,.:#=?+\-*/~&|^!<>@])
  | (?P<bad>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "specparam", "genvar", "integer"}
OPENING = {"(": ")", "[": "]", "{": "}"}


def tokenize_netlist(path):
    text = read_text(path, "netlist")
    tokens = []
    line = 1
    for match in NETLIST_TOKENS.finditer(text):
        kind = match.lastgroup
        if kind == "bad":
            raise BreakdownError(f"{path}:{line}: unexpected character {match.group()!r}")
        if kind == "space":
            line += match.group().count("\n")
            continue
        value = match.group()[1:] if kind == "escaped" else match.group()
        tokens.append((kind, value, line))
    return tokens


def split_statements(path, tokens):
    # statements end at a semicolon outside brackets
    statement = []
    depth = []
    for token in tokens:
        kind, value, line = token
        if not statement and kind == "name" and value in ("endmodule", "endprimitive"):
            yield [token]
            continue
        statement.append(token)
        if kind != "punct":
            continue
        if value in OPENING:
            depth.append(OPENING[value])
        elif value in (")", "]", "}"):
            if not depth or depth.pop() != value:
                raise BreakdownError(f"{path}:{line}: unbalanced {value}")
        elif value == ";" and not depth:
            yield statement
            statement = []
    if statement:
        raise BreakdownError(f"{path}:{statement[0][2]}: statement not ended before the end of the file")


def skip_brackets(path, statement, index):
    opening = statement[index][1]
    depth = 0
    while index < len(statement):
        value = statement[index][1] if statement[index][0] == "punct" else None
        if value == opening:
            depth += 1
        elif value == OPENING[opening]:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise BreakdownError(f"{path}:{statement[0][2]}: unbalanced {opening}")


def parse_instances(path, statement):
    # master [#(...)] name [range] (...) [, name [range] (...)] ;
    master = statement[0][1]
    index = 1
    if index < len(statement) and statement[index][1] == "#":
        if index + 1 >= len(statement) or statement[index + 1][1] != "(":
            raise BreakdownError(f"{path}:{statement[0][2]}: unparsed parameters of {master}")
        index = skip_brackets(path, statement, index + 1)
    instances = []
    while True:
        if index >= len(statement) or statement[index][0] not in ("name", "escaped"):
            raise BreakdownError(f"{path}:{statement[0][2]}: unparsed statement starting with {master}")
        name = statement[index][1]
        index += 1
        if index < len(statement) and statement[index][1] == "[":
            raise BreakdownError(f"{path}:{statement[0][2]}: instance array {name} of {master} is not supported")
        if index >= len(statement) or statement[index][1] != "(":
            raise BreakdownError(f"{path}:{statement[0][2]}: unparsed statement starting with {master}")
        index = skip_brackets(path, statement, index)
        instances.append((master, name))
        if index >= len(statement):
            raise BreakdownError(f"{path}:{statement[0][2]}: unparsed statement starting with {master}")
        if statement[index][1] == ";":
            return instances
        if statement[index][1] != ",":
            raise BreakdownError(f"{path}:{statement[0][2]}: unparsed statement starting with {master}")
        index += 1


def read_netlist(path):
    modules = {}
    current = None
    for statement in split_statements(path, tokenize_netlist(path)):
        kind, first, line = statement[0]
        if current is None:
            if first != "module" or len(statement) < 2 or statement[1][0] not in ("name", "escaped"):
                raise BreakdownError(f"{path}:{line}: expected a module, found '{first}'")
            current = statement[1][1]
            if current in modules:
                raise BreakdownError(f"{path}:{line}: module {current} defined twice")
            modules[current] = []
            continue
        if first == "endmodule":
            current = None
        elif kind == "name" and first in DECLARATIONS:
            continue
        elif kind in ("name", "escaped") and first != "module":
            modules[current].extend(parse_instances(path, statement))
        else:
            raise BreakdownError(f"{path}:{line}: unparsed statement starting with '{first}' in module {current}")
    if current is not None:
        raise BreakdownError(f"{path}: ends inside module {current}")
    if not modules:
        raise BreakdownError(f"{path}: no module")
    return modules


# breakdown

class Counts:
    def __init__(self):
        self.cells = 0
        self.registers = 0
        self.xor = 0
        self.mux = 0
        self.buffers = 0
        self.and_or = 0
        self.macros = 0
        self.register_area = 0.0
        self.area = 0.0
        self.masters = {}

    def add(self, master, area, kind):
        if kind == "macro":
            self.macros += 1
            return
        self.cells += 1
        self.area += area
        self.registers += kind == "register"
        self.xor += kind == "xor"
        self.mux += kind == "mux"
        self.buffers += kind == "buffer"
        self.and_or += kind == "and-or"
        if kind == "register":
            self.register_area += area
        count, total = self.masters.get(master, (0, 0.0))
        self.masters[master] = (count + 1, total + area)

    def merge(self, other):
        for key in ("cells", "registers", "xor", "mux", "and_or", "buffers", "macros", "area", "register_area"):
            setattr(self, key, getattr(self, key) + getattr(other, key))
        for master, (count, area) in other.masters.items():
            old_count, old_area = self.masters.get(master, (0, 0.0))
            self.masters[master] = (old_count + count, old_area + area)


def find_top(modules, top):
    if top:
        if top not in modules:
            raise BreakdownError(f"no module {top} in the netlist")
        return top
    used = {master for instances in modules.values() for master, _ in instances}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise BreakdownError(f"cannot tell the top module among {', '.join(roots) or 'none'}; give --top")
    return roots[0]


def check_masters(modules, cells):
    for module, instances in modules.items():
        for master, name in instances:
            if master not in modules and master not in cells:
                raise BreakdownError(f"instance {name} in module {module}: master {master} is neither "
                                     f"a module of the netlist nor a cell of the Liberty")


def find_unit(modules, top, unit):
    # instance paths join names with dots; an escaped name may hold dots itself
    pending = [("", top, [])]
    while pending:
        path, module, parents = pending.pop()
        if module in parents:
            raise BreakdownError(f"module {module} instantiates itself")
        for master, name in modules[module]:
            if master not in modules:
                continue
            child = f"{path}.{name}" if path else name
            if child == unit:
                return master
            if unit.startswith(child + "."):
                pending.append((child, master, parents + [module]))
    return None


def breakdown(modules, cells, unit, unit_module, folds):
    rows = []

    def folded(master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in folds)

    def walk(path, module, own, parents):
        if module in parents:
            raise BreakdownError(f"module {module} instantiates itself")
        subtree = Counts()
        children = []
        for master, name in modules[module]:
            if master in cells:
                area, kind = cells[master]
                own.add(master, area, kind)
            elif folded(master):
                walk(f"{path}.{name}", master, own, parents + [module])
            else:
                children.append((name, master))
        for name, master in sorted(children):
            child_own = Counts()
            row = len(rows)
            rows.append(None)
            child_subtree = walk(f"{path}.{name}", master, child_own, parents + [module])
            rows[row] = (f"{path}.{name}", master, child_own, child_subtree)
            subtree.merge(child_subtree)
        subtree.merge(own)
        return subtree

    own = Counts()
    rows.append(None)
    total = walk(unit, unit_module, own, [])
    rows[0] = (unit, unit_module, own, total)
    return rows, total


def report(args):
    cells = read_liberty(args.liberty)
    modules = read_netlist(args.netlist)
    check_masters(modules, cells)
    top = find_top(modules, args.top)
    unit_module = find_unit(modules, top, args.unit)
    if unit_module is None:
        units = ", ".join(name for master, name in modules[top] if master in modules)
        raise BreakdownError(f"no instance {args.unit} in {top} (its instances: {units or 'none'})")
    rows, total = breakdown(modules, cells, args.unit, unit_module, args.fold)
    if not total.cells:
        raise BreakdownError(f"no cells under {args.unit}")

    width = max(len(path) for path, *_ in rows) + 2
    module_width = max(len(module) for _, module, *_ in rows) + 2
    header = (f"{'block':<{width}}{'module':<{module_width}}{'cells':>7} {'registers':>9} {'xor':>6} "
              f"{'mux':>5} {'and-or':>6} {'buffers':>7} {'area_um2':>11} {'reg_um2':>9} {'share':>6}")

    def line(path, module, counts):
        share = 100.0 * counts.area / total.area
        return (f"{path:<{width}}{module:<{module_width}}{counts.cells:>7} {counts.registers:>9} "
                f"{counts.xor:>6} {counts.mux:>5} {counts.and_or:>6} {counts.buffers:>7} "
                f"{counts.area:>11.1f} {counts.register_area:>9.1f} {share:>5.1f}%")

    folds = f", instances of {' '.join(args.fold)} counted in their parent" if args.fold else ""
    lines = [
        f"# {args.unit} ({unit_module}) of {top} in {args.netlist}, cells by sub-block",
        f"# each row counts the block's own cells, not those of the blocks below it{folds}",
        "# registers = flip-flops, xor = XOR and XNOR cells, mux = multiplexer cells, and-or = AND-OR and",
        "# OR-AND gates (a22oi, o21ai and the like), buffers without inverters; areas from the Liberty,",
        "# reg_um2 the flip-flops' share",
        "",
        header,
    ]
    lines += [line(path, module, own) for path, module, own, _ in rows]
    lines.append(line("total", "", total))
    if total.macros:
        lines.append(f"macros {total.macros}, not counted above")

    nested = [(path, module, subtree) for path, module, own, subtree in rows[1:] if subtree.cells != own.cells]
    if nested:
        lines += ["", "with the blocks below them", header]
        lines += [line(path, module, subtree) for path, module, subtree in nested]

    lines += ["", f"largest cell kinds of each block by area, at most {args.kinds}"]
    for path, _, own, _ in rows:
        ranked = sorted(own.masters.items(), key=lambda item: (-item[1][1], item[0]))[:args.kinds]
        kinds = ", ".join(f"{master} {count} ({area:.0f})" for master, (count, area) in ranked)
        lines.append(f"{path:<{width}}{kinds or '-'}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized gate-level netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, once or more")
    parser.add_argument("--unit", required=True, help="instance path of the unit, such as u_estimate")
    parser.add_argument("--top", help="top module, else the one module that nothing instantiates")
    parser.add_argument("--fold", action="append", default=[],
                        help="module name pattern whose instances count in their parent's row")
    parser.add_argument("--kinds", type=int, default=4, help="cell kinds to list for each block")
    parser.add_argument("--out", help="report file, else standard output")
    args = parser.parse_args()
    try:
        text = report(args)
    except BreakdownError as error:
        print(f"unit breakdown: {error}", file=sys.stderr)
        return 1
    if args.out:
        try:
            with open(args.out, "w") as target:
                target.write(text)
        except OSError as error:
            print(f"unit breakdown: cannot write {args.out}: {error.strerror}", file=sys.stderr)
            return 1
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
