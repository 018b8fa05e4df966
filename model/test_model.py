# ------------------------------------------------------------------------------
# test_model.py    Reference model, tables and vector file tests
# ------------------------------------------------------------------------------

import filecmp
import itertools
import random
import tempfile
import unittest
from pathlib import Path

import constellation
import generate
import sdm_model as model
import sv_package

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
PACKAGE = ROOT / "rtl" / "sdm_pkg.sv"
SCRATCH = ROOT / "build" / "model"

LABELS = constellation.assign_labels()
TABLES = model.build_tables(LABELS)
MEMBERS = sorted(LABELS)
MEMBER_SET = set(MEMBERS)
POINT_OF_LABEL = {label: point for point, label in LABELS.items()}

# Fold candidates, as specified
SPEC_FOLD_CANDIDATES = [
    (1, 1, 0, 0), (1, 0, 1, 0), (1, 0, 0, 1), (0, 1, 1, 0), (0, 1, 0, 1), (0, 0, 1, 1),
    (2, 0, 0, 0), (1, 1, 1, 1), (0, 2, 0, 0), (0, 0, 2, 0), (0, 0, 0, 2),
    (2, 1, 1, 0), (2, 1, 0, 1), (2, 0, 1, 1), (1, 2, 1, 0), (1, 2, 0, 1), (1, 1, 2, 0),
    (1, 1, 0, 2), (1, 0, 2, 1), (1, 0, 1, 2), (0, 2, 1, 1), (0, 1, 2, 1), (0, 1, 1, 2),
    (2, 2, 0, 0), (2, 0, 2, 0), (2, 0, 0, 2), (0, 2, 2, 0), (0, 2, 0, 2), (0, 0, 2, 2),
    (3, 0, 1, 0), (3, 0, 0, 1), (2, 1, 2, 1), (2, 1, 1, 2), (1, 2, 2, 1), (1, 2, 1, 2),
    (1, 0, 3, 0), (1, 0, 0, 3), (0, 3, 0, 1), (0, 1, 0, 3),
]


def d4_points(low, high):
    for point in itertools.product(range(low, high + 1), repeat=4):
        if sum(point) % 2 == 0:
            yield point


def symbol_distance(y16, point):
    return sum((y - 16 * c) ** 2 for y, c in zip(y16, point))


def decided_member(point):
    label = model.lookup_label(TABLES.index_rows, model.index_address(point))
    return model.unpack_neighbor_row(TABLES.neighbor_rows[label])[2]


def read_hex(path):
    lines = path.read_text().splitlines()
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


# ------------------------------------------------------------------------------
# Brute-force slicer reference
# ------------------------------------------------------------------------------

def nearest_integer(y16):
    best = None
    for k in range(-10, 11):
        error = (y16 - 16 * k) ** 2
        if best is None or error < best[1]:
            best = (k, error)
    return best[0]


def parity_costs(y16):
    even = min((y16 - 16 * k) ** 2 for k in range(-10, 11) if k % 2 == 0)
    odd = min((y16 - 16 * k) ** 2 for k in range(-10, 11) if k % 2)
    return even, odd


NEAREST = {y: nearest_integer(y) for y in range(-128, 128)}
COSTS = {y: parity_costs(y) for y in range(-128, 128)}
EVEN_PARITIES = [bits for bits in itertools.product((0, 1), repeat=4) if sum(bits) % 2 == 0]


def slicer_fault(y16):
    """Returns a message when the slicer breaks distance minimality or the tie rules."""
    point = model.slice_point(y16)
    best = min(sum(COSTS[y][bit] for y, bit in zip(y16, bits)) for bits in EVEN_PARITIES)
    if sum(point) % 2:
        return f"{y16}: {point} has odd parity"
    if symbol_distance(y16, point) != best:
        return f"{y16}: {point} is not a nearest D4 point"

    # Expected point by tie rules
    rounded = [NEAREST[y] for y in y16]
    expected = tuple(rounded)
    if sum(rounded) % 2:
        for c, step in itertools.product(range(4), (1, -1)):
            candidate = list(rounded)
            candidate[c] += step
            if symbol_distance(y16, candidate) == best:
                expected = tuple(candidate)
                break
    if point != expected:
        return f"{y16}: {point} instead of {expected}"
    return None


