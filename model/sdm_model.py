# ------------------------------------------------------------------------------
# sdm_model.py    Bit-exact reference model of the soft demapper
# ------------------------------------------------------------------------------

from dataclasses import dataclass

import constellation

SYMBOLS_PER_WORD = 4
COORDINATES = 4
LABEL_BITS = 8
NEIGHBORS = 24

BOX_MIN = -4
BOX_MAX = 3
MASKED = 2047
LLR_LIMIT = 31
DROP_LIMIT = 0xFFFF

# Eleven edges lie ahead of the tile, and three (merge, transport, output) after it.
TILE_LATENCY = {12: 8, 8: 9}
LATENCY = {n: 11 + tile + 3 for n, tile in TILE_LATENCY.items()}

FOLD_CANDIDATES = constellation.fold_candidates()
NEIGHBOR_VECTORS = constellation.neighbor_vectors()


# ------------------------------------------------------------------------------
# Number formats
# ------------------------------------------------------------------------------

def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_field(value, width):
    return value & ((1 << width) - 1)


# ------------------------------------------------------------------------------
# Slicer
# ------------------------------------------------------------------------------

def slice_point(y16):
    rounded = [(y + 7) >> 4 for y in y16]
    errors = [y - 16 * r for y, r in zip(y16, rounded)]

    # Parity fix
    if sum(rounded) % 2:
        worst = 0
        for c in range(1, COORDINATES):
            if abs(errors[c]) > abs(errors[worst]):
                worst = c
        rounded[worst] += 1 if errors[worst] >= 0 else -1

    return tuple(rounded)


# ------------------------------------------------------------------------------
# Fold and index address
# ------------------------------------------------------------------------------

def in_box(point):
    return all(BOX_MIN <= c <= BOX_MAX for c in point)


def fold_scores(point):
    magnitudes = [abs(c) for c in point]
    scores = []
    for candidate in FOLD_CANDIDATES:
        dot = sum(a * f for a, f in zip(magnitudes, candidate))
        scores.append(2 * dot - constellation.norm(candidate))
    return scores


def fold(point):
    scores = fold_scores(point)
    winner = scores.index(max(scores))
    return tuple(-f if c < 0 else f for c, f in zip(point, FOLD_CANDIDATES[winner]))


def index_point(point):
    return point if in_box(point) else fold(point)


def index_address(point):
    address = 0
    for c in index_point(point):
        address = (address << 3) | to_field(c, 3)
    return address


def address_point(address):
    return tuple(to_signed(address >> (3 * (3 - c)), 3) for c in range(COORDINATES))


# ------------------------------------------------------------------------------
# Table contents
# ------------------------------------------------------------------------------

@dataclass(frozen=True)
class Tables:
    index_rows: tuple
    neighbor_rows: tuple


def build_index_rows(labels):
    rows = [0] * 256
    for address in range(4096):
        point = address_point(address)
        if constellation.is_d4(point):
            label = labels[fold(point)]
            rows[address >> 4] |= label << (8 * (address & 15))
    return tuple(rows)


def build_neighbor_row(member, labels):
    row = 0
    for k, vector in enumerate(NEIGHBOR_VECTORS):
        other = constellation.add(member, vector)
        if other in labels:
            row |= (0x100 | labels[other]) << (9 * k)
    for c, coordinate in enumerate(member):
        row |= to_field(coordinate, 3) << (216 + 3 * c)
    return row


def build_neighbor_rows(labels):
    rows = [0] * 256
    for member, label in labels.items():
        rows[label] = build_neighbor_row(member, labels)
    return tuple(rows)


def build_tables(labels):
    return Tables(build_index_rows(labels), build_neighbor_rows(labels))


def lookup_label(index_rows, address):
    return (index_rows[address >> 4] >> (8 * (address & 15))) & 0xFF


def unpack_neighbor_row(row):
    valid = [(row >> (9 * k + 8)) & 1 for k in range(NEIGHBORS)]
    labels = [(row >> (9 * k)) & 0xFF for k in range(NEIGHBORS)]
    member = tuple(to_signed(row >> (216 + 3 * c), 3) for c in range(COORDINATES))
    return valid, labels, member


# ------------------------------------------------------------------------------
# Tile arithmetic
# ------------------------------------------------------------------------------

def residual(y16, member):
    return tuple(y - 16 * m for y, m in zip(y16, member))


def candidate_metrics(residuals):
    metrics = []
    for vector in NEIGHBOR_VECTORS:
        dot = sum(v * r for v, r in zip(vector, residuals))
        metrics.append(32 - 2 * dot)
    return metrics


