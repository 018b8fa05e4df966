#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# slvt_share.py    SLVT share of the standard cells
# ------------------------------------------------------------------------------

import argparse
import bisect
import re
import sys
from collections import Counter

LIMIT_PERCENT = 25.0

DEFINITION = ("All cells are the standard-cell instances of every level's netlist, "
              "flattened and multiplied by the level's instance count, without macros "
              "and without fill, tap and decap cells, so that each placed cell counts "
              "exactly once.")

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
FLAVOUR_ORDER = ["LVT", "RVT", "SLVT", "SRAM"]

STD_CELL = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<suffix>[A-Z]+)$")
PHYSICAL = [("fill", re.compile(r"^FILLER")),
            ("tap", re.compile(r"^TAPCELL")),
            ("decap", re.compile(r"^DECAP"))]

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}
KEYWORDS = DECLARATIONS | {"module", "endmodule", "macromodule", "reg", "always", "initial",
                           "parameter", "localparam", "defparam", "function", "task",
                           "generate", "genvar", "integer", "specify", "primitive"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<identifier>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<punctuation>[()\[\]{},;:.\#=+\-?~&|^!<>*/%@])
""", re.S | re.X)


class NetlistError(Exception):
    pass


# ==============================================================================
# Netlist reader
# ==============================================================================

class Netlist:

    def __init__(self, path):
        self.path = path
        with open(path, encoding="utf-8", errors="strict") as handle:
            self.text = handle.read()
        self.newlines = [match.start() for match in re.finditer("\n", self.text)]
        self.modules = {}
        self.order = []
        self.parse()

    def line(self, position):
        return bisect.bisect_right(self.newlines, position) + 1

    def fail(self, position, message):
        raise NetlistError(f"{self.path}:{self.line(position)}: {message}")

    def tokens(self):
        position = 0
        length = len(self.text)
        while position < length:
            match = TOKEN.match(self.text, position)
            if match is None:
                self.fail(position, f"unparsed text {self.text[position:position + 30]!r}")
            kind = match.lastgroup
            value = match.group()
            if kind not in ("space", "comment", "attribute", "directive"):
                if kind == "escaped":
                    value = value[1:]
                yield kind, value, position
            position = match.end()

    def parse(self):
        stream = self.tokens()
        for kind, value, position in stream:
            if kind != "identifier" or value not in ("module", "macromodule"):
                self.fail(position, f"expected a module, found {value!r}")
            self.parse_module(stream, position)
        if not self.modules:
            raise NetlistError(f"{self.path}: no module found")

    def parse_module(self, stream, start):
        header = self.statement(stream, start)
        if not header or header[0][0] not in ("identifier", "escaped"):
            self.fail(start, "module without a name")
        name = header[0][1]
        if name in self.modules:
            self.fail(start, f"module {name} defined twice")
        instances = Counter()
        while True:
            try:
                kind, value, position = next(stream)
            except StopIteration:
                self.fail(start, f"module {name} has no endmodule")
            if kind == "identifier" and value == "endmodule":
                break
            statement = [(kind, value, position)] + self.statement(stream, position)
            if kind == "identifier" and value in DECLARATIONS:
                continue
            if kind == "identifier" and value in KEYWORDS:
                self.fail(position, f"'{value}' is not a gate-level statement")
            for cell in self.instance(statement):
                instances[cell] += 1
        self.modules[name] = instances
        self.order.append(name)

    def statement(self, stream, start):
        tokens = []
        depth = 0
        for kind, value, position in stream:
            if kind == "punctuation":
                if value in "([{":
                    depth += 1
                elif value in ")]}":
                    depth -= 1
                elif value == ";" and depth == 0:
                    return tokens
            tokens.append((kind, value, position))
        self.fail(start, "statement without a closing ';'")

    def instance(self, statement):
        """Cell type of each instance in one statement: TYPE [#(...)] NAME (...), ..."""
        cell = statement[0][1]
        if statement[0][0] not in ("identifier", "escaped"):
            self.fail(statement[0][2], f"unexpected {cell!r}")
        if cell.startswith("$"):
            self.fail(statement[0][2], f"unmapped internal cell {cell}")
        index = 1
        if index < len(statement) and statement[index][1] == "#":
            index = self.skip_group(statement, index + 1)
        cells = []
        while True:
            if index >= len(statement) or statement[index][0] not in ("identifier", "escaped"):
                self.fail(statement[0][2], f"instance of {cell} without a name")
            index += 1
            if index < len(statement) and statement[index][1] == "[":
                self.fail(statement[index][2], f"instance array of {cell}")
            if index >= len(statement) or statement[index][1] != "(":
                self.fail(statement[0][2], f"instance of {cell} without connections")
            index = self.skip_group(statement, index)
            cells.append(cell)
            if index == len(statement):
                return cells
            if statement[index][1] != ",":
                self.fail(statement[index][2], f"unexpected {statement[index][1]!r} after an instance")
            index += 1

    def skip_group(self, statement, index):
        if index >= len(statement) or statement[index][1] != "(":
            self.fail(statement[0][2], "expected '('")
        depth = 0
        while index < len(statement):
            value = statement[index][1]
            if statement[index][0] == "punctuation":
                if value == "(":
                    depth += 1
                elif value == ")":
                    depth -= 1
                    if depth == 0:
                        return index + 1
            index += 1
        self.fail(statement[0][2], "unbalanced parentheses")

    # --------------------------------------------------------------------------
    # Flattening
    # --------------------------------------------------------------------------

    def is_blackbox(self, name):
        return not self.modules[name]

    def top(self):
        used = set()
        for instances in self.modules.values():
            used.update(cell for cell in instances if cell in self.modules)
        roots = [name for name in self.order if name not in used and not self.is_blackbox(name)]
        if len(roots) != 1:
            raise NetlistError(f"{self.path}: expected one top module, found {roots or 'none'}")
        return roots[0]

    def leaves(self, name, active=()):
        if name in active:
            raise NetlistError(f"{self.path}: module {name} instantiates itself")
        counts = Counter()
        for cell, number in self.modules[name].items():
            if cell in self.modules and not self.is_blackbox(cell):
                for leaf, leaf_number in self.leaves(cell, active + (name,)).items():
                    counts[leaf] += number * leaf_number
            else:
                counts[cell] += number
        return counts


# ==============================================================================
# Classification
# ==============================================================================

def classify(leaves):
    flavours = Counter()
    physical = Counter()
    macros = Counter()
    for cell, number in leaves.items():
        match = STD_CELL.match(cell)
        if match is None:
            macros[cell] += number
            continue
        suffix = match.group("suffix")
        if suffix not in FLAVOURS:
            raise NetlistError(f"cell {cell} has an unknown threshold suffix _{suffix}")
        kind = next((label for label, pattern in PHYSICAL if pattern.match(match.group("base"))), None)
        if kind:
            physical[kind] += number
        else:
            flavours[FLAVOURS[suffix]] += number
    return flavours, physical, macros


def share(flavours):
    cells = sum(flavours.values())
    return cells, (100.0 * flavours["SLVT"] / cells if cells else None)


# ==============================================================================
# Main
# ==============================================================================

def level_argument(text):
    path, _, count = text.rpartition(":")
    if path and count.isdigit():
        if int(count) < 1:
            raise argparse.ArgumentTypeError(f"instance count of {path} must be at least 1")
        return path, int(count)
    return text, 1


def run(arguments):
    # Cells of every level
    levels = []
    for path, count in arguments.netlist:
        netlist = Netlist(path)
        top = netlist.top()
        leaves = netlist.leaves(top)
        flavours, physical, macros = classify(leaves)
        levels.append({"path": path, "count": count, "netlist": netlist, "top": top,
                       "flavours": flavours, "physical": physical, "macros": macros})

    # Each level once
    names = [level["top"] for level in levels]
    for level in levels:
        if names.count(level["top"]) > 1:
            raise NetlistError(f"level {level['top']} is given more than once")
        for other in levels:
            if other is level:
                continue
            if level["top"] in other["netlist"].modules and not other["netlist"].is_blackbox(level["top"]):
                raise NetlistError(f"{level['top']} is both its own level and flattened into "
                                   f"{other['top']}, so its cells would count twice")
        placed = sum(other["count"] * other["macros"][level["top"]] for other in levels)
        if placed and placed != level["count"]:
            raise NetlistError(f"{level['top']} is given {level['count']} times, but the other "
                               f"levels place it {placed} times")

    # Level table
    print(DEFINITION)
    print()
    header = f"{'Level':<12} {'Count':>5} {'Cells':>9} " + \
             " ".join(f"{flavour:>8}" for flavour in FLAVOUR_ORDER) + f" {'SLVT %':>8}  Netlist"
    print(header)
    print("-" * len(header))
    block = Counter()
    for level in levels:
        cells, percent = share(level["flavours"])
        if cells == 0:
            raise NetlistError(f"{level['path']}: no ASAP7 standard cell found")
        print(f"{level['top']:<12} {level['count']:>5} {cells:>9} " +
              " ".join(f"{level['flavours'][flavour]:>8}" for flavour in FLAVOUR_ORDER) +
              f" {percent:>7.2f}%  {level['path']}")
        for flavour, number in level["flavours"].items():
            block[flavour] += level["count"] * number
    cells, percent = share(block)
    print(f"{'Combined':<12} {'':>5} {cells:>9} " +
          " ".join(f"{block[flavour]:>8}" for flavour in FLAVOUR_ORDER) + f" {percent:>7.2f}%")
    print()

    # Cells counted apart
    for level in levels:
        physical = ", ".join(f"{kind} {level['physical'][kind]}" for kind in ("fill", "tap", "decap"))
        macros = ", ".join(f"{cell} {number}" for cell, number in sorted(level["macros"].items())) or "none"
        print(f"{level['top']}: physical-only cells not counted: {physical}")
        print(f"{level['top']}: macros not counted: {macros}")
    print()

    # Verdict against the limit
    verdict = "PASS" if percent <= LIMIT_PERCENT else "FAIL"
    print(f"{verdict} slvt_share {percent:.2f}% of {cells} cells are SLVT "
          f"({block['SLVT']}), limit {LIMIT_PERCENT:.0f}%")
    return 0 if verdict == "PASS" else 1


class Parser(argparse.ArgumentParser):

    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"FAIL slvt_share cannot run: {message}")
        sys.exit(2)


def main():
    parser = Parser(description="SLVT share of the standard cells of one or more levels")
    parser.add_argument("--netlist", action="append", type=level_argument, required=True,
                        metavar="PATH[:COUNT]",
                        help="gate-level netlist of one level and its number of instances in the block")
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except (OSError, UnicodeDecodeError, NetlistError) as error:
        print(f"FAIL slvt_share cannot run: {error}")
        return 2
    except Exception as error:
        print(f"FAIL slvt_share crashed: {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