# ------------------------------------------------------------------------------
# Constellation and labels
# ------------------------------------------------------------------------------

class ConstellationTest(unittest.TestCase):

    def test_members(self):
        self.assertEqual(len(MEMBER_SET), 256)
        self.assertNotIn((0, 0, 0, 0), MEMBER_SET)
        for point in MEMBERS:
            self.assertEqual(sum(point) % 2, 0)
            self.assertTrue(all(-3 <= c <= 3 for c in point))
            self.assertTrue(constellation.sign_orbit(point) <= MEMBER_SET)
        shells = [constellation.norm(p) for p in MEMBERS]
        self.assertEqual(sum(n <= 8 for n in shells), 168)
        self.assertEqual(shells.count(10), 88)

    def test_fold_candidate_list(self):
        self.assertEqual(constellation.fold_candidates(), SPEC_FOLD_CANDIDATES)

    def test_labels(self):
        self.assertEqual(sorted(LABELS.values()), list(range(256)))
        self.assertLess(constellation.neighbor_hamming_mean(LABELS), 2.5)


# ------------------------------------------------------------------------------
# Slicer
# ------------------------------------------------------------------------------

class SlicerTest(unittest.TestCase):

    def assert_no_faults(self, symbols):
        faults = []
        checked = 0
        for y16 in symbols:
            fault = slicer_fault(y16)
            checked += 1
            if fault:
                faults.append(fault)
        self.assertGreater(checked, 0)
        self.assertEqual(faults[:5], [], f"{len(faults)} of {checked} symbols fail")

    def test_dense_grid(self):
        grid = itertools.product(range(-128, 128), repeat=2)
        symbols = []
        for a, b in grid:
            for fixed in ((0, 0), (8, -8), (16, -121)):
                symbols.append((a, b) + fixed)
                symbols.append(fixed + (a, b))
        self.assertEqual(len(symbols), 6 * 65536)
        self.assert_no_faults(symbols)

    def test_random_symbols(self):
        rng = random.Random(11)
        self.assert_no_faults(tuple(rng.randint(-128, 127) for _ in range(4)) for _ in range(200000))

    def test_integer_point_with_odd_parity(self):
        self.assertEqual(model.slice_point((16, 0, 0, 0)), (2, 0, 0, 0))
        self.assertEqual(model.slice_point((0, 0, 0, 16)), (1, 0, 0, 1))
        self.assertEqual(model.slice_point((-16, 0, 0, 0)), (0, 0, 0, 0))
        self.assertEqual(model.slice_point((-128, 16, 0, 0)), (-7, 1, 0, 0))

    def test_range_limits(self):
        point = model.slice_point((127, 0, 0, 0))
        self.assertEqual(point, (8, 0, 0, 0))
        self.assertEqual(model.slice_point((127, 16, 0, 0)), (7, 1, 0, 0))
        self.assertEqual(model.slice_point((-128, 0, 0, 0)), (-8, 0, 0, 0))

        # A four-bit wrap would turn +8 into -8 and fold to the opposite side.
        self.assertEqual(decided_member(point), (3, 0, 1, 0))
        self.assertEqual(decided_member((-8, 0, 0, 0)), (-3, 0, 1, 0))

    def test_ties(self):
        self.assertEqual(model.slice_point((8, 8, 0, 0)), (0, 0, 0, 0))
        self.assertEqual(model.slice_point((-8, -8, 0, 0)), (-1, -1, 0, 0))
        self.assertEqual(model.slice_point((8, 0, 0, 0)), (0, 0, 0, 0))
        self.assertEqual(model.slice_point((8, 8, 8, 0)), (0, 0, 0, 0))
        self.assertEqual(model.slice_point((8, 8, 8, 16)), (1, 0, 0, 1))
        self.assertEqual(model.slice_point((3, -3, 0, 16)), (1, 0, 0, 1))
        self.assertEqual(model.slice_point((-3, 3, 0, 16)), (-1, 0, 0, 1))


# ------------------------------------------------------------------------------
# Fold and index table
# ------------------------------------------------------------------------------

