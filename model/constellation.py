# ------------------------------------------------------------------------------
# constellation.py    256-point D4 constellation and its labels
# ------------------------------------------------------------------------------

import itertools

SHELL_NORMS = (2, 4, 6, 8)
PAIRED_TWOS = ((0, 2), (0, 3), (1, 2), (1, 3))
THREE_ONE = ((0, 2), (2, 0), (1, 3), (3, 1), (0, 3), (3, 0))

COORDINATE_PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))
PAIR_SIGNS = ((1, 1), (1, -1), (-1, 1), (-1, -1))


def norm(point):
    return sum(c * c for c in point)


def distance(a, b):
    return sum((x - y) * (x - y) for x, y in zip(a, b))


def is_d4(point):
    return sum(point) % 2 == 0


def add(a, b):
    return tuple(x + y for x, y in zip(a, b))


def sign_orbit(point):
    orbit = set()
    for signs in itertools.product((1, -1), repeat=4):
        orbit.add(tuple(c * s for c, s in zip(point, signs)))
    return orbit


def members():
    points = set()

    # Full shells
    for point in itertools.product(range(-2, 3), repeat=4):
        if is_d4(point) and norm(point) in SHELL_NORMS:
            points.add(point)

    # Partial shell of squared norm 10
    for i, j in PAIRED_TWOS:
        base = [1, 1, 1, 1]
        base[i] = 2
        base[j] = 2
        points |= sign_orbit(tuple(base))
    for i, j in THREE_ONE:
        base = [0, 0, 0, 0]
        base[i] = 3
        base[j] = 1
        points |= sign_orbit(tuple(base))

    return sorted(points)


def candidate_order(point):
    return (norm(point), tuple(-c for c in point))


def fold_candidates():
    positive = [m for m in members() if min(m) >= 0]
    return sorted(positive, key=candidate_order)


def neighbor_vectors():
    vectors = []
    for i, j in COORDINATE_PAIRS:
        for sign_i, sign_j in PAIR_SIGNS:
            vector = [0, 0, 0, 0]
            vector[i] = sign_i
            vector[j] = sign_j
            vectors.append(tuple(vector))
    return vectors


def neighbors(point, member_set):
    found = []
    for vector in neighbor_vectors():
        other = add(point, vector)
        if other in member_set:
            found.append(other)
    return found


def hamming(a, b):
    return bin(a ^ b).count("1")


def assign_labels():
    """Members are visited breadth-first over nearest-neighbor links from (1, 1, 0, 0), neighbors in fold-candidate order, and each takes the free label with the smallest summed Hamming distance to its already labeled neighbors, the lowest such label on ties."""
    member_set = set(members())

    # Visiting order
    start = fold_candidates()[0]
    order = [start]
    seen = {start}
    position = 0
    while position < len(order):
        for other in sorted(neighbors(order[position], member_set), key=candidate_order):
            if other not in seen:
                seen.add(other)
                order.append(other)
        position += 1
    if len(order) != len(member_set):
        raise ValueError("constellation is not connected by nearest neighbors")

    # Greedy assignment
    labels = {}
    free = list(range(256))
    for point in order:
        labeled = [labels[other] for other in neighbors(point, member_set) if other in labels]
        best = min(free, key=lambda label: sum(hamming(label, other) for other in labeled))
        labels[point] = best
        free.remove(best)
    return labels


def neighbor_hamming_mean(labels):
    member_set = set(labels)
    total = 0
    links = 0
    for point in member_set:
        for other in neighbors(point, member_set):
            total += hamming(labels[point], labels[other])
            links += 1
    return total / links
