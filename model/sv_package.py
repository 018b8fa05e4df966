# ------------------------------------------------------------------------------
# sv_package.py    Fold candidate list read from sdm_pkg.sv
# ------------------------------------------------------------------------------

import re

ENTRIES = 39
COORDINATES = 4

BASE_WIDTHS = {"int": 32, "integer": 32, "shortint": 16, "longint": 64,
               "byte": 8, "logic": 1, "bit": 1, "reg": 1}
ATOM_TYPES = ("int", "integer", "shortint", "longint", "byte")

SIZED = re.compile(r"(\d[\d_]*)?\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-F_xXzZ?]+")
TOKEN = re.compile(r"""
    (?P<number>""" + SIZED.pattern + r"""|\d[\d_]*)
  | (?P<pattern>'\{)
  | (?P<symbol>[{}(),\-+*/:])
  | (?P<name>[A-Za-z_$][\w$]*)
  | (?P<space>\s+)
""", re.VERBOSE)


class PackageError(ValueError):
    pass


# ------------------------------------------------------------------------------
# Text and constants
# ------------------------------------------------------------------------------

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


def declarations(text):
    found = []
    for match in re.finditer(r"\b(?:localparam|parameter)\b(.*?);", text, re.DOTALL):
        body = match.group(1)
        if "=" not in body:
            continue
        left, value = body.split("=", 1)
        head = re.match(r"^(?P<type>.*?)(?P<name>[A-Za-z_]\w*)\s*(?P<dims>(?:\[[^\]]*\]\s*)*)$",
                        left.strip(), re.DOTALL)
        if head:
            found.append((head.group("type").strip(), head.group("name"),
                          head.group("dims"), value.strip()))
    return found


def evaluate(expression, constants):
    def substitute(match):
        name = match.group(0)
        if name not in constants:
            raise PackageError(f"unknown constant {name} in '{expression}'")
        return str(constants[name])

    text = SIZED.sub(lambda match: str(number(match.group(0))[0]), expression)
    text = re.sub(r"(?<![\w$])[A-Za-z_]\w*", substitute, text)
    text = re.sub(r"(?<=\d)_", "", text)
    if not re.fullmatch(r"[\d\s+\-*/()%]+", text):
        raise PackageError(f"cannot evaluate '{expression}'")
    try:
        return int(eval(text.replace("/", "//"), {"__builtins__": {}}))
    except (SyntaxError, ZeroDivisionError):
        raise PackageError(f"cannot evaluate '{expression}'") from None


def scalar_constants(text):
    constants = {}
    for type_text, name, dims, value in declarations(text):
        if dims.strip():
            continue
        try:
            constants[name] = evaluate(value, constants)
        except PackageError:
            pass
    return constants


def ranges(dims_text, constants):
    result = []
    for dim in re.findall(r"\[([^\]]*)\]", dims_text):
        if ":" in dim:
            left, right = dim.split(":", 1)
            result.append((evaluate(left, constants), evaluate(right, constants)))
        else:
            size = evaluate(dim, constants)
            result.append((0, size - 1))
    return result


def indices(bounds):
    left, right = bounds
    step = 1 if right >= left else -1
    return list(range(left, right + step, step))


def size(bounds):
    return abs(bounds[0] - bounds[1]) + 1


# ------------------------------------------------------------------------------
# Types
# ------------------------------------------------------------------------------

def resolve_type(type_text, text, constants, depth=0):
    """Returns the packed array dimensions and the width of one scalar element."""
    words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", type_text))
    words = [w for w in words if w not in ("signed", "unsigned", "const", "var")]
    packed = ranges(type_text, constants)

    if words and words[0] in BASE_WIDTHS:
        if words[0] in ATOM_TYPES or not packed:
            return packed, BASE_WIDTHS[words[0]] if words[0] in ATOM_TYPES else 1
        return packed[:-1], size(packed[-1])

    if len(words) == 1 and depth < 4:
        typedef = re.search(r"\btypedef\s+(.*?)\b" + re.escape(words[0]) + r"\s*;", text, re.DOTALL)
        if typedef:
            inner, width = resolve_type(typedef.group(1), text, constants, depth + 1)
            return packed + inner, width

    raise PackageError(f"unsupported type '{type_text}'")


# ------------------------------------------------------------------------------
# Values
# ------------------------------------------------------------------------------

def tokenize(value):
    tokens = []
    position = 0
    while position < len(value):
        match = TOKEN.match(value, position)
        if not match:
            raise PackageError(f"cannot read value near '{value[position:position + 20]}'")
        position = match.end()
        if match.lastgroup != "space":
            tokens.append((match.lastgroup, match.group(0)))
    return tokens


def number(text):
    text = re.sub(r"[\s_]", "", text)
    if "'" not in text:
        return int(text), None
    width, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:]
    if re.search(r"[xXzZ?]", digits):
        raise PackageError(f"unknown bits in {text}")
    return int(digits, base), int(width) if width else None