class IndexTest(unittest.TestCase):

    def test_exhaustive_property(self):
        checked = 0
        for point in d4_points(-8, 8):
            member = decided_member(point)
            self.assertIn(member, MEMBER_SET)
            best = min(constellation.distance(point, m) for m in MEMBERS)
            self.assertEqual(constellation.distance(point, member), best, f"point {point}")
            checked += 1
        self.assertEqual(checked, (17 ** 4 + 1) // 2)

    def test_score_range(self):
        scores = [s for p in d4_points(-8, 8) for s in model.fold_scores(p)]
        self.assertEqual((min(scores), max(scores)), (-10, 86))

    def test_table_content(self):
        for address in range(4096):
            point = model.address_point(address)
            label = model.lookup_label(TABLES.index_rows, address)
            if sum(point) % 2:
                self.assertEqual(label, 0, f"odd address {address:03x}")
            elif point in MEMBER_SET:
                self.assertEqual(label, LABELS[point])
        self.assertEqual(model.address_point(model.index_address((3, -4, 1, 0))), (3, -4, 1, 0))
        self.assertEqual(model.index_address((1, 1, 0, 0)), 0b001_001_000_000)

    def test_neighbor_rows(self):
        for point, label in LABELS.items():
            valid, labels, member = model.unpack_neighbor_row(TABLES.neighbor_rows[label])
            self.assertEqual(member, point)
            self.assertEqual(TABLES.neighbor_rows[label] >> 228, 0)
            for k, vector in enumerate(model.NEIGHBOR_VECTORS):
                other = constellation.add(point, vector)
                self.assertEqual(valid[k], int(other in MEMBER_SET))
                self.assertEqual(labels[k], LABELS.get(other, 0))

    def test_fold_against_clipping(self):
        point = (5, 3, 0, 0)
        folded = decided_member(point)
        clipped = decided_member(tuple(max(-4, min(3, c)) for c in point))
        best = min(constellation.distance(point, m) for m in MEMBERS)
        self.assertEqual(folded, (2, 2, 0, 0))
        self.assertEqual(constellation.distance(point, folded), best)

        # Clipping happens to find an equally near member here, so the case
        # alone does not show the fault. Elsewhere clipping is farther.
        self.assertEqual(constellation.distance(point, clipped), best)
        worse = []
        for other in d4_points(-8, 8):
            if model.in_box(other):
                continue
            clipped = decided_member(tuple(max(-4, min(3, c)) for c in other))
            if constellation.distance(other, clipped) > constellation.distance(other, decided_member(other)):
                worse.append(other)
        self.assertIn((4, 0, 0, 0), worse)
        self.assertGreater(len(worse), 1000)


# ------------------------------------------------------------------------------
# Tile arithmetic
# ------------------------------------------------------------------------------

class TileTest(unittest.TestCase):

    def test_metric_is_distance_difference(self):
        rng = random.Random(12)
        for _ in range(2000):
            y16 = tuple(rng.randint(-128, 127) for _ in range(4))
            member = rng.choice(MEMBERS)
            metrics = model.candidate_metrics(model.residual(y16, member))
            for k, vector in enumerate(model.NEIGHBOR_VECTORS):
                other = constellation.add(member, vector)
                difference = symbol_distance(y16, other) - symbol_distance(y16, member)
                self.assertEqual(16 * metrics[k], difference)

    def test_metric_width(self):
        extremes = [m for r in itertools.product((-176, 175), repeat=4) for m in model.candidate_metrics(r)]
        self.assertEqual((min(extremes), max(extremes)), (-672, 736))
        self.assertLess(max(extremes), model.MASKED)

    def test_scaling(self):
        cases = [
            (2, 64, 1), (-2, 64, 0), (-6, 64, -1), (6, 64, 2), (0, 200, 0),
            (32, 0x0B, 1), (736, 255, 31), (-672, 255, -31), (166, 48, 31), (170, 48, 31), (162, 48, 30),
            (-170, 48, -31), (model.MASKED, 0, 31), (model.MASKED, 255, 31),
        ]
        for gap, scale, expected in cases:
            self.assertEqual(model.scale_gap(gap, scale), expected, f"gap {gap} scale {scale}")

    def test_negation_and_masking(self):
        gaps = [model.MASKED, 32, -8, 0, model.MASKED, 100, -100, 6]
        llrs = model.bit_llrs(gaps, [64] * 8, 0b0101_0011)
        self.assertEqual(llrs, [-31, -8, -2, 0, -31, 25, 25, 2])

    def test_bit_gaps(self):
        metrics = list(range(24))
        valid = [0] * 24
        labels = [0] * 24
        valid[5] = 1
        labels[5] = 0b0000_0110
        valid[7] = 1
        labels[7] = 0b0000_0010
        valid[9] = 1
        labels[9] = 0b0000_0000
        valid[2] = 0
        labels[2] = 0b1111_1111
        gaps = model.bit_gaps(metrics, valid, labels, 0b0000_0100)
        self.assertEqual(gaps, [model.MASKED, 5, 7] + [model.MASKED] * 5)

    def test_review_case_signed_gap(self):
        y16 = generate.REVIEW_SYMBOL
        member = (2, 2, 0, 0)
        neighbor = (2, 1, 1, 0)
        metrics = model.candidate_metrics(model.residual(y16, member))
        k = model.NEIGHBOR_VECTORS.index((0, -1, 1, 0))
        self.assertEqual(metrics[k], -8)

        # Bits reversed by signed gap
        valid, labels, _ = model.unpack_neighbor_row(TABLES.neighbor_rows[LABELS[member]])
        self.assertEqual(labels[k], LABELS[neighbor])
        gaps = model.bit_gaps(metrics, valid, labels, LABELS[member])
        llrs = model.bit_llrs(gaps, [0x30] * 8, LABELS[member])
        flipped = [b for b in range(8) if ((LABELS[member] ^ LABELS[neighbor]) >> b) & 1]
        self.assertTrue(flipped)
        for bit in flipped:
            self.assertLessEqual(gaps[bit], -8)
            own = (LABELS[member] >> bit) & 1
            self.assertEqual(llrs[bit] > 0, own == 1, f"bit {bit}")

    def test_review_symbol_end_to_end(self):
        # The fold tie rule decides (2, 1, 1, 0) for this symbol, which is
        # also its nearest member, so every gap is positive here.
        trace = model.demap_symbol(generate.REVIEW_SYMBOL, TABLES, generate.SCALES)
        self.assertEqual(trace.point, (3, 2, 1, 0))
        self.assertEqual(trace.member, (2, 1, 1, 0))
        self.assertGreater(min(trace.gaps), 0)

        # Moving c2 to 0.5625 makes (2, 2, 0, 0) nearer than the decided member.
        trace = model.demap_symbol((42, 26, 9, 0), TABLES, [0xFF] * 8)
        self.assertEqual(trace.member, (2, 1, 1, 0))
        self.assertEqual(min(trace.gaps), -2)
        reversed_bits = [b for b in range(8) if trace.gaps[b] < 0
                         and (trace.llrs[b] > 0) == bool((trace.label >> b) & 1)]
        self.assertTrue(reversed_bits)


# ------------------------------------------------------------------------------
# Bus formats and block timing
# ------------------------------------------------------------------------------

class BlockTest(unittest.TestCase):

    def test_word_formats(self):
        word = model.pack_symbols([(1, 0, 0, 0), (0, 0, 0, 0), (0, 0, -1, 0), (0, 0, 0, -128)])
        self.assertEqual(word, 1 | (0xFF << 80) | (0x80 << 120))
        self.assertEqual(model.unpack_symbols(word), [(1, 0, 0, 0), (0, 0, 0, 0), (0, 0, -1, 0), (0, 0, 0, -128)])
        llrs = [[0] * 8 for _ in range(4)]
        llrs[1][2] = -1
        llrs[3][7] = -31
        self.assertEqual(model.pack_llrs(llrs), (0x3F << 60) | (0x21 << 186))
        self.assertEqual(model.unpack_llrs(model.pack_llrs(llrs)), llrs)
        self.assertEqual(model.pack_scales(range(1, 9)), 0x0807060504030201)

    def run_block(self, block, valid_cycles, cycles, enable=True):
        rng = random.Random(13)
        sent = {}
        received = {}
        for cycle in range(cycles):
            valid = cycle in valid_cycles
            word = rng.getrandbits(128)
            if valid:
                sent[cycle] = word
            out_valid, out_data = block.step(valid, word, enable)
            if out_valid:
                received[cycle] = out_data
        return sent, received

    def test_full_rate(self):
        block = model.Block(TABLES, generate.SCALES, 12)
        sent, received = self.run_block(block, set(range(100)), 140)
        self.assertEqual(block.drops, 0)
        self.assertEqual(len(received), 100)
        for cycle, word in sent.items():
            self.assertEqual(received[cycle + 22], model.demap_word(word, TABLES, generate.SCALES))
        self.assertEqual([tile for _, tile in block.routed[:4]], [0, 1, 0, 1])
        self.assertTrue(block.drained)

    def test_two_in_three(self):
        block = model.Block(TABLES, generate.SCALES, 8)
        valid = {c for c in range(300) if c % 3 != 2} | {301, 302, 304}
        sent, received = self.run_block(block, valid, 340)
        self.assertEqual(block.drops, 0)
        self.assertEqual(sorted(c + 23 for c in sent), sorted(received))

    def test_overrun_at_n8(self):
        block = model.Block(TABLES, generate.SCALES, 8)
        sent, received = self.run_block(block, set(range(30)), 60)
        self.assertEqual([c for c, _ in block.routed], [0, 1, 3, 4, 6, 7, 9, 10, 12, 13, 15, 16,
                                                        18, 19, 21, 22, 24, 25, 27, 28])
        self.assertEqual(block.drops, 40)
        self.assertEqual(sorted(received), [c + 23 for c, _ in block.routed])

        block.clear_drops()
        self.assertEqual(block.drops, 0)

    def test_disabled(self):
        block = model.Block(TABLES, generate.SCALES, 12)
        sent, received = self.run_block(block, set(range(16390)), 16400, enable=False)
        self.assertEqual(received, {})
        self.assertEqual(block.drops, 0xFFFF)


# ------------------------------------------------------------------------------
# RTL package
# ------------------------------------------------------------------------------

def package_forms(entries):
    forms = {
        "int": "localparam int FOLD_CANDIDATES [39][4] = '{\n"
               + ",\n".join("  '{%d, %d, %d, %d}" % e for e in entries) + "\n};",
        "packed": "localparam int FOLD_COUNT = 39;\n"
                  "localparam logic [3:0] [1:0] FOLD_LIST [0:FOLD_COUNT-1] = '{"
                  + ", ".join("{2'd%d,2'd%d,2'd%d,2'd%d}" % e[::-1] for e in entries) + "};",
        "flat": "localparam logic [39*8-1:0] FOLD_FLAT = {"
                + ",".join("8'b" + "_".join(format(c, "02b") for c in e[::-1]) for e in reversed(entries)) + "};",
        "descending": "// typed by hand\nlocalparam bit [1:0] FoldTable [38:0][4] = '{"
                      + ", ".join("'{2'd%d, 2'd%d, 2'd%d, 2'd%d}" % e for e in reversed(entries)) + "};",
    }
    return forms


class PackageTest(unittest.TestCase):

    def test_parser_forms(self):
        entries = constellation.fold_candidates()
        for form, text in package_forms(entries).items():
            self.assertEqual(sv_package.fold_candidates(text)[1], entries, form)

        swapped = list(entries)
        swapped[3], swapped[4] = swapped[4], swapped[3]
        for form, text in package_forms(swapped).items():
            self.assertNotEqual(sv_package.fold_candidates(text)[1], entries, form)

    def test_rtl_fold_candidates(self):
        self.assertTrue(PACKAGE.is_file(), f"{PACKAGE} is missing")
        name, entries = sv_package.fold_candidates(PACKAGE.read_text())
        self.assertEqual(entries, constellation.fold_candidates(), f"localparam {name}")


# ------------------------------------------------------------------------------
# Committed vector files
# ------------------------------------------------------------------------------

class CasesTest(unittest.TestCase):

    def test_round_trip(self):
        SCRATCH.mkdir(parents=True, exist_ok=True)
        with tempfile.TemporaryDirectory(dir=SCRATCH) as scratch:
            fresh = Path(scratch)
            generate.generate(fresh)
            names = sorted(p.name for p in fresh.iterdir())
            self.assertEqual(sorted(p.name for p in CASES.iterdir()), names)
            match, mismatch, errors = filecmp.cmpfiles(fresh, CASES, names, shallow=False)
            self.assertEqual(mismatch + errors, [], "tests/cases is stale")
            self.assertEqual(len(match), 16)

    def test_total_size(self):
        self.assertLess(sum(p.stat().st_size for p in CASES.iterdir()), 2_000_000)

    def test_set_sizes(self):
        expected = {"random": 1024, "noisy": 2048, "fold": 1024}
        for name in ("random", "noisy", "edge", "fold"):
            symbols = read_hex(CASES / f"{name}_symbols.hex")
            llrs = read_hex(CASES / f"{name}_llrs.hex")
            self.assertEqual(len(symbols), len(llrs), name)
            self.assertEqual(len(symbols), expected.get(name, len(symbols)), name)
        self.assertEqual(len(read_hex(CASES / "noisy_llrs_alt.hex")), 2048)
        self.assertEqual(len(read_hex(CASES / "index_table.hex")), 256)
        self.assertEqual(len(read_hex(CASES / "neighbor_table.hex")), 256)

    def test_scale_sets(self):
        scales = model.unpack_scales(read_hex(CASES / "scales.hex")[0])
        alternate = model.unpack_scales(read_hex(CASES / "scales_alt.hex")[0])
        self.assertNotIn(0, scales)
        self.assertEqual(len(set(scales)), 8)
        self.assertIn(0, alternate)
        self.assertIn(0xFF, alternate)

    def test_fold_set(self):
        symbols = [s for word in read_hex(CASES / "fold_symbols.hex") for s in model.unpack_symbols(word)]
        self.assertEqual(symbols[0], (80, 48, 0, 0))
        points = {model.slice_point(s) for s in symbols}
        self.assertFalse(any(model.in_box(p) for p in points))
        for point in d4_points(-8, 8):
            if sum(abs(c) == 8 for c in point) >= 2:
                self.assertIn(point, points)

    def test_edge_set(self):
        symbols = [s for word in read_hex(CASES / "edge_symbols.hex") for s in model.unpack_symbols(word)]
        traces = [model.demap_symbol(s, TABLES, generate.SCALES) for s in symbols]
        present = set(symbols)
        for variant in generate.variants(generate.REVIEW_SYMBOL):
            self.assertIn(variant, present)
        for required in [(0, 0, 0, 0), (16, 0, 0, 0), (127, 0, 0, 0), (-128, 0, 0, 0), (8, 8, 8, 8), (-8, -8, -8, -8)]:
            self.assertIn(required, present)
        for member in MEMBERS:
            self.assertIn(tuple(16 * c for c in member), present)
        self.assertTrue(any(g < 0 for t in traces for g in t.gaps))
        self.assertTrue(any(g == model.MASKED for t in traces for g in t.gaps))
        self.assertTrue(any(g == 0 for t in traces for g in t.gaps))
        self.assertTrue(any(abs(l) == 31 and g != model.MASKED for t in traces for g, l in zip(t.gaps, t.llrs)))

    def test_llr_files(self):
        scales = model.unpack_scales(read_hex(CASES / "scales.hex")[0])
        alternate = model.unpack_scales(read_hex(CASES / "scales_alt.hex")[0])
        index_rows = read_hex(CASES / "index_table.hex")
        neighbor_rows = read_hex(CASES / "neighbor_table.hex")
        tables = model.Tables(tuple(index_rows), tuple(neighbor_rows))
        for name, suffix, scale_set in (("edge", "", scales), ("noisy", "_alt", alternate)):
            symbols = read_hex(CASES / f"{name}_symbols.hex")
            llrs = read_hex(CASES / f"{name}_llrs{suffix}.hex")
            for word, expected in zip(symbols, llrs):
                self.assertEqual(model.demap_word(word, tables, scale_set), expected)

    def test_constellation_listing(self):
        lines = [l for l in (CASES / "constellation.txt").read_text().splitlines() if not l.startswith("#")]
        self.assertEqual(len(lines), 256)
        for line in lines:
            label, *point = (int(v) for v in line.split())
            self.assertEqual(POINT_OF_LABEL[label], tuple(point))


if __name__ == "__main__":
    unittest.main()