def bit_gaps(metrics, valid, neighbor_labels, own_label):
    gaps = []
    for bit in range(LABEL_BITS):
        gap = MASKED
        for k in range(NEIGHBORS):
            flip = valid[k] and ((neighbor_labels[k] ^ own_label) >> bit) & 1
            masked = metrics[k] if flip else MASKED
            gap = min(gap, masked)
        gaps.append(gap)
    return gaps


def scale_gap(gap, scale):
    if gap == MASKED:
        return LLR_LIMIT

    # Round half up, then saturate
    value = (gap * scale + 128) >> 8
    return max(-LLR_LIMIT, min(LLR_LIMIT, value))


def bit_llrs(gaps, scales, own_label):
    llrs = []
    for bit in range(LABEL_BITS):
        magnitude = scale_gap(gaps[bit], scales[bit])
        llrs.append(-magnitude if (own_label >> bit) & 1 else magnitude)
    return llrs


# ------------------------------------------------------------------------------
# Symbol path
# ------------------------------------------------------------------------------

@dataclass
class SymbolTrace:
    y16: tuple
    point: tuple
    folded: bool
    address: int
    label: int
    member: tuple
    residual: tuple
    metrics: list
    valid: list
    gaps: list
    llrs: list


def demap_symbol(y16, tables, scales):
    point = slice_point(y16)
    address = index_address(point)
    label = lookup_label(tables.index_rows, address)
    valid, neighbor_labels, member = unpack_neighbor_row(tables.neighbor_rows[label])
    residuals = residual(y16, member)
    metrics = candidate_metrics(residuals)
    gaps = bit_gaps(metrics, valid, neighbor_labels, label)
    llrs = bit_llrs(gaps, scales, label)
    return SymbolTrace(tuple(y16), point, not in_box(point), address, label, member,
                       residuals, metrics, valid, gaps, llrs)


# ------------------------------------------------------------------------------
# Bus words
# ------------------------------------------------------------------------------

def pack_symbols(symbols):
    word = 0
    for k, y16 in enumerate(symbols):
        for c, y in enumerate(y16):
            word |= to_field(y, 8) << (32 * k + 8 * c)
    return word


def unpack_symbols(word):
    symbols = []
    for k in range(SYMBOLS_PER_WORD):
        symbols.append(tuple(to_signed(word >> (32 * k + 8 * c), 8) for c in range(COORDINATES)))
    return symbols


def pack_llrs(llr_lists):
    word = 0
    for k, llrs in enumerate(llr_lists):
        for bit, llr in enumerate(llrs):
            word |= to_field(llr, 6) << (48 * k + 6 * bit)
    return word


def unpack_llrs(word):
    return [[to_signed(word >> (48 * k + 6 * bit), 6) for bit in range(LABEL_BITS)]
            for k in range(SYMBOLS_PER_WORD)]


def pack_scales(scales):
    return sum(to_field(s, 8) << (8 * bit) for bit, s in enumerate(scales))


def unpack_scales(bus):
    return [(bus >> (8 * bit)) & 0xFF for bit in range(LABEL_BITS)]


def demap_word(word, tables, scales):
    traces = [demap_symbol(y16, tables, scales) for y16 in unpack_symbols(word)]
    return pack_llrs([trace.llrs for trace in traces])


# ------------------------------------------------------------------------------
# Block timing and accept rule
# ------------------------------------------------------------------------------

class Block:

    def __init__(self, tables, scales, candidates_per_cycle=12):
        if candidates_per_cycle not in LATENCY:
            raise ValueError("candidates per cycle must be 12 or 8")
        self.tables = tables
        self.scales = list(scales)
        self.candidates_per_cycle = candidates_per_cycle
        self.passes = 24 // candidates_per_cycle
        self.latency = LATENCY[candidates_per_cycle]
        self.reset()

    def reset(self):
        self.cycle = 0
        self.toggle = 0
        self.last_symbol = [None, None]
        self.drops = 0
        self.in_flight = {}
        self.routed = []

    @property
    def drained(self):
        return not self.in_flight

    def clear_drops(self):
        self.drops = 0

    def tile_free(self, tile):
        last = self.last_symbol[tile]
        return last is None or self.cycle - last >= self.passes

    def step(self, sym_valid, sym_data=0, enable=True):
        # Accept decision
        if sym_valid:
            if enable and self.tile_free(self.toggle):
                self.last_symbol[self.toggle] = self.cycle
                self.routed.append((self.cycle, self.toggle))
                self.in_flight[self.cycle + self.latency] = demap_word(sym_data, self.tables, self.scales)
                self.toggle ^= 1
            else:
                self.drops = min(DROP_LIMIT, self.drops + SYMBOLS_PER_WORD)

        # Output register
        llr_data = self.in_flight.pop(self.cycle, None)
        self.cycle += 1
        if llr_data is None:
            return False, 0
        return True, llr_data