class ValueReader:

    def __init__(self, value, constants):
        self.tokens = tokenize(value)
        self.position = 0
        self.constants = constants

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None or (expected and token[1] != expected):
            raise PackageError(f"expected {expected or 'more'}, found {token[1]}")
        self.position += 1
        return token

    def read(self):
        node = self.item()
        if self.position != len(self.tokens):
            raise PackageError(f"unexpected {self.peek()[1]}")
        return node

    def items(self, closing="}"):
        found = [self.item()]
        while self.peek()[1] == ",":
            self.take(",")
            found.append(self.item())
        self.take(closing)
        return found

    def item(self):
        kind, text = self.peek()
        if kind == "pattern":
            self.take()
            return ("pattern", self.items())
        if text == "{":
            self.take()
            first = self.item()
            if self.peek()[1] == "{":
                self.take()
                repeated = self.items()
                self.take("}")
                return ("replicate", self.scalar(first), repeated)
            if self.peek()[1] == "}":
                self.take()
                return ("concat", [first])
            self.take(",")
            return ("concat", [first] + self.items())
        return self.expression()

    def expression(self):
        parts = []
        depth = 0
        while True:
            kind, text = self.peek()
            if text == ")" and depth == 0:
                break
            if kind not in ("number", "name") and text not in ("(", ")", "-", "+", "*", "/"):
                break
            depth += {"(": 1, ")": -1}.get(text, 0)
            parts.append((kind, text))
            self.take()
        if not parts:
            raise PackageError(f"expected a value, found {self.peek()[1]}")
        if len(parts) == 1 and parts[0][0] == "number":
            value, width = number(parts[0][1])
            return ("number", value, width)
        return ("number", evaluate(" ".join(text for _, text in parts), self.constants), None)

    @staticmethod
    def scalar(node):
        if node[0] != "number":
            raise PackageError("replication count is not a number")
        return node[1]


def bits(node, width):
    """Returns (value, width) of a vector expression."""
    if node[0] == "number":
        value, own = node[1], node[2]
        own = own or width or 32
        return value & ((1 << own) - 1), own
    if node[0] == "concat":
        value = 0
        total = 0
        for item in node[1]:
            part, part_width = bits(item, None)
            value = (value << part_width) | part
            total += part_width
        return value, total
    if node[0] == "replicate":
        part, part_width = bits(("concat", node[2]), None)
        value = 0
        for _ in range(node[1]):
            value = (value << part_width) | part
        return value, part_width * node[1]
    raise PackageError("an assignment pattern stands where a vector is expected")


def split_packed(value, packed, width):
    if not packed:
        return value & ((1 << width) - 1)
    element = width
    for bounds in packed[1:]:
        element *= size(bounds)
    right = packed[0][1]
    elements = {}
    for index in indices(packed[0]):
        position = abs(index - right)
        elements[index] = split_packed(value >> (position * element), packed[1:], width)
    return [elements[index] for index in sorted(elements)]


def shape(node, dims, width):
    """Nested lists in ascending index order, down to scalar integers."""
    if dims and node[0] == "pattern":
        order = indices(dims[0])
        if len(node[1]) != len(order):
            raise PackageError(f"pattern of {len(node[1])} items for {len(order)} elements")
        elements = dict(zip(order, (shape(item, dims[1:], width) for item in node[1])))
        return [elements[index] for index in sorted(elements)]
    total = width
    for bounds in dims:
        total *= size(bounds)
    value, _ = bits(node, total)
    return split_packed(value, dims, width)


# ------------------------------------------------------------------------------
# Fold candidates
# ------------------------------------------------------------------------------

def fields(value, count, width):
    return [(value >> (n * width)) & ((1 << width) - 1) for n in range(count)]


def as_entries(data, width):
    """Reads nested data as 39 entries of four coordinates, or returns None."""
    if isinstance(data, int):
        if width % (ENTRIES * COORDINATES):
            return None
        field = width // (ENTRIES * COORDINATES)
        flat = fields(data, ENTRIES * COORDINATES, field)
        return [tuple(flat[COORDINATES * j:COORDINATES * (j + 1)]) for j in range(ENTRIES)]

    if len(data) == ENTRIES and all(isinstance(e, list) and len(e) == COORDINATES for e in data):
        if all(isinstance(c, int) for e in data for c in e):
            return [tuple(e) for e in data]
        return None

    if len(data) == ENTRIES and all(isinstance(e, int) for e in data):
        if width % COORDINATES:
            return None
        return [tuple(fields(e, COORDINATES, width // COORDINATES)) for e in data]

    if len(data) == ENTRIES * COORDINATES and all(isinstance(e, int) for e in data):
        return [tuple(data[COORDINATES * j:COORDINATES * (j + 1)]) for j in range(ENTRIES)]

    return None


def fold_candidates(text):
    """Returns the name and the 39 entries of the fold candidate array in text.

    The array is the localparam whose value can be read as 39 entries of four
    coordinates, preferring names that contain FOLD. Unpacked and packed array
    indices follow SystemVerilog (pattern and concatenation items run from the
    left bound to the right bound, packed index 'right' is the least significant
    element), entry j is the element with the j-th lowest index, and coordinate c
    is element c of an entry. An entry held as one vector, and a flat vector of
    all entries, keep entry j and coordinate c in ascending bit fields of equal
    width, coordinate 0 least significant, as the symbol bus does.
    """
    text = strip_comments(text)
    constants = scalar_constants(text)
    readable = []
    problems = []
    for type_text, name, dims, value in declarations(text):
        try:
            packed, width = resolve_type(type_text, text, constants)
            unpacked = ranges(dims, constants)
            data = shape(ValueReader(value, constants).read(), unpacked + packed, width)
        except PackageError as error:
            problems.append(f"{name}: {error}")
            continue
        entries = as_entries(data, width)
        if entries is not None:
            readable.append((name, entries))

    preferred = [item for item in readable if "FOLD" in item[0].upper()]
    chosen = preferred if preferred else readable
    if len(chosen) != 1:
        names = ", ".join(name for name, _ in chosen) or "none"
        detail = "; ".join(problems)
        raise PackageError(f"expected one fold candidate array of {ENTRIES} x {COORDINATES}, found {names}"
                           + (f" (unread: {detail})" if detail else ""))
    return chosen[0]
